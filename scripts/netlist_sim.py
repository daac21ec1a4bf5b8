"""Shared steps of the gate-level checks run in the four-state simulator."""

import os
import re
import shlex
import subprocess
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(tool, message):
    print(f"{tool}: {message}")
    print(f"{tool}: 0 passed, 1 failed")
    sys.exit(1)


def cell_dir(tool):
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        fail(tool, "neither PLATFORM_DIR nor FLOW_HOME is set")
    return os.path.join(platform, "verilog", "stdcell")


def cell_ports(directory):
    """Output pins, the sequential flag and the input pins of every RVT kit cell, by base name
    without flavour."""
    cells = {}
    for name in CELL_FILES[:-1]:
        text = open(os.path.join(directory, name)).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
            flop = re.search(r"^\s*altos_dff\s*\(", body, re.M) is not None
            inputs = [pin.strip() for line in re.findall(r"^\s*input\s+([^;]+);", body, re.M)
                      for pin in line.split(",")]
            cells[match.group(1)] = (outputs, flop, inputs)
    return cells


def flavour_cells(directory, work):
    """The kit models cover the RVT cells only, so L and SL copies of their modules are made."""
    text = "".join(open(os.path.join(directory, name)).read() for name in CELL_FILES[:-1])
    modules = re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    path = os.path.join(work, "cells_l_sl.v")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for flavour in ("L", "SL"):
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) + "\n\n")
    return path


def base_cell(cell):
    match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def split_nets(expression):
    """Bit nets of a pin expression, most significant first; constants give None."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", expression[1:-1])
    else:
        parts = [expression] if expression else []
    nets = []
    for part in parts:
        part = part.strip()
        if re.match(r"\d*'[bhd]", part):
            width = int(part.split("'")[0] or 1)
            nets += [None] * width
        else:
            nets.append(part)
    return nets


def read_instances(text):
    """Instances of a flat netlist as (cell, name, {pin: net}, start, end) in file order."""
    found = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        found.append((match.group(1), match.group(2).rstrip(), pins, match.start(), match.end()))
    return found


def unused_spares(instances, cells):
    """Names of the spare cells of one module that are still unused.

    A spare (spare_gNN_*) is unused only while every input pin of its cell, the clock included,
    is on the output net of its group's own tie-low cell spare_gNN_tie, and that cell is the one
    driver of the net. The tie cell then counts as unused too. A spare that a change has
    connected is a cell like any other. Instances are (cell, name, {pin: net}).
    """
    by_name = {name: (cell, pins) for cell, name, pins in instances}
    drivers = {}
    for cell, name, pins in instances:
        base = base_cell(cell)
        # A macro's pins are not in the models, so any of them may drive.
        outputs = cells[base][0] if base in cells else list(pins)
        for pin in outputs:
            if pin in pins:
                drivers.setdefault(pins[pin], []).append(name)
    unused = set()
    for cell, name, pins in instances:
        group = re.fullmatch(r"(spare_g\d+)_\w+", name)
        base = base_cell(cell)
        if not group or base not in cells:
            continue
        tie = f"{group.group(1)}_tie"
        if tie not in by_name or not by_name[tie][0].startswith("TIELO"):
            continue
        tie_base = base_cell(by_name[tie][0])
        tie_nets = [by_name[tie][1].get(pin) for pin in cells.get(tie_base, ([],))[0]]
        if len(tie_nets) != 1 or tie_nets[0] is None or drivers.get(tie_nets[0]) != [tie]:
            continue
        if all(pins.get(pin) == tie_nets[0] for pin in cells[base][2]):
            unused.add(name)
    return unused


def flops(text, cells):
    """Flops of a netlist found by cell type, as (instance, output pin)."""
    found = []
    for cell, name, pins, _, _ in read_instances(text):
        base = base_cell(cell)
        if base in cells and cells[base][1]:
            found.append((name, cells[base][0][0]))
    return found


def reference(name):
    """A hierarchical name part, escaped where the netlist escapes it."""
    return f"{name} " if name.startswith("\\") else name


def write_flop_watch(path, module, scope, found):
    """A module whose vector holds the output of every listed flop, by hierarchical reference."""
    with open(path, "w") as out:
        out.write(f"module {module};\n\n")
        out.write(f"  wire [{len(found) - 1}:0] state;\n")
        out.write(f"  string names [{len(found)}];\n\n")
        for index, (name, pin) in enumerate(found):
            out.write(f"  assign state[{index}] = {scope}.{reference(name)}.{pin};\n")
        out.write("\n  initial begin\n")
        for index, (name, _) in enumerate(found):
            quoted = name.replace("\\", "\\\\")
            out.write(f'    names[{index}] = "{quoted}";\n')
        out.write("  end\n\nendmodule\n")


def model_files(tool, work):
    directory = cell_dir(tool)
    files = [os.path.join(directory, name) for name in CELL_FILES]
    files.append(flavour_cells(directory, work))
    models = os.path.join(ROOT, "models")
    files += [os.path.join(models, name) for name in sorted(os.listdir(models)) if name.endswith(".v")]
    return files


def simulate(tool, variable, files, top, work, seed, plusargs):
    """Runs the simulator command of the make variable, keeps its log and returns the result with its path."""
    simulator = os.environ.get(variable)
    if not simulator:
        fail(tool, f"{variable} is not set (see tools/tools.mk)")
    for path in files:
        if not os.path.exists(path):
            fail(tool, f"{path} is missing")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(simulator.format(files=shlex.quote(file_list), top=top, seed=seed)) + plusargs
    print(" ".join(shlex.quote(word) for word in command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    return result, log_path


def run(tool, variable, files, top, work, seed, plusargs, earlier=(0, 0)):
    """Runs the simulator command of the make variable, keeps its log and ends with the summary."""
    result, log_path = simulate(tool, variable, files, top, work, seed, plusargs)
    for line in result.stdout.splitlines():
        if line.startswith(("check ", "note ", "case ")):
            print(line)
    summary = re.search(r"^bench: (\d+) passed, (\d+) failed$", result.stdout, re.M)
    if not summary:
        print(f"{tool}: the simulation ended with {result.returncode} and no summary, see {log_path}")
        print(f"{tool}: {earlier[0]} passed, {earlier[1] + 1} failed")
        sys.exit(1)
    passed = int(summary.group(1)) + earlier[0]
    failed = int(summary.group(2)) + earlier[1]
    if result.returncode != 0 and failed == 0:
        failed = 1
        print(f"{tool}: the simulation ended with {result.returncode}, see {log_path}")
    print(f"{tool}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
