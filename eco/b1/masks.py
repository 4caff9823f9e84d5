import argparse
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(lyp).read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def instances(cell):
    placed = []
    for inst in cell.each_inst():
        placed.append((inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb))
    return sorted(placed)


def cell_layers(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def def_nets(path):
    """Each regular net's wiring as the text of its routing statements."""
    nets = {}
    inside = False
    name = None
    text = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            text = []
        elif name is not None and stripped.startswith(("+ ROUTED", "NEW", "+ FIXED", "+ COVER")):
            text.append(stripped)
        elif name is not None and text and not stripped.startswith("(") and not stripped.startswith("+"):
            text.append(stripped)
        if name is not None and stripped.endswith(";"):
            nets[name] = "\n".join(text)
            name = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--top", default="core_slice")
    parser.add_argument("--nets", help="file for the list of rerouted nets")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    base = db.Layout()
    base.read(args.base_gds)
    eco = db.Layout()
    eco.read(args.eco_gds)
    base_top = base.cell(args.top)
    eco_top = eco.cell(args.top)
    if base_top is None or eco_top is None:
        print(f"FAIL: no top cell {args.top} in one of the GDS files")
        return 1

    failures = []

    # a flow GDS is the top cell's own wiring and placed library cells, so
    # the three are compared apart: placements, cell drawings, and the top
    # cell's shapes by XOR on each layer

    # placed cells; the router's vias are placed cells of the GDS too, and
    # count as wiring of their layers
    base_placed = [item for item in instances(base_top) if not item[0].startswith("VIA")]
    eco_placed = [item for item in instances(eco_top) if not item[0].startswith("VIA")]
    if base_placed != eco_placed:
        failures.append(f"placed instances differ ({len(base_placed)} in B0, {len(eco_placed)} in B1)")
    print(f"placed cells: {len(base_placed)} in B0, {len(eco_placed)} in B1, "
          f"{'the same' if base_placed == eco_placed else 'DIFFERENT'}")
    base_vias = [item for item in instances(base_top) if item[0].startswith("VIA")]
    eco_vias = [item for item in instances(eco_top) if item[0].startswith("VIA")]
    via_layers = set()
    for name in sorted({item[0] for item in base_vias + eco_vias}):
        mine = sorted(item for item in base_vias if item[0] == name)
        theirs = sorted(item for item in eco_vias if item[0] == name)
        if mine != theirs:
            cell = base.cell(name) or eco.cell(name)
            via_layers |= set(cell_layers(cell.layout(), cell))
        print(f"vias {name}: {len(mine)} in B0, {len(theirs)} in B1, {'the same' if mine == theirs else 'differ'}")

    # library cells, as drawn in each file
    changed_cells = []
    for cell in base.each_cell():
        if cell.cell_index() == base_top.cell_index():
            continue
        other = eco.cell(cell.name)
        if other is None:
            changed_cells.append(cell.name)
            continue
        mine = cell_layers(base, cell)
        theirs = cell_layers(eco, other)
        if set(mine) != set(theirs) or any(not (mine[key] ^ theirs[key]).is_empty() for key in mine):
            changed_cells.append(cell.name)
    if changed_cells:
        failures.append(f"{len(changed_cells)} cell drawings differ: {' '.join(changed_cells[:10])}")
    print(f"cell drawings: {base.cells() - 1} compared, {len(changed_cells)} differ")

    # the top cell's own shapes, layer by layer
    base_layers = cell_layers(base, base_top)
    eco_layers = cell_layers(eco, eco_top)
    print(f"{'layer':<10}{'name':<24}{'B0 area um2':>14}{'XOR area um2':>14}  differs")
    differing = []
    for key in sorted(set(base_layers) | set(eco_layers) | via_layers):
        empty = db.Region()
        mine = base_layers.get(key, empty)
        theirs = eco_layers.get(key, empty)
        xor = mine ^ theirs
        area = xor.area() * base.dbu * base.dbu
        label = names.get(key, "unnamed")
        if not xor.is_empty() or key in via_layers:
            differing.append(label)
        print(f"{key[0]:>3}/{key[1]:<6}{label:<24}{mine.area() * base.dbu * base.dbu:>14.3f}{area:>14.3f}  "
              f"{'yes' if not xor.is_empty() or key in via_layers else 'no'}")
    print(f"layers that differ: {', '.join(differing) if differing else 'none'}")

    # nets whose routing changed
    base_nets = def_nets(args.base_def)
    eco_nets = def_nets(args.eco_def)
    if not base_nets or not eco_nets:
        failures.append("no NETS section read from a DEF")
    added = sorted(set(eco_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(eco_nets))
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name] != eco_nets[name])
    print(f"nets: {len(base_nets)} in B0, {len(eco_nets)} in B1, {len(added)} added, {len(removed)} removed, "
          f"{len(rerouted)} rerouted")
    if removed:
        failures.append(f"{len(removed)} nets of B0 removed: {' '.join(removed[:10])}")
    if args.nets:
        with open(args.nets, "w") as out:
            for name in added:
                out.write(f"added {name}\n")
            for name in rerouted:
                out.write(f"rerouted {name}\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: only the top cell's own wiring differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
