#!/usr/bin/env python3
"""Checks that a level's final files are copies of one database's files and its views were written after it."""

import argparse
import filecmp
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True,
                        help="the database that the final files come from, with its DEF, netlist and extraction beside it")
    parser.add_argument("--final", required=True, help="the level's folder of final files")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", nargs="*", default=[], help="views that must be newer than the database")
    options = parser.parse_args()

    database = Path(options.database)
    results = []
    if not database.is_file():
        print(f"FAIL {database} is missing")
        results.append(False)
    for kind in ("def", "v", "spef"):
        source = database.with_suffix(f".{kind}")
        final = Path(options.final) / f"{options.level}.{kind}"
        same = source.is_file() and final.is_file() and filecmp.cmp(source, final, shallow=False)
        results.append(same)
        if same:
            print(f"PASS {final} is the same as {source}")
        else:
            print(f"FAIL {final} differs from {source}, or one is missing")
    if not options.views:
        print(f"FAIL no views of {options.level} given")
        results.append(False)
    for view in options.views:
        path = Path(view)
        newer = path.is_file() and database.is_file() and path.stat().st_mtime >= database.stat().st_mtime
        results.append(newer)
        print(f"{'PASS' if newer else 'FAIL'} {path} was written after {database}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
