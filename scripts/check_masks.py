#!/usr/bin/env python3
"""Checks a metal-only change's mask table: the kept layers unchanged, every layer listed, the base layers the same."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

STATES = ("kept", "altered")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the comparison's table (scripts/mask_compare.py)")
    parser.add_argument("--log", required=True,
                        help="the output of the run that wrote the table, with the table's sha256sum line")
    parser.add_argument("--layers", nargs="+", required=True, help="every layer that the table must list")
    parser.add_argument("--kept", nargs="+", required=True, help="layers whose mask must be kept")
    options = parser.parse_args()

    faults = []
    states = {}
    header = None
    for number, line in enumerate(Path(options.table).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header[:1] != ["layer"] or header[-1:] != ["mask"]:
                sys.exit(f"FAIL {options.table}:{number}: header '{line}' not understood")
            continue
        if len(fields) != len(header) or fields[-1] not in STATES:
            sys.exit(f"FAIL {options.table}:{number}: row '{line}' not understood")
        if fields[0] in states:
            faults.append(f"{fields[0]} is listed twice")
        states[fields[0]] = fields[-1]
    if header is None:
        sys.exit(f"FAIL {options.table} has no table")

    for layer in options.layers:
        if layer not in states:
            faults.append(f"{layer} is not listed")
    for layer in states:
        if layer not in options.layers:
            faults.append(f"{layer} is no layer of the masks")
    for layer in options.kept:
        if states.get(layer, "kept") != "kept":
            faults.append(f"{layer} is {states[layer]}, and its mask must be kept")

    # The placements line of scripts/mask_compare.py, from the run that wrote this table
    log = Path(options.log).read_text().splitlines()
    digest = hashlib.sha256(Path(options.table).read_bytes()).hexdigest()
    if not any(line.split()[:1] == [digest] for line in log):
        faults.append(f"{options.log} is the output of no run that wrote a table of sha256 {digest[:12]}")
    base = [line for line in log if re.match(r"^(PASS|FAIL) base layers: ", line)]
    if len(base) != 1:
        faults.append(f"{options.log} holds {len(base)} base layers lines, one expected")
    elif not base[0].startswith("PASS "):
        faults.append(base[0])
    else:
        print(base[0])

    altered = [layer for layer in options.layers if states.get(layer) == "altered"]
    kept = [layer for layer in options.layers if states.get(layer) == "kept"]
    print(f"masks altered: {' '.join(altered) or 'none'}")
    print(f"masks kept: {' '.join(kept) or 'none'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} masks: {len(states)} layers listed, {len(altered)} altered, "
          f"{len(kept)} kept, {' '.join(options.kept)} to be kept")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
