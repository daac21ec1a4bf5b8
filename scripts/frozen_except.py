#!/usr/bin/env python3
"""Writes the except list of the change's [frozen] table from the change's own lists.

It names the spare flops that the change used, which join the clock tree as sinks, and every
net of the change's list whose V1 vias on cell pins moved or are new: the frozen check counts a
V1 via's M1 rectangle as an M1 change, although it lies inside the pin (mask_compare.py shows
the M1 mask unchanged). A net off the list, or an M1 wire, is never named. With --check it only
compares the configuration with the layouts.
"""

import argparse
import re
import sys


def first_column(path):
    with open(path) as handle:
        return [line.split("\t")[0] for line in handle.read().splitlines() if line and not line.startswith("#")]


def m1_geometry(path):
    """M1 wires and vias from M1 of every regular net in a DEF, as {item: net}."""
    geometry = {}
    text = open(path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in body.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            x = y = None
            points = 0
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = values[0] if values[0] != "*" else x
                    y = values[1] if values[1] != "*" else y
                    points += 1
                    index = end + 1
                    continue
                if re.match(r"(VIA12|via1_)", word):
                    geometry[("via", word, x, y)] = name
                elif word.startswith("+"):
                    break
                index += 1
            if layer == "M1" and points > 1:
                geometry[("wire", " ".join(words))] = name
    return geometry


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True, help="the change's nets (changed_nets.tsv)")
    parser.add_argument("--used", required=True, help="the change's spares (spares_used.tsv)")
    parser.add_argument("--config", required=True)
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--changed", required=True, help="final DEF of the change")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    flops = sorted(name for name in first_column(args.used) if re.search(r"_dff\d$", name))
    listed = first_column(args.list)
    base = m1_geometry(args.base)
    changed = m1_geometry(args.changed)
    wires = sorted(changed[item] for item in changed if item[0] == "wire" and item not in base)
    if wires:
        print(f"FAIL frozen except: {len(wires)} new M1 wires, on {wires[0]} first")
        return 1
    owners = {changed[item] for item in set(changed) - set(base)} | {base[item] for item in set(base) - set(changed)}
    off_list = sorted(owners - set(listed))
    if off_list:
        print(f"FAIL frozen except: M1 vias of {len(off_list)} nets off the change's list moved, {off_list[0]} first")
        return 1
    nets = sorted(owners)
    names = flops + nets
    lines = ["except = ["] + [f'  "{name}",' for name in names] + ["]"]
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r"^except = \[.*?^\]$", re.M | re.S)
    if not pattern.search(text):
        print(f"frozen_except: no except list in {args.config}")
        return 1
    wanted = pattern.sub(lambda match: "\n".join(lines), text, count=1)
    if args.check:
        if wanted != text:
            print(f"FAIL frozen except: {args.config} does not list the {len(flops)} used spare flops and {len(nets)} nets of the change whose V1 vias moved")
            return 1
        print(f"PASS frozen except: {args.config} lists the {len(flops)} used spare flops and the {len(nets)} of the change's {len(listed)} nets whose V1 vias moved, and nothing else")
        return 0
    with open(args.config, "w") as handle:
        handle.write(wanted)
    print(f"frozen_except: {len(names)} names written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
