"""Which windows of the die the rule deck's draws covered.

usage: drc_windows.py WIDTH HEIGHT FOLDER...

WIDTH and HEIGHT are the die's size in um. The sign-off run writes each window
that it draws as drc/windowN.gds under its --out folder: a clip of the whole
layout around one window. The die is split into ceil(WIDTH/10) by
ceil(HEIGHT/10) equal windows (31 x 31 = 961 at the top, 7 x 13 = 91 in the
partition). Each clip is placed on that grid by its small shapes: of the
windows next to their median centre, the one whose square, widened by the
clip's margin of 1 um, holds the most of them. Over each draw nearly all
small shapes must lie inside the windows so found (99.7% in the partition's
draw of the release's sign-off; 80% and 97% when the die's size was given
wrong); otherwise, or when a folder has no clips, the script stops with an
error and counts nothing. Two clips of one draw that land in one window (in
the keep-out, where clips hold no cells of their own) are counted once, so
that the share is never overstated.
"""
import glob
import math
import multiprocessing
import sys

import klayout.db as db
import numpy

SMALL_UM = 2.0      # shapes under this size in both directions place a clip
INSIDE_SHARE = 0.99  # share of a draw's small shapes inside their windows, with EDGE_UM
EDGE_UM = 1.0
PROCESSES = 4       # clips read side by side


def fail(message):
    sys.exit('drc_windows: ' + message)


def window_of(path, width, height, nx, ny):
    layout = layout_of(path)
    top = layout.top_cell()
    limit = int(round(SMALL_UM / layout.dbu))
    xs, ys = [], []
    flat = layout.cells() == 1
    for index in layout.layer_indexes():
        if flat:
            boxes = (shape.bbox() for shape in top.shapes(index).each())
        else:
            boxes = iter_boxes(top, index)
        for box in boxes:
            if box.width() < limit and box.height() < limit:
                centre = box.center()
                xs.append(centre.x)
                ys.append(centre.y)
    if not xs:
        fail('%s holds no small shapes' % path)
    xs = numpy.array(xs) * layout.dbu
    ys = numpy.array(ys) * layout.dbu
    step_x, step_y = width / nx, height / ny
    # the window is the one near the median whose square, widened by the
    # clip's margin, holds the most small shapes: over a partition copy a
    # window holds few shapes of its own, and its margin may hold more
    i0 = int(numpy.median(xs) // step_x)
    j0 = int(numpy.median(ys) // step_y)
    best = None
    for i in range(max(0, i0 - 1), min(nx, i0 + 2)):
        for j in range(max(0, j0 - 1), min(ny, j0 + 2)):
            x0, x1 = i * step_x - EDGE_UM, (i + 1) * step_x + EDGE_UM
            y0, y1 = j * step_y - EDGE_UM, (j + 1) * step_y + EDGE_UM
            inside = int(numpy.count_nonzero((xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)))
            if best is None or inside > best[2]:
                best = (i, j, inside)
    if best is None:
        fail('%s lies off the die' % path)
    i, j, inside = best
    return (i, j), inside, len(xs)


def iter_boxes(top, index):
    it = top.begin_shapes_rec(index)
    while not it.at_end():
        yield it.shape().bbox().transformed(it.trans())
        it.next()


def layout_of(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    if len(sys.argv) < 4:
        fail('usage: drc_windows.py WIDTH HEIGHT FOLDER...')
    width, height = float(sys.argv[1]), float(sys.argv[2])
    nx, ny = math.ceil(width / 10.0), math.ceil(height / 10.0)
    covered = set()
    for folder in sys.argv[3:]:
        paths = glob.glob(folder + '/drc/window*.gds')
        if not paths:
            fail('%s has no drawn windows' % folder)
        with multiprocessing.Pool(PROCESSES) as pool:
            placed = pool.starmap(window_of, [(p, width, height, nx, ny) for p in paths])
        found = [window for window, _, _ in placed]
        share = sum(n for _, n, _ in placed) / sum(n for _, _, n in placed)
        if share < INSIDE_SHARE:
            fail('%s: only %.1f%% of the small shapes lie in their windows of %.3f x %.3f um'
                 % (folder, 100.0 * share, width / nx, height / ny))
        # clips of windows with no cells of their own (the keep-out) can
        # hold the same shapes; such a pair is counted as one window
        alike = len(found) - len(set(found))
        new = len(set(found) - covered)
        covered |= set(found)
        print('%s: %d clips, %d windows (%d clips not told apart from another), %d not drawn before, '
              '%.1f%% of small shapes inside' % (folder, len(found), len(set(found)), alike, new, 100.0 * share))
    total = nx * ny
    print('union: %d of %d windows (%d x %d), %.1f%%'
          % (len(covered), total, nx, ny, 100.0 * len(covered) / total))


if __name__ == '__main__':
    main()
