#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan, pin and scan targets of a placed DEF
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from pin_table import TableError, compare, read_tables

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
SMALL = "sky130_sram_1kbyte_1rw1r_32x256_8"

TARGET_UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 2.5
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.2
MIN_EDGE_CHANNEL = 30.0
MIN_MACRO_GAP = 60.0
MIN_READ_CHANNEL = 250.0
HALO = 10.0
TOP_PITCH = 6.9
TOP_OFFSET = 0.8
TOP_TOLERANCE = 0.05
CHAIN_COUNT = 8
CORE_CHAINS = 7
CHAIN_BALANCE = 0.02

# Cells that pass data straight through, by their input and output pins.
THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
FIRST_STAGE = re.compile(r"(^|\.)meta(\\?\[\d+\\?\])?(\$|$)")

# DEF orientations of an unturned and an x-mirrored macro.
R0, MX = "N", "FS"


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef(paths):
    """Sizes, pin directions and SRAM pin faces of each macro."""
    size = {}
    direction = defaultdict(dict)
    faces = defaultdict(set)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            width, height = float(found.group(1)), float(found.group(2))
            size[name] = (width, height)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.group(1), pin.group(2)
                kind = re.search(r"DIRECTION\s+(\w+)", pin_body)
                direction[name][pin_name] = kind.group(1) if kind else "INPUT"
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    x1, y1, x2, y2 = map(float, rect.groups())
                    if x1 < 1.0:
                        faces[name].add("W")
                    if x2 > width - 1.0:
                        faces[name].add("E")
                    if y1 < 1.0:
                        faces[name].add("S")
                    if y2 > height - 1.0:
                        faces[name].add("N")
    return size, direction, faces


def section(text, name):
    found = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise SystemExit(f"check_floorplan: no {name} section in the DEF")
    return found.group(1)


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = list(map(float, re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()))
    design["die"] = [value / units for value in die]

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(float, row.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = (master, status, float(x) / units, float(y) / units, orient)
        elif statement.strip():
            found = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            components[found.group(1)] = (found.group(2), "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        pins[found.group(1)] = {
            "net": found.group(2),
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "special": special,
        }
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for statement in section(text, "BLOCKAGES").split(";"):
            if "PLACEMENT" in statement and "SOFT" in statement:
                coords = list(map(float, re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)[0]
                                  + re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)[1]))
                blockages.append([value / units for value in coords])
    design["soft_blockages"] = blockages

    nets = {}
    for statement in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        # Connections only; a routed DEF's wire points follow the first '+'.
        connections = statement.split("+", 1)[0]
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    design["nets"] = nets

    # Straps and rails only; vias and their fill patches are left out.
    special = section(text, "SPECIALNETS")
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d)\s+\d+\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)\s+\([^)]*\)\s+\(", special))
    design["supply_layers"] = supply_layers
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d)", section(text, "NETS")))
    return design


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def box(component, size):
    master, _, x, y, orient = component
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def turned_faces(faces, orient):
    if orient == MX:
        return {{"N": "S", "S": "N"}.get(face, face) for face in faces}
    if orient == R0:
        return set(faces)
    return set()


def check_outline(design, size, failures, label):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = component[0]
        if master not in size:
            failures.check(False, f"{label}: no LEF size for {master}")
            continue
        used += size[master][0] * size[master][1]
    utilization = 100.0 * used / core_area
    aspect = width / height
    print(f"{label}: die {width:.1f} x {height:.1f} um, aspect {aspect:.2f}, utilization {utilization:.1f}%")
    return utilization, aspect


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 2.72)


def check_macros(design, size, faces, failures):
    core = core_box(design)
    macros = {name: c for name, c in design["components"].items() if c[0] in (BANK, SMALL)}
    failures.check(sum(1 for c in macros.values() if c[0] == BANK) == 8, "eight 512x32 macros expected")
    failures.check(sum(1 for c in macros.values() if c[0] == SMALL) == 2, "two 256x32 macros expected")
    boxes = {name: box(c, size) for name, c in macros.items()}

    banks = sorted((name for name, c in macros.items() if c[0] == BANK), key=lambda n: -boxes[n][1])
    north, south = banks[:4], banks[4:]
    for name in north:
        failures.check(macros[name][4] == MX, f"north-row macro {name} is {macros[name][4]}, not MX (FS)")
    for name in south:
        failures.check(macros[name][4] == R0, f"south-row macro {name} is {macros[name][4]}, not R0 (N)")
    for name, c in macros.items():
        if c[0] == SMALL:
            failures.check(c[4] == R0, f"256x32 macro {name} is {c[4]}, not R0 (N)")
        failures.check(c[1] in ("FIXED", "FIRM"), f"macro {name} is {c[1]}, not fixed")

    if len(north) == 4 and len(south) == 4:
        read_channel = min(boxes[n][1] for n in north) - max(boxes[s][3] for s in south)
        print(f"macros: read channel {read_channel:.1f} um")
        failures.check(read_channel >= MIN_READ_CHANNEL, f"read channel {read_channel:.1f} um under {MIN_READ_CHANNEL}")

    for name, (x1, y1, x2, y2) in boxes.items():
        top = y2 - TOP_OFFSET
        off = top - round(top / TOP_PITCH) * TOP_PITCH
        failures.check(abs(off) <= TOP_TOLERANCE, f"macro {name}: top edge {y2:.2f} is not 0.8 um above a multiple of 6.9 um")

        # Every face that carries pins keeps a channel to the core edge.
        pin_faces = turned_faces(faces[macros[name][0]], macros[name][4])
        clearance = {"W": x1 - core[0], "E": core[2] - x2, "S": y1 - core[1], "N": core[3] - y2}
        for face in pin_faces:
            failures.check(clearance[face] >= MIN_EDGE_CHANNEL - 0.01,
                           f"macro {name}: {clearance[face]:.1f} um from its {face} pin face to the core edge")

    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            dx = max(b[0] - a[2], a[0] - b[2], 0.0)
            dy = max(b[1] - a[3], a[1] - b[3], 0.0)
            gap = math.hypot(dx, dy)
            failures.check(gap >= MIN_MACRO_GAP - 0.01,
                           f"macros {names[first]} and {names[second]} are {gap:.1f} um apart")

    # Keep-out: no cell within the halo of a macro.
    intruders = 0
    for name, component in design["components"].items():
        if component[0] in (BANK, SMALL) or component[1] == "UNPLACED" or component[0] not in size:
            continue
        x1, y1, x2, y2 = box(component, size)
        for mx1, my1, mx2, my2 in boxes.values():
            if x1 < mx2 + HALO and x2 > mx1 - HALO and y1 < my2 + HALO and y2 > my1 - HALO:
                intruders += 1
                break
    failures.check(intruders == 0, f"{intruders} cells inside a macro halo of {HALO} um")

    # Soft blockages cover the gaps between banks of each row.
    for row in (north, south):
        ordered = sorted(row, key=lambda n: boxes[n][0])
        for west, east in zip(ordered, ordered[1:]):
            gap = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
            covered = any(b[0] <= gap[0] + 0.01 and b[2] >= gap[2] - 0.01 and b[1] <= gap[1] + 0.01 and b[3] >= gap[3] - 0.01
                          for b in design["soft_blockages"])
            failures.check(covered, f"no soft blockage over the gap between {west} and {east}")
    return boxes, north, south


def check_pins(design, boxes, south, tables, failures):
    die = design["die"]
    small = {name: b for name, b in boxes.items() if design["components"][name][0] == SMALL}
    hardbit = next((b for n, b in small.items() if re.search(r"hard|hb_", n, re.I)), None)
    plp_map = next((b for n, b in small.items() if re.search(r"map", n, re.I)), None)
    gaps = []
    ordered = sorted(south, key=lambda n: boxes[n][0])
    for west, east in zip(ordered, ordered[1:]):
        gaps.append((boxes[west][2], boxes[east][0]))
    store_right = max(b[2] for n, b in boxes.items() if design["components"][n][0] == BANK)

    # Edge, layer and order by the pin tables
    signal = {port: pin for port, pin in design["pins"].items() if not pin["special"]}
    for fault in compare(signal, tables, die):
        failures.check(False, fault)
    print("pins: " + ", ".join(f"{edge} {len(rows)}" for edge, rows in tables.items()) + " held to the pin tables")

    # Interfaces by their landmarks
    for edge, rows in tables.items():
        for row in rows:
            port, group = row["port"], row["group"]
            pin = signal.get(port)
            if pin is None or pin["at"] is None:
                continue
            failures.check(pin["layer"] in ("met1", "met2", "met3", "met4"), f"port {port} is on {pin['layer']}")
            x = pin["at"][0]
            if group == "LLR link":
                failures.check(any(a <= x <= b for a, b in gaps), f"LLR port {port} is not under a gap of the south row")
            elif group == "hard-bit link" and hardbit:
                failures.check(hardbit[0] - 100 <= x <= hardbit[2] + 100, f"hard-bit port {port} is not beside the hard-bit buffer")
            elif group == "PLP output" and plp_map:
                failures.check(x >= plp_map[2], f"PLP port {port} is not east of the map")
            elif edge == "north" and hardbit:
                failures.check(store_right <= x <= hardbit[0], f"north port {port} is not between the store and the hard-bit buffer")


def check_layers(design, settings, failures):
    failures.check(settings.get("MIN_ROUTING_LAYER") == "met1", "MIN_ROUTING_LAYER is not met1")
    failures.check(settings.get("MAX_ROUTING_LAYER") == "met4", "MAX_ROUTING_LAYER is not met4")
    failures.check("met5" not in design["signal_layers"], "a signal net is routed on met5")
    failures.check({"met4", "met5"} <= design["supply_layers"], "the supply has no met4 and met5 straps")
    failures.check(design["supply_layers"] <= {"met1", "met4", "met5"},
                   f"supply wires on {sorted(design['supply_layers'] - {'met1', 'met4', 'met5'})}")


def check_scan(design, direction, failures):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    loads = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components[inst][0]
            if direction.get(master, {}).get(pin, "INPUT") == "INPUT":
                loads[net].append((inst, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin in port_net and port_net[pin] == net and pin in design["pins"]:
                    driver.setdefault(net, ("PIN", pin))
            elif direction.get(components[inst][0], {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    scan_flops = {name for name, c in components.items() if "SCD" in direction.get(c[0], {})}
    ports_on = defaultdict(list)
    for name, pin in design["pins"].items():
        ports_on[pin["net"]].append(name)

    def next_stops(net):
        """Scan data pins and scan outputs reached from a net through buffers."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("PORT", p) for p in ports_on.get(current, []) if p.startswith("scan_out")]
            for inst, pin in loads.get(current, []):
                master = components[inst][0]
                if pin == "SCD":
                    found.append((inst, pin))
                elif THROUGH.match(master) or INVERTING.match(master):
                    output = "X" if THROUGH.match(master) else "Y"
                    if (inst, output) in net_of:
                        queue.append(net_of[(inst, output)])
        return found

    def clock_root(inst):
        pin = "CLK" if (inst, "CLK") in net_of else "CLK_N"
        net = net_of.get((inst, pin))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, source_pin = driver[net]
            if source == "PIN":
                return source_pin
            master = components[source][0]
            follow = "CLK" if "CLK" in direction.get(master, {}) else "A"
            net = net_of.get((source, follow))
        return None

    visited = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        start = port_net.get(f"scan_in[{chain}]")
        if not failures.check(start is not None, f"no port scan_in[{chain}]"):
            continue
        flops = []
        stops = next_stops(start)
        ended = None
        while stops:
            data = [s for s in stops if s[0] != "PORT"]
            outputs = [s for s in stops if s[0] == "PORT"]
            if len(data) + len(outputs) != 1:
                failures.check(False, f"chain {chain} forks after {len(flops)} flip-flops")
                break
            if outputs:
                ended = outputs[0][1]
                break
            inst = data[0][0]
            if inst in visited:
                failures.check(False, f"chain {chain} meets {inst} a second time")
                break
            visited.add(inst)
            flops.append(inst)
            stops = next_stops(net_of.get((inst, "Q")))
        failures.check(ended == f"scan_out[{chain}]", f"chain {chain} ends at {ended}, not scan_out[{chain}]")
        if not flops:
            failures.check(False, f"chain {chain} holds no flip-flop")
            continue
        clock = "apb_clk" if chain == CORE_CHAINS else "clk"
        strangers = [f for f in flops if clock_root(f) != clock]
        failures.check(not strangers, f"chain {chain} holds {len(strangers)} flip-flops not on {clock}")
        failures.check(not FIRST_STAGE.search(flops[-1]), f"chain {chain} ends on a synchronizer's first stage {flops[-1]}")
        lengths.append(len(flops))
        print(f"scan: chain {chain} on {clock}, {len(flops)} flip-flops")

    failures.check(visited == scan_flops, f"{len(scan_flops - visited)} scan flip-flops are on no chain")
    core_lengths = lengths[:CORE_CHAINS]
    if len(core_lengths) == CORE_CHAINS:
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        failures.check(spread <= CHAIN_BALANCE, f"clk chains differ by {100 * spread:.1f}% in length")

    # scan_en reaches the scan enables through a buffer tree, never inverted.
    enables = 0
    inverted = 0
    widest = 0
    deepest = 0
    queue = [(port_net.get("scan_en"), 0, 0)]
    seen = set()
    while queue:
        net, parity, depth = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        deepest = max(deepest, depth)
        widest = max(widest, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            master = components[inst][0]
            if pin == "SCE":
                enables += 1
                inverted += parity
            elif THROUGH.match(master) and (inst, "X") in net_of:
                queue.append((net_of[(inst, "X")], parity, depth + 1))
            elif INVERTING.match(master) and (inst, "Y") in net_of:
                queue.append((net_of[(inst, "Y")], 1 - parity, depth + 1))
    failures.check(inverted == 0, f"{inverted} scan enables see scan_en inverted")
    gates = sum(1 for c in components.values() if c[0].startswith("sky130_fd_sc_hd__sdlclkp"))
    print(f"scan: scan_en reaches {enables} scan enables, widest net {widest} loads, {deepest} levels")
    failures.check(enables == len(scan_flops) + gates, f"scan_en reaches {enables} of {len(scan_flops) + gates} scan enables")
    failures.check(widest <= 64 or len(scan_flops) <= 64, f"a scan_en net drives {widest} loads, with no buffer tree")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("config", help="the flow's config.mk")
    parser.add_argument("pins", help="folder of the pin tables")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    size, direction, faces = read_lef([os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
                                       os.path.join(sram, f"{BANK}.lef"), os.path.join(sram, f"{SMALL}.lef")])
    failures = Failures()

    design = read_def(args.placed)
    settings = read_config(args.config)
    try:
        tables = read_tables(args.pins)
    except (OSError, TableError) as error:
        raise SystemExit(f"check_floorplan: {error}")

    start = read_def(args.floorplan) if args.floorplan else design
    utilization, aspect = check_outline(start, size, failures, "floorplan" if args.floorplan else "placed")
    failures.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"starting utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%")
    failures.check(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE, f"die aspect ratio {aspect:.2f} is not 4:1")
    if args.floorplan:
        check_outline(design, size, failures, "placed")

    boxes, north, south = check_macros(design, size, faces, failures)
    check_pins(design, boxes, south, tables, failures)
    check_layers(design, settings, failures)
    check_scan(design, direction, failures)

    for message in failures.items:
        print(f"FAIL {message}")
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
