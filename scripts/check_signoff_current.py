#!/usr/bin/env python3
"""Checks that a level's sign-off report passed and was made on the level's final DEF and GDS."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--layout", nargs="+", required=True, help="the level's final DEF and GDS")
    options = parser.parse_args()

    report = json.loads(Path(options.report).read_text())
    verdict = report.get("verdict")
    not_run = report.get("not_run", [])
    faults = []
    for layout in map(Path, options.layout):
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        suffix = "/".join(layout.parts[-3:])
        signed = [value for path, value in report.get("inputs", {}).items() if path.endswith(suffix)]
        if len(signed) != 1:
            faults.append(f"the report names {len(signed)} inputs ending in {suffix}")
        elif signed[0] != digest:
            faults.append(f"it signed a {layout.name} of sha256 {signed[0][:12]}, and {layout} has {digest[:12]}")
    if verdict != "PASS":
        faults.append(f"its verdict is {verdict}")
    if not_run:
        faults.append(f"checks not run: {', '.join(map(str, not_run))}")
    print(f"{'FAIL' if faults else 'PASS'} sign-off of {report.get('top')}: verdict {verdict}, "
          + ("; ".join(faults) if faults else f"on {' and '.join(options.layout)}"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
