#!/usr/bin/env python3
"""Every register clock gate over registers with a synchronous reset reads the reset."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_sim

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLOPS = ("DFF", "SDF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reset", nargs="+", default=["rst_n"],
                        help="reset ports, or patterns of the registers that give the reset")
    parser.add_argument("--depth", type=int, default=16)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        netlist_sim.fail("reset gates", f"no netlist {args.netlist}")
    instances = [item[:3] for item in netlist_sim.read_instances(open(args.netlist).read())]
    drivers = {}
    cells = {}
    clocked = {}
    for cell, name, pins in instances:
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    # Registers by the gate or tree net that clocks them, back through the tree's buffers
    def clock_source(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not cells[driver][0].startswith(("BUF", "INV", "CKINV")):
                return net
            net = cells[driver][1].get("A")
        return net

    sources = set()
    for cell, name, pins in instances:
        if cell.startswith(FLOPS):
            clocked.setdefault(clock_source(pins.get("CLK")), []).append(name)
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.reset):
                sources.update(n for p, n in pins.items() if p in OUTPUTS)
    sources.update(item for item in args.reset if not any(c in item for c in "*?["))

    # The enable's cone, back through logic to registers and ports
    def cone(net):
        seen = set()
        frontier = [net]
        for _ in range(args.depth):
            following = []
            for item in frontier:
                if item in seen:
                    continue
                seen.add(item)
                driver = drivers.get(item)
                if driver is None or cells[driver][0].startswith(FLOPS):
                    continue
                following += [n for p, n in cells[driver][1].items() if p not in OUTPUTS]
            frontier = following
        return seen

    # Inferred gates over registers that synthesis marks with a synchronous reset ($_SDFF...)
    gates = 0
    missing = []
    for cell, name, pins in instances:
        if not cell.startswith("ICG") or name.endswith("gate_cell"):
            continue
        registers = clocked.get(pins.get("GCLK"), [])
        if not any("$_SDFF" in register for register in registers):
            continue
        gates += 1
        if not sources & cone(pins.get("ENA")):
            missing.append(f"{name} ({registers[0]})")

    if gates == 0:
        netlist_sim.fail("reset gates", "no clock gate over registers with a synchronous reset")
    for item in missing[:10]:
        print(f"FAIL {item}: no reset in its enable's cone")
    print(f"reset gates: {gates} gates over registers with a synchronous reset, "
          f"{gates - len(missing)} with the reset ({' '.join(args.reset)}) in their enable")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
