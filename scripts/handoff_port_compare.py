#!/usr/bin/env python3
"""Compares the top's Liberty views with the top's own timing at its ports, corner by corner."""

import argparse
import fnmatch
import sys
from pathlib import Path

# Port groups in the order of the interface specification
GROUPS = [
    ("Coefficient bus inputs", ["coef_valid", "coef_data[*]", "coef_engine[*]", "coef_kind[*]"]),
    ("Coefficient bus outputs", ["coef_ready", "coef_room[*]"]),
    ("Substream ready", ["ss?_ready"]),
    ("Substream outputs", ["ss?_valid", "ss?_data[*]", "ss?_last", "ss?_bytes[*]"]),
    ("Register port inputs", ["reg_req", "reg_write", "reg_addr[*]", "reg_wdata[*]"]),
    ("Register port outputs", ["reg_ack", "reg_rdata[*]"]),
    ("Power control", ["pwr_iso_en", "pwr_sw_rst_n"]),
    ("Resets", ["rst_n", "reg_rst_n"]),
    ("Scan inputs", ["scan_in[*]"]),
    ("Scan outputs", ["scan_out[*]"]),
    ("Scan and test controls", ["scan_en", "test_mode"]),
]
ORDER = [name for name, _ in GROUPS] + ["Other ports"]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return name
    return "Other ports"


def number(text):
    return None if text == "---" else float(text)


def read_table(path):
    """Clocks, ports, input times by (port, clock) and output times by (kind, start, port, side, edge)."""
    clocks = {}
    ports = set()
    inputs = {}
    outputs = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "clock":
                clocks[fields[1]] = float(fields[2])
            elif kind == "port":
                ports.add(fields[1])
            elif kind in ("arrival", "required"):
                port, clock, edge = fields[1:4]
                if edge != "rise":
                    raise ValueError(f"times against the falling edge of {clock}")
                inputs.setdefault((port, clock), {})[kind] = [number(text) for text in fields[4:8]]
            elif kind in ("clock_to_output", "through"):
                start, port, side, edge, time = fields[1:6]
                outputs[(kind, start, port, side, edge)] = float(time)
            elif kind not in ("load", "derate"):
                raise ValueError(f"unknown row {kind}")
        except (IndexError, ValueError) as error:
            sys.exit(f"{path}:{line_number}: cannot read the row ({error})")
    if not clocks or not ports:
        sys.exit(f"{path}: no clocks or no ports")
    return clocks, ports - set(clocks), inputs, outputs


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def show(value):
    return "--" if value is None else f"{value:.1f}"


def worst(current, value, pick):
    return value if current is None else pick(current, value)


def compare_inputs(corner, clocks, block_inputs, view_inputs, tolerance, faults):
    """Rows of the inputs' table: setup before the capture edge and hold after the launch edge."""
    groups = {}
    for port, clock in sorted(set(block_inputs) | set(view_inputs)):
        block = block_inputs.get((port, clock), {}).get("required")
        view = view_inputs.get((port, clock), {}).get("required")
        if block is None or view is None:
            faults.append(f"{corner}: {port} is timed against {clock} in the {'view' if block is None else 'block'} only")
            continue
        entry = groups.setdefault((group_of(port), clock), {"setup": [None, None], "hold": [None, None],
                                                            "difference": (0.0, ""), "ports": 0})
        entry["ports"] += 1
        for at, (block_time, view_time) in enumerate(zip(block, view)):
            check = "hold" if at % 2 == 0 else "setup"
            if (block_time is None) != (view_time is None):
                faults.append(f"{corner}: {port} has a {check} requirement in the "
                              f"{'view' if block_time is None else 'block'} only")
                continue
            if block_time is None:
                continue
            difference = view_time - block_time
            if abs(difference) > abs(entry["difference"][0]):
                entry["difference"] = (difference, port)
            if abs(difference) > tolerance:
                faults.append(f"{corner}: {port} {check} {'rise' if at < 2 else 'fall'}: "
                              f"view {view_time:.3f}, block {block_time:.3f} ps")
            figures = (view_time, block_time) if check == "hold" else (clocks[clock] - view_time, clocks[clock] - block_time)
            for side in (0, 1):
                entry[check][side] = worst(entry[check][side], figures[side], max)
    rows = []
    for (group, clock), entry in sorted(groups.items(), key=lambda item: (ORDER.index(item[0][0]), item[0][1])):
        difference, port = entry["difference"]
        rows.append([group, clock, corner, entry["ports"], show(entry["setup"][0]), show(entry["setup"][1]),
                     show(entry["hold"][0]), show(entry["hold"][1]), f"{difference:+.1f} ({port})" if port else "0.0"])
    return rows


def compare_outputs(corner, block_outputs, view_outputs, tolerance, faults):
    """Rows of the outputs' table: latest and earliest arrival from the clock, and through logic."""
    groups = {}
    for key in sorted(set(block_outputs) | set(view_outputs)):
        kind, start, port, side, edge = key
        if key not in block_outputs or key not in view_outputs:
            faults.append(f"{corner}: {kind} {start} to {port} {side} {edge} in the "
                          f"{'view' if key not in block_outputs else 'block'} only")
            continue
        block_time = block_outputs[key]
        view_time = view_outputs[key]
        label = group_of(port) if kind == "clock_to_output" else f"{start} through logic"
        entry = groups.setdefault(label, {"max": [None, None], "min": [None, None], "difference": (0.0, ""),
                                          "ports": set()})
        entry["ports"].add(port)
        difference = view_time - block_time
        if abs(difference) > abs(entry["difference"][0]):
            entry["difference"] = (difference, port)
        if abs(difference) > tolerance:
            faults.append(f"{corner}: {port} {kind} {side} {edge}: view {view_time:.3f}, block {block_time:.3f} ps")
        for at, time in enumerate((view_time, block_time)):
            entry[side][at] = worst(entry[side][at], time, max if side == "max" else min)
    rows = []
    for label, entry in sorted(groups.items(), key=lambda item: ORDER.index(item[0]) if item[0] in ORDER else len(ORDER)):
        difference, port = entry["difference"]
        rows.append([label, corner, len(entry["ports"]), show(entry["max"][0]), show(entry["max"][1]),
                     show(entry["min"][0]), show(entry["min"][1]), f"{difference:+.1f} ({port})" if port else "0.0"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "VIEW"),
                        help="a corner's name and the port tables of the top's session and of its view")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, ps")
    parser.add_argument("--run", required=True, help="the run that the tables come from")
    parser.add_argument("--out", required=True, help="RST file")
    parser.add_argument("--exception-ports", nargs="*", default=[],
                        help="ports under path exceptions, shown here and judged by the exceptions table")
    options = parser.parse_args()

    faults = []
    input_rows = []
    output_rows = []
    untimed = set()
    for corner, block_path, view_path in options.corner:
        block_clocks, block_ports, block_inputs, block_outputs = read_table(block_path)
        view_clocks, view_ports, view_inputs, view_outputs = read_table(view_path)
        # A view keeps the period in single precision (1041.699951 for 1041.7 ps).
        same_clocks = block_clocks.keys() == view_clocks.keys() and all(
            abs(block_clocks[name] - view_clocks[name]) < 0.01 for name in block_clocks)
        if not same_clocks or block_ports != view_ports:
            faults.append(f"{corner}: the view's clocks or ports differ from the block's")
        port_faults = []
        input_rows += compare_inputs(corner, block_clocks, block_inputs, view_inputs, options.tolerance, port_faults)
        output_rows += compare_outputs(corner, block_outputs, view_outputs, options.tolerance, port_faults)
        faults += [fault for fault in port_faults
                   if fault.split(": ", 1)[1].split(" ", 1)[0] not in options.exception_ports]
        timed = {port for port, _ in block_inputs} | {key[2] for key in block_outputs}
        untimed |= block_ports - timed

    lines = [
        f".. Generated by scripts/handoff_port_compare.py (make handoff) from {options.run}.",
        "",
        "The top's Liberty views are timed alone at their ports, under the port arrivals, loads and",
        "design-wide derates of the top's own session on its final layout. That session reads the",
        "flow's extraction and the constraints without the driving cell, as the views step does, and",
        "both leave out clock uncertainty, which the chip applies to its own clocks. Setup is the time",
        "before the capture edge at the block's clock pin by which an input must settle, and hold the",
        "time after the launch edge for which it must stay. Each figure is the worst over the group's",
        "ports and both edges, in ps, and -- stands where the group has no hold requirement. A port",
        f"passes where the view and the block differ by at most {options.tolerance:g} ps, and the last column gives",
        "the largest difference (the view's figure less the block's) with its port.",
        "",
    ]
    lines += table(["Inputs", "Clock", "Corner", "Ports", "Setup, view", "Setup, block", "Hold, view",
                    "Hold, block", "Largest difference"], input_rows)
    lines += ["",
              "Outputs are compared by their latest and earliest arrival after the clock edge at the block's",
              "pin under a 5 fF load. The scan outputs of engines 2 and 3 also have an arc from pwr_iso_en",
              "through the isolation clamps.",
              ""]
    lines += table(["Outputs", "Corner", "Ports", "Latest, view", "Latest, block", "Earliest, view",
                    "Earliest, block", "Largest difference"], output_rows)
    if untimed:
        names = sorted(untimed)
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        lines += ["", f"The block's constraints give {listed} no delay, so these are not compared."]
    if options.exception_ports:
        names = sorted(options.exception_ports)
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        lines += ["", f"{listed} are under path exceptions, which the views cannot carry. They are shown",
                  "here and judged by the exceptions table."]
    lines += ["", f"Result: {'FAIL' if faults else 'PASS'}, with {len(faults)} differences beyond "
              f"{options.tolerance:g} ps or times on one side only."]
    Path(options.out).write_text("\n".join(lines) + "\n")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"port timing: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, tolerance {options.tolerance:g} ps, "
          f"table in {options.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
