#!/usr/bin/env python3
"""Puts the routed wiring of the changed nets into the edited layout's DEF.

The scratch session holds every other net as special wiring, so in its NETS section only the
changed nets have wiring. Each of them replaces the entry of the same name in the edited DEF, whose
own entries for them have no wiring left. The connections must agree, net by net.
"""

import argparse
import re
import sys


def nets_section(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line == "END NETS")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"{path}: line outside a net entry in NETS: {line}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"{path}: net {current} has no end in NETS")
    return lines, start, end, entries, order


def connections(entry):
    text = " ".join(entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.split("\t")[0] for line in handle.read().splitlines() if line and not line.startswith("#")]
    lines, start, end, edited, order = nets_section(args.edited)
    _, _, _, routed, _ = nets_section(args.routed)

    # DEF escapes brackets in names; the list has them as the database prints them.
    def key(name):
        return name.replace("\\", "")

    edited_by_key = {key(name): name for name in edited}
    routed_by_key = {key(name): name for name in routed}
    wanted = {key(name) for name in changed}
    errors = []
    missing = sorted(wanted - set(routed_by_key))
    if missing:
        errors.append(f"{len(missing)} listed nets are not in the routed DEF, {missing[0]} first")
    unheld = sorted(name for name, entry in routed.items()
                    if key(name) not in wanted and any(" ROUTED " in line for line in entry))
    if unheld:
        errors.append(f"{len(unheld)} nets off the list have regular wiring in the routed DEF, {unheld[0]} first")
    unrouted = sorted(name for name in wanted
                      if name in routed_by_key and not any(" ROUTED " in line for line in routed[routed_by_key[name]]))
    if unrouted:
        errors.append(f"{len(unrouted)} listed nets have no wiring in the routed DEF, {unrouted[0]} first")
    for name in sorted(wanted):
        if name not in edited_by_key:
            errors.append(f"{name} is not in the edited DEF")
            continue
        old = edited[edited_by_key[name]]
        if any(" ROUTED " in line or " FIXED " in line for line in old):
            errors.append(f"{name} still has wiring in the edited DEF")
        if name in routed_by_key and connections(old) != connections(routed[routed_by_key[name]]):
            errors.append(f"{name} connects other pins in the routed DEF")
    if errors:
        for error in errors:
            print(f"splice: {error}", file=sys.stderr)
        return 1

    body = []
    for name in order:
        if key(name) in wanted:
            body.extend(routed[routed_by_key[key(name)]])
        else:
            body.extend(edited[name])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"splice: wiring of {len(wanted)} nets put into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
