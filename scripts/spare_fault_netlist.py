#!/usr/bin/env python3
"""Bad input for the checks that leave unused spare cells out: a copy of a netlist in which one
input of one spare cell is taken off its group's tie and put on an existing net of the design.

The spare then counts as used, so a check that leaves spares out must now see it as a register
or gate like any other. A flop whose data input is moved keeps its clock on the tie, and the
timing checks have to report it as untimed or unclocked.

    python3 scripts/spare_fault_netlist.py BUILD/cabac_engine/final/cabac_engine.v bad.v spare_g00_dff0 D _06405_
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_sim


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist with spare cells, as the router writes it")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("instance", help="spare cell, such as spare_g00_dff0")
    parser.add_argument("pin", help="input pin to move, such as D")
    parser.add_argument("net", help="existing net that the pin moves to")
    args = parser.parse_args()

    group = re.fullmatch(r"(spare_g\d+)_\w+", args.instance)
    if not group or args.instance == f"{group.group(1)}_tie":
        sys.exit(f"spare_fault_netlist: {args.instance} is not a spare cell")

    # The group's tie net is the output net of its tie cell, whatever the router named it.
    text = open(args.netlist).read()
    instances = netlist_sim.read_instances(text)
    ties = [item for item in instances if item[1] == f"{group.group(1)}_tie" and item[0].startswith("TIELO")]
    if len(ties) != 1 or "L" not in ties[0][2]:
        sys.exit(f"spare_fault_netlist: no tie cell {group.group(1)}_tie with its output connected")
    tie = ties[0][2]["L"]
    found = [item for item in instances if item[1] == args.instance]
    if len(found) != 1:
        sys.exit(f"spare_fault_netlist: {len(found)} instances named {args.instance}")
    cell, _, pins, start, end = found[0]
    if pins.get(args.pin) != tie:
        sys.exit(f"spare_fault_netlist: pin {args.pin} of {args.instance} is on "
                 f"{pins.get(args.pin, 'no net')}, not on {tie}")

    # The new net must already connect some other cell, so that the spare joins the design.
    target = args.net.strip()
    if target == tie or not any(target in item[2].values() for item in instances if item[1] != args.instance):
        sys.exit(f"spare_fault_netlist: {target} is not a net of another cell")

    statement = text[start:end]
    written = f"{target} " if target.startswith("\\") else target
    changed, count = re.subn(rf"\.{re.escape(args.pin)}\(\s*{re.escape(tie)}\s*\)", f".{args.pin}({written})", statement)
    if count != 1:
        sys.exit(f"spare_fault_netlist: cannot find .{args.pin}({tie}) in {args.instance}")
    open(args.output, "w").write(text[:start] + changed + text[end:])
    print(f"{args.instance} ({cell}): {args.pin} moved from {tie} to {target}")


if __name__ == "__main__":
    main()
