#!/usr/bin/env python3
"""Reads each supply net's static drop from sign-off's report and holds it to the level's share."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS", "NETS"), help="NETS separated by spaces")
    parser.add_argument("--out", required=True, help="table of the figures, tab separated")
    options = parser.parse_args()

    rows = []
    faults = []
    for name, report_path, limits_path, nets in options.level:
        share = tomllib.loads(Path(limits_path).read_text())["limits"]["ir_drop_pct"]
        try:
            items = json.loads(Path(report_path).read_text())["checks"]["ir"]["items"]
        except (KeyError, ValueError) as error:
            sys.exit(f"{report_path}: no ir items ({error})")
        found = {}
        for item in items:
            match = ITEM.match(item.get("text", ""))
            if not item.get("name", "").startswith("drop/") or not match:
                sys.exit(f"{report_path}: ir item not understood: {item}")
            found[item["name"][len("drop/"):]] = (float(match.group(1)), float(match.group(2)),
                                                  float(match.group(3)), match.group(4), item.get("status"))
        for net in nets.split():
            if net not in found:
                faults.append(f"{name}: sign-off reports no drop on {net}")
                continue
            percent, limit, millivolts, where, status = found[net]
            ok = percent <= share and limit == share and status == "pass"
            if not ok:
                faults.append(f"{name} {net}: {percent} % against a share of {share} % "
                              f"(sign-off's limit {limit} %, status {status})")
            rows.append([name, net, f"{millivolts:.2f}", f"{percent:.3f}", f"{share:g}", where,
                         "pass" if ok else "FAIL"])
            print(f"{'PASS' if ok else 'FAIL'} {name} {net}: {millivolts:.2f} mV, {percent:.3f} % of the supply, "
                  f"share {share:g} %, at {where}")

    with open(options.out, "w") as out:
        out.write("level\tnet\tdrop_mV\tdrop_pct\tshare_pct\tworst_at\tresult\n")
        out.writelines("\t".join(row) + "\n" for row in rows)
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
