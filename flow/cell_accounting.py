#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

STAGES = {
    "floorplan": "floorplan",
    "placement": "placement",
    "clock_tree": "clock tree",
    "global_route": "global route",
    "routed": "routed",
}

HOLD_CLASSES = [
    "mesh input port -> register",
    "partition pin -> register D",
    "register -> register SI",
    "partition pin -> register SI",
    "partition pin -> top output port",
    "top input port -> partition pin",
    "logic -> register D",
    "other",
]

REPAIR_PATTERNS = ["rebuffer*", "split*", "load_slew*", "max_length*", "max_cap*", "wire*", "gate_clone*",
                   "remap*", "input*", "output*"]

# class, label, fixed sub-rows (None: sub-rows as found)
CLASSES = [
    ("synthesized", "synthesized", ["as synthesized", "scan twin"]),
    ("resized", "resized (by size in the name)", ["upsized", "downsized", "same size"]),
    ("clock_tree", "clock tree", ["clkbuf_leaf_*", "clkbuf_*", "clkload*", "delaybuf_*"]),
    ("repair", "setup and design repair", REPAIR_PATTERNS),
    ("hold", "hold buffers", HOLD_CLASSES),
    ("pin_buffer", "partition pin buffers", []),
    ("port_buffer", "held port buffers", []),
    ("broadcast_tree", "broadcast trees", []),
    ("reset_tree", "reset tree", []),
    ("scan_enable_tree", "scan enable tree", []),
    ("tie", "tie cells", ["TIEHI", "TIELO"]),
    ("rest", "rest", None),
]
LOGIC = [name for name, _, _ in CLASSES]
LABELS = {name: label for name, label, _ in CLASSES}
LABELS.update(physical="physical (fillers, taps, endcaps)", partition="partitions")
VTS = ["LVT", "RVT", "SLVT"]
HEADER = ["instance", "master", "area_um2", "vt", "class", "detail"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def sub_row(cell_class, detail):
    if cell_class == "resized":
        return detail.rsplit(" ", 1)[0]
    if cell_class == "hold" and detail.startswith("other:"):
        return "other"
    return detail


class Cell:
    def __init__(self, fields):
        self.name, self.master, area, self.vt, self.cell_class, self.detail = fields
        self.area = float(area)
        self.sub = sub_row(self.cell_class, self.detail)


def read_stage(stage, path):
    if not os.path.isfile(path):
        fail(f"{stage}: {path} is missing")
    known = {name: rows for name, _, rows in CLASSES}
    cells = []
    names = set()
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{stage}: {path} does not start with the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError(f"{len(fields)} fields")
            cell = Cell(fields)
            if not math.isfinite(cell.area) or cell.area <= 0:
                raise ValueError(f"area {cell.area}")
        except ValueError as error:
            fail(f"{stage}: {path} line {number} is not parsed ({error}): {line[:120]}")
        if cell.cell_class not in known and cell.cell_class not in ("physical", "partition"):
            fail(f"{stage}: {path} line {number} has the unknown class {cell.cell_class}")
        if (cell.vt == "partition") != (cell.cell_class == "partition") or \
                (cell.vt not in VTS and cell.vt != "partition"):
            fail(f"{stage}: {path} line {number} has threshold {cell.vt} for class {cell.cell_class}")
        rows = known.get(cell.cell_class)
        if rows and cell.sub not in rows or \
                cell.cell_class == "resized" and not re.fullmatch(r"\S.* (L|R|SL)->(L|R|SL)", cell.detail):
            fail(f"{stage}: {path} line {number} has the unknown {cell.cell_class} kind '{cell.detail}'")
        if cell.name in names:
            fail(f"{stage}: {path} holds {cell.name} twice")
        names.add(cell.name)
        cells.append(cell)
    if not cells:
        fail(f"{stage}: {path} holds no instance")
    if not any(cell.cell_class in LOGIC for cell in cells):
        fail(f"{stage}: {path} holds no placed logic cell")
    return cells


def rows_of(stages):
    rows = []
    for name, label, fixed in CLASSES:
        rows.append((label, name, None))
        subs = fixed
        if subs is None:
            subs = sorted({cell.sub for cells in stages.values() for cell in cells if cell.cell_class == name})
        for sub in subs:
            rows.append(("  " + sub, name, sub))
    return rows


def tally(cells, cell_class, sub):
    return [cell for cell in cells if cell.cell_class == cell_class and (sub is None or cell.sub == sub)]


def cell_table(stages, rows):
    width = 38
    lines = []
    lines.append("placed logic cells of the top by origin: count and area (um2)")
    lines.append(" " * width + "".join(f"{STAGES[stage]:>18}" for stage in stages))
    lines.append(" " * width + "".join(f"{'cells':>9}{'area':>9}" for _ in stages))
    for label, cell_class, sub in rows:
        line = f"{label:<{width}}"
        for cells in stages.values():
            chosen = tally(cells, cell_class, sub)
            line += f"{len(chosen):>9}{sum(cell.area for cell in chosen):>9.1f}"
        lines.append(line)
    lines.append("")
    totals = {
        "placed logic cells": lambda cell: cell.cell_class in LOGIC,
        "  less tie cells": lambda cell: cell.cell_class in LOGIC and cell.cell_class != "tie",
        LABELS["physical"]: lambda cell: cell.cell_class == "physical",
        LABELS["partition"]: lambda cell: cell.cell_class == "partition",
    }
    for label, test in totals.items():
        line = f"{label:<{width}}"
        for cells in stages.values():
            chosen = [cell for cell in cells if test(cell)]
            line += f"{len(chosen):>9}{sum(cell.area for cell in chosen):>9.1f}"
        lines.append(line)
    line = f"{'SLVT share of placed logic cells':<{width}}"
    for cells in stages.values():
        logic = [cell for cell in cells if cell.cell_class in LOGIC]
        share = sum(cell.vt == "SLVT" for cell in logic) / len(logic)
        line += f"{100 * share:>17.1f}%"
    lines.append(line)
    return lines


def vt_table(stages, rows):
    width = 38
    lines = ["placed logic cells by threshold: LVT/RVT/SLVT count"]
    lines.append(" " * width + "".join(f"{STAGES[stage]:>18}" for stage in stages))
    for label, cell_class, sub in rows + [("placed logic cells", None, None)]:
        line = f"{label:<{width}}"
        for cells in stages.values():
            if cell_class is None:
                chosen = [cell for cell in cells if cell.cell_class in LOGIC]
            else:
                chosen = tally(cells, cell_class, sub)
            split = "/".join(str(sum(cell.vt == vt for cell in chosen)) for vt in VTS)
            line += f"{split:>18}"
        lines.append(line)
    return lines


def final_details(stage, cells):
    lines = [f"inserted cells by scope at the {STAGES[stage]} stage: top level / inside a module of the top"]
    for cell_class in ("repair", "hold", "clock_tree"):
        chosen = [cell for cell in cells if cell.cell_class == cell_class]
        subs = sorted({cell.sub for cell in chosen}) if cell_class != "hold" else ["hold*"]
        for sub in subs:
            picked = [cell for cell in chosen if cell_class == "hold" or cell.sub == sub]
            top = sum("/" not in cell.name for cell in picked)
            lines.append(f"  {sub:<36}{top:>8}{len(picked) - top:>8}")
    lines.append("")

    lines.append(f"resized cells by threshold move at the {STAGES[stage]} stage (rows: synthesized, columns: now)")
    moves = {}
    for cell in cells:
        if cell.cell_class == "resized":
            before, after = cell.detail.rsplit(" ", 1)[1].split("->")
            moves[(before, after)] = moves.get((before, after), 0) + 1
    letters = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    lines.append(f"  {'':<8}" + "".join(f"{vt:>8}" for vt in VTS))
    for before in ("L", "R", "SL"):
        lines.append(f"  {letters[before]:<8}" + "".join(f"{moves.get((before, after), 0):>8}" for after in ("L", "R", "SL")))
    lines.append("")

    others = {}
    for cell in cells:
        if cell.cell_class == "hold" and cell.sub == "other":
            chain = cell.detail.split(": ", 1)[1]
            others[chain] = others.get(chain, 0) + 1
    lines.append(f"hold buffers in other at the {STAGES[stage]} stage, start kind -> end kinds")
    for chain, count in sorted(others.items(), key=lambda item: -item[1]):
        lines.append(f"  {count:>6}  {chain}")
    if not others:
        lines.append("  none")
    return lines


def read_power(path, final):
    if not os.path.isfile(path):
        fail(f"power report {path} is missing")
    # the database escapes brackets in names, the power report does not
    by_name = {}
    for cell in final:
        plain = cell.name.replace("\\", "")
        if plain in by_name:
            fail(f"{cell.name} and {by_name[plain].name} are one name in the power report")
        by_name[plain] = cell
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{path} does not start with the header {' '.join(POWER_HEADER)}")
    power = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("not a finite number")
        except ValueError as error:
            fail(f"{path} line {number} is not parsed ({error}): {line[:120]}")
        name, master = fields[:2]
        cell = by_name.get(name)
        if cell is None:
            fail(f"{path} line {number}: {name} is not in the final database")
        if cell.master != master:
            fail(f"{path} line {number}: {name} is {master} in the power report and {cell.master} in the final database")
        if name in seen:
            fail(f"{path} line {number}: {name} is reported twice")
        seen.add(name)
        power.append((cell, values))
    if not power:
        fail(f"{path} holds no instance")
    missing = [cell for name, cell in by_name.items() if name not in seen]
    unpowered = [cell for cell in missing if cell.cell_class != "physical"]
    if unpowered:
        fail(f"{len(unpowered)} cells of the final database are not in {path}, such as {unpowered[0].name}")
    return power, len(missing)


def power_split(path, summary_path, final, rows):
    power, missing_physical = read_power(path, final)
    partitions = [(cell, values) for cell, values in power if cell.cell_class == "partition"]
    own = [(cell, values) for cell, values in power if cell.cell_class != "partition"]
    summary = None
    if os.path.isfile(summary_path):
        with open(summary_path) as file:
            try:
                figures = json.load(file)["figures"]
                summary = (float(figures["power_mw"]), float(figures["macro_power_mw"]))
            except (ValueError, KeyError, TypeError) as error:
                fail(f"{summary_path} holds no power_mw and macro_power_mw ({error})")

    # the partitions' rows are zero where their timing views carry no power;
    # sign-off then counts each copy with the power of the partition's own run
    partition_power = sum(values[3] for _, values in partitions) * 1000
    from_summary = partition_power == 0
    if from_summary:
        if summary is None:
            fail(f"the partitions have no power in {path} and {summary_path} is missing")
        partition_power = summary[1]
    total = partition_power + sum(values[3] for _, values in own) * 1000

    width = 38

    def line(label, chosen):
        sums = [sum(values[index] for _, values in chosen) * 1000 for index in range(4)]
        leakage = "/".join(f"{sum(values[2] for cell, values in chosen if cell.vt == vt) * 1e6:.1f}" for vt in VTS)
        text = f"{label:<{width}}{len(chosen):>7}" + "".join(f"{value:>10.3f}" for value in sums) + \
            f"{100 * sums[3] / total:>7.1f}%"
        if all(cell.cell_class != "partition" for cell, _ in chosen):
            text += f"   {leakage}"
        return text

    lines = [f"power at sign-off (mW), from {path}"]
    lines.append(f"{'':<{width}}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}"
                 f"{'share':>8}   leakage uW {'/'.join(VTS)}")
    label = f"partitions ({len(partitions)} x core_slice)"
    if from_summary:
        lines.append(f"{label:<{width}}{len(partitions):>7}{'':>30}{partition_power:>10.3f}"
                     f"{100 * partition_power / total:>7.1f}%")
        lines.append(f"  {partition_power / len(partitions):.3f} mW a copy, from macro_power_mw of {summary_path};"
                     " their rows in the power report are zero")
    else:
        lines.append(line(label, partitions))
        for cell, values in sorted(partitions, key=lambda item: item[0].name):
            lines.append(line("  " + cell.name, [(cell, values)]))
    lines.append(line("the top's own cells", own))
    for label, cell_class, sub in rows + [(LABELS["physical"], "physical", None)]:
        chosen = [(cell, values) for cell, values in own
                  if cell.cell_class == cell_class and (sub is None or cell.sub == sub)]
        if sub is None or chosen:
            lines.append(line("  " + label, chosen))
    lines.append(f"{'total':<{width}}{len(power):>7}{'':>30}{total:>10.3f}")
    if missing_physical:
        lines.append(f"{missing_physical} physical cells of the final database are not in the power report")
    if summary is not None:
        lines.append(f"sign-off's own figures: total {summary[0]:.3f} mW, partitions {summary[1]:.3f} mW")
        if abs(summary[0] - total) > 0.005 * summary[0]:
            fail(f"the split sums to {total:.3f} mW and sign-off's total is {summary[0]:.3f} mW")
    return lines


NET_CLASSES = [
    ("clock", "clock nets", None),
    ("scan_enable", "scan_en tree", [""]),
    ("reset", "reset tree", [""]),
    ("hold", "hold buffer outputs", [""]),
    ("scan_chain", "scan chains (SI, SO)", [""]),
    ("mesh_port", "mesh ports", ["inputs", "outputs"]),
    ("partition", "partition pins", ["up", "down", "core", "cfg", "other"]),
    ("port", "other top ports", [""]),
    ("row_queue", "row queues and arbiters", ["inside a queue", "queue outputs to the row", "credit returns",
                                             "arbiter and row registers"]),
    ("logic", "other logic, by module", None),
]
NET_HEADER = ["net", "class", "detail"]
ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def def_wires(path):
    """Centre-line length of each net's routes in the NETS section, by layer,
    in database units; the total is summed apart from the nets."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or NETS section")
    wires = {}
    total = 0
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: a statement of NETS does not start with a net: {statement.strip()[:120]}")
        name = tokens[1]
        if name in wires:
            fail(f"{path} holds the net {name} twice")
        layers = wires[name] = {}
        routing = False
        layer = None
        previous = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTE_KINDS
                if routing:
                    layer, previous = tokens[index + 2], None
                    index += 3
                else:
                    index += 2
                continue
            if not routing:
                index += 1
                continue
            if token == "NEW":
                layer, previous = tokens[index + 1], None
                index += 2
                continue
            if token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                if token == "VIRTUAL":
                    previous = (int(tokens[index + 2]), int(tokens[index + 3]))
                index = close + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                fields = tokens[index + 1:close]
                try:
                    x = previous[0] if fields[0] == "*" else int(fields[0])
                    y = previous[1] if fields[1] == "*" else int(fields[1])
                except (IndexError, TypeError, ValueError):
                    fail(f"{path}: net {name} has the point ( {' '.join(fields)} ) on {layer}")
                if previous is not None:
                    length = abs(x - previous[0]) + abs(y - previous[1])
                    layers[layer] = layers.get(layer, 0) + length
                    total += length
                previous = (x, y)
                index = close + 1
                continue
            index += 1
    if not wires:
        fail(f"{path} holds no net")
    return wires, total, int(units.group(1))


def router_total(path):
    """The last total wire length that the router's log gives, in um."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        totals = re.findall(r"^Total wire length = (\d+) um", file.read(), re.M)
    if not totals:
        fail(f"{path} gives no total wire length")
    return int(totals[-1])


def read_nets(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    known = {name: rows for name, _, rows in NET_CLASSES}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != NET_HEADER:
        fail(f"{path} does not start with the header {' '.join(NET_HEADER)}")
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(NET_HEADER):
            fail(f"{path} line {number} is not parsed ({len(fields)} fields): {line[:120]}")
        name, net_class, detail = fields
        if net_class not in known:
            fail(f"{path} line {number} has the unknown class {net_class}")
        if known[net_class] is not None and detail not in known[net_class]:
            fail(f"{path} line {number} has the unknown {net_class} kind '{detail}'")
        if name in nets:
            fail(f"{path} puts {name} in a class twice (lines {nets[name][2]} and {number})")
        nets[name] = (net_class, detail, number)
    if not nets:
        fail(f"{path} holds no net")
    return nets


def layer_key(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return (0, int(match.group(1)), "") if match else (1, 0, layer)


def wire_split(nets_path, def_path, log_path):
    nets = read_nets(nets_path)
    wires, total, units = def_wires(def_path)
    reported = router_total(log_path)

    # every routed net in exactly one class
    unclassed = [name for name in wires if name not in nets]
    if unclassed:
        fail(f"{len(unclassed)} nets of {def_path} have no class in {nets_path}, such as {unclassed[0]}")
    stray = [name for name in nets if name not in wires]
    if stray:
        fail(f"{len(stray)} nets of {nets_path} are not in {def_path}, such as {stray[0]}")

    rows = []
    for name, label, fixed in NET_CLASSES:
        rows.append((label, name, None))
        subs = fixed
        if subs is None:
            found = {}
            for net, (net_class, detail, _) in nets.items():
                if net_class == name:
                    found[detail] = found.get(detail, 0) + sum(wires[net].values())
            subs = sorted(found, key=lambda detail: -found[detail])
        if subs != [""]:
            rows.extend(("  " + (sub or "(none)"), name, sub) for sub in subs)
    layers = sorted({layer for layer_lengths in wires.values() for layer in layer_lengths}, key=layer_key)

    sums = {}
    for net, (net_class, detail, _) in nets.items():
        for key in ((net_class, None), (net_class, detail)):
            count, lengths = sums.setdefault(key, [0, {}])
            sums[key][0] = count + 1
            for layer, length in wires[net].items():
                lengths[layer] = lengths.get(layer, 0) + length

    width = 34
    lines = [f"routed wire length of the top by net class (um), from {def_path}"]
    lines.append(f"{'':<{width}}{'nets':>7}{'um':>11}{'share':>8}" + "".join(f"{layer:>9}" for layer in layers))
    class_total = 0
    for label, net_class, sub in rows:
        count, lengths = sums.get((net_class, sub), [0, {}])
        length = sum(lengths.values())
        if sub is None:
            class_total += length
        lines.append(f"{label:<{width}}{count:>7}{length / units:>11.1f}{100 * length / total:>7.1f}%"
                     + "".join(f"{lengths.get(layer, 0) / units:>9.0f}" for layer in layers))
    lines.append(f"{'total':<{width}}{len(nets):>7}{total / units:>11.1f}{100.0:>7.1f}%"
                 + "".join(f"{sum(lengths.get(layer, 0) for lengths in wires.values()) / units:>9.0f}"
                           for layer in layers))
    lines.append(f"the router's log gives {reported} um ({log_path})")

    # the classes must add up to the DEF's wire and to the router's own figure
    if class_total != total:
        fail(f"the classes sum to {class_total / units:.3f} um and the nets of {def_path} to {total / units:.3f} um")
    if abs(class_total / units - reported) > 1:
        fail(f"the classes sum to {class_total / units:.1f} um and the router's log gives {reported} um")
    lines.append(f"classes sum to the total: {len(nets)} nets, each in one class, {class_total / units:.1f} um")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power")
    parser.add_argument("--signoff-report")
    parser.add_argument("--nets", help="class of each net of the routed database")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose routes give each net's length")
    parser.add_argument("--route-log", help="the router's log, with its total wire length")
    parser.add_argument("stages", nargs="*", metavar="STAGE=TSV")
    arguments = parser.parse_args()

    if arguments.nets:
        if not arguments.def_file or not arguments.route_log:
            fail("--nets needs --def and --route-log")
        print("\n".join(wire_split(arguments.nets, arguments.def_file, arguments.route_log)))
        if not arguments.stages:
            return
    if not arguments.stages or not arguments.power or not arguments.signoff_report:
        fail("the cell accounting needs --power, --signoff-report and the stages' files")

    stages = {}
    for item in arguments.stages:
        stage, _, path = item.partition("=")
        if stage not in STAGES or not path or stage in stages:
            fail(f"'{item}' is not one of {', '.join(STAGES)} with its file")
        stages[stage] = read_stage(stage, path)
    rows = rows_of(stages)
    last = list(stages)[-1]

    # cells by stage, then power
    lines = cell_table(stages, rows)
    lines.append("")
    lines += vt_table(stages, rows)
    lines.append("")
    lines += final_details(last, stages[last])
    lines.append("")
    lines += power_split(arguments.power, arguments.signoff_report, stages[last], rows)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
