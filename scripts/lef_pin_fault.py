#!/usr/bin/env python3
"""Writes a copy of a block's LEF abstract with one pin fault, for trying the release pins check."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def macro_span(lines, macro):
    start = lines.index(f"MACRO {macro}")
    return start, lines.index(f"END {macro}", start)


def pin_ports(lines, start, end, name):
    """Line numbers of the pin's PORT statements and their shapes, from PORT to its END."""
    try:
        first = next(index for index in range(start, end) if lines[index].split() == ["PIN", name])
    except StopIteration:
        sys.exit(f"no pin {name} in the macro")
    last = next(index for index in range(first, end) if lines[index].split() == ["END", name])
    ports = [index for index in range(first, last) if lines[index].split() == ["PORT"]]
    if not ports:
        sys.exit(f"pin {name} has no PORT")
    port_end = max(index for index in range(first, last) if lines[index].split() == ["END"])
    return ports[0], port_end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap", nargs=2, metavar=("PIN", "PIN"), help="exchange the two pins' ports")
    fault.add_argument("--north", metavar="PIN", help="move the pin's shapes up to the north edge")
    fault.add_argument("--taller", type=Decimal, metavar="MICRONS", help="write a SIZE this much taller")
    options = parser.parse_args()

    lines = Path(options.lef).read_text().splitlines()
    start, end = macro_span(lines, options.macro)
    size = next(index for index in range(start, end) if lines[index].split()[:1] == ["SIZE"])

    if options.swap:
        first, second = (pin_ports(lines, start, end, name) for name in options.swap)
        if first > second:
            first, second = second, first
        body_first = lines[first[0]:first[1] + 1]
        body_second = lines[second[0]:second[1] + 1]
        lines = (lines[:first[0]] + body_second + lines[first[1] + 1:second[0]] + body_first
                 + lines[second[1] + 1:])
        print(f"{options.out}: ports of {options.swap[0]} and {options.swap[1]} exchanged")
    elif options.north:
        height = Decimal(lines[size].split()[3])
        port_start, port_end = pin_ports(lines, start, end, options.north)
        for index in range(port_start, port_end):
            match = re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", lines[index])
            if match:
                x0, y0, x1, y1 = (Decimal(value) for value in match.group(2, 3, 4, 5))
                lines[index] = f"{match.group(1)}{x0} {height - (y1 - y0)} {x1} {height}{match.group(6)}"
        print(f"{options.out}: {options.north} moved to the north edge at y {height}")
    else:
        width, height = lines[size].split()[1:4:2]
        lines[size] = re.sub(r"SIZE \S+ BY \S+", f"SIZE {width} BY {Decimal(height) + options.taller}", lines[size])
        print(f"{options.out}: {lines[size].strip()}")

    Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
