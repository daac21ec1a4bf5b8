#!/usr/bin/env python3
"""Compares a rebuilt level with the checksums recorded for its release.

The DEF's checksum is the one that the release's hand-off tables record (first 12 hex digits
there). The GDS is compared without time stamps, as the stream step writes it.
"""

import argparse
import hashlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", required=True, help="table of kind, sha256 and source")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="the GDS, written without time stamps")
    parser.add_argument("--release", default="1.2", help="the release whose checksums these are")
    parser.add_argument("--level", default="",
                        help="the level whose rows to compare, for a table of several levels (kinds LEVEL_def, LEVEL_gds)")
    args = parser.parse_args()

    recorded = {}
    with open(args.record) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, checksum = line.rstrip("\n").split("\t")[:2]
            recorded[kind] = checksum
    failed = 0
    prefix = f"{args.level}_" if args.level else ""
    for kind, path in ((prefix + "def", args.def_file), (prefix + "gds", args.gds)):
        if kind not in recorded:
            print(f"FAIL rebuild {kind}: no checksum recorded in {args.record}")
            failed += 1
            continue
        found = sha256(path)
        if found == recorded[kind]:
            print(f"PASS rebuild {kind}: {path} sha256 {found[:12]}, as recorded for release {args.release}")
        else:
            print(f"FAIL rebuild {kind}: {path} sha256 {found[:12]}, release {args.release} has {recorded[kind][:12]}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
