#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift through every chain of the placed netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from sim_files import SimulationError, model_files, simulate, write_list

TOP = "l1p_scan_shift_tb"
BENCH = Path("tb/l1p_scan_shift_tb.sv")
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["apb_clk"]
MARGIN = 64

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}


class Graph:
    """Cells, nets and ports of one netlist, read from Verilog or DEF."""

    def __init__(self, source):
        self.source = source
        self.master = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.ports = {}
        self.port_of = {}

    def add_pin(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net
        if pin in OUTPUT_PINS:
            self.driver[net] = (inst, pin)
        else:
            self.loads.setdefault(net, []).append((inst, pin))

    def add_port(self, port, net):
        self.ports[port] = net
        self.port_of.setdefault(net, []).append(port)


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


def read_verilog(path):
    stream = list(tokens(path.read_text()))
    graph = Graph(str(path))
    alias = {}
    position = 0

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    def expression(start):
        """A net, or None for a constant or a concatenation, and the next position."""
        kind, value = stream[start]
        if kind == "name":
            if stream[start + 1] == ("mark", "["):
                return f"{value}[{stream[start + 2][1]}]", start + 4
            return value, start + 1
        depth = 0
        index = start
        while True:
            mark = stream[index]
            if mark in (("mark", "("), ("mark", "{")):
                depth += 1
            elif mark in (("mark", ")"), ("mark", "}")):
                if depth == 0:
                    return None, index
                depth -= 1
            elif mark == ("mark", ",") and depth == 0:
                return None, index
            index += 1

    def skip_statement(start):
        while stream[start] != ("mark", ";"):
            start += 1
        return start + 1

    # Module header and port names
    while stream[position] != ("name", "module"):
        position += 1
    position = skip_statement(position)
    ports = []
    instances = []

    while position < len(stream):
        kind, word = stream[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            width = None
            position += 1
            if stream[position] == ("mark", "["):
                width = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                position += 5
            while stream[position] != ("mark", ";"):
                if stream[position][0] == "name":
                    name = stream[position][1]
                    if width is None:
                        ports.append(name)
                    else:
                        low, high = min(width), max(width)
                        ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
                position += 1
            position += 1
        elif word in ("wire", "reg", "supply0", "supply1", "tri"):
            position = skip_statement(position)
        elif word == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            if left is not None and right is not None:
                alias[find(left)] = find(right)
            position = skip_statement(position)
        elif kind == "name":
            master, inst = word, stream[position + 1][1]
            position += 3
            connections = []
            while stream[position] != ("mark", ")"):
                if stream[position] == ("mark", "."):
                    pin = stream[position + 1][1]
                    net, position = expression(position + 3)
                    if net is not None:
                        connections.append((pin, net))
                    while stream[position] != ("mark", ")"):
                        position += 1
                    position += 1
                else:
                    position += 1
            instances.append((master, inst, connections))
            position = skip_statement(position)
        else:
            position += 1

    for master, inst, connections in instances:
        graph.master[inst] = master
        for pin, net in connections:
            graph.add_pin(inst, pin, find(net))
    for port in ports:
        graph.add_port(port, find(port))
    return graph


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = path.read_text().replace("\\", "")
    graph = Graph(str(path))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if components is None or nets is None:
        raise SimulationError(f"{path} has no COMPONENTS or NETS section")

    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", components.group(1)):
        graph.master[match.group(1)] = match.group(2)
    for statement in nets.group(1).split(";"):
        statement = statement.split(" + ")[0]
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None:
            continue
        net = head.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if inst == "PIN":
                graph.add_port(pin, net)
            else:
                graph.add_pin(inst, pin, net)
    return graph


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def next_stops(graph, net):
    """Scan inputs and scan-out ports that a net reaches through buffers."""
    stops = []
    queue = [(net, False)]
    seen = {net}
    while queue:
        net, inverted = queue.pop()
        for port in graph.port_of.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inverted))
        for inst, pin in graph.loads.get(net, []):
            master = graph.master.get(inst, "")
            if pin == "SCD":
                stops.append(("flop", inst, inverted))
                continue
            if pin != "A":
                continue
            if BUFFER.match(master):
                output, flip = graph.pins[inst].get("X"), False
            elif INVERTER.match(master):
                output, flip = graph.pins[inst].get("Y"), True
            else:
                continue
            if output is not None and output not in seen:
                seen.add(output)
                queue.append((output, inverted != flip))
    return stops


def clock_root(graph, inst):
    """The port and edge that clock a flip-flop, through buffers and gates."""
    net = graph.pins[inst].get("CLK")
    inverted = net is None
    if net is None:
        net = graph.pins[inst].get("CLK_N")
    for _ in range(64):
        if net is None:
            return None
        ports = graph.port_of.get(net)
        if ports:
            return ports[0], "falling" if inverted else "rising"
        driver = graph.driver.get(net)
        if driver is None:
            return None
        master = graph.master.get(driver[0], "")
        if BUFFER.match(master):
            net = graph.pins[driver[0]].get("A")
        elif INVERTER.match(master):
            net = graph.pins[driver[0]].get("A")
            inverted = not inverted
        elif CLOCK_GATE.match(master):
            net = graph.pins[driver[0]].get("CLK")
        else:
            return None
    return None


def trace(graph, chain, errors, check_clocks):
    """The flip-flops of one chain in shift order, or None if it is broken."""
    port = f"scan_in[{chain}]"
    if port not in graph.ports:
        errors.append(f"{graph.source}: no port {port}")
        return None
    flops = []
    members = set()
    net = graph.ports[port]
    where = port
    inverted = False
    while True:
        stops = next_stops(graph, net)
        if len(stops) != 1:
            reached = ", ".join(name for _, name, _ in stops) or "nothing"
            errors.append(f"{graph.source}: chain {chain} after {len(flops)} flip-flops "
                          f"({where}) reaches {reached}")
            return None
        kind, name, flip = stops[0]
        inverted = inverted != flip
        if kind == "port":
            if name != f"scan_out[{chain}]":
                errors.append(f"{graph.source}: chain {chain} ends at {name}")
                return None
            break
        if name in members:
            errors.append(f"{graph.source}: chain {chain} loops at {name}")
            return None
        flops.append(name)
        members.add(name)
        where = name
        net = graph.pins[name].get("Q")
        if net is None:
            errors.append(f"{graph.source}: {name} on chain {chain} has no Q net")
            return None

    if inverted:
        errors.append(f"{graph.source}: chain {chain} inverts its data")
    if check_clocks:
        for flop in flops:
            root = clock_root(graph, flop)
            if root != (CHAIN_CLOCKS[chain], "rising"):
                errors.append(f"{graph.source}: {flop} on chain {chain} is clocked by "
                              f"{root or 'no port'}, not the rising edge of {CHAIN_CLOCKS[chain]}")
                break
    return flops


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def pattern(chain, span):
    """An alternating fill followed by a walking one, placed apart per chain."""
    alternating = [(bit + chain) % 2 for bit in range(span)]
    walking = [0] * span
    walking[3 * (chain + 1)] = 1
    return alternating + walking


def measured_length(sent, seen, cycles, span):
    """The delay at which a chain's output repeats its input, or None."""
    for delay in range(1, cycles - 2 * span + 1):
        if all(seen[cycle] == str(sent[cycle - delay]) for cycle in range(delay, cycles)):
            return delay
    return None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain in the simulator.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--design", default="design.json", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that takes LIST TOP LOG [+PLUSARG ...]")
    parser.add_argument("--timeout", default=1800, type=int)
    args = parser.parse_args()

    errors = []
    try:
        for path in (args.netlist, args.def_file, BENCH):
            if not path.is_file():
                raise SimulationError(f"{path} is missing")

        # Chains in the netlist and the DEF
        netlist = read_verilog(args.netlist)
        layout = read_def(args.def_file)
        netlist_chains = [trace(netlist, chain, errors, True) for chain in range(CHAINS)]
        def_chains = [trace(layout, chain, errors, False) for chain in range(CHAINS)]
        for chain in range(CHAINS):
            ours, theirs = netlist_chains[chain], def_chains[chain]
            if ours is None or theirs is None or ours == theirs:
                continue
            if len(ours) != len(theirs):
                errors.append(f"chain {chain} holds {len(ours)} flip-flops in the netlist "
                              f"and {len(theirs)} in the DEF")
            else:
                index = next(i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b)
                errors.append(f"chain {chain} differs from the DEF at position {index} "
                              f"({ours[index]} against {theirs[index]})")

        known = [len(flops) for flops in netlist_chains + def_chains if flops is not None]
        span = max(known, default=0) + MARGIN
        cycles = 3 * span

        # Patterns, file list and simulation
        args.work.mkdir(parents=True, exist_ok=True)
        sent = [pattern(chain, span) + [0] * span for chain in range(CHAINS)]
        pattern_file = args.work / "patterns.hex"
        pattern_file.write_text("".join(
            f"{sum(sent[chain][cycle] << chain for chain in range(CHAINS)):02x}\n" for cycle in range(cycles)))
        record_file = args.work / "scan_out.txt"
        record_file.unlink(missing_ok=True)

        design = json.loads(args.design.read_text())
        files = model_files(args.work, design["macros"]) + [args.netlist, BENCH]
        file_list = write_list(args.work / "files.f", files)
        log = args.work / "simulation.log"
        plusargs = [f"+patterns={pattern_file.resolve()}", f"+record={record_file.resolve()}",
                    f"+cycles={cycles}"]
        code, seconds = simulate(args.simulator, file_list, TOP, log, plusargs, args.timeout)
        if code != 0:
            raise SimulationError(f"the simulator stopped with exit code {code}, see {log}")
        records = record_file.read_text().split() if record_file.is_file() else []
        if len(records) != cycles or any(len(word) != CHAINS for word in records):
            raise SimulationError(f"{record_file} holds {len(records)} of {cycles} cycles")
    except (SimulationError, OSError, KeyError, ValueError, IndexError) as error:
        for line in errors:
            print(f"scan shift: {line}")
        print(f"scan shift: FAIL, {error}")
        return 1

    # Measured lengths
    rows = []
    for chain in range(CHAINS):
        seen = [word[CHAINS - 1 - chain] for word in records]
        length = measured_length(sent[chain], seen, cycles, span)
        expected = [len(flops) if flops is not None else None
                    for flops in (netlist_chains[chain], def_chains[chain])]
        if length is None:
            unknown = sum(value not in "01" for value in seen[span:])
            errors.append(f"chain {chain}: scan_out[{chain}] never repeats the pattern of scan_in[{chain}]"
                          + (f", {unknown} unknown values after cycle {span}" if unknown else ""))
            for other in range(CHAINS):
                delay = measured_length(sent[other], seen, cycles, span) if other != chain else None
                if delay is not None:
                    errors.append(f"chain {chain}: scan_out[{chain}] carries the pattern of "
                                  f"scan_in[{other}] after {delay} cycles")
        elif any(count is not None and count != length for count in expected):
            errors.append(f"chain {chain}: shifts through {length} flip-flops, the netlist holds "
                          f"{expected[0]} and the DEF {expected[1]}")
        rows.append((chain, CHAIN_CLOCKS[chain], *expected, length))

    print(f"{'chain':>5}  {'clock':<7}  {'netlist':>7}  {'DEF':>7}  {'measured':>8}")
    for chain, clock, in_netlist, in_def, length in rows:
        print(f"{chain:>5}  {clock:<7}  {in_netlist or '-':>7}  {in_def or '-':>7}  {length or '-':>8}")
    for line in errors:
        print(f"scan shift: {line}")
    verdict = "FAIL" if errors else "PASS"
    print(f"scan shift: {verdict}, {cycles} cycles at 50 ns, simulation {seconds:.0f} s")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
