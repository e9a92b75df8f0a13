#!/usr/bin/env python3
"""Load-enable, clock-gate and SRAM port activity of one testbench run."""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clock roots by the cell that drives them
DOMAINS = {
    "u_clocks.u_seq_ctrl.u_test_mux.u_ao22": "seq_clk",
    "u_clocks.u_pclk_ctrl.u_test_mux.u_ao22": "pclk",
    "u_clocks.u_cfg_mux.u_ao22": "cfg_clk",
}
FREQUENCY_MHZ = {"seq_clk": 850.0, "pclk": 1000.0, "cfg_clk": 200.0}

# SRAM ports as clock pin and enable pin, and the energy of one clock edge
# in their Liberty (pJ, charged on both edges)
SRAM_PORTS = {
    "fakeregfile_32x46": [("write", "wclk", "wen_in"), ("read", "rclk", "ren_in")],
    "fakeram_256x64": [("access", "clk", "ce_in")],
    "fakeram7_256x32": [("access", "clk", "ce_in")],
}
SRAM_EDGE_PJ = 1.345

# Kit cells of the RTL, as the testbench simulates them
CELL_MODELS = """
module AO22x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx2_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module ICGx2_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""

FF_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe"}
GATE_CELL = "ICGx2_ASAP7_75t_R"


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        sys.exit(f"enable_activity: FAIL: {os.path.basename(log)} ended with status {status}")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def scope_of(name):
    # Instance path and last name of a flattened net or cell
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1]), parts[-1]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["snipe_ltssm"]
        self.cells = module["cells"]
        self.by_name = module["netnames"]

        # A register goes by its deepest name, where the RTL declares it
        def rank(item):
            name = item[0]
            return ("$" in name, -name.count("."), len(name))

        self.bit_names = {}
        for name, net in sorted(self.by_name.items(), key=rank):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_names:
                    self.bit_names[bit] = (name, index, len(net["bits"]))

        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (name, port, index)
        self.signatures = {}

    def expression(self, bit):
        if isinstance(bit, str):
            return "1'b" + bit
        name, index, width = self.bit_names[bit]
        return escaped(name) if width == 1 else f"{escaped(name)}[{index}]"

    def register_name(self, bit):
        return self.bit_names[bit][0]

    def net(self, name, index=0):
        net = self.by_name.get(name)
        return None if net is None else net["bits"][index]

    def signature(self, bit, depth=0):
        # Structure of the logic cone behind one bit, down to registers and ports
        if isinstance(bit, str):
            return bit
        if bit in self.signatures:
            return self.signatures[bit]
        driver = self.driver.get(bit)
        if driver is None or depth > 40:
            text = f"n{bit}"
        else:
            name, port, index = driver
            cell = self.cells[name]
            if cell["type"] in FF_TYPES or not cell["type"].startswith("$"):
                text = f"n{bit}"
            else:
                inputs = []
                for input_port in sorted(cell["connections"]):
                    if cell["port_directions"].get(input_port) == "input":
                        inputs.append(input_port + "=" + ",".join(self.signature(b, depth + 1)
                                                                  for b in cell["connections"][input_port]))
                parameters = ",".join(f"{k}={v}" for k, v in sorted(cell["parameters"].items()))
                text = f"{cell['type']}[{parameters}]({';'.join(inputs)}).{port}{index}"
                text = hashlib.sha1(text.encode()).hexdigest()
        self.signatures[bit] = text
        return text


def module_of(cell):
    source = cell["attributes"].get("src", "")
    match = re.match(r"(?:.*/)?(\w+)\.s?v", source)
    return match.group(1) if match else "?"


def clock_domains(netlist):
    domain = {}
    for name, cell in netlist.cells.items():
        if name in DOMAINS:
            domain[netlist.cells[name]["connections"]["Y"][0]] = (DOMAINS[name], None)
    gates = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = (cell["connections"]["CLK"][0], scope_of(name)[0])
    for output, (source, scope) in gates.items():
        if source in domain:
            domain[output] = (domain[source][0], scope)
    return domain, gates


def collect(netlist, domain):
    banks = {}
    always_clocked = defaultdict(int)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in FF_TYPES:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        clock = connections["CLK"][0]
        clock_domain, gate = domain.get(clock, ("other", None))
        width = len(connections["Q"])
        # Yosys names a register's cell after the register
        register_name = re.sub(r"_\$[a-z]+_Q.*$", "", name)
        if register_name == name:
            register_name = netlist.register_name(connections["Q"][0])
        scope, register = scope_of(register_name)
        if "EN" not in connections:
            if gate is None:
                always_clocked[clock_domain] += width
                continue
            enable, enable_high, reset, reset_high = None, True, None, False
            signature = ("gated", clock)
        else:
            enable = connections["EN"][0]
            enable_high = int(parameters["EN_POLARITY"], 2) == 1
            reset = connections["SRST"][0] if kind == "$sdffe" else None
            reset_high = kind == "$sdffe" and int(parameters["SRST_POLARITY"], 2) == 1
            signature = (netlist.signature(enable), enable_high, clock,
                         netlist.signature(reset) if reset is not None else None)
        module = module_of(cell)
        key = (scope, module, signature)
        bank = banks.setdefault(key, {
            "scope": scope, "module": module, "domain": clock_domain, "clock": clock, "gate": gate,
            "enable": enable, "enable_high": enable_high, "reset": reset, "reset_high": reset_high,
            "registers": defaultdict(int), "flops": 0, "kind": "registers" if gate is None else "gated"})
        bank["registers"][register] += width
        bank["flops"] += width
    return list(banks.values()), always_clocked


def sram_ports(netlist, domain):
    ports = []
    for name, cell in sorted(netlist.cells.items()):
        for port, clock_pin, enable_pin in SRAM_PORTS.get(cell["type"], []):
            clock = cell["connections"][clock_pin][0]
            scope, instance = scope_of(name)
            clock_domain, gate = domain.get(clock, ("other", None))
            ports.append({
                "scope": scope, "module": cell["type"], "domain": clock_domain, "clock": clock, "gate": gate,
                "enable": cell["connections"][enable_pin][0], "enable_high": True, "reset": None,
                "reset_high": False, "registers": {f"{instance} {port}": 0}, "flops": 0, "kind": "sram"})
    return ports


def lane_probes(netlist, domain):
    # Deskew write slots that a lane gives up: SKP words and cycles without a word
    probes = []
    pclk = next(bit for bit, (name, gate) in domain.items() if name == "pclk" and gate is None)
    for lane in range(16):
        prefix = f"u_pclk_core.u_lane[{lane}].u_slice.u_parser"
        taken = netlist.net(prefix + ".taken")
        skp = netlist.net(prefix + ".kind", 5)
        if taken is None or skp is None:
            continue
        for label, text in (("SKP word", f"({netlist.expression(taken)} & {netlist.expression(skp)})"),
                            ("no word", f"!{netlist.expression(taken)}")):
            probes.append({
                "scope": f"u_pclk_core.u_lane[{lane}].u_slice", "module": "snipe_os_parser", "domain": "pclk",
                "clock": pclk, "gate": None, "enable": None, "text": text, "enable_high": True, "reset": None,
                "reset_high": False, "registers": {label: 0}, "flops": 0, "kind": "lane"})
    return probes


def counters(netlist, entries, domain):
    # Each entry counts its domain's edges and the edges with its enable, or
    # for a gated bank the edges of its gate; a copy is kept at the first and
    # the last delivered word
    lines = ["", "  // Activity counters"]
    count = len(entries)
    for array in ("activity_enable", "activity_load", "activity_edges"):
        lines.append(f"  longint unsigned {array} [{count}];")
    lines.append(f"  longint unsigned window_first [3][{count}];")
    lines.append(f"  longint unsigned window_last [3][{count}];")
    lines.append("  bit window_open = 0;")
    roots = {name: bit for bit, (name, gate) in domain.items() if gate is None}
    by_clock = defaultdict(list)
    for index, entry in enumerate(entries):
        root = roots[entry["domain"]] if entry["domain"] in roots else entry["clock"]
        by_clock[root].append(index)
    for clock, members in by_clock.items():
        lines.append(f"  always @(posedge {netlist.expression(clock)}) begin")
        for index in members:
            entry = entries[index]
            lines.append(f"    activity_edges[{index}] += 1;")
            if entry["kind"] == "gated":
                continue
            if entry.get("text"):
                enable = entry["text"]
            else:
                enable = netlist.expression(entry["enable"])
                enable = enable if entry["enable_high"] else f"!{enable}"
            load = enable
            if entry["reset"] is not None:
                reset = netlist.expression(entry["reset"])
                load = f"({enable}) | {'' if entry['reset_high'] else '!'}{reset}"
            lines.append(f"    if ({enable}) activity_enable[{index}] += 1;")
            if entry["gate"] is None:
                lines.append(f"    if ({load}) activity_load[{index}] += 1;")
        lines.append("  end")
    gated_clocks = defaultdict(list)
    for index, entry in enumerate(entries):
        if entry["kind"] == "gated" or (entry["kind"] == "sram" and entry["gate"] is not None):
            gated_clocks[entry["clock"]].append(index)
    for clock, members in gated_clocks.items():
        lines.append(f"  always @(posedge {netlist.expression(clock)}) begin")
        for index in members:
            if entries[index]["kind"] == "gated":
                lines.append(f"    activity_enable[{index}] += 1;")
                lines.append(f"    activity_load[{index}] += 1;")
            else:
                lines.append(f"    activity_load[{index}] += 1;")
        lines.append("  end")
    lines.append(f"  always @(posedge {netlist.expression(roots['pclk'])}) if (dll_rx_valid) begin")
    lines.append("    if (!window_open) begin")
    lines.append("      window_open = 1;")
    lines.append("      window_first[0] = activity_enable; window_first[1] = activity_load; window_first[2] = activity_edges;")
    lines.append("    end")
    lines.append("    window_last[0] = activity_enable; window_last[1] = activity_load; window_last[2] = activity_edges;")
    lines.append("  end")
    lines.append("  final begin")
    lines.append(f"    for (int i = 0; i < {count}; i++)")
    lines.append('      $display("ACTIVITY %0d %0d %0d %0d %0d %0d %0d", i, activity_edges[i], activity_enable[i], '
                 "activity_load[i], window_last[2][i] - window_first[2][i], window_last[0][i] - window_first[0][i], "
                 "window_last[1][i] - window_first[1][i]);")
    lines.append("  end")
    return "\n".join(lines) + "\n"


def liberty_energy(path, cell, pin):
    # Internal energy of one clock cycle (rise and fall, both supplies) on a
    # pin for each of its conditions, in fJ, at a 20 ps slew
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.index(f"cell ({cell})")
    body = text[start:text.find("\n  cell (", start + 1)]
    pin_start = body.index(f"pin ({pin})")
    pin_end = body.find("\n    pin (", pin_start + 1)
    pin_body = body[pin_start:pin_end if pin_end > 0 else None]
    energy = defaultdict(float)
    for block in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", pin_body, re.S):
        group = block.group(1)
        when = re.search(r'when : "([^"]*)"', group)
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r" \(([^)]*)\) \{(.*?)\}", group, re.S)
            if not table:
                continue
            index = re.search(r'index_1 \("([^"]*)"\)', table.group(2))
            values = [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?",
                                                   re.search(r"values \(([^)]*)\)", table.group(2), re.S).group(1))]
            slews = [float(v) for v in index.group(1).split(",")] if index else [0.0]
            position = min(range(len(slews)), key=lambda i: abs(slews[i] - 20.0))
            energy[when.group(1) if when else ""] += values[position] if position < len(values) else values[0]
    return energy


def energies(flow_home):
    lib = os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")
    flop = liberty_energy(lib, "SDFHx1_ASAP7_75t_L", "CLK")
    gate_clock = liberty_energy(lib, "ICGx2_ASAP7_75t_L", "CLK")
    gate_output = liberty_energy(lib, "ICGx2_ASAP7_75t_L", "GCLK")
    flop_fj = sum(flop.values()) / len(flop)
    closed = [w for w in gate_clock if "!ENA * !SE" in w]
    opened = [w for w in gate_clock if w not in closed]
    gate_closed_fj = sum(gate_clock[w] for w in closed) / max(1, len(closed))
    gate_open_fj = sum(gate_clock[w] for w in opened) / max(1, len(opened))
    gate_open_fj += max(gate_output.values()) if gate_output else 0.0
    return flop_fj, gate_open_fj, gate_closed_fj


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/enable_activity")
    parser.add_argument("--test", default="test=workload", help="the run's plusargs, with commas between them")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--table", help="write the table here as well")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("enable_activity: FAIL: FLOW_HOME is not set")
    lib = os.path.join(flow_home, "platforms/asap7/lib/NLDM")

    # Flattened netlist with the enables that synthesis finds
    script = os.path.join(out, "read.ys")
    with open(script, "w") as handle:
        for name in sorted(os.listdir(lib)):
            if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_RVT_TT_nldm_\d+\.lib", name):
                handle.write(f"read_liberty -lib {os.path.join(lib, name)}\n")
        macros = " ".join(os.path.join(ROOT, "macros", f"{m}.v") for m in design["macros"])
        handle.write(f"read_verilog -lib {macros}\n")
        handle.write(f"read_slang --top {design['top']} " + " ".join(design["files"]) + "\n")
        handle.write(f"hierarchy -top {design['top']}\nproc\nopt_clean\nopt_dff\nopt_clean\n")
        handle.write("bmuxmap\ndemuxmap\nsimplemap t:$bwmux\nautoname\n")
        handle.write(f"write_json {out}/netlist.json\nwrite_verilog -noattr {out}/netlist.v\n")
    run(["yosys", "-m", "slang", "-q", "-l", os.path.join(out, "yosys.log"), script], os.path.join(out, "yosys.out"))

    netlist = Netlist(os.path.join(out, "netlist.json"))
    domain, gates = clock_domains(netlist)
    banks, always_clocked = collect(netlist, domain)
    entries = banks + sram_ports(netlist, domain) + lane_probes(netlist, domain)
    with open(os.path.join(out, "netlist.v")) as handle:
        text = handle.read()
    text = text[:text.rindex("endmodule")] + counters(netlist, entries, domain) + "endmodule\n"
    with open(os.path.join(out, "netlist_counted.sv"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "cells.sv"), "w") as handle:
        handle.write(CELL_MODELS)

    # Testbench on the counted netlist
    bench = design["bench"]
    sources = [os.path.join(out, "cells.sv")] + [os.path.join(ROOT, "macros", f"{m}.v") for m in design["macros"]]
    sources += [os.path.join(out, "netlist_counted.sv")] + [os.path.join(ROOT, f) for f in bench["files"]]
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-O1", "-j", str(args.jobs),
               "--Mdir", objects, "--top-module", bench["top"], "-o", "bench",
               "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "model"), "-I" + ROOT] + sources
    run(command, os.path.join(out, "build.log"))
    plusargs = ["+" + word for word in args.test.split(",")]
    period = design["clocks"][0]["period_ns"]
    run([os.path.join(objects, "bench"), "+verilator+seed+1"] + plusargs + [f"+period_ns={period}"],
        os.path.join(out, "run.log"))
    with open(os.path.join(out, "run.log")) as handle:
        log = handle.read()
    if "BENCH PASS" not in log:
        sys.exit("enable_activity: FAIL: the run did not pass on the counted netlist")
    figures = {}
    for line in log.splitlines():
        if line.startswith("ACTIVITY "):
            fields = [int(v) for v in line.split()[1:]]
            figures[fields[0]] = fields[1:]
    print_table(entries, figures, always_clocked, len(gates), energies(flow_home), args.test, args.table)


def print_table(entries, figures, always_clocked, gate_count, energy, test, table_path):
    flop_fj, gate_open_fj, gate_closed_fj = energy

    # Banks of one module and enable structure in every instance are listed once
    groups = {}
    for index, entry in enumerate(entries):
        scope = re.sub(r"\[\d+\]", "[*]", entry["scope"])
        names = " ".join(name + (f"[{width}]" if width else "") for name, width in sorted(entry["registers"].items()))
        key = (entry["kind"], scope, entry["module"], names, entry["domain"])
        group = groups.setdefault(key, {"flops": entry["flops"], "count": 0, "edges": 0, "enable": 0, "load": 0,
                                        "window_edges": 0, "window_enable": 0, "duties": [],
                                        "gated": entry["gate"] is not None})
        edges, enable, load, window_edges, window_enable, window_load = figures.get(index, [0] * 6)
        group["count"] += 1
        group["edges"] += edges
        group["enable"] += enable
        group["load"] += load
        group["window_edges"] += window_edges
        group["window_enable"] += window_enable
        group["duties"].append(enable / edges if edges else 0.0)

    lines = [f"Activity of the run {test}."]
    lines.append(f"Clock-pin energy a cycle (Liberty, LVT, TT, both supplies, 20 ps slew): flop SDFHx1 {flop_fj:.3f} fJ,")
    lines.append(f"ICGx2 {gate_open_fj:.3f} fJ open and {gate_closed_fj:.3f} fJ closed; SRAM port {2 * SRAM_EDGE_PJ:.3f} pJ.")
    lines.append("Duty is the share of the domain's clock edges with the load enable asserted (for a gated bank,")
    lines.append("with its gate open), over the whole run and over the stream from the first to the last")
    lines.append("dll_rx_valid. Clocked is the share of edges that a gate passes. A bank in several instances")
    lines.append("gives its mean and range. Saving is the clock-pin energy of the edges that a gate would remove,")
    lines.append("less the gate's own, at the domain's frequency; the clock tree below a gate is not counted.")
    lines.append("")
    header = (f"{'kind':9} {'bank':80} {'module':19} {'domain':7} {'inst':>4} {'flops':>6} {'duty':>7} "
              f"{'range':>13} {'stream':>7} {'clocked':>7} {'save uW':>8}")
    lines.append(header)
    lines.append("-" * len(header))
    order = {"registers": 0, "gated": 1, "sram": 2, "lane": 3}
    for key in sorted(groups, key=lambda k: (order[k[0]], k[4], k[1], k[3])):
        kind, scope, module, names, domain = key
        group = groups[key]
        duty = group["enable"] / group["edges"] if group["edges"] else 0.0
        stream = group["window_enable"] / group["window_edges"] if group["window_edges"] else 0.0
        clocked = f"{group['load'] / group['edges']:.4f}" if group["gated"] and group["edges"] else ""
        spread = f"{min(group['duties']):.4f}-{max(group['duties']):.4f}" if group["count"] > 1 else ""
        flops = group["flops"] * group["count"]
        frequency = FREQUENCY_MHZ.get(domain, 0.0)
        saving = ""
        if kind == "registers":
            gate_fj = duty * gate_open_fj + (1.0 - duty) * gate_closed_fj
            saving = f"{(flops * flop_fj * (1.0 - duty) - group['count'] * gate_fj) * frequency * 1e-3:8.1f}"
        elif kind == "sram" and not group["gated"]:
            saving = f"{group['count'] * 2 * SRAM_EDGE_PJ * (1.0 - duty) * frequency:8.1f}"
        label = (scope + ": " if scope else "") + names
        lines.append(f"{kind:9} {label[:80]:80} {module[:19]:19} {domain:7} {group['count']:4d} {flops:6d} "
                     f"{duty:7.4f} {spread:>13} {stream:7.4f} {clocked:>7} {saving:>8}")
    lines.append("")
    for domain, flops in sorted(always_clocked.items()):
        lines.append(f"Flops without a load enable or gate, {domain}: {flops}")
    lines.append(f"Clock gates: {gate_count}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if table_path:
        with open(table_path, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
