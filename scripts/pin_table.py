#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Hand-off pin tables of each edge from a DEF
# ============================================================================

import argparse
import os
import re
import sys

EDGES = ("north", "south", "east", "west")
COLUMNS = ("port", "group", "layer", "row")
TABLES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "pins")

# coordinate that runs along each edge, and the direction of the tables
ALONG = {"north": 0, "south": 0, "east": 1, "west": 1}
ORDER = {"north": "west to east", "south": "west to east", "east": "south to north", "west": "south to north"}
NEIGHBOUR = {"north": "the frequency deinterleaver", "south": "the BICM decoder"}

# x and y of a point of a pin shape once the pin is turned
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def read_tables(folder):
    """Rows of each edge's pin table, in table order."""
    tables = {}
    seen = {}
    for edge in EDGES:
        path = os.path.join(folder, f"{edge}.csv")
        if not os.path.isfile(path):
            raise TableError(f"no pin table {path}")
        columns = None
        rows = []
        for number, line in enumerate(open(path), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(",")]
            if columns is None:
                columns = fields
                missing = [column for column in COLUMNS if column not in columns]
                if missing:
                    raise TableError(f"{edge}.csv has no column {', '.join(missing)}")
                continue
            if len(fields) != len(columns):
                raise TableError(f"{edge}.csv line {number} has {len(fields)} fields, not {len(columns)}")
            row = dict(zip(columns, fields))
            port = row["port"]
            if port in seen:
                raise TableError(f"{port} is in {seen[port]}.csv and in {edge}.csv")
            seen[port] = edge
            rows.append(row)
        if not rows:
            raise TableError(f"{edge}.csv lists no port")
        tables[edge] = rows
    return tables


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def compare(pins, tables, die):
    """Faults of the placed signal pins against the tables."""
    faults = []
    table_edge = {row["port"]: edge for edge, rows in tables.items() for row in rows}
    for port in sorted(set(pins) - set(table_edge)):
        faults.append(f"port {port} is in no pin table")
    for port in sorted(set(table_edge) - set(pins)):
        faults.append(f"port {port} of {table_edge[port]}.csv is not in the DEF")

    for edge, rows in tables.items():
        axis = ALONG[edge]
        placed = []
        for row in rows:
            port = row["port"]
            pin = pins.get(port)
            if pin is None:
                continue
            if pin["at"] is None:
                faults.append(f"port {port} is not placed")
                continue
            found = edge_of(pin["at"], die)
            if found != edge:
                faults.append(f"port {port} is on the {found} edge, not the {edge}")
                continue
            if pin["layer"] != row["layer"]:
                faults.append(f"port {port} is on {pin['layer']}, not {row['layer']} as {edge}.csv gives")
            placed.append(port)

        ordered = sorted(placed, key=lambda port: pins[port]["at"][axis])
        for position, (wanted, found) in enumerate(zip(placed, ordered), 1):
            if wanted != found:
                faults.append(f"{edge} edge, {ORDER[edge]}: pin {position} is {found}, not {wanted} as {edge}.csv gives")
                break
        for first, second in zip(ordered, ordered[1:]):
            if pins[first]["at"][axis] == pins[second]["at"][axis]:
                faults.append(f"{first} and {second} share one place on the {edge} edge")
    return faults


def read_pins(path):
    """Design name, die and the signal pins of a DEF, with their centres in um."""
    design, units, die = None, None, None
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("PINS "):
                break
        else:
            raise TableError(f"{path} has no PINS section")
        if design is None or units is None or die is None:
            raise TableError(f"{path} has no DESIGN, UNITS or DIEAREA before its PINS")

        statement = ""
        for line in stream:
            if line.startswith("END PINS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", text)
            if not name:
                raise TableError(f"{path}: unparsed pin statement: {text.strip()[:60]}")
            if "+ SPECIAL" in text or re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                continue
            port = name.group(1)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if len(layers) > 1:
                raise TableError(f"{path}: pin {port} has {len(layers)} shapes, one expected")
            at = None
            if layers and place:
                x1, y1, x2, y2 = (float(value) for value in layers[0][1:])
                dx, dy = TURN[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
                at = ((float(place.group(1)) + dx) / units, (float(place.group(2)) + dy) / units)
            pins[port] = {
                "direction": direction.group(1) if direction else None,
                "layer": layers[0][0] if layers else None,
                "at": at,
            }
        else:
            raise TableError(f"{path}: the PINS section has no end")
    return design, [value / units for value in die], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the routed block")
    parser.add_argument("out_dir", help="folder of the hand-off tables")
    parser.add_argument("--tables", default=TABLES, help="folder of the committed pin tables")
    args = parser.parse_args()

    try:
        tables = read_tables(args.tables)
        design, die, pins = read_pins(args.layout)
    except (OSError, TableError) as error:
        sys.exit(f"pin_table: {error}")

    outputs = {edge: os.path.join(args.out_dir, f"{design}_pins_{edge}.csv") for edge in EDGES}
    faults = compare(pins, tables, die)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        for path in outputs.values():
            if os.path.exists(path):
                os.remove(path)
        sys.exit(f"pin_table: {args.layout} does not follow the pin tables")

    os.makedirs(args.out_dir, exist_ok=True)
    for edge, rows in tables.items():
        name = os.path.basename(outputs[edge])
        ruler = "# " + "=" * 76
        lines = [ruler, f"# {name}  Pins of the {edge} edge, {ORDER[edge]}", ruler]
        facing = f"Faces {NEIGHBOUR[edge]}. " if edge in NEIGHBOUR else ""
        lines.append(f"# {facing}Written by scripts/pin_table.py from {args.layout}.")
        lines.append("")
        lines.append("position,port,direction,group,edge,layer,x_um,y_um")
        for position, row in enumerate(rows, 1):
            pin = pins[row["port"]]
            x, y = pin["at"]
            lines.append(f"{position},{row['port']},{pin['direction']},{row['group']},{edge},{pin['layer']},{x:.3f},{y:.3f}")
        with open(outputs[edge], "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"pin_table: {edge} edge, {len(rows)} pins in table order, {name}")


if __name__ == "__main__":
    main()
