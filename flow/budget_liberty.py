#!/usr/bin/env python3
"""Rewrite a partition's timing view so that its port arcs state the port budgets."""

import argparse
import re
import sys

CHECK_TEMPLATE = "budget_clock_slew"
DELAY_TEMPLATE = "budget_clock_transition"


class Group:
    def __init__(self, header):
        self.header = header
        self.items = []

    def name(self):
        return self.header.split("(", 1)[0].strip()

    def argument(self):
        match = re.search(r"\((.*)\)", self.header)
        return match.group(1).strip().strip('"') if match else ""

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name() == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"(\w+)\s*:\s*(.*?)\s*;?$", item)
                if match and match.group(1) == name:
                    return match.group(2).strip('"')
        return None

    def set_attribute(self, name, value):
        for index, item in enumerate(self.items):
            if isinstance(item, str) and re.match(rf"{name}\s*:", item):
                self.items[index] = f"{name} : {value};"
                return
        self.items.append(f"{name} : {value};")


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = Group("")
    stack = [root]
    pending = ""
    depth = 0
    quoted = False
    index = 0
    while index < len(text):
        char = text[index]
        if quoted:
            pending += char
            if char == '"':
                quoted = False
        elif char == '"':
            pending += char
            quoted = True
        elif char == "\\" and text[index + 1:index + 2] == "\n":
            index += 1
        elif char == "(":
            depth += 1
            pending += char
        elif char == ")":
            depth -= 1
            pending += char
        elif char == "{" and depth == 0:
            group = Group(" ".join(pending.split()))
            stack[-1].items.append(group)
            stack.append(group)
            pending = ""
        elif char == "}" and depth == 0:
            if pending.strip():
                stack[-1].items.append(" ".join(pending.split()))
            pending = ""
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        elif (char == ";" or char == "\n") and depth == 0:
            if pending.strip():
                statement = " ".join(pending.split())
                stack[-1].items.append(statement + (";" if char == ";" else ""))
            pending = ""
        else:
            pending += char
        index += 1
    if len(stack) != 1 or pending.strip() or quoted:
        raise ValueError("the file ends inside a group")
    return root


def emit(group, indent=0):
    lines = []
    for item in group.items:
        if isinstance(item, Group):
            lines.append("  " * indent + item.header + " {")
            lines.extend(emit(item, indent + 1))
            lines.append("  " * indent + "}")
        else:
            lines.append("  " * indent + item)
    return lines


def read_budgets(path):
    budgets = {"input": {}, "output": {}, "load": {}, "uncertainty": {}, "derate": {}, "slews": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("clock",):
                budgets[key] = words[1]
            elif key in ("period", "mean", "registers"):
                budgets[key] = float(words[1])
            elif key == "mean_at_slew" and len(words) == 3:
                budgets["slews"].append((float(words[1]), float(words[2])))
            elif key in ("uncertainty", "derate", "load") and len(words) == 3:
                budgets[key][words[1]] = float(words[2])
            elif key in ("input", "output") and len(words) == 6 and words[2] == "max" and words[4] == "min":
                budgets[key][words[1]] = (float(words[3]), float(words[5]))
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    for key in ("clock", "period", "mean"):
        if key not in budgets:
            raise ValueError(f"{path}: no {key}")
    if len(budgets["slews"]) < 2 or budgets["slews"][0] != (0.0, budgets["mean"]):
        raise ValueError(f"{path}: the means at each clock slew must start at 0 ps with the mean")
    for group, names in (("uncertainty", ("setup", "hold")), ("derate", ("early", "late"))):
        for name in names:
            if name not in budgets[group]:
                raise ValueError(f"{path}: no {group} {name}")
    return budgets


def table(kind, template, values):
    group = Group(f"{kind}({template})")
    group.items.append('values("' + ",".join(f"{value:.3f}" for value in values) + '");')
    return group


def template(name, variable, slews):
    group = Group(f"lu_table_template({name})")
    group.items.append(f"variable_1 : {variable};")
    group.items.append('index_1("' + ",".join(f"{slew:g}" for slew in slews) + '");')
    return group


def check_group(clock, kind, values):
    group = Group("timing()")
    group.items.append(f'related_pin : "{clock}";')
    group.items.append(f"timing_type : {kind};")
    group.items.append(table("rise_constraint", CHECK_TEMPLATE, values))
    group.items.append(table("fall_constraint", CHECK_TEMPLATE, values))
    return group


def bus_members(cell):
    """Pins of the cell by their full names, bus bits included."""
    pins = {}
    for pin in cell.groups("pin"):
        pins[pin.argument()] = pin
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            name = pin.argument()
            pins[name if "[" in name else f"{bus.argument()}[{name}]"] = pin
    return pins


def rewrite(library, budgets, name, routed=()):
    clock = budgets["clock"]
    period = budgets["period"]
    slews = [slew for slew, _ in budgets["slews"]]
    means = [mean for _, mean in budgets["slews"]]
    setup_uncertainty = budgets["uncertainty"]["setup"]
    hold_uncertainty = budgets["uncertainty"]["hold"]
    early = budgets["derate"]["early"]
    late = budgets["derate"]["late"]
    figures = []

    tops = library.groups("library")
    if len(tops) != 1:
        raise ValueError(f"expected one library group, found {len(tops)}")
    top = tops[0]
    top.header = f"library ({name})"
    cells = top.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    at = top.items.index(cells[0])
    top.items[at:at] = [template(CHECK_TEMPLATE, "related_pin_transition", slews),
                        template(DELAY_TEMPLATE, "input_net_transition", slews)]
    pins = bus_members(cells[0])

    for port in routed:
        if port not in pins:
            raise ValueError(f"{port} keeps its routed arcs but is no pin of the view")
        figures.append(f"input {port}: routed arcs kept")
    for port, (budget, floor) in budgets["input"].items():
        if port not in pins:
            raise ValueError(f"input {port} has a budget but no pin in the view")
        if port in routed:
            continue
        pin = pins[port]
        if pin.attribute("direction") != "input":
            raise ValueError(f"{port} has an input budget but is not an input of the view")
        # the top's uncertainty is taken out again, since the budget already holds it
        setup = [period - setup_uncertainty - mean - budget for mean in means]
        hold = [mean + floor - hold_uncertainty for mean in means]
        pin.items = [item for item in pin.items
                     if not (isinstance(item, Group) and item.name() == "timing"
                             and item.attribute("timing_type") in ("setup_rising", "hold_rising"))]
        pin.items.append(check_group(clock, "hold_rising", hold))
        pin.items.append(check_group(clock, "setup_rising", setup))
        figures.append(f"input {port}: setup {setup[0]:.1f} ps, hold {hold[0]:.1f} ps at an ideal clock edge")

    for port, (budget, floor) in budgets["output"].items():
        if port not in pins:
            raise ValueError(f"output {port} has a budget but no pin in the view")
        pin = pins[port]
        if pin.attribute("direction") != "output":
            raise ValueError(f"{port} has an output budget but is not an output of the view")
        if port not in budgets["load"]:
            raise ValueError(f"output {port} has no load")
        # the top derates the view's arcs again, so they are stored divided by its derate
        latest = [(mean + period - setup_uncertainty - budget) / late for mean in means]
        # the partition's own hold check at the output keeps a change back by
        # the hold uncertainty and the floor (an output delay of -floor) after
        # the reference, so that is the earliest
        earliest = [(mean - floor + hold_uncertainty) / early for mean in means]
        arcs = [item for item in pin.groups("timing") if item.attribute("timing_type") == "rising_edge"]
        kinds = sorted("early" if arc.attribute("sdf_cond") else "late" for arc in arcs)
        if kinds != ["early", "late"]:
            raise ValueError(f"output {port} has clock to output arcs {kinds}, not one early and one late")
        for arc in arcs:
            values = earliest if arc.attribute("sdf_cond") else latest
            arc.items = [table(item.name(), DELAY_TEMPLATE, values) if isinstance(item, Group)
                         and item.name() in ("cell_rise", "cell_fall") else item for item in arc.items]
        pin.set_attribute("max_capacitance", f"{budgets['load'][port]:.3f}")
        figures.append(f"output {port}: clock to output {earliest[0]:.1f} to {latest[0]:.1f} ps "
                       f"at an ideal clock edge, load {budgets['load'][port]:g} fF")

    for port, pin in pins.items():
        if pin.attribute("direction") in ("input", "output") and pin.attribute("clock") != "true":
            if port not in budgets[pin.attribute("direction")]:
                raise ValueError(f"{pin.attribute('direction')} {port} of the view has no budget")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="timing view of the routed partition")
    parser.add_argument("budgets", help="budgets and clock arrival written by write_budget_view.tcl")
    parser.add_argument("output", help="budget view to write")
    parser.add_argument("--library", required=True, help="name of the written library")
    parser.add_argument("--report", help="arc values, one port a line")
    parser.add_argument("--routed", nargs="*", default=[],
                        help="inputs held constant in the functional mode, which keep the routed view's arcs")
    args = parser.parse_args()

    try:
        with open(args.view) as file:
            library = parse(file.read())
        figures = rewrite(library, read_budgets(args.budgets), args.library, args.routed)
    except (OSError, ValueError) as error:
        print(f"budget view: FAIL, {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as file:
        file.write("\n".join(emit(library)) + "\n")
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(figures) + "\n")
    print(f"budget view {args.library}: {len(figures)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
