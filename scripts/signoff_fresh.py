#!/usr/bin/env python3
"""Prints yes when a level's sign-off report was made on the level's final DEF as it is now."""

import hashlib
import json
import sys
from pathlib import Path


def main():
    report_path, layout_path, level = sys.argv[1:4]
    try:
        report = json.loads(Path(report_path).read_text())
        digest = hashlib.sha256(Path(layout_path).read_bytes()).hexdigest()
    except (OSError, ValueError):
        return 0
    suffix = sys.argv[4] if len(sys.argv) > 4 else f"{level}/final/{level}.def"
    signed = [value for path, value in report.get("inputs", {}).items() if path.endswith(suffix)]
    if signed == [digest]:
        print("yes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
