#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

LEVELS = ("core_slice", "spike_hub")


def read_mix(path):
    text = pathlib.Path(path).read_text()
    body = re.search(r"set ::spare_mix \{(.*?)\}", text, re.S)
    tie = re.search(r"list tie (\w+?)_ASAP7", text)
    flop = re.search(r"list flop_0 (\w+?)_ASAP7", text)
    if not body or not tie or not flop:
        raise SystemExit(f"spare inventory: no mix in {path}")
    words = re.sub(r"#[^\n]*", "", body.group(1)).split()
    mix = {"tie": (tie.group(1), 1)}
    for kind, count in zip(words[::2], words[1::2]):
        mix[kind.lower()] = (kind, int(count))
    mix["flop"] = (flop.group(1), 1)
    return mix


def read_lefs(paths):
    """Size and pin directions of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Spare components and every net's connections."""
    units = None
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = words
            else:
                statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                if name.startswith("spare_"):
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (word, int(statement[index + 2]), int(statement[index + 3]),
                                     statement[index + 5])
                    cells[name] = {"master": master, "place": place}
            else:
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[statement[1]] = pins
            statement = []
    if units is None:
        raise ValueError(f"no UNITS in {path}")
    return units, cells, nets


def kind_of(master):
    match = re.match(r"(\w+?)_ASAP7_75t_(\w+)$", master)
    return (match.group(1), match.group(2)) if match else (master, "?")


def inventory(path, mix, masters):
    """Groups of one layout, with the faults found."""
    units, cells, nets = read_def(path)
    faults = []
    on_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            on_net[(inst, pin)] = net

    names = set()
    for net in nets:
        match = re.match(r"spare_(.+)_low$", net)
        if match:
            names.add(match.group(1))
    for name in cells:
        if name.endswith("_tie"):
            names.add(name[len("spare_"):-len("_tie")])
    groups = {name: {} for name in names}
    for name in cells:
        owner = max((group for group in names if name.startswith(f"spare_{group}_")), key=len, default=None)
        if owner is None:
            faults.append(f"{name} belongs to no group")
            continue
        groups[owner][name[len(f"spare_{owner}_"):]] = name
    if not groups:
        faults.append("no spare groups")

    result = {}
    for group in sorted(groups):
        members = groups[group]
        low = f"spare_{group}_low"
        entry = {"cells": {}, "used": [], "vt": set(), "place": None}
        boxes = []
        for key, (kind, count) in mix.items():
            suffixes = ["tie"] if key == "tie" else ["flop_0"] if key == "flop" else \
                [f"{key}_{index}" for index in range(count)]
            found = 0
            for suffix in suffixes:
                name = members.get(suffix)
                if name is None:
                    continue
                cell = cells[name]
                master_kind, vt = kind_of(cell["master"])
                if master_kind != kind:
                    faults.append(f"{name} is a {master_kind}, not a {kind}")
                    continue
                found += 1
                entry["vt"].add(vt)
                if cell["place"] is None:
                    faults.append(f"{name} is not placed")
                else:
                    status, x, y, orient = cell["place"]
                    if status != "FIXED":
                        faults.append(f"{name} is {status}, not fixed")
                    width = masters.get(cell["master"], {"size": (0.0, 0.0)})["size"][0]
                    boxes.append((x / units, y / units, x / units + width))
                reasons = used_by(name, cell["master"], key, low, masters, on_net, nets, faults)
                if reasons:
                    entry["used"].append((name, kind, reasons))
            entry["cells"][kind] = found
            if found < count:
                faults.append(f"group {group} holds {found} of {count} {kind}")
        extra = set(members) - {suffix for key, (kind, count) in mix.items() for suffix in
                                (["tie"] if key == "tie" else ["flop_0"] if key == "flop" else
                                 [f"{key}_{index}" for index in range(count)])}
        for suffix in sorted(extra):
            faults.append(f"spare_{group}_{suffix} is not in the mix")
        if boxes:
            rows = sorted({round(y, 3) for x, y, end in boxes})
            entry["place"] = (min(x for x, y, end in boxes), max(end for x, y, end in boxes), rows)
        result[group] = entry
    return result, cells, faults


def used_by(name, master, key, low, masters, on_net, nets, faults):
    """Why a spare counts as used; empty if it does not."""
    pins = masters.get(master, {}).get("pins")
    if pins is None:
        faults.append(f"{name}: no LEF for {master}")
        return []
    reasons = []
    for pin, direction in sorted(pins.items()):
        net = on_net.get((name, pin))
        if direction == "INPUT":
            if key == "flop" and pin == "CLK":
                if net is None:
                    faults.append(f"{name}/CLK is open")
                continue
            if net is None:
                faults.append(f"{name}/{pin} is open")
            elif net != low:
                reasons.append(f"{pin} on {net}")
        elif direction == "OUTPUT" and net is not None:
            if key == "tie":
                if net != low:
                    reasons.append(f"{pin} on {net}")
                loads = [inst for inst, other in nets[net] if not inst.startswith(low[:-len("low")])]
            else:
                loads = [inst for inst, other in nets[net] if (inst, other) != (name, pin)]
            if loads:
                reasons.append(f"{pin} drives {len(loads)} on {net}")
    return reasons


def table(rows, header):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(
        description="spare cells of the laid-out revisions: each group's place, its cells and which are used")
    parser.add_argument("--mix", required=True, help="flow/spare_cells.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEF files")
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("REVISION", "LEVEL", "DEF"))
    parser.add_argument("--expect", nargs="*", default=[],
                        help="revisions (base) or revision/level (base/core_slice) that must be present")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mix = read_mix(args.mix)
    masters = read_lefs(args.lef)
    layouts = [(revision, level, pathlib.Path(path)) for revision, level, path in args.layout]
    for revision, level, path in layouts:
        if level not in LEVELS:
            raise SystemExit(f"spare inventory: unknown level {level}")
    known = {revision for revision, level, path in layouts}
    expected = set()
    for entry in args.expect:
        revision, _, level = entry.partition("/")
        if revision not in known or (level and level not in LEVELS):
            raise SystemExit(f"spare inventory: nothing to expect for {entry}")
        expected |= {(revision, one) for one in ([level] if level else LEVELS)}
    given = {(revision, level) for revision, level, path in layouts}
    failures = [f"{level} {revision}: no layout given" for revision, level in sorted(expected - given)]

    found = {}
    for revision, level, path in layouts:
        if not path.is_file():
            found[(revision, level)] = None
            if (revision, level) in expected:
                failures.append(f"{level} {revision}: layout {path} is absent")
            continue
        groups, cells, faults = inventory(path, mix, masters)
        found[(revision, level)] = (groups, cells, faults)
        failures += [f"{level} {revision}: {fault}" for fault in faults]

    # a stepping's spares stand where the base's do
    notes = []
    for revision, level, path in layouts:
        if revision == "base" or not found.get((revision, level)):
            continue
        base = found.get(("base", level))
        if not base:
            notes.append(f"{level} {revision}: not compared with the base, whose layout is absent")
            continue
        cells = found[(revision, level)][1]
        for name, cell in base[1].items():
            if name in cells and cells[name]["place"] != cell["place"]:
                failures.append(f"{level} {revision}: {name} moved from its place in the base")
            if name in cells and kind_of(cells[name]["master"])[0] != kind_of(cell["master"])[0]:
                failures.append(f"{level} {revision}: {name} changed from {cell['master']} to {cells[name]['master']}")
        for name in sorted(set(base[1]) - set(cells)):
            failures.append(f"{level} {revision}: {name} of the base is gone")

    kinds = [kind for kind, count in mix.values()]
    lines = heading("Spare cell inventory", "=")
    lines += ["A spare is used once an input has left its group's tie net or an output drives a",
              "load. Expected layouts: " + (", ".join(sorted(f"{r}/{l}" for r, l in expected)) or "none") + ".", ""]
    summary = []
    for revision, level, path in layouts:
        item = found[(revision, level)]
        if item is None:
            state = "absent, expected" if (revision, level) in expected else "absent"
            summary.append([level, revision, str(path), state, "-", "-"])
            continue
        groups, cells, faults = item
        used = sum(len(entry["used"]) for entry in groups.values())
        state = f"{len(faults)} faults" if faults else "complete"
        summary.append([level, revision, str(path), state, str(len(groups)), f"{len(cells)} cells, {used} used"])
    lines += table(summary, ["level", "revision", "layout", "state", "groups", "cells"])

    for revision, level, path in layouts:
        item = found[(revision, level)]
        lines += heading(f"{level}, {revision}", "-")
        if item is None:
            lines += [f"The layout ``{path}`` is absent.", ""]
            continue
        groups, cells, faults = item
        rows = []
        for group, entry in groups.items():
            place = "not placed"
            if entry["place"]:
                x0, x1, ys = entry["place"]
                place = f"{x0:.3f} to {x1:.3f}, {', '.join(f'{y:.3f}' for y in ys)}"
            used = ", ".join(name[len(f"spare_{group}_"):] for name, kind, reasons in entry["used"]) or "none"
            rows.append([group, place, "".join(sorted(entry["vt"])), str(sum(entry["cells"].values())), used])
        lines += ["Places in um: the group's run from west to east, and its row.", ""]
        lines += table(rows, ["group", "place (um)", "threshold", "cells", "used"])
        counts = []
        for kind in kinds:
            present = sum(entry["cells"].get(kind, 0) for entry in groups.values())
            used = sum(1 for entry in groups.values() for name, used_kind, reasons in entry["used"] if used_kind == kind)
            counts.append([kind, str(present), str(used), str(present - used)])
        lines += table(counts, ["type", "cells", "used", "free"])
        used_rows = [[name, kind, "; ".join(reasons)] for entry in groups.values()
                     for name, kind, reasons in entry["used"]]
        if used_rows:
            lines += table(used_rows, ["used cell", "type", "connections"])
        if faults:
            lines += ["Faults:", ""] + [f"- {fault}" for fault in faults] + [""]
    if notes:
        lines += heading("Not checked", "-") + [f"- {note}" for note in notes] + [""]

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    for row in summary:
        print(f"{row[0]} {row[1]}: {row[3]}" + (f", {row[4]} groups, {row[5]}" if row[4] != "-" else ""))
    for note in notes:
        print(f"not checked: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"spare inventory: {len(failures)} failures, written to {out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
