#!/usr/bin/env python3
"""Copies a netlist with some outputs of its top module turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()

    # Module header
    header = re.compile(r"(^module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_outputs.py: no module {top} in {source}")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs.py: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    module_end = text.index("endmodule", match.end())
    body = text[match.end():module_end]

    # Declarations
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_outputs.py: no output declaration of {port} in {top}")

    joined = ",\n    ".join(kept)
    text = text[:match.start()] + match.group(1) + joined + match.group(3) + body + text[module_end:]
    with open(copy, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
