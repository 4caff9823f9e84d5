#!/usr/bin/env python3

import argparse
import re
import sys


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in re.findall(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            models[name] = [(port, directions[port]) for port in order]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # the kit models the RVT cells only; an LVT or SLVT cell has the same pins
    # and function, so it is written as a module that holds its RVT twin
    models = read_models(args.models)
    used = set()
    for path in args.netlists:
        with open(path) as handle:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", handle.read(), re.M))

    missing = []
    with open(args.output, "w") as handle:
        for cell in sorted(used):
            twin = re.sub(r"_(L|SL)$", "_R", cell)
            if twin not in models:
                missing.append(cell)
                continue
            ports = models[twin]
            names = ", ".join(port for port, _ in ports)
            handle.write(f"module {cell} ({names});\n")
            for port, direction in ports:
                handle.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            handle.write(f"  {twin} rvt ({connections});\n")
            handle.write("endmodule\n\n")
    if missing:
        print(f"cell aliases: no RVT model for {', '.join(missing)}")
        return 1
    print(f"cell aliases: {len(used)} cells of other thresholds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
