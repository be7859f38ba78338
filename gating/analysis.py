#!/usr/bin/env python3
"""Expected clock gating saving of release 1.2 by unit and clock domain, as reStructuredText tables."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CLOCK_PORTS = {"CORE_CLK": "core_clk", "RX_CLK": "rx_clk", "HI_CLK": "hi_clk", "SPI_SCLK": "spi_sclk",
               "REFCLK": "refclk"}
TEST_PORT = "TEST_MODE"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_LO", "L_HI"}
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_slgcp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
MUX = re.compile(r"^sg13g2_mux2")
PAD_IN = re.compile(r"^sg13g2_IOPadIn")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}

# Synthesis appends the register's cell type ($_DFFE_PN0P_ and the like), which may differ between
# the two releases, so registers are paired on the name without it
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


def plain(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        # The largest module is taken for the top, which a flat netlist holds alone
        modules = re.findall(r"\bmodule\s+[\w$\\]+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not modules:
            sys.exit(f"analysis: no module in {path}")
        body = max(modules, key=len)
        self.inputs = set()
        for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
            self.inputs.update(plain(name) for name in names.split(","))
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body,
                                                   re.M | re.S):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", connections)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = name
        for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", body, re.M):
            self.driver[plain(target)] = ("assign", plain(source))

    # The value on a test clock multiplexer's select in functional mode, with TEST_MODE low
    def functional_level(self, net, depth=0):
        if depth > 50:
            raise TraceError(f"select net {net} runs in a loop")
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        if net == TEST_PORT:
            return 0
        source = self.driver.get(net)
        if isinstance(source, tuple):
            return self.functional_level(source[1], depth + 1)
        if source is None:
            raise TraceError(f"select net {net} has no driver")
        cell = self.cells[source]
        pins = self.pins[source]
        if cell in TIE:
            return TIE[cell]
        if BUFFER.match(cell):
            return self.functional_level(pins["A"], depth + 1)
        if INVERTER.match(cell):
            return 1 - self.functional_level(pins["A"], depth + 1)
        if PAD_IN.match(cell):
            return self.functional_level(pins["pad"], depth + 1)
        raise TraceError(f"select net {net} comes from {source} ({cell}), not from {TEST_PORT}")

    # From a clock pin's net back to a clock port: the port and the gates on the way, nearest first
    def trace(self, net):
        gates = []
        for _ in range(200):
            if net in self.inputs:
                if net not in CLOCK_PORTS:
                    raise TraceError(f"ends at the port {net}, which is no clock")
                return CLOCK_PORTS[net], gates
            source = self.driver.get(net)
            if isinstance(source, tuple):
                net = source[1]
                continue
            if source is None:
                raise TraceError(f"net {net} has no driver")
            cell = self.cells[source]
            pins = self.pins[source]
            if GATE.match(cell):
                gates.append(source)
                net = pins["CLK"]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif MUX.match(cell):
                net = pins["A1" if self.functional_level(pins["S"]) else "A0"]
            elif PAD_IN.match(cell):
                net = pins["pad"]
            else:
                raise TraceError(f"ends at {source} ({cell})")
        raise TraceError(f"no port within 200 cells of net {net}")


def read_enables(path):
    enables = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 6 or fields[0] != "ENABLE":
            continue
        enables[fields[1]] = tuple(int(field) for field in fields[2:])
    if not enables:
        sys.exit(f"analysis: no ENABLE lines in {path}")
    return enables


def read_power(path):
    power = {}
    with open(path) as table:
        columns = table.readline().rstrip("\n").split("\t")
        at = {column: index for index, column in enumerate(columns)}
        for needed in ("instance", "cell", "total_w"):
            if needed not in at:
                sys.exit(f"analysis: {path} has no column {needed}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[at["instance"]]] = (fields[at["cell"]], float(fields[at["total_w"]]))
    return power


# The simulator names a gate by its wrapper (bindura_tb.dut.u_core.u_tx_fifo.g_word[3].u_word_gate), the
# netlist by the kit cell inside it (u_core/u_tx_fifo/g_word[3].u_word_gate/u_gate)
def match_gates(enables, gate_cells):
    wrappers = {name.rsplit("/", 1)[0].replace("/", "."): name for name in gate_cells}
    matched = {}
    for path, counts in enables.items():
        parts = path.split(".")
        for start in range(len(parts)):
            key = ".".join(parts[start:])
            if key in wrappers:
                matched[wrappers[key]] = counts
                break
    return matched


def unit_of(name):
    parts = name.split("/")
    return parts[1] if parts[0] == "u_core" and len(parts) > 2 else parts[0]


def ratio(numerator, denominator):
    return numerator / denominator if denominator else None


def figure(value, form):
    return "" if value is None else format(value, form)


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("enables", help="the ENABLE lines of the workload run")
    parser.add_argument("netlist", help="the 1.2 synthesized netlist")
    parser.add_argument("power", help="per-instance power of the 1.1 layout on the busy window (TSV)")
    parser.add_argument("--window-cycles", type=int, default=30000,
                        help="core_clk cycles in the busy window, which every core_clk gate must count")
    parser.add_argument("--gate-pattern", default="u_core/*clockgate*",
                        help="1.1 instances whose power stands for a gate clocked every cycle")
    args = parser.parse_args()

    enables = read_enables(args.enables)
    netlist = Netlist(args.netlist)
    power = read_power(args.power)

    # Gate figure
    gate_watts = [watts for name, (cell, watts) in power.items()
                  if GATE.match(cell) and fnmatch.fnmatchcase(name, args.gate_pattern)]
    if not gate_watts:
        sys.exit(f"analysis: no gate in {args.power} matches {args.gate_pattern}")
    gate_power = sum(gate_watts) / len(gate_watts)

    # Gates of the netlist: written in the RTL (with an ENABLE line) or inferred as in 1.1
    gate_cells = [name for name, cell in netlist.cells.items() if GATE.match(cell)]
    rates = match_gates(enables, gate_cells)
    inferred = {name for name in gate_cells if name not in rates and GATE.match(power.get(name, ("", 0))[0])}
    unknown = [name for name in gate_cells if name not in rates and name not in inferred]
    unmatched = len(enables) - len(rates)

    # Domain of every gate, from its own clock pin
    gate_domain = {}
    failures = []
    for gate in gate_cells:
        try:
            gate_domain[gate] = netlist.trace(netlist.pins[gate].get("CLK", ""))[0]
        except TraceError as error:
            failures.append(f"{gate}: {error}")

    # Domain and nearest gate of every flop
    registers_1v1 = {register_name(name): watts for name, (cell, watts) in power.items() if FLOP.match(cell)}
    groups = defaultdict(lambda: defaultdict(float))
    unpaired = 0
    for name, cell in netlist.cells.items():
        if not FLOP.match(cell):
            continue
        try:
            domain, gates = netlist.trace(netlist.pins[name].get("CLK", ""))
        except TraceError as error:
            failures.append(f"{name}: {error}")
            continue
        register = register_name(name)
        paired = register in registers_1v1
        unpaired += not paired
        group = groups[(unit_of(name), domain)]
        group["flops"] += 1
        group["flops_1v1"] += paired
        if not gates:
            continue
        group["gated"] += 1
        if gates[0] in inferred:
            group["gated_1v1"] += 1
        if gates[0] not in rates:
            continue
        window_cycles, window_enabled, run_cycles, run_enabled = rates[gates[0]]
        watts = registers_1v1.get(register, 0.0)
        group["written"] += 1
        group["power"] += watts
        # A clock that never ran in the window gives no rate, and the flops then took leakage alone
        if window_cycles:
            group["window_flops"] += 1
            group["window_rate"] += window_enabled / window_cycles
            group["saving"] += watts * (1.0 - window_enabled / window_cycles)
        else:
            group["saving"] += watts
        if run_cycles:
            group["run_flops"] += 1
            group["run_rate"] += run_enabled / run_cycles

    # A gate costs what an always clocked 1.1 gate takes, scaled by its own clock's rate against core_clk
    core_counts = sorted({rates[gate][0] for gate in rates if gate_domain.get(gate) == "core_clk"})
    for gate, counts in rates.items():
        if gate in gate_domain:
            group = groups[(unit_of(gate), gate_domain[gate])]
            group["gates"] += 1
            group["saving"] -= gate_power * counts[0] / args.window_cycles

    # Unit table
    header = ["unit", "domain", "flops in 1.1", "gated in 1.1", "gated in 1.2", "gates added", "window rate",
              "run rate", "power of the newly gated flops (mW)", "saving (mW)"]
    rows = []
    totals = defaultdict(float)
    domains = defaultdict(lambda: defaultdict(float))
    order = {domain: index for index, domain in enumerate(CLOCK_PORTS.values())}
    for (unit, domain), group in sorted(groups.items(), key=lambda item: (item[0][0], order[item[0][1]])):
        for key, value in group.items():
            totals[key] += value
            domains[domain][key] += value
        rows.append(table_row(unit, domain, group))
    rows.append(table_row("**total**", "", totals))

    print(f"The enable rates come from the {len(rates)} written gates on the workload run. A rate is the share of "
          f"the gate's clock cycles in which its enable is high, weighted by the flops behind the gate. The core_clk "
          f"gates count {' and '.join(map(str, core_counts)) or 'no'} cycles in the busy window "
          f"(expected {args.window_cycles}). Power is that of the 1.1 layout on the same window. A gate is taken at "
          f"{gate_power * 1e6:.2f} uW, the mean of the {len(gate_watts)} inferred 1.1 gates ({args.gate_pattern}), "
          f"scaled by the frequency of its clock.")
    print()
    print(list_table("Flops, enable rates and expected saving by unit and domain", header, rows,
                     [18, 9, 8, 8, 8, 7, 8, 8, 13, 13]))
    print()

    # Domain table
    header = ["domain", "flops", "gated in 1.2", "coverage (%)", "window rate", "run rate",
              "power of the newly gated flops (mW)", "saving (mW)"]
    rows = []
    for domain in CLOCK_PORTS.values():
        group = domains.get(domain)
        if not group:
            continue
        rows.append(domain_row(domain, group))
    rows.append(domain_row("**total**", totals))
    print(list_table("Gating coverage and expected saving by domain", header, rows, [14, 10, 10, 10, 10, 10, 18, 18]))

    # Findings
    notes = []
    if unknown:
        notes.append(f"{len(unknown)} gates neither written nor in 1.1, taken as always enabled, such as {unknown[0]}")
    if unmatched:
        notes.append(f"{unmatched} ENABLE lines name no gate of the netlist")
    if unpaired:
        notes.append(f"{unpaired} flops have no 1.1 register of the same name and count no power")
    if core_counts != [args.window_cycles]:
        notes.append(f"core_clk gates count {core_counts} window cycles, not {args.window_cycles}")
    for failure in failures[:10]:
        notes.append(f"no clock port for {failure}")
    if len(failures) > 10:
        notes.append(f"{len(failures) - 10} more flops without a clock port")
    if notes:
        print()
        for note in notes:
            print(f"* {note}")
    if failures or core_counts != [args.window_cycles]:
        return 1
    return 0


def table_row(unit, domain, group):
    written = group["written"]
    return [unit, domain, f"{group['flops_1v1']:.0f}", f"{group['gated_1v1']:.0f}", f"{group['gated']:.0f}",
            f"{group['gates']:.0f}", figure(ratio(group["window_rate"], group["window_flops"]), ".3f"),
            figure(ratio(group["run_rate"], group["run_flops"]), ".3f"),
            figure(group["power"] * 1e3 if written else None, ".3f"),
            figure(group["saving"] * 1e3 if written else None, ".3f")]


def domain_row(domain, group):
    written = group["written"]
    return [domain, f"{group['flops']:.0f}", f"{group['gated']:.0f}",
            figure(ratio(100.0 * group["gated"], group["flops"]), ".1f"),
            figure(ratio(group["window_rate"], group["window_flops"]), ".3f"),
            figure(ratio(group["run_rate"], group["run_flops"]), ".3f"),
            figure(group["power"] * 1e3 if written else None, ".3f"),
            figure(group["saving"] * 1e3 if written else None, ".3f")]


if __name__ == "__main__":
    sys.exit(main())
