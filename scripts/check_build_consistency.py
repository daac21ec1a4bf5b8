#!/usr/bin/env python3
"""Checks that a level's final files and views come from the same database after the ECO."""

import argparse
import filecmp
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level-dir", required=True, help="the level's folder in the build")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", nargs="*", default=[], help="views that must be newer than the database")
    options = parser.parse_args()

    folder = Path(options.level_dir)
    database = folder / "eco.odb"
    results = []
    for kind in ("def", "v", "spef"):
        source = folder / f"eco.{kind}"
        final = folder / "final" / f"{options.level}.{kind}"
        same = source.is_file() and final.is_file() and filecmp.cmp(source, final, shallow=False)
        results.append(same)
        if same:
            print(f"PASS {final} is the same as {source}")
        else:
            print(f"FAIL {final} differs from {source}, or one is missing")
    for view in options.views:
        path = Path(view)
        newer = path.is_file() and database.is_file() and path.stat().st_mtime >= database.stat().st_mtime
        results.append(newer)
        print(f"{'PASS' if newer else 'FAIL'} {path} was written after {database}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
