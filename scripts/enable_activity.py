#!/usr/bin/env python3
"""Idle fraction of every register clock gate of both levels in a gate-level testbench run."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_sim

TOOL = "enable_activity"
BENCH = "enable_activity_tb"
ENGINES = 4
CLOCKS = ("clk", "reg_clk")
PASSING = ("BUF", "HB")
FEEDBACK_DEPTH = 4
MODULES = {"engine": "cabac_engine", "top": "wanaka_cabac"}

# Clock power of release 1.0 at TT, per register, and the draw of one gate, in uW
REGISTER_POWER = 0.93
GATE_POWER = 1.4

# Classes by register name, first match wins
CLASSES = {
    "engine": [
        (r"u_backend\.u_context\.context_word\[", "contexts"),
        (r"u_backend\.u_context\.statistic\[", "statistics"),
        (r"u_bist_collar\.", "BIST"),
        (r"u_intake\.(free_map|free_count|alloc_)", "other: u_intake slots"),
        (r"u_intake\.", "records and beats"),
        (r"u_scan\.(rec|next|head)_", "records and beats"),
        (r"u_scan\.", "other: u_scan"),
        (r"u_binarizer\.(tu|slice)_", "other: u_binarizer"),
        (r"u_binarizer\.", "pipeline stages"),
        (r"u_backend\.u_coder\.(bin|hold|raw)_", "pipeline stages"),
        (r"u_backend\.u_coder\.", "other: u_coder"),
        (r"u_backend\.u_packer\.", "other: u_packer"),
        (r"u_init\.", "other: u_init"),
    ],
    "top": [
        (r"u_distributor\.gen_engine\[\d\]\.(record|beat|serializer_valid)", "serializers"),
        (r"u_distributor\.gen_engine\[\d\]\.dropped", "other: u_distributor"),
        (r"u_distributor\.", "records and beats"),
        (r"u_memory_bist\.", "BIST"),
        (r"u_register_bridge\.|u_registers\.", "register port"),
        (r"u_output_stage_\d\.|u_wavefront_link\.gen_consumer\[\d\]\.u_stage\.", "pipeline stages"),
        (r"u_wavefront_link\.", "other: u_wavefront_link"),
        (r"u_power_control\.", "other: u_power_control"),
    ],
}


def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


def has_enable(instance):
    kind = re.search(r"\$_([A-Z]+)_", instance)
    return bool(kind) and kind.group(1).endswith("E")


def register_class(level, name):
    for pattern, label in CLASSES[level]:
        if re.match(pattern, name):
            return label
    if "." not in name:
        return f"other: {MODULES[level]}"
    return f"other: {name.split('.')[0]}"


class Netlist:
    """Instances of one level with the drivers and loads of every net."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = netlist_sim.read_instances(open(path).read())
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for item in self.instances:
            outputs = self.outputs(item[0])
            for pin, net in item[2].items():
                if pin in outputs:
                    self.drivers[net] = item
                else:
                    self.loads[net].append((item, pin))

    def outputs(self, cell):
        base = netlist_sim.base_cell(cell)
        if base in self.cells:
            return self.cells[base][0]
        return []

    def is_flop(self, cell):
        base = netlist_sim.base_cell(cell)
        return base in self.cells and self.cells[base][1]

    def clock_source(self, net):
        """The clock port behind a net, through buffers, or the gate that drives it."""
        while net in self.drivers:
            cell, name, pins, _, _ = self.drivers[net]
            base = netlist_sim.base_cell(cell)
            if base and base.startswith("ICG"):
                return name
            if not base or not base.startswith(PASSING):
                netlist_sim.fail(TOOL, f"clock net {net} comes from {name}, a {cell}")
            net = pins["A"]
        return net

    def clocked_registers(self, net):
        """Flops whose clock pin is reached from net through buffers."""
        found = []
        pending = [net]
        while pending:
            for (cell, name, pins, _, _), pin in self.loads[pending.pop()]:
                base = netlist_sim.base_cell(cell)
                if self.is_flop(cell) and pin == "CLK":
                    found.append(name)
                elif base and base.startswith(PASSING):
                    pending.append(pins["Y"])
                else:
                    netlist_sim.fail(TOOL, f"gated clock {net} reaches pin {pin} of {name}, a {cell}")
        return found

    def feeds_back(self, flop):
        """Whether the flop's own output reaches its D pin within FEEDBACK_DEPTH cells."""
        cell, name, pins, _, _ = flop
        own = pins[self.outputs(cell)[0]]
        level = {pins["D"]}
        seen = set()
        for _ in range(FEEDBACK_DEPTH):
            following = set()
            for net in level:
                if net == own:
                    return True
                if net in seen or net not in self.drivers:
                    continue
                seen.add(net)
                driver = self.drivers[net]
                if self.is_flop(driver[0]):
                    continue
                outputs = self.outputs(driver[0])
                following |= {value for pin, value in driver[2].items() if pin not in outputs}
            level = following
        return own in level


def read_gates(level, path, cells):
    """The gates that synthesis inferred, with their clock, enable and registers."""
    netlist = Netlist(path, cells)
    gates = []
    instantiated = []
    for cell, name, pins, _, _ in netlist.instances:
        base = netlist_sim.base_cell(cell)
        if not base or not base.startswith("ICG"):
            continue
        if not name.startswith("clockgate$"):
            instantiated.append(name)
            continue
        clock = netlist.clock_source(pins["CLK"])
        if clock not in CLOCKS:
            netlist_sim.fail(TOOL, f"{name} is clocked from {clock}, not from a clock port")
        registers = netlist.clocked_registers(pins["GCLK"])
        if not registers:
            netlist_sim.fail(TOOL, f"{name} drives no register")
        classes = sorted({register_class(level, register_name(register)) for register in registers})
        gates.append({
            "level": level, "gate": name, "clock": clock, "enable": pins["ENA"],
            "registers": [register_name(register) for register in registers], "class": " + ".join(classes),
        })
    if not gates:
        netlist_sim.fail(TOOL, f"no inferred clock gate (clockgate$N) in {path}")
    return netlist, gates, instantiated


def ungated_enables(level, netlist):
    """Enabled registers on an ungated clock, by their name and by a hold path from their own output."""
    found = []
    for item in netlist.instances:
        cell, name, pins, _, _ = item
        if not netlist.is_flop(cell):
            continue
        clock = netlist.clock_source(pins["CLK"])
        if clock not in CLOCKS:
            continue
        named = has_enable(name)
        hold = netlist.feeds_back(item)
        if named or hold:
            register = register_name(name)
            found.append({"level": level, "register": register, "clock": clock, "named": named,
                          "hold": hold, "class": register_class(level, register)})
    return found


def write_probe(path, gates):
    """The bench wrapper: the locked testbench plus counters on every gate's enable and output."""
    by_clock = {clock: [gate for gate in gates if gate["clock"] == clock] for clock in CLOCKS}
    lines = [f"module {BENCH};", "", "  wanaka_cabac_tb bench ();", "",
             "  wire released = bench.dut.rst_n === 1'b1 && bench.dut.reg_rst_n === 1'b1;", ""]
    for clock, members in by_clock.items():
        if not members:
            continue
        count = len(members)
        lines += [
            f"  // gates on {clock}",
            f"  wire [{count - 1}:0] {clock}_enable;",
            f"  logic [{count - 1}:0] {clock}_sample;",
            f"  logic {clock}_counting = 1'b0;",
            f"  int unsigned {clock}_edges = 0;",
            f"  int unsigned {clock}_enabled [{count}];",
            f"  int unsigned {clock}_unknown [{count}];",
            f"  int unsigned {clock}_pulses [{count}];",
            "",
        ]
        for index, gate in enumerate(members):
            lines.append(f"  assign {clock}_enable[{index}] = {gate['path']}.ENA | {gate['path']}.SE;")
        lines += [
            "",
            "  // The enable is taken at the falling edge, where the gate's latch is open, and counted",
            "  // at the next rising edge, which is the one that it passes or holds back.",
            f"  always @(negedge bench.{clock}) begin",
            f"    {clock}_sample <= {clock}_enable;",
            f"    {clock}_counting <= released;",
            "  end",
            "",
            f"  always @(posedge bench.{clock}) begin",
            f"    if ({clock}_counting) begin",
            f"      {clock}_edges++;",
            f"      for (int index = 0; index < {count}; index++) begin",
            f"        if ({clock}_sample[index] === 1'b1) {clock}_enabled[index]++;",
            f"        else if ({clock}_sample[index] !== 1'b0) {clock}_unknown[index]++;",
            "      end",
            "    end",
            "  end",
            "",
        ]
        for index, gate in enumerate(members):
            lines.append(f"  always @(posedge {gate['path']}.GCLK) if ({clock}_counting) {clock}_pulses[{index}]++;")
        lines.append("")
    engines = sorted({gate["instance"] for gate in gates if gate["level"] == "engine"})
    if engines:
        lines += ["  // engine clocks behind the hub's own gates", f"  int unsigned engine_edges [{len(engines)}];"]
        for index, instance in enumerate(engines):
            lines.append(f"  always @(posedge bench.dut.{instance}.clk) if (clk_counting) engine_edges[{index}]++;")
        lines.append("")
    lines.append("  final begin")
    for index, instance in enumerate(engines):
        lines.append(f'    $display("activity engine_clock {instance} %0d", engine_edges[{index}]);')
    for clock, members in by_clock.items():
        if not members:
            continue
        lines.append(f'    $display("activity edges {clock} %0d", {clock}_edges);')
        lines.append(f"    for (int index = 0; index < {len(members)}; index++)")
        lines.append(f'      $display("activity gate {clock} %0d %0d %0d %0d", index, {clock}_enabled[index], '
                     f"{clock}_unknown[index], {clock}_pulses[index]);")
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return by_clock


def read_counts(stdout, by_clock):
    edges = {}
    counts = {}
    for match in re.finditer(r"^activity edges (\w+) (\d+)$", stdout, re.M):
        edges[match.group(1)] = int(match.group(2))
    engine_edges = dict(re.findall(r"^activity engine_clock (\w+) (\d+)$", stdout, re.M))
    for match in re.finditer(r"^activity gate (\w+) (\d+) (\d+) (\d+) (\d+)$", stdout, re.M):
        counts[(match.group(1), int(match.group(2)))] = tuple(int(value) for value in match.groups()[2:])
    for clock, members in by_clock.items():
        if not members:
            continue
        if not edges.get(clock):
            netlist_sim.fail(TOOL, f"the run counted no {clock} edges after the resets")
        for index, gate in enumerate(members):
            if (clock, index) not in counts:
                netlist_sim.fail(TOOL, f"the run gave no count for {gate['path']}")
            gate["enabled"], gate["unknown"], gate["pulses"] = counts[(clock, index)]
            gate["edges"] = edges[clock]
            gate["clock_edges"] = edges[clock]
            if gate["level"] == "engine":
                if gate["instance"] not in engine_edges:
                    netlist_sim.fail(TOOL, f"the run gave no clock count for {gate['instance']}")
                gate["clock_edges"] = int(engine_edges[gate["instance"]])
    return edges, engine_edges


def fraction(value):
    return f"{value:.4f}"


def saving(registers, idle, gates):
    return (registers * idle * REGISTER_POWER - gates * GATE_POWER) / 1000.0


def write_activity(path, gates):
    columns = ["level", "instance", "gate", "clock", "enable", "registers", "class", "edges", "clock_edges",
               "enabled", "unknown", "gclk_pulses", "enabled_fraction", "idle_fraction", "register_names"]
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for gate in gates:
            enabled = gate["enabled"] / gate["edges"]
            out.write("\t".join(str(value) for value in [
                gate["level"], gate["instance"], gate["gate"], gate["clock"], gate["enable"],
                len(gate["registers"]), gate["class"], gate["edges"], gate["clock_edges"], gate["enabled"],
                gate["unknown"], gate["pulses"], fraction(enabled), fraction(1 - enabled), " ".join(gate["registers"])]) + "\n")
        for gate in [gate for gate in gates if gate["instance"] == "u_engine_0"]:
            peers = [other for other in gates if other["level"] == "engine" and other["gate"] == gate["gate"]]
            enabled = sum(other["enabled"] / other["edges"] for other in peers) / len(peers)
            out.write("\t".join(str(value) for value in [
                "engine", "mean", gate["gate"], gate["clock"], gate["enable"], len(gate["registers"]),
                gate["class"], "", "", "", sum(other["unknown"] for other in peers), "", fraction(enabled),
                fraction(1 - enabled), " ".join(gate["registers"])]) + "\n")


def banks(gates):
    """One entry per gate of each level, the engine's with its mean over the four instances."""
    merged = []
    for gate in gates:
        if gate["level"] == "top":
            merged.append((gate, 1 - gate["enabled"] / gate["edges"], 1))
        elif gate["instance"] == "u_engine_0":
            peers = [other for other in gates if other["level"] == "engine" and other["gate"] == gate["gate"]]
            idle = 1 - sum(other["enabled"] / other["edges"] for other in peers) / len(peers)
            merged.append((gate, idle, ENGINES))
    return merged


def write_classes(path, gates, ungated):
    rows = collections.OrderedDict()
    for gate, idle, copies in banks(gates):
        key = (gate["level"], gate["class"])
        row = rows.setdefault(key, {"gates": 0, "registers": 0, "weighted": 0.0, "saving": 0.0})
        registers = len(gate["registers"])
        row["gates"] += copies
        row["registers"] += registers * copies
        row["weighted"] += registers * idle * copies
        row["saving"] += saving(registers, idle, 1) * copies
    plain = collections.Counter((item["level"], item["class"]) for item in ungated if item["named"] and item["hold"])
    columns = ["level", "class", "gates", "gated_registers", "mean_idle", "saving_mW", "ungated_enabled_registers"]
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for level in ("engine", "top"):
            keys = sorted({key for key in rows if key[0] == level} | {key for key in plain if key[0] == level})
            for key in keys:
                row = rows.get(key, {"gates": 0, "registers": 0, "weighted": 0.0, "saving": 0.0})
                mean = fraction(row["weighted"] / row["registers"]) if row["registers"] else ""
                out.write("\t".join(str(value) for value in [
                    level, key[1], row["gates"], row["registers"], mean, f"{row['saving']:.4f}",
                    plain.get(key, 0)]) + "\n")
            members = [row for key, row in rows.items() if key[0] == level]
            registers = sum(row["registers"] for row in members)
            out.write("\t".join(str(value) for value in [
                level, "all", sum(row["gates"] for row in members), registers,
                fraction(sum(row["weighted"] for row in members) / registers),
                f"{sum(row['saving'] for row in members):.4f}",
                sum(count for key, count in plain.items() if key[0] == level)]) + "\n")
    return rows


def write_negative(path, gates, all_registers):
    """Registers of the gates that save less than they draw, as synthesis name patterns."""
    negative = [(gate, idle) for gate, idle, _ in banks(gates) if saving(len(gate["registers"]), idle, 1) < 0]
    chosen = [(gate["level"], name) for gate, _ in negative for name in gate["registers"]]
    width = collections.Counter((level, re.sub(r"(\[\d+\])+$", "", name)) for level, name in all_registers)
    picked = collections.Counter((level, re.sub(r"(\[\d+\])+$", "", name)) for level, name in chosen)
    found = []
    for level, name in chosen:
        base = re.sub(r"(\[\d+\])+$", "", name)
        pattern = base + "[*]" if base != name and picked[(level, base)] == width[(level, base)] else name
        if pattern not in found:
            found.append(pattern)
    with open(path, "w") as out:
        out.write("".join(pattern + "\n" for pattern in found))
    return negative


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--netlist", help="top netlist (default BUILD/wanaka_cabac/synth/wanaka_cabac.v)")
    parser.add_argument("--engine-netlist", help="engine netlist (default BUILD/cabac_engine/synth/cabac_engine.v)")
    parser.add_argument("--work", help="run folder (default BUILD/wanaka_cabac/enable_activity)")
    parser.add_argument("--test", default="workload", help="testbench case (default workload)")
    args = parser.parse_args()

    netlist = os.path.abspath(args.netlist or os.path.join(args.build, "wanaka_cabac", "synth", "wanaka_cabac.v"))
    engine_netlist = os.path.abspath(args.engine_netlist or
                                     os.path.join(args.build, "cabac_engine", "synth", "cabac_engine.v"))
    work = os.path.abspath(args.work or os.path.join(args.build, "wanaka_cabac", "enable_activity"))
    os.makedirs(work, exist_ok=True)
    for path in (netlist, engine_netlist):
        if not os.path.exists(path):
            netlist_sim.fail(TOOL, f"{path} is missing")
    os.chdir(netlist_sim.ROOT)

    # gates and registers of both levels
    cells = netlist_sim.cell_ports(netlist_sim.cell_dir(TOOL))
    engine, engine_gates, engine_fixed = read_gates("engine", engine_netlist, cells)
    top, top_gates, top_fixed = read_gates("top", netlist, cells)
    print(f"engine: {len(engine_gates)} inferred gates, {len(engine_fixed)} instantiated ones not measured")
    print(f"top: {len(top_gates)} inferred gates, {len(top_fixed)} instantiated ones not measured")
    gates = []
    for index in range(ENGINES):
        for gate in engine_gates:
            gates.append(dict(gate, instance=f"u_engine_{index}",
                              path=f"bench.dut.u_engine_{index}.{netlist_sim.reference(gate['gate'])}"))
    for gate in top_gates:
        gates.append(dict(gate, instance="dut", path=f"bench.dut.{netlist_sim.reference(gate['gate'])}"))

    # run of the testbench case
    probe = os.path.join(work, f"{BENCH}.sv")
    by_clock = write_probe(probe, gates)
    files = netlist_sim.model_files(TOOL, work)
    files += [engine_netlist, netlist, os.path.join(netlist_sim.ROOT, "tb", "wanaka_cabac_tb.sv"), probe]
    result, log_path = netlist_sim.simulate(TOOL, "NETLIST_SIMULATOR", files, BENCH, work, 1,
                                            [f"+test={args.test}", "+period_ns=1.25"])
    lines = result.stdout.splitlines()
    if "BENCH PASS" not in lines or result.returncode != 0:
        netlist_sim.fail(TOOL, f"the bench did not pass on the netlists (exit {result.returncode}), see {log_path}")
    edges, engine_edges = read_counts(result.stdout, by_clock)
    print(f"check bench: PASS case {args.test}, {edges.get('clk', 0)} clk and {edges.get('reg_clk', 0)} "
          "reg_clk edges counted after both resets")

    for instance, count in sorted(engine_edges.items()):
        print(f"note {instance}: its clock ran on {count} of {edges['clk']} clk edges")

    # A gate's output pulses on exactly the edges that its enable lets through and its own clock
    # carries, so an enabled edge without a pulse has to be one on which the hub stopped the
    # engine's clock. Anything else means that the probe missed or invented an edge.
    wrong = [gate for gate in gates if gate["pulses"] > min(gate["enabled"], gate["clock_edges"])
             or gate["enabled"] - gate["pulses"] > gate["edges"] - gate["clock_edges"]]
    unknown = [gate for gate in gates if gate["unknown"]]
    print(f"check pulses: {'PASS' if not wrong else 'FAIL'} {len(gates) - len(wrong)} of {len(gates)} gates "
          "pulse as their enable allows")
    for gate in wrong[:10]:
        print(f"  {gate['instance']}.{gate['gate']}: {gate['enabled']} enabled, {gate['pulses']} pulses")
    print(f"check known enables: {'PASS' if not unknown else 'FAIL'} {len(unknown)} gates saw an unknown "
          "enable after the resets")

    # ungated enables
    ungated = ungated_enables("engine", engine) + ungated_enables("top", top)
    for level in ("engine", "top"):
        members = [item for item in ungated if item["level"] == level]
        both = sum(1 for item in members if item["named"] and item["hold"])
        named = sum(1 for item in members if item["named"] and not item["hold"])
        hold = sum(1 for item in members if item["hold"] and not item["named"])
        print(f"note {level}: {both} ungated registers with an enable and a hold path, {named} with an "
              f"enable and no hold path found, {hold} with a hold path and no enable in their name")
    with open(os.path.join(work, "ungated_registers.tsv"), "w") as out:
        out.write("level\tregister\tclock\tenable_in_name\thold_path\tclass\n")
        for item in ungated:
            out.write(f"{item['level']}\t{item['register']}\t{item['clock']}\t{int(item['named'])}\t"
                      f"{int(item['hold'])}\t{item['class']}\n")

    # reports
    write_activity(os.path.join(work, "enable_activity.tsv"), gates)
    write_classes(os.path.join(work, "enable_classes.tsv"), gates, ungated)
    all_registers = [("engine", register_name(item[1])) for item in engine.instances if engine.is_flop(item[0])]
    all_registers += [("top", register_name(item[1])) for item in top.instances if top.is_flop(item[0])]
    negative = write_negative(os.path.join(work, "ungated_negative.txt"), gates, all_registers)
    print(f"note {len(negative)} gates save less than their own draw (registers x idle < "
          f"{GATE_POWER / REGISTER_POWER:.2f}), {sum(len(gate['registers']) for gate, _ in negative)} registers")
    print(f"results in {work}")
    failed = int(bool(wrong)) + int(bool(unknown))
    print(f"{TOOL}: {3 - failed} passed, {failed} failed")
    sys.exit(failed)


if __name__ == "__main__":
    main()
