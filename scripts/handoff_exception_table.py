#!/usr/bin/env python3
"""Tells for each path exception of the top's views session whether the views stay pessimistic."""

import argparse
import re
import sys
from pathlib import Path


def number(text):
    return None if text in ("---", "-") else float(text)


def read_exceptions(path):
    exceptions = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            kind, index = fields[0], int(fields[1])
            if kind == "exception":
                exceptions[index] = {"command": fields[2], "sides": fields[3].split(), "text": fields[4],
                                     "inputs": {}, "outputs": [], "periods": {}}
            elif kind == "paths":
                exceptions[index]["counts"] = [int(field) for field in fields[2:5]]
            elif kind == "output":
                exceptions[index]["outputs"].append(fields[2])
            elif kind == "input":
                port, state, clock = fields[2:5]
                exceptions[index]["inputs"].setdefault(port, {})[state] = (clock, [number(text) for text in fields[6:10]])
            elif kind == "min_period":
                exceptions[index]["periods"][fields[2]] = (number(fields[3]), number(fields[4]))
            else:
                raise ValueError(f"unknown row {kind}")
        except (IndexError, KeyError, ValueError) as error:
            sys.exit(f"{path}:{line_number}: cannot read the row ({error})")
    if not exceptions:
        sys.exit(f"{path}: no exceptions")
    return exceptions


def read_view_required(path):
    required = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "required":
            required[(fields[1], fields[2])] = [number(text) for text in fields[4:8]]
    if not required:
        sys.exit(f"{path}: no required times")
    return required


def read_min_periods(path):
    periods = {}
    text = Path(path).read_text()
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[match.end():match.end() + 20000]
        body = body[:body.find("\n    pin")] if "\n    pin" in body else body
        found = re.search(r"timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*"
                          r'values\s*\(\s*"([-\d.eE+]+)"', body)
        if found:
            periods[match.group(1)] = float(found.group(1))
    if not periods:
        sys.exit(f"{path}: no minimum_period")
    return periods


def short(text):
    text = re.sub(r"\[get_(?:clocks|ports|pins|cells) \{([^}]*)\}\]", r"\1", text)
    text = re.sub(r"\[list ([^\]]*)\]", r"{\1}", text)
    text = re.sub(r"(\d+)\.0+\b", r"\1", text)
    return text


def latest(times):
    values = [time for time in (times[1], times[3]) if time is not None]
    return min(values) if values else None


def earliest(times):
    values = [time for time in (times[0], times[2]) if time is not None]
    return max(values) if values else None


def show(value):
    return "--" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "EXCEPTIONS", "VIEW_TIMES", "VIEW_LIBERTY"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    faults = []
    rows = []
    first = options.corner[0][0]
    for corner, exceptions_path, view_path, liberty_path in options.corner:
        exceptions = read_exceptions(exceptions_path)
        view_required = read_view_required(view_path)
        view_periods = read_min_periods(liberty_path)
        for index, exception in sorted(exceptions.items()):
            dropped = bool(re.search(r"\s-(?:rise_|fall_)?(?:to|through)\s", exception["text"]))
            setup_side = "max" in exception["sides"]
            hold_side = "min" in exception["sides"]
            label = short(exception["text"])
            for port, states in sorted(exception["inputs"].items()):
                clock, with_times = states["with"]
                without_times = states["without"][1]
                view_times = view_required.get((port, clock))
                if view_times is None and all(time is None for time in with_times):
                    view_times = [None] * 4
                if view_times is None:
                    faults.append(f"{corner}: {port} has no required time against {clock} in the view")
                    continue
                notes = []
                figures = []
                for edge, at in (("rise", 1), ("fall", 3)):
                    if not setup_side or with_times[at] is None:
                        continue
                    if view_times[at] is None:
                        notes.append(f"no setup arc in the view ({edge})")
                    elif view_times[at] > with_times[at] + options.tolerance:
                        notes.append(f"view later by {view_times[at] - with_times[at]:.1f} ps ({edge})")
                for edge, at in (("rise", 0), ("fall", 2)):
                    if not hold_side or with_times[at] is None:
                        continue
                    if view_times[at] is None:
                        notes.append(f"no hold arc in the view ({edge})")
                    elif view_times[at] < with_times[at] - options.tolerance:
                        notes.append(f"view earlier by {with_times[at] - view_times[at]:.1f} ps ({edge})")
                if setup_side:
                    figures.append(("latest arrival", latest(with_times), latest(without_times), latest(view_times)))
                if hold_side:
                    figures.append(("earliest arrival", earliest(with_times), earliest(without_times),
                                    earliest(view_times)))
                for what, block_with, block_without, view in figures:
                    same = (block_with is None and block_without is None) or (
                        block_with is not None and block_without is not None
                        and abs(block_with - block_without) <= options.tolerance)
                    if same:
                        writer = "no effect here"
                    elif view is not None and block_without is not None and abs(view - block_without) <= options.tolerance:
                        writer = "left out"
                    elif (view is None and block_with is None) or (
                            view is not None and block_with is not None and abs(view - block_with) <= options.tolerance):
                        writer = "kept"
                    else:
                        writer = "neither"
                    verdict = "; ".join(notes) if notes else "view as tight or tighter"
                    if notes:
                        faults.append(f"{corner}: exception {index} at {port}: {verdict}")
                    if corner == first:
                        rows.append([index, label, "yes" if dropped else "no", writer, f"{port} ({clock}), {what}",
                                     show(block_with), show(block_without), show(view),
                                     "FAIL, " + verdict if notes else "pass"])
            counts = exception.get("counts", [0, 0, 0])
            if not exception["inputs"]:
                clocks = sorted(exception["periods"])
                figures = {"with": [], "without": [], "view": []}
                fault = False
                for clock in clocks:
                    with_period, without_period = exception["periods"][clock]
                    view = view_periods.get(clock)
                    if view is None:
                        faults.append(f"{corner}: the view has no minimum_period on {clock}")
                        fault = True
                    elif with_period is not None and view < with_period - options.tolerance:
                        faults.append(f"{corner}: exception {index}: the view's minimum_period of {clock} is "
                                      f"{view:.1f}, the block's {with_period:.1f} ps")
                        fault = True
                    figures["with"].append(show(with_period))
                    figures["without"].append(show(without_period))
                    figures["view"].append(show(view))
                if corner == first:
                    changes = figures["with"] != figures["without"]
                    rows.append([index, label, "yes" if dropped else "no", "changes it" if changes else "no port arc",
                                 f"no input port, {counts[2]} internal ends; least period of {' and '.join(clocks)}",
                                 ", ".join(figures["with"]), ", ".join(figures["without"]), ", ".join(figures["view"]),
                                 "FAIL" if fault else "pass"])
            if exception["outputs"] and corner == first:
                rows.append([index, label, "yes" if dropped else "no", "--",
                             f"{len(exception['outputs'])} output ports through logic ({', '.join(exception['outputs'])})",
                             "--", "--", "--", "delay arcs, compared in the port table"])

    lines = [
        f".. Generated by scripts/handoff_exception_table.py (make handoff) from {options.run}.",
        "",
        "Each path exception of the top's constraints in mode func, as the views step reads them, is",
        "listed with what it governs at the ports. The views pass on it where their requirement is",
        "at least as tight as the block's with the exception. Figures are at "
        f"{first} in ps (latest and earliest",
        "arrival after the launch edge at the block's pin, without clock uncertainty, and the least",
        "clock period with the constraints' own uncertainty), and the verdict covers "
        + ", ".join(corner for corner, *_ in options.corner) + f" with a tolerance of {options.tolerance:g} ps.",
        "",
    ]
    lines += table(["#", "Exception", "-to or -through", "In the views", "Under it", "Block with", "Block without",
                    "View", "Verdict"], rows)
    lines += ["", f"Result: {'FAIL' if faults else 'PASS'}, {len(faults)} faults."]
    Path(options.out).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"exceptions: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, table in {options.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
