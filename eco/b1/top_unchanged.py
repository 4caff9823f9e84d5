"""The top's own cells and wires of one revision against another's."""

import argparse
import hashlib
import re
import sys

REQUIRED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
START = re.compile(r"^([A-Z]+) \d+ ;$")


# every counted section of a DEF, its lines with the spacing made even and
# blank lines left out
def sections(path):
    found, name = {}, None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = " ".join(line.split())
            if not line:
                continue
            if name:
                found[name].append(line)
                if line == f"END {name}":
                    name = None
                continue
            start = START.match(line)
            if start:
                name = start.group(1)
                if name in found:
                    sys.exit(f"FAIL: {path}:{number}: a second {name} section")
                found[name] = [line]
    if name:
        sys.exit(f"FAIL: {path}: {name} has no END")
    return found


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_def")
    parser.add_argument("reference_netlist")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    args = parser.parse_args()

    for path in (args.reference_def, args.reference_netlist, args.def_file, args.netlist):
        try:
            with open(path):
                pass
        except OSError as error:
            sys.exit(f"FAIL: {path} can't be read ({error.strerror})")

    reference, top = sections(args.reference_def), sections(args.def_file)
    failed = 0
    for name in REQUIRED:
        for path, found in ((args.reference_def, reference), (args.def_file, top)):
            if name not in found:
                print(f"FAIL: {path} has no {name} section")
                failed += 1

    for name in sorted(set(reference) | set(top)):
        if name not in reference or name not in top:
            if name not in REQUIRED:
                missing = args.reference_def if name not in reference else args.def_file
                print(f"FAIL: {name} is missing from {missing}")
                failed += 1
            continue
        old, new = reference[name], top[name]
        if old == new:
            print(f"same: {name}, {len(old)} lines")
            continue
        first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        print(f"FAIL: {name} differs from line {first + 1} of the section on ({len(old)} lines against {len(new)})")
        print(f"  {args.reference_def}: {old[first] if first < len(old) else '(end)'}")
        print(f"  {args.def_file}: {new[first] if first < len(new) else '(end)'}")
        failed += 1

    if digest(args.reference_netlist) == digest(args.netlist):
        print(f"same: netlist, sha256 {digest(args.netlist)}")
    else:
        print(f"FAIL: netlist {args.netlist} differs from {args.reference_netlist}")
        failed += 1

    print(f"top unchanged: {'PASS' if not failed else f'FAIL, {failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
