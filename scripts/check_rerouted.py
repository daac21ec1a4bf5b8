#!/usr/bin/env python3
"""Checks that a metal-only change rewired exactly the nets of its own list.

Every net's entry in the changed top's DEF is compared with the base's, connections and
wiring both. The nets that differ must be exactly those of the change's list, the clock nets
among them exactly the leaves that feed the spare flops that the change used, and the
configuration's goal on rerouted nets must hold the list's length.
"""

import argparse
import re
import sys
import tomllib


def nets(path):
    entries = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if re.match(r"NETS \d+ ;", line):
                inside = True
                continue
            if line == "END NETS":
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match and current is None:
                current = match.group(1).replace("\\", "")
                entries[current] = []
            entries[current].append(line.strip())
            if line.rstrip().endswith(";"):
                current = None
    if not entries:
        raise SystemExit(f"check_rerouted: no NETS section in {path}")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--changed", required=True, help="final DEF of the changed layout")
    parser.add_argument("--list", required=True, help="the change's list of nets (first column)")
    parser.add_argument("--used", required=True, help="the change's list of spares (first column)")
    parser.add_argument("--config", required=True, help="sign-off configuration with the goal on nets_rerouted")
    args = parser.parse_args()
    print(f"check_rerouted: base {args.base}, changed {args.changed}")

    def first_column(path):
        with open(path) as handle:
            return [line.split("\t")[0] for line in handle.read().splitlines() if line and not line.startswith("#")]

    listed = set(first_column(args.list))
    used = first_column(args.used)
    base = nets(args.base)
    changed = nets(args.changed)
    differ = {name for name in set(base) | set(changed) if base.get(name) != changed.get(name)}
    failed = 0

    extra = sorted(differ - listed)
    missing = sorted(listed - differ)
    if extra or missing:
        print(f"FAIL rerouted nets: {len(differ)} differ from the base, {len(listed)} listed;"
              f" {len(extra)} off the list ({', '.join(extra[:5])}), {len(missing)} listed but unchanged ({', '.join(missing[:5])})")
        failed += 1
    else:
        print(f"PASS rerouted nets: {len(differ)} nets differ from the base, exactly the change's list")

    leaves = set()
    for name, entry in changed.items():
        text = " ".join(entry)
        for flop in used:
            if "_dff" in flop and re.search(rf"\( {re.escape(flop)} CLK \)", text):
                leaves.add(name)
    clocks = {name for name in differ if "+ USE CLOCK" in " ".join(changed.get(name, base.get(name, [])))}
    if clocks != leaves or not leaves:
        print(f"FAIL clock nets: rerouted {sorted(clocks)}, leaves of the used spare flops {sorted(leaves)}")
        failed += 1
    else:
        print(f"PASS clock nets: the {len(clocks)} rerouted are the leaves of the used spare flops ({', '.join(sorted(clocks))})")

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    bounds = [(goal.get("min"), goal.get("max")) for goal in goals]
    if bounds != [(len(listed), len(listed))]:
        print(f"FAIL goal: nets_rerouted bounds {bounds} in {args.config}, the list has {len(listed)}")
        failed += 1
    else:
        print(f"PASS goal: nets_rerouted held at {len(listed)} in {args.config}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
