#!/usr/bin/env python3
"""Writes the outline and every pin shape of a block's LEF abstract as a table, for a release."""

import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

FORMAT = ("# Records, tab separated, coordinates in microns:\n"
          "# macro NAME KEYWORD VALUE | viadef NAME DEFINITION | pin NAME DIRECTION USE PORTS |\n"
          "# pinprop PIN KEYWORD VALUE | rect PIN PORT LAYER X0 Y0 X1 Y1 | via PIN PORT VIA X Y\n")


class LefError(Exception):
    pass


def number(text):
    try:
        return format(Decimal(text).normalize(), "f")
    except InvalidOperation:
        raise LefError(f"not a number: {text}") from None


def statement(line):
    """Words of one LEF statement with numbers in one form, or None for a blank line."""
    words = line.split()
    if not words:
        return None
    if words[-1] != ";":
        raise LefError(f"statement without its own line and semicolon: {line.strip()}")
    return [number(word) if re.fullmatch(r"-?[\d.]+", word) else word for word in words[:-1]]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_key(shape):
    kind, *rest = shape
    if kind == "rect":
        layer, *box = rest
        return (kind, layer, [Decimal(value) for value in box])
    via, x, y = rest
    return (kind, via, [Decimal(x), Decimal(y)])


def find_end(lines, index, end):
    for line_number in range(index + 1, len(lines)):
        if lines[line_number].strip() == end:
            return line_number
    raise LefError(f"line {index + 1}: {lines[index].strip()} has no {end}")


def read_lef(path, macro):
    """The macro's own statements, its pins' ports and the definitions of the vias they place."""
    lines = Path(path).read_text().splitlines()
    definitions = {}
    found = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["VIA"] and len(words) == 2:
            end = find_end(lines, index, f"END {words[1]}")
            body = [statement(line) for line in lines[index + 1:end]]
            definitions[words[1]] = " ; ".join(" ".join(words) for words in body if words)
            index = end
        elif words == ["MACRO", macro]:
            found = index
            break
        index += 1
    if found is None:
        raise LefError(f"{path}: no MACRO {macro}")

    outline = {}
    pins = {}
    index = found + 1
    while True:
        if index >= len(lines):
            raise LefError(f"{path}: MACRO {macro} has no END")
        line = lines[index]
        words = line.split()
        where = f"{path}:{index + 1}"
        if words == ["END", macro]:
            break
        if words[:1] == ["PIN"] and len(words) == 2:
            index = read_pin(lines, index, words[1], pins, path)
        elif words == ["OBS"]:
            index = find_end(lines, index, "END")
        elif words:
            try:
                keyword, *value = statement(line)
            except LefError as error:
                raise LefError(f"{where}: {error}") from None
            if keyword in outline:
                raise LefError(f"{where}: {keyword} given twice for {macro}")
            outline[keyword] = " ".join(value)
        index += 1
    if "SIZE" not in outline:
        raise LefError(f"{path}: {macro} has no SIZE")

    used = {shape[1] for pin in pins.values() for port in pin["ports"] for shape in port if shape[0] == "via"}
    undefined = sorted(used - set(definitions))
    if undefined:
        raise LefError(f"{path}: pins place vias that the file does not define: {' '.join(undefined)}")
    return {"macro": macro, "outline": outline, "pins": pins,
            "definitions": {name: definitions[name] for name in sorted(used)}}


def read_pin(lines, index, name, pins, path):
    where = f"{path}:{index + 1}"
    if name in pins:
        raise LefError(f"{where}: pin {name} given twice")
    pin = {"DIRECTION": "none", "USE": "none", "properties": {}, "ports": []}
    port = None
    layer = None
    index += 1
    while True:
        if index >= len(lines):
            raise LefError(f"{where}: pin {name} has no END")
        words = lines[index].split()
        here = f"{path}:{index + 1}"
        try:
            if words == ["END", name]:
                break
            if words == ["PORT"]:
                port, layer = [], None
            elif words == ["END"] and port is not None:
                pin["ports"].append(sorted(port, key=shape_key))
                port = None
            elif port is None and words:
                keyword, *value = statement(lines[index])
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword] = " ".join(value)
                else:
                    pin["properties"][keyword] = " ".join(value)
            elif words:
                keyword, *value = statement(lines[index])
                if keyword == "LAYER" and len(value) == 1:
                    layer = value[0]
                elif keyword == "RECT" and len(value) == 4 and layer:
                    x0, y0, x1, y1 = value
                    xs = sorted((x0, x1), key=Decimal)
                    ys = sorted((y0, y1), key=Decimal)
                    port.append(("rect", layer, xs[0], ys[0], xs[1], ys[1]))
                elif keyword == "VIA" and len(value) == 3:
                    port.append(("via", value[2], value[0], value[1]))
                else:
                    raise LefError(f"statement not handled in a port: {lines[index].strip()}")
        except LefError as error:
            raise LefError(f"{here}: {error}") from None
        index += 1
    if port is not None:
        raise LefError(f"{where}: pin {name} has a PORT without END")
    pin["ports"].sort(key=lambda shapes: [shape_key(shape) for shape in shapes])
    pins[name] = pin
    return index


def rows(design):
    lines = [f"macro\t{design['macro']}\t{keyword}\t{value}" for keyword, value in sorted(design["outline"].items())]
    lines += [f"viadef\t{name}\t{definition}" for name, definition in design["definitions"].items()]
    for name in sorted(design["pins"], key=natural):
        pin = design["pins"][name]
        lines.append(f"pin\t{name}\t{pin['DIRECTION']}\t{pin['USE']}\t{len(pin['ports'])}")
        lines += [f"pinprop\t{name}\t{keyword}\t{value}" for keyword, value in sorted(pin["properties"].items())]
        for port_number, port in enumerate(pin["ports"], start=1):
            lines += [f"{shape[0]}\t{name}\t{port_number}\t" + "\t".join(shape[1:]) for shape in port]
    return lines


def manifest_commit(handoff, file, digest):
    manifest = Path(handoff) / "manifest.tsv"
    for line in manifest.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == file:
            if fields[4] != digest:
                sys.exit(f"{manifest}: {file} has sha256 {fields[4][:12]}, the file has {digest[:12]}")
            return fields[3]
    sys.exit(f"{manifest}: no row for {file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder of the release, with its manifest.tsv")
    parser.add_argument("--lef", default="lef/wanaka_cabac.lef", help="LEF path inside the hand-off")
    parser.add_argument("--macro", default="wanaka_cabac")
    parser.add_argument("--release", required=True)
    parser.add_argument("--command", default="make release-pins")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lef = Path(options.handoff) / options.lef
    digest = hashlib.sha256(lef.read_bytes()).hexdigest()
    commit = manifest_commit(options.handoff, options.lef, digest)
    try:
        design = read_lef(lef, options.macro)
    except LefError as error:
        sys.exit(str(error))

    table = rows(design)
    with open(options.out, "w") as out:
        out.write(f"# Generated by {options.command} (scripts/write_lef_pin_table.py) from {options.lef} "
                  f"of the release {options.release} hand-off, made at commit {commit}, sha256 {digest[:12]}.\n")
        out.write(FORMAT)
        out.write("\n".join(table) + "\n")
    shapes = sum(len(port) for pin in design["pins"].values() for port in pin["ports"])
    print(f"release {options.release} pins: {len(design['pins'])} pins, {shapes} shapes, "
          f"SIZE {design['outline']['SIZE']}, written to {options.out}")


if __name__ == "__main__":
    main()
