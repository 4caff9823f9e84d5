#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.order) as handle:
        flops = [line.split(None, 2)[2].strip() for line in handle if int(line.split()[0]) == args.chain]
    if not flops:
        raise SystemExit(f"scan damage: chain {args.chain} has no flops")
    # the middle flop of the chain takes SI from its own D net, as a wrong
    # stitch would leave it
    flop = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + flop + " ") if re.search(r"[^\w$]", flop) else re.escape(flop) + r"\s"
    match = re.search(r"^\s*SDF\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"scan damage: no scan flop {flop}")
    pins = match.group(1)
    data = re.search(r"\.D\((.*?)\)\s*[,)]?", pins + ")", re.S).group(1).strip()
    scan = re.search(r"\.SI\((.*?)\)\s*[,)]?", pins + ")", re.S)
    damaged = pins[:scan.start(1)] + data + " " + pins[scan.end(1):]
    text = text[:match.start(1)] + damaged + text[match.end(1):]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan damage: chain {args.chain} flop {len(flops) // 2} of {len(flops)}, {flop}: "
          f"SI from {scan.group(1).strip()} to {data}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
