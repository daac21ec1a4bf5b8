#!/usr/bin/env python3
"""Sign-off power of one level by group, from the power check's instance table and the final netlist."""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE_WRAPPER = "cabac_clock_gate"
CLAMP_WRAPPER = "cabac_clamp"
ENGINE = "cabac_engine"
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFFH)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
LOGIC = re.compile(r"^(A2O1A1|O2A1O1|AO|OA|AND|NAND|NOR|OR|XOR|XNOR|MAJ|FA|HA|TIE)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
INFERRED_GATE = re.compile(r"(^|\.)clockgate\$_\d+$")
ENABLE_TYPE = re.compile(r"\$_(DFF|SDFF|SDFFC|DFFSR|ALDFF)E_")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
# Relative tolerance of sums against the report, which holds the same sums in full precision.
TOLERANCE = 1e-6

GROUPS = (
    ("registers", "Registers"),
    ("rtl_gates", "Clock gates, RTL"),
    ("inferred_gates", "Clock gates, inferred"),
    ("other_gates", "Clock gates, taps and others"),
    ("clock_tree", "Clock tree"),
    ("buffers", "Other buffers and inverters"),
    ("enable_muxes", "Enable multiplexers"),
    ("clamps", "Isolation clamps"),
    ("srams", "SRAMs"),
    ("engines", "Engines"),
    ("logic", "Other logic"),
    ("spares", "Spare cells, unused"),
    ("physical", "Physical-only cells"),
)


def fail(message):
    sys.exit(f"power_groups: {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path}: instance table missing")
    lines = open(path).read().splitlines()
    header = ["instance", "cell", *COLUMNS]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: first line is not the header {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: power is not a number")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            fail(f"{path}:{number}: power is negative or not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            fail(f"{path}:{number}: total is not internal + switching + leakage")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path, module):
    """Instances of a flat netlist, each with its master and its pins' nets, and the input ports."""
    if not os.path.isfile(path):
        fail(f"{path}: netlist missing")
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: module {module} not found")
    if re.search(r"^\s*assign\b", body.group(1), re.M):
        fail(f"{path}: assign statements would join nets, which the clock trace does not follow")
    inputs = set()
    instances = {}
    for statement in body.group(1).split(";"):
        declared = re.match(r"\s*input\s+(?:\[[^\]]*\]\s*)?(.*)", statement, re.S)
        if declared:
            inputs.update(plain(name) for name in declared.group(1).split(","))
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            pins[pin] = [plain(part) for part in net.strip().strip("{}").split(",") if part.strip()]
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path}: no instances in module {module}")
    return instances, inputs


def read_def_components(path):
    if not os.path.isfile(path):
        fail(f"{path}: DEF missing")
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        fail(f"{path}: no COMPONENTS section")
    return components


def wrapper_names(rtl, module):
    """Instance names given to a wrapper in the RTL, and the names of the cells inside it."""
    holders, cells = set(), set()
    for folder, _, files in os.walk(rtl):
        for name in files:
            if not name.endswith(".v"):
                continue
            text = re.sub(r"//[^\n]*", "", open(os.path.join(folder, name)).read())
            own = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
            if own:
                cells.update(re.findall(r"\b\w+_ASAP7_75t_\w+\s+(\w+)\s*\(", own.group(1)))
            holders.update(re.findall(rf"^\s*{module}\b(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", text, re.M))
    if not holders or not cells:
        fail(f"{rtl}: wrapper {module} or its instances not found")
    return holders, cells


def under_wrapper(name, holders, cells):
    parts = name.split(".")
    return parts[-1] in cells and any(part in holders for part in parts[:-1])


def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        fail(f"{path}: figure {key} missing")
    return float(value)


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--table", required=True, help="per-instance power TSV of the sign-off power check")
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the physical-only cells")
    parser.add_argument("--design", help="design JSON with the clock ports (default designs/LEVEL.json)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder with the clock gate and clamp wrappers")
    parser.add_argument("--engine-report", help=f"sign-off report.json of {ENGINE}, for a level that holds engines")
    parser.add_argument("--label", default="", help="name of the run in the title")
    options = parser.parse_args()

    rows = read_table(options.table)
    if not os.path.isfile(options.report):
        fail(f"{options.report}: report missing")
    report = json.load(open(options.report))
    figures = {key: figure(report, key, options.report) for key in (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
        "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}
    instances, inputs = read_netlist(options.netlist, options.level)
    components = read_def_components(options.def_file)
    design = options.design or os.path.join(ROOT, "designs", f"{options.level}.json")
    if not os.path.isfile(design):
        fail(f"{design}: design JSON missing")
    clocks = [clock["port"] for clock in json.load(open(design)).get("clocks", [])]
    if not clocks:
        fail(f"{design}: no clocks")
    for port in clocks:
        if port not in inputs:
            fail(f"{options.netlist}: clock port {port} is not an input")
    gate_holders, gate_cells = wrapper_names(options.rtl, GATE_WRAPPER)
    clamp_holders, clamp_cells = wrapper_names(options.rtl, CLAMP_WRAPPER)

    # Unused spare cells
    # A spare joins the spare group only while its inputs are all on its own group's tie, so that
    # its leakage shows apart. A spare that a change has connected is grouped by what it is.
    kit = netlist_sim.cell_ports(netlist_sim.cell_dir("power_groups"))
    single = [(master, name, {pin: nets[0] if len(nets) == 1 else None for pin, nets in pins.items()})
              for name, (master, pins) in instances.items()]
    spares = netlist_sim.unused_spares(single, kit)

    # Table against layout
    for name, (master, _) in instances.items():
        if name not in rows:
            fail(f"{options.table}: netlist instance {name} has no row")
        if rows[name][0] != master:
            fail(f"{options.table}: {name} is {rows[name][0]}, the netlist has {master}")
    missing = [name for name in components if name not in rows]
    if missing:
        fail(f"{options.table}: {len(missing)} DEF components have no row, {missing[0]} the first")
    for name, (master, _) in rows.items():
        if name in instances:
            continue
        if components.get(name) != master:
            fail(f"{options.table}: {name} ({master}) is neither in the netlist nor in the DEF as {master}")
        if not PHYSICAL.match(master):
            fail(f"{options.table}: {name} ({master}) is only in the DEF, and is not a physical-only cell")

    # Net loads and drivers
    loads, driver = {}, {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS and STANDARD.match(master):
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

    def kind(master):
        cell = STANDARD.match(master)
        return cell.group(1) if cell else master

    # Clock tree from the clock ports
    clock_tree = set()
    pending = list(clocks)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            cell = kind(master)
            if BUFFER.match(cell) and pin == "A":
                clock_tree.add(name)
                onward = pins.get("Y", [])
            elif cell.startswith("ICG") and pin == "CLK":
                onward = pins.get("GCLK", [])
            else:
                continue
            for following in onward:
                if following not in seen:
                    seen.add(following)
                    pending.append(following)

    # Hold multiplexers
    # The cell that drives a register's D, through buffers and inverters, counts as its hold multiplexer
    # when one of its inputs is the register's own output, again through buffers and inverters.
    registers = {name for name, (master, _) in instances.items() if REGISTER.match(kind(master)) and name not in spares}

    def source(net):
        """Driver of a net, looking through buffers and inverters."""
        for _ in range(8):
            if net not in driver:
                return None
            name, _ = driver[net]
            master, pins = instances[name]
            if name in registers:
                return None
            if not BUFFER.match(kind(master)):
                return name
            net = pins.get("A", [None])[0]
        return None

    def reached(net, depth=3):
        """Nets reached from a register output through buffers and inverters."""
        found = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for name, pin in loads.get(current, []):
                    master, pins = instances[name]
                    if BUFFER.match(kind(master)) and pin == "A":
                        following.extend(pins.get("Y", []))
            following = [item for item in following if item not in found]
            found.update(following)
            frontier = following
        return found

    d_drivers = {}
    enabled = {}
    for name in registers:
        pins = instances[name][1]
        if "D" not in pins:
            fail(f"{options.netlist}: register {name} has no D connection")
        cell = source(pins["D"][0])
        if cell is None:
            continue
        d_drivers.setdefault(cell, set()).add(name)
        own = set()
        for pin in ("Q", "QN"):
            for net in pins.get(pin, []):
                own |= reached(net)
        cell_pins = instances[cell][1]
        if any(net in own for pin, nets in cell_pins.items() if pin not in OUTPUTS for net in nets):
            enabled[name] = cell
    hold_cells = set(enabled.values())

    # Groups
    totals = {key: [0, [0.0] * 4] for key, _ in GROUPS}
    spare_sequential_w = 0.0
    open_gate_w = 0.0
    for name, (master, values) in rows.items():
        cell = kind(master)
        if name not in instances:
            group = "physical"
        elif master.startswith("fakeram"):
            group = "srams"
        elif master == ENGINE:
            group = "engines"
        elif not STANDARD.match(master):
            fail(f"{name}: master {master} is neither a kit cell, an SRAM nor {ENGINE}")
        elif name in spares:
            group = "spares"
        elif cell.startswith("ICG"):
            if under_wrapper(name, gate_holders, gate_cells):
                group = "rtl_gates"
            elif INFERRED_GATE.search(name):
                group = "inferred_gates"
            elif instances[name][1].get("CLK", [None])[0] in seen:
                # clock taps, and gates that a change has added
                group = "other_gates"
                if instances[name][1].get("GCLK", [None])[0] is None:
                    open_gate_w += values[3]
            else:
                fail(f"{name}: clock gate {master} is neither under {GATE_WRAPPER}, named clockgate$_N nor on a clock")
        elif under_wrapper(name, clamp_holders, clamp_cells):
            if not re.match(r"^(AND|OR|INV)", cell):
                fail(f"{name}: {master} under {CLAMP_WRAPPER} is not an AND, OR or inverter")
            group = "clamps"
        elif REGISTER.match(cell):
            group = "registers"
        elif BUFFER.match(cell):
            group = "clock_tree" if name in clock_tree else "buffers"
        elif name in hold_cells:
            group = "enable_muxes"
        elif PHYSICAL.match(cell):
            group = "physical"
        elif LOGIC.match(cell):
            group = "logic"
        else:
            fail(f"{name}: cell {master} fits no group")
        totals[group][0] += 1
        totals[group][1] = [sum(pair) for pair in zip(totals[group][1], values)]
        if group == "spares" and REGISTER.match(cell):
            spare_sequential_w += values[3]

    # Table sums against the report
    table_mw = [sum(values[index] for _, values in rows.values()) * 1e3 for index in range(4)]
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if not close(table_mw[index], figures[key]):
            fail(f"table {key[:-9]} {table_mw[index]:.6f} mW, the report {figures[key]:.6f} mW")
    macro_rows_mw = (totals["srams"][1][3] + totals["engines"][1][3]) * 1e3
    cells_mw = table_mw[3] - macro_rows_mw
    by_type = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if not close(cells_mw, by_type):
        fail(f"table without macros {cells_mw:.6f} mW, the report's clock, sequential and combinational {by_type:.6f} mW")
    total_mw = cells_mw + figures["macro_power_mw"]
    if not close(total_mw, figures["power_mw"]):
        fail(f"table without macros plus macro_power_mw is {total_mw:.6f} mW, the report's power_mw {figures['power_mw']:.6f} mW")
    # The timer puts every cell with an output on a clock network into its clock group, and the
    # remaining cells with sequential arcs into its sequential group, so both compare with our own groups.
    # A clock tap's output is on no net, so the timer counts the tap as combinational.
    clock_network = sum(totals[key][1][3] for key in ("clock_tree", "rtl_gates", "inferred_gates", "other_gates")) * 1e3
    clock_network -= open_gate_w * 1e3
    if not close(clock_network, figures["clock_power_mw"]):
        fail(f"clock tree and clock gates {clock_network:.6f} mW, the report's clock_power_mw "
             f"{figures['clock_power_mw']:.6f} mW: the clock trace missed or added cells")
    # The timer counts the unused spare flops as sequential too. An unused spare clock gate, whose
    # output carries no clock, falls in its combinational group, as a clock tap does.
    register_mw = totals["registers"][1][3] * 1e3
    spare_sequential_mw = spare_sequential_w * 1e3
    if not close(register_mw + spare_sequential_mw, figures["sequential_power_mw"]):
        fail(f"registers {register_mw:.6f} mW and unused spare flops {spare_sequential_mw:.6f} mW, "
             f"the report's sequential_power_mw {figures['sequential_power_mw']:.6f} mW")
    if totals["srams"][0] and totals["engines"][0]:
        fail("SRAMs and engines on one level: macro_power_mw cannot be split between them")
    engine_mw = None
    if totals["engines"][0]:
        if not options.engine_report or not os.path.isfile(options.engine_report):
            fail(f"the level holds {ENGINE} macros, and --engine-report names no report")
        engine_mw = figure(json.load(open(options.engine_report)), "power_mw", options.engine_report)
        if not close(totals["engines"][0] * engine_mw, figures["macro_power_mw"]):
            fail(f"macro_power_mw {figures['macro_power_mw']:.6f} mW is not {totals['engines'][0]} times "
                 f"the engine's power_mw {engine_mw:.6f} mW")

    # Output
    title = f"Power by group, {options.level}" + (f", {options.label}" if options.label else "")
    print(title)
    print("=" * len(title))
    print()
    print(f"Table: {options.table}")
    print(f"Netlist: {options.netlist}")
    print(f"Clock ports traced: {', '.join(clocks)}")
    print()
    widths = (30, 7, 10, 10, 10, 10)
    rule = "  ".join("=" * width for width in widths)
    heading = ("Group", "Cells", "Internal", "Switching", "Leakage", "Total")
    print(rule)
    print("  ".join(text.ljust(width) if index == 0 else text.rjust(width) for index, (text, width) in enumerate(zip(heading, widths))))
    print("  ".join([" " * (widths[0] + widths[1] + 2)] + ["(mW)".rjust(width) for width in widths[2:]]))
    print(rule)

    def line(label, count, values):
        cells = [label.ljust(widths[0]), str(count).rjust(widths[1]) if count != "" else "".rjust(widths[1])]
        cells += [(f"{value:.4f}" if value is not None else "..").rjust(width) for value, width in zip(values, widths[2:])]
        print("  ".join(cells).rstrip())

    macro_note = None
    for key, label in GROUPS:
        count, values = totals[key]
        values = [value * 1e3 for value in values]
        if key in ("srams", "engines") and count:
            outside = figures["macro_power_mw"] - values[3]
            if key == "engines":
                line(label, count, [None, None, None, figures["macro_power_mw"]])
                macro_note = (f"Engines carry macro_power_mw, {figures['macro_power_mw']:.4f} mW, which is {count} times "
                              f"the engine's own power_mw of {engine_mw:.4f} mW. Their table rows hold {values[3]:.4f} mW.")
            else:
                line(label, count, values)
                line("SRAMs, beyond the table", "", [None, None, None, outside])
                macro_note = (f"SRAMs count {figures['macro_power_mw']:.4f} mW (macro_power_mw), of which "
                              f"the table's rows hold {values[3]:.4f} mW and {outside:.4f} mW is outside it.")
            continue
        line(label, count, values)
    line("Total", len(rows), [table_mw[0], table_mw[1], table_mw[2], total_mw])
    line("Report power_mw", "", [figures["internal_power_mw"], figures["switching_power_mw"],
                                  figures["leakage_power_mw"], figures["power_mw"]])
    print(rule)
    print()

    # Notes
    register_count = totals["registers"][0]
    register_internal = totals["registers"][1][0] * 1e6 / register_count if register_count else 0.0
    ao32_on_d = {cell for cell in d_drivers if kind(instances[cell][0]).startswith("AO32")}
    ao32_hold = {cell for cell in ao32_on_d if cell in hold_cells}
    other_hold = {}
    for cell in hold_cells - ao32_on_d:
        other_hold[kind(instances[cell][0])] = other_hold.get(kind(instances[cell][0]), 0) + 1
    enable_named = sum(1 for name in registers if ENABLE_TYPE.search(name))
    print(f"{macro_note} The Total row's internal, switching and leakage are the table's sums, the macro rows included, "
          "and match the report's figures. Its total column replaces the macro rows by macro_power_mw "
          f"and matches power_mw within {TOLERANCE:g} relative.")
    print()
    extra = ", ".join(f"{count} {cell}" for cell, count in sorted(other_hold.items())) or "none"
    print("=================================================  ==========")
    print("Figure                                             Value")
    print("=================================================  ==========")
    print(f"Registers                                          {register_count}")
    print(f"Clock power of a register, mean internal (uW)      {register_internal:.3f}")
    print(f"AO32 cells driving a register D pin                {len(ao32_on_d)}")
    print(f"AO32 cells with the register's output fed back     {len(ao32_hold)}")
    print(f"Other cells with the register's output fed back    {sum(other_hold.values())}")
    print(f"Enabled registers (with a hold multiplexer)        {len(enabled)}")
    print(f"Registers synthesized with an enable (by name)     {enable_named}")
    print(f"Enabled registers, also enabled by name            {sum(1 for name in enabled if ENABLE_TYPE.search(name))}")
    print(f"Clock tree and clock gates (mW)                    {clock_network:.4f}")
    print(f"Report clock_power_mw (mW)                         {figures['clock_power_mw']:.4f}")
    print(f"Registers (mW)                                     {register_mw:.4f}")
    print(f"Unused spare flops (mW)                            {spare_sequential_mw:.4f}")
    print(f"Report sequential_power_mw (mW)                    {figures['sequential_power_mw']:.4f}")
    print("=================================================  ==========")
    print()
    print(f"Other cells with feedback, by type: {extra}.")


if __name__ == "__main__":
    main()
