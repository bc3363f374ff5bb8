#!/usr/bin/env python3
# ============================================================================
# check_eco.py  Banned cells, macros, die and pins of the ECO
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

def statements(lines):
    """Joins the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError(f"unterminated statement: {' '.join(text)[:80]}")


def read_def(path):
    """Die area, components (master, status, place, orientation) and pins."""
    if not os.path.isfile(path):
        raise SystemExit(f"check_eco: {path} is missing")
    die = None
    components = {}
    pins = {}
    section = None
    body = []
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("DIEAREA"):
                    die = line.split(";")[0].split(None, 1)[1].strip()
                elif line.startswith("COMPONENTS "):
                    section, body = "COMPONENTS", []
                elif line.startswith("PINS "):
                    section, body = "PINS", []
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS":
                    for statement in statements(body):
                        name, cell = parse_component(statement, components)
                        components[name] = cell
                else:
                    for statement in statements(body):
                        name, pin = parse_pin(statement)
                        pins[name] = pin
                section = None
                continue
            body.append(line)
    if section is not None:
        raise SystemExit(f"check_eco: {path} ends inside {section}")
    if die is None or not components or not pins:
        raise SystemExit(f"check_eco: {path} lacks DIEAREA, COMPONENTS or PINS")
    return die, components, pins


def parse_component(statement, components):
    match = re.match(r"- (\S+) (\S+)", statement)
    if not match:
        raise SystemExit(f"check_eco: unparsed component: {statement[:80]}")
    place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED|FIRM|LOCKED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
    if not place:
        raise SystemExit(f"check_eco: component without placement: {statement[:80]}")
    return match.group(1), (match.group(2),) + place.groups()


def parse_pin(statement):
    match = re.match(r"- (\S+)", statement)
    if not match:
        raise SystemExit(f"check_eco: unparsed pin: {statement[:80]}")
    shapes = re.findall(r"\+ LAYER (\S+)((?: \+ \S+ \S+)*) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.findall(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    return match.group(1), (tuple(shapes), tuple(place))


def main():
    parser = argparse.ArgumentParser(description="Checks an ECO's DEF against the frozen DEF.")
    parser.add_argument("eco_def")
    parser.add_argument("--frozen", required=True, help="the frozen finished DEF")
    parser.add_argument("--dont-use", required=True, help="banned cells, one a line")
    parser.add_argument("--macros", default="sky130_sram_*", help="pattern of the macros' masters")
    args = parser.parse_args()

    if not os.path.isfile(args.dont_use):
        raise SystemExit(f"check_eco: {args.dont_use} is missing")
    with open(args.dont_use) as source:
        banned = {line.strip() for line in source if line.strip()}
    if not banned:
        raise SystemExit(f"check_eco: {args.dont_use} lists no cell")

    frozen_die, frozen_cells, frozen_pins = read_def(args.frozen)
    eco_die, eco_cells, eco_pins = read_def(args.eco_def)
    faults = []

    # Banned cells
    found = sorted((name, cell[0]) for name, cell in eco_cells.items() if cell[0] in banned)
    for name, master in found[:20]:
        faults.append(f"banned cell {master} at instance {name}")
    if len(found) > 20:
        faults.append(f"{len(found) - 20} more instances of banned cells")

    # Macros
    frozen_macros = {n: c for n, c in frozen_cells.items() if fnmatch.fnmatch(c[0], args.macros)}
    eco_macros = {n: c for n, c in eco_cells.items() if fnmatch.fnmatch(c[0], args.macros)}
    if not frozen_macros:
        faults.append(f"no macro matches {args.macros} in {args.frozen}")
    for name, cell in sorted(frozen_macros.items()):
        if name not in eco_macros:
            faults.append(f"macro {name} is missing")
        elif eco_macros[name] != cell:
            faults.append(f"macro {name} is {' '.join(map(str, eco_macros[name]))}, "
                          f"frozen {' '.join(map(str, cell))}")
    for name in sorted(set(eco_macros) - set(frozen_macros)):
        faults.append(f"macro {name} is new")

    # Die area and pins
    if eco_die != frozen_die:
        faults.append(f"die area {eco_die}, frozen {frozen_die}")
    for name, pin in sorted(frozen_pins.items()):
        if name not in eco_pins:
            faults.append(f"pin {name} is missing")
        elif eco_pins[name] != pin:
            faults.append(f"pin {name} differs in layer, shape or location")
    for name in sorted(set(eco_pins) - set(frozen_pins)):
        faults.append(f"pin {name} is new")

    for fault in faults:
        print(f"check_eco: {fault}")
    if faults:
        print(f"check_eco: FAIL, {len(faults)} faults")
        return 1
    print(f"check_eco: pass, {len(eco_cells)} instances, none of {len(banned)} banned cells, "
          f"{len(frozen_macros)} macros, die and {len(frozen_pins)} pins as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
