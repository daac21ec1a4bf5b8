#!/usr/bin/env python3
"""Compares the rebuilt release 1.2 top with the checksums recorded for that release.

The DEF's checksum is the one that the 1.2 hand-off tables record (first 12 hex digits there).
The GDS is compared without time stamps, as the stream step writes it.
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
    args = parser.parse_args()

    recorded = {}
    with open(args.record) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, checksum = line.rstrip("\n").split("\t")[:2]
            recorded[kind] = checksum
    failed = 0
    for kind, path in (("def", args.def_file), ("gds", args.gds)):
        if kind not in recorded:
            print(f"FAIL base {kind}: no checksum recorded in {args.record}")
            failed += 1
            continue
        found = sha256(path)
        if found == recorded[kind]:
            print(f"PASS base {kind}: {path} sha256 {found[:12]}, as recorded for release 1.2")
        else:
            print(f"FAIL base {kind}: {path} sha256 {found[:12]}, release 1.2 has {recorded[kind][:12]}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
