#!/usr/bin/env python3
"""Bad input for the enable measurement: a copy of the engine's synthesized netlist in which one
register clock gate's enable is unknown from the resets until that gate's first enabled edge.

The gate's enable is ORed with the inverted output of a new register without reset, clocked by
the gate's own output with its input held at 1. Its registers hold no reset either, so the bench
still passes, while the enable measurement's check of known enables has to fail.

    python3 scripts/unknown_enable_netlist.py BUILD/cabac_engine/synth/cabac_engine.v bad.v \\
        '\\u_backend.u_context.context_word[5]['
    python3 scripts/enable_activity.py --engine-netlist bad.v --work WORK
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="engine netlist from synthesis")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("register", help="name prefix of a register behind the gate to break")
    args = parser.parse_args()

    text = open(args.netlist).read()
    registers = [match for match in re.finditer(r"\n\s*(DFF\w+)\s+(\S+)\s*\((.*?)\);", text, re.S)
                 if match.group(2).startswith(args.register)]
    if not registers:
        sys.exit(f"unknown_enable_netlist: no register named {args.register}*")
    clock = re.search(r"\.CLK\(([^)]+)\)", registers[0].group(3)).group(1)
    gate = re.search(r"(ICGx1_ASAP7_75t_L \S+\s*\(\s*\.GCLK\(" + re.escape(clock) +
                     r"\),\s*\.CLK\(\S+?\),\s*\.ENA\()(\S+?)(\))", text)
    if not gate:
        sys.exit(f"unknown_enable_netlist: {registers[0].group(2)} is not behind an inferred gate")
    print(f"gate {gate.group(1).split()[1]}: enable {gate.group(2)} made unknown until its first enabled edge")
    text = text[:gate.start(2)] + "probe_enable" + text[gate.end(2):]
    added = ("  wire probe_enable, probe_unknown;\n"
             f"  OR2x2_ASAP7_75t_R probe_or (.A({gate.group(2)}), .B(probe_unknown), .Y(probe_enable));\n"
             f"  DFFHQNx1_ASAP7_75t_R probe_flop (.QN(probe_unknown), .CLK({clock}), .D(1'b1));\n")
    end = text.index("endmodule", text.index("module cabac_engine"))
    open(args.output, "w").write(text[:end] + added + text[end:])


if __name__ == "__main__":
    main()
