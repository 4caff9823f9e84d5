#!/usr/bin/env python3
"""Puts the top's worst register path side by side in sign-off's report and
in the flow's timer on the flow's and on sign-off's extraction, stage by
stage, and compares the two extractions net by net.

correlate.py end SIGNOFF_SETUP_RPT
    prints the end (data pin) of sign-off's worst spike_clk register path.
correlate.py table SIGNOFF_SETUP_RPT FLOW_RPT SIGNOFF_SPEF_RPT FLOW_SPEF SIGNOFF_SPEF
    prints the tables. It fails if a report lacks the path or a section.
"""
import re
import statistics
import sys


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def paths(text):
    """Splits a report into its full paths."""
    return [chunk for chunk in re.split(r"\n(?=Startpoint: )", text) if chunk.startswith("Startpoint: ")]


def worst_register_path(text, group="spike_clk"):
    for path in paths(text):
        if re.search(rf"Path Group: {group}\n", path) and "Path Type: max" in path \
                and re.search(r"clocked by spike_clk\)\nEndpoint", path) \
                and re.search(r"Endpoint: .*\n\s+\(rising edge-triggered flip-flop", path):
            return path
    fail(f"no {group} register path in the report")


def end_of(path):
    found = re.search(r"Endpoint: (\S+)", path)
    if not found:
        fail("a path without an end")
    return found.group(1) + "/D"


STAGE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?(?:([\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|library hold time|clock source latency)\s*$")


def cap(found, scale):
    """The stage's load in fF, where the report gives one (sign-off's report is in ns and fF, the flow's in ps and fF)."""
    return float(found.group(2)) if found.group(2) and found.group(3) else None


def summary(path, name):
    """Launch clock, data path, capture clock and the terms of the check, in ps."""
    scale = 1000.0 if re.search(r"^\s+0\.0000\s+0\.0000\s+clock spike_clk", path, re.M) and \
        re.search(r"^\s+1\.1760\s+1\.1760\s+clock spike_clk", path, re.M) else 1.0
    lines = path.splitlines()
    try:
        arrival_at = next(i for i, l in enumerate(lines) if l.strip().endswith("data arrival time"))
    except StopIteration:
        fail(f"{name}: no data arrival")
    launch_pin = None
    stages = []
    for line in lines[:arrival_at]:
        found = STAGE.match(line)
        if found:
            stages.append((found.group(6), float(found.group(4)) * scale, float(found.group(5)) * scale, cap(found, scale)))
    launch_index = next((i for i, s in enumerate(stages) if s[0].endswith("/CLK")), None)
    if launch_index is None:
        fail(f"{name}: no launching register")
    launch = stages[launch_index][2]
    arrival = stages[-1][2]
    capture = []
    terms = {}
    for line in lines[arrival_at + 1:]:
        if "data required time" in line:
            break
        found = STAGE.match(line)
        if found:
            capture.append((found.group(6), float(found.group(4)) * scale, float(found.group(5)) * scale, cap(found, scale)))
        term = LINE.match(line)
        if term:
            terms[term.group(3)] = float(term.group(1)) * scale
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
    if not capture or not slack:
        fail(f"{name}: no capture clock or slack")
    period = 1176.0
    for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
        if key not in terms:
            fail(f"{name}: no line '{key}'")
    return {
        "launch": stages[:launch_index + 1], "data": stages[launch_index + 1:], "capture": capture,
        "launch clock": launch, "data path": arrival - launch, "capture clock": capture[-1][2] - period,
        "uncertainty": terms["clock uncertainty"], "crpr": terms["clock reconvergence pessimism"],
        "setup": terms["library setup time"], "slack": float(slack.group(1)) * scale,
    }


def spef(path):
    names, caps, couplings, res = {}, {}, {}, {}
    section = current = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.startswith("*"):
                    in_map = False
                else:
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                caps[current] = float(words[2])
                couplings[current] = 0.0
                res[current] = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif current and section:
                words = line.split()
                if section == "cap" and len(words) == 4:
                    couplings[current] += float(words[3])
                elif section == "res" and len(words) == 4:
                    res[current] += float(words[3])
    if not caps:
        fail(f"{path}: no nets")
    return caps, couplings, res


def table(signoff_rpt, flow_rpt, signoff_spef_rpt, flow_spef, signoff_spef):
    readings = []
    signoff_path = worst_register_path(open(signoff_rpt).read())
    end = end_of(signoff_path)
    readings.append(("sign-off", summary(signoff_path, "sign-off")))
    for name, report in (("flow timer, flow extraction", flow_rpt), ("flow timer, sign-off extraction", signoff_spef_rpt)):
        text = open(report).read()
        if f"correlated end: {end}" not in text:
            fail(f"{report} times another end than {end}")
        readings.append((name, summary(worst_register_path(text), name)))
    print(f"end: {end}")
    print("ps at SS, functional mode")
    print(f"{'item':24s}" + "".join(f"{name:>34s}" for name, _ in readings))
    for key in ("launch clock", "data path", "capture clock", "uncertainty", "crpr", "setup", "slack"):
        print(f"{key:24s}" + "".join(f"{reading[key]:34.1f}" for _, reading in readings))
    flow, ext = readings[1][1], readings[2][1]
    print()
    print("stage by stage, flow extraction against sign-off extraction (same timer), ps")
    for part in ("launch", "data", "capture"):
        if [s[0] for s in flow[part]] != [s[0] for s in ext[part]]:
            fail(f"the {part} paths differ in their stages")
        for (pin, delay_a, _, cap_a), (_, delay_b, _, cap_b) in zip(flow[part], ext[part]):
            if abs(delay_a - delay_b) >= 0.5:
                load = f"{cap_a:7.2f} {cap_b:7.2f} fF" if cap_a is not None and cap_b is not None else ""
                print(f"  {part:8s} {pin:60s} {delay_a:8.1f} {delay_b:8.1f} {delay_a - delay_b:+6.1f} ps {load}")
        print(f"  {part:8s} total {sum(s[1] for s in flow[part]) - sum(s[1] for s in ext[part]):+.1f}")
    print()
    a_caps, a_cc, a_res = spef(flow_spef)
    b_caps, b_cc, b_res = spef(signoff_spef)
    common = [net for net in a_caps if net in b_caps]
    missing = len(set(a_caps) ^ set(b_caps))
    total = lambda values: sum(values[net] for net in common)
    print(f"extractions: {len(common)} nets in both, {missing} in one only")
    print(f"  total capacitance  {total(a_caps) * 1e3:10.1f} {total(b_caps) * 1e3:10.1f} fF  ratio {total(a_caps) / total(b_caps):.3f}")
    print(f"  coupling share     {total(a_cc) / total(a_caps):10.3f} {total(b_cc) / total(b_caps):10.3f}")
    print(f"  total resistance   {total(a_res) / 1e3:10.1f} {total(b_res) / 1e3:10.1f} kohm ratio {total(a_res) / total(b_res):.3f}")
    clocks = [net for net in common if "clk" in net]
    clock_total = lambda values: sum(values[net] for net in clocks)
    print(f"  clock nets ({len(clocks)}) capacitance ratio {clock_total(a_caps) / clock_total(b_caps):.3f}")
    ratios = sorted(a_caps[net] / b_caps[net] for net in common if b_caps[net] > 0.5e-3)
    print(f"  net capacitance ratio over nets above 0.5 fF: median {statistics.median(ratios):.3f}, "
          f"5% {ratios[len(ratios) // 20]:.3f}, 95% {ratios[len(ratios) * 19 // 20]:.3f}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "end":
        print(end_of(worst_register_path(open(sys.argv[2]).read())))
    elif len(sys.argv) == 7 and sys.argv[1] == "table":
        sys.exit(table(*sys.argv[2:]))
    else:
        fail(__doc__)
