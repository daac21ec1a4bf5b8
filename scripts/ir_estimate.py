#!/usr/bin/env python3
"""Static IR-drop estimate of the top's M8 and M9 grid from estimated currents.

The top DEF gives the M8 and M9 straps and the M8-M9 vias of each supply, the engine LEF
gives each engine's M8 supply straps, and bumps.tsv gives the feed pads. Both layers are
rasterized, every pad is held at the supply, and the engines and hub cells draw their
current from the M8 straps under them. Drop below M8 is the engine's own share and is not
counted here.
"""

import argparse
import os
import re

# Numerical libraries must stay on one thread each.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block):
        components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    straps, vias = [], []
    block = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for chunk in re.split(r"\n\s*- ", block)[1:]:
        net = chunk.split()[0]
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE \S+ (.*)", chunk):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) (-?\d+)? ?\)", rest)
            via = re.search(r"\) (via8_9_\S+)", rest)
            coordinates = []
            for px, py, _ in points:
                x = coordinates[-1][0] if px == "*" else int(px) / dbu
                y = coordinates[-1][1] if py == "*" else int(py) / dbu
                coordinates.append((x, y))
            if via:
                vias.append((net, coordinates[0], via.group(1)))
            elif len(coordinates) == 2 and int(width) > 0:
                straps.append((net, layer, int(width) / dbu, coordinates[0], coordinates[1]))
    return die, components, straps, vias


def read_engine_pins(path):
    text = open(path).read()
    size = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()]
    pins = {}
    for name in ("VDD", "VSS"):
        body = re.search(rf"PIN {name}\b(.*?)END {name}", text, re.S).group(1)
        pins[name] = [tuple(float(v) for v in rect) for rect in
                      re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body.split("LAYER M8")[1])]
    return size, pins


def via_conductance(name, cut_ohm):
    # via8_9_W_H_COLUMNS_ROWS_...: one cut resistance shared by every cut of the array
    parts = name.split("_")
    width, height, columns, rows = (int(v) for v in parts[2:6])
    return width / 1000.0, height / 1000.0, columns * rows / cut_ohm


def solve(masks, sheet_ohm, via_links, fixed, sink):
    """Conjugate gradients on the resistor grid; returns the drop at every cell of each layer."""
    index = {}
    count = 0
    for layer, mask in masks.items():
        ids = -np.ones(mask.shape, dtype=np.int64)
        ids[mask] = np.arange(count, count + mask.sum())
        count += mask.sum()
        index[layer] = ids
    heads, tails, weights = [], [], []
    for layer, ids in index.items():
        for a, b in ((ids[1:, :], ids[:-1, :]), (ids[:, 1:], ids[:, :-1])):
            both = (a >= 0) & (b >= 0)
            heads.append(a[both])
            tails.append(b[both])
            weights.append(np.full(both.sum(), 1.0 / sheet_ohm))
    for (i8, j8), conductance in via_links.items():
        if index["M8"][i8, j8] >= 0 and index["M9"][i8, j8] >= 0:
            heads.append(np.array([index["M8"][i8, j8]]))
            tails.append(np.array([index["M9"][i8, j8]]))
            weights.append(np.array([conductance]))
    heads = np.concatenate(heads)
    tails = np.concatenate(tails)
    weights = np.concatenate(weights)

    current = np.zeros(count)
    held = np.zeros(count, dtype=bool)
    for layer, ids in index.items():
        current[ids[ids >= 0]] += sink[layer][ids >= 0]
        held[ids[fixed[layer] & (ids >= 0)]] = True

    # Cells that no path joins to a feed are left out, with their current reported.
    labels = np.arange(count)
    labels[held] = 0
    while True:
        before = labels.copy()
        low = np.minimum(labels[heads], labels[tails])
        np.minimum.at(labels, heads, low)
        np.minimum.at(labels, tails, low)
        labels = labels[labels]
        if np.array_equal(before, labels):
            break
    floating = labels != 0
    lost = current[floating].sum()
    held |= floating
    current[floating] = 0.0
    diagonal = np.bincount(heads, weights, count) + np.bincount(tails, weights, count)

    def apply(v):
        flow = weights * (v[heads] - v[tails])
        out = np.bincount(heads, flow, count) - np.bincount(tails, flow, count)
        out[held] = v[held]
        return out

    diagonal[held] = 1.0
    diagonal[diagonal == 0] = 1.0
    rhs = np.where(held, 0.0, current)
    v = np.zeros(count)
    residual = rhs - apply(v)
    z = residual / diagonal
    direction = z.copy()
    rz = residual @ z
    for _ in range(20000):
        product = apply(direction)
        step = rz / (direction @ product)
        v += step * direction
        residual -= step * product
        if np.sqrt(residual @ residual) < 1e-12 * max(1.0, np.sqrt(rhs @ rhs)):
            break
        z = residual / diagonal
        rz_next = residual @ z
        direction = z + rz_next / rz * direction
        rz = rz_next
    drops = {}
    for layer, ids in index.items():
        drop = np.zeros(ids.shape)
        drop[ids >= 0] = v[ids[ids >= 0]]
        drops[layer] = drop
    return drops, lost


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--engine-mw", type=float, default=10.0, help="engine power at the workload")
    parser.add_argument("--north-mw", type=float, default=4.15,
                        help="part of it over the coefficient buffer, the engine's north 84 um")
    parser.add_argument("--hub-mw", type=float, default=6.0, help="hub power at the workload")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload power")
    parser.add_argument("--volts", type=float, default=0.70)
    parser.add_argument("--sheet-ohm", type=float, default=0.4, help="M8 and M9 ohm a square")
    parser.add_argument("--cut-ohm", type=float, default=6.3, help="one V8 cut")
    parser.add_argument("--step", type=float, default=0.4, help="raster step in um")
    options = parser.parse_args()

    die, components, straps, vias = read_def(options.def_file)
    (engine_width, engine_height), engine_pins = read_engine_pins(options.engine_lef)
    step = options.step
    shape = (int(np.ceil((die[3] - die[1]) / step)), int(np.ceil((die[2] - die[0]) / step)))

    def cells(x1, y1, x2, y2):
        return (slice(max(0, int(round(y1 / step))), int(round(y2 / step))),
                slice(max(0, int(round(x1 / step))), int(round(x2 / step))))

    engines = {name: place for name, place in components.items() if place[0] == "cabac_engine"}
    rail_of = {name: ("VDD_SW" if name in ("u_engine_2", "u_engine_3") else "VDD") for name in engines}
    bumps = [line.split("\t") for line in open(options.bumps).read().splitlines()[1:]]

    print(f"grid {shape[1]} x {shape[0]} cells of {step} um; {options.sheet_ohm} ohm/sq; "
          f"engine {options.engine_mw} mW ({options.north_mw} north), hub {options.hub_mw} mW, x{options.scale}")
    print(f"{'net':8} {'feeds':>5} {'current mA':>10} {'drop mV':>8} {'drop %':>7}  worst at (um)")
    for net in ("VDD", "VDD_SW"):
        masks = {layer: np.zeros(shape, dtype=bool) for layer in ("M8", "M9")}
        sink = {layer: np.zeros(shape) for layer in ("M8", "M9")}
        fixed = {layer: np.zeros(shape, dtype=bool) for layer in ("M8", "M9")}
        for owner, layer, width, (x1, y1), (x2, y2) in straps:
            if owner == net:
                masks[layer][cells(min(x1, x2) - (width / 2 if x1 == x2 else 0), min(y1, y2) - (width / 2 if y1 == y2 else 0),
                                   max(x1, x2) + (width / 2 if x1 == x2 else 0), max(y1, y2) + (width / 2 if y1 == y2 else 0))] = True
        via_links = {}
        for owner, (x, y), name in vias:
            if owner == net:
                width, height, conductance = via_conductance(name, options.cut_ohm)
                area = cells(x - width / 2, y - height / 2, x + width / 2, y + height / 2)
                rows = range(area[0].start, min(area[0].stop, shape[0]))
                columns = range(area[1].start, min(area[1].stop, shape[1]))
                for i in rows:
                    for j in columns:
                        via_links[(i, j)] = via_links.get((i, j), 0.0) + conductance / (len(rows) * len(columns))

        total = 0.0
        for name, (_, ex, ey, _) in engines.items():
            if rail_of[name] != net:
                continue
            lane = np.zeros(shape, dtype=bool)
            for x1, y1, x2, y2 in engine_pins["VDD"]:
                lane[cells(ex + x1, ey + y1, ex + x2, ey + y2)] = True
            masks["M8"] |= lane
            north = lane & (np.arange(shape[0])[:, None] * step >= ey + engine_height - 84.0)
            amps = options.scale / options.volts * 1e-3
            sink["M8"][lane] += (options.engine_mw - options.north_mw) * amps / lane.sum()
            sink["M8"][north] += options.north_mw * amps / north.sum()
            total += options.engine_mw * amps
        if net == "VDD":
            bottom = min(ey for _, _, ey, _ in engines.values())
            band = masks["M8"].copy()
            band[int(bottom / step):, :] = False
            amps = options.hub_mw * options.scale / options.volts * 1e-3
            sink["M8"][band] += amps / band.sum()
            total += amps

        feeds = 0
        for owner, x, y, pad in bumps:
            if owner == net:
                half = float(pad) / 2
                area = cells(float(x) - half, float(y) - half, float(x) + half, float(y) + half)
                fixed["M9"][area] |= masks["M9"][area]
                feeds += 1
        drops, lost = solve(masks, options.sheet_ohm, via_links, fixed, sink)
        worst = max(drops, key=lambda layer: drops[layer].max())
        i, j = np.unravel_index(np.argmax(drops[worst]), shape)
        drop = drops[worst].max()
        print(f"{net:8} {feeds:5d} {total * 1e3:10.2f} {drop * 1e3:8.2f} {100 * drop / options.volts:7.2f}  "
              f"({j * step:.1f}, {i * step:.1f}) {worst}, unfed {lost * 1e3:.2f} mA")


if __name__ == "__main__":
    main()
