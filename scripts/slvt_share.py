#!/usr/bin/env python3
"""Share of SLVT instances over all levels: the top's cells and each engine copy's cells."""

import argparse
import re
import sys

LIMIT_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# Physical-only cells carry no function and are left out.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def count_cells(path, module):
    """Instances of one module of a flat netlist: flavour counts and block instances."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"{path}: module {module} not found")
    flavours = {name: 0 for name in FLAVOURS.values()}
    blocks = {}
    physical = 0
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        cell = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", master)
        if PHYSICAL.match(master):
            physical += 1
        elif cell:
            flavours[FLAVOURS[cell.group(1)]] += 1
        else:
            blocks[master] = blocks.get(master, 0) + 1
    return flavours, blocks, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="the engine's netlist")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--engine-module", default="cabac_engine")
    parser.add_argument("--top-module", default="wanaka_cabac")
    options = parser.parse_args()
    print(f"netlists read: top {options.top}, engine {options.engine}")

    engine, engine_blocks, _ = count_cells(options.engine, options.engine_module)
    top, top_blocks, _ = count_cells(options.top, options.top_module)
    copies = top_blocks.pop(options.engine_module, 0)
    unknown = [name for name in list(engine_blocks) + list(top_blocks) if not name.startswith("fakeram")]
    if unknown:
        sys.exit(f"masters of no known flavour: {' '.join(sorted(set(unknown)))}")
    if copies != 4:
        sys.exit(f"{options.top}: {copies} instances of {options.engine_module}, four expected")

    total = {name: top[name] + copies * engine[name] for name in FLAVOURS.values()}
    cells = sum(total.values())
    if not cells:
        sys.exit("no standard cells found")
    share = 100.0 * total["SLVT"] / cells
    print(f"engine: {sum(engine.values())} cells, " + ", ".join(f"{engine[name]} {name}" for name in FLAVOURS.values()))
    print(f"top: {sum(top.values())} cells, " + ", ".join(f"{top[name]} {name}" for name in FLAVOURS.values()))
    print(f"all levels (top and {copies} engines): {cells} cells, {total['SLVT']} SLVT, "
          f"{share:.1f}% against at most {LIMIT_PCT:.0f}%; SRAMs and physical-only cells not counted")
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {share:.1f}% over {LIMIT_PCT:.0f}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.1f}%")


if __name__ == "__main__":
    main()
