import sys, glob, collections
import klayout.db as db
# which 10 um squares of the die each drawn window covers, by where the
# window file's small shapes lie
def window_square(path):
    ly = db.Layout(); ly.read(path)
    counts = collections.Counter()
    top = ly.top_cell()
    for li in ly.layer_indexes():
        it = top.begin_shapes_rec(li)
        while not it.at_end():
            b = it.shape().bbox().transformed(it.trans()).to_dtype(ly.dbu)
            if b.width() < 2 and b.height() < 2:
                c = b.center()
                counts[(int(c.x // 10), int(c.y // 10))] += 1
            it.next()
    return counts.most_common(1)[0][0]
squares = set()
for folder in sys.argv[2:]:
    found = {window_square(p) for p in glob.glob(folder + '/drc/window*.gds')}
    print(folder, len(found), 'windows')
    squares |= found
total = int(sys.argv[1])
print('union', len(squares), 'of', total, 'windows, %.0f%%' % (100.0 * len(squares) / total))
