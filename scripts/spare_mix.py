#!/usr/bin/env python3
"""Cell functions that the released netlists use most, for the spare groups' mix."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def functions(path):
    """Instances of each function and of each Vt, with drive strength and Vt dropped."""
    with open(path) as handle:
        text = handle.read()
    by_function = collections.Counter()
    by_vt = collections.Counter()
    for cell, vt in CELL.findall(text):
        if PHYSICAL.match(cell):
            continue
        function = re.sub(r"x[0-9p]+f?$", "", cell)
        by_function[function] += 1
        by_vt[vt] += 1
    if not by_function:
        sys.exit(f"spare mix: no cells found in {path}")
    return by_function, by_vt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="the engine's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--count", type=int, default=25, help="functions to list")
    args = parser.parse_args()

    engine, engine_vt = functions(args.engine)
    top, top_vt = functions(args.top)

    # The block holds four engine copies and one hub.
    total = collections.Counter()
    for function, count in engine.items():
        total[function] += 4 * count
    total.update(top)
    vts = collections.Counter()
    for vt, count in engine_vt.items():
        vts[vt] += 4 * count
    vts.update(top_vt)

    instances = sum(total.values())
    print(f"{'function':<10} {'engine':>7} {'hub':>7} {'block':>8} {'share':>7}")
    for function, count in total.most_common(args.count):
        print(f"{function:<10} {engine[function]:>7} {top[function]:>7} {count:>8} {100.0 * count / instances:>6.1f}%")
    print(f"{'all':<10} {sum(engine.values()):>7} {sum(top.values()):>7} {instances:>8}")
    print("Vt: " + ", ".join(f"{vt} {100.0 * count / instances:.1f}%" for vt, count in vts.most_common()))


if __name__ == "__main__":
    main()
