#!/usr/bin/env python3
# ============================================================================
# kit_update.py  Cell bans and wire RC of the kit update
# ============================================================================

import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95"]
RULE_CORNERS = ["min", "nom", "max"]
SCALED_LAYERS = ["met1", "met2", "met3"]
SCALE = 1.10

HELP = """\
Writes the kit update's files for the ECO from the installed kit: the banned
cells, the layer RC of placement, repair and global routing, and the
extraction rules of every corner, with met1 to met3 capacitance per unit
length raised by 10%.

A cell is banned when its family is mux4, dlygate4sd1 to dlygate4sd3 or
dlymetal6s2s (every drive), or when it is an AOI (a...oi) or OAI (o...ai)
cell, bb variants included, with exactly four inputs and drive 1. Inputs are
the Liberty pins of direction input.

In the extraction rules, each table holds the capacitance of a wire on one
metal beside a plane below, a plane above, both, or a wire diagonally above,
as a coupling value to the next wire and one fringe value that lumps the rest.
The file never splits that capacitance by the layer that it reaches, so a
whole table is scaled whenever its wire, a plane or the diagonal wire lies on
met1, met2 or met3 (met4 over met3 and li1 under met1 are raised, li1 over
the substrate and met4 under met5 are kept). Both capacitance columns are
raised. Resistance tables and the resistance column are kept.

The script fails when a corner file, a banned family, a scaled layer or any
parsable content is missing."""


class KitError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise KitError(f"{path} is missing")
    with open(path) as source:
        return source.read()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?\s*;")


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    cells = {}
    stack = []
    pin = None
    for number, line in enumerate(text.splitlines(), 1):
        if "{" not in line and "}" not in line and "direction" not in line:
            continue
        bare = re.sub(r'"[^"]*"', '""', line)
        group = GROUP.search(bare)
        if group:
            kind = group.group(1)
            names = [name.strip(' "') for name in GROUP.search(line).group(2).split(",")]
            if kind == "cell" and stack == ["library"]:
                cell = names[0]
                cells[cell] = {}
            elif stack == ["library", "cell"]:
                if kind in ("bus", "bundle"):
                    raise KitError(f"{path}:{number}: {kind} group in {cell}, whose inputs cannot be counted")
                if kind == "pin":
                    pin = names
                    for name in names:
                        cells[cell][name] = None
            stack.append(kind)
            opened = bare.count("{") - 1
        else:
            opened = bare.count("{")
            direction = DIRECTION.search(line)
            if direction and stack == ["library", "cell", "pin"]:
                for name in pin:
                    cells[cell][name] = direction.group(1)
        stack.extend(["?"] * opened)
        for _ in range(bare.count("}")):
            if not stack:
                raise KitError(f"{path}:{number}: unbalanced braces")
            stack.pop()
    if stack:
        raise KitError(f"{path}: unbalanced braces at the end of the file")
    if not cells:
        raise KitError(f"{path}: no cell parsed")
    return cells


def describe_cell(name, pins):
    if not name.startswith(PREFIX):
        raise KitError(f"cell {name} is not of {PREFIX[:-2]}")
    base = name[len(PREFIX):]
    match = re.fullmatch(r"(\w+?)_(\d+)", base)
    family, drive = (match.group(1), match.group(2)) if match else (base, "")
    inputs = sum(1 for direction in pins.values() if direction == "input")
    return family, inputs, drive


# Each ban group must match at least one cell of the kit.
AOI4 = "four-input AOI at drive 1"
OAI4 = "four-input OAI at drive 1"
BAN_GROUPS = ["mux4", AOI4, OAI4, "dlygate4sd", "dlymetal6s2s"]


def ban_group(family, inputs, drive):
    if family == "mux4":
        return "mux4"
    if re.fullmatch(r"dlygate4sd\d+", family):
        return "dlygate4sd"
    if family == "dlymetal6s2s":
        return "dlymetal6s2s"
    if inputs == 4 and drive == "1":
        if re.fullmatch(r"a[0-9b]+oi", family):
            return AOI4
        if re.fullmatch(r"o[0-9b]+ai", family):
            return OAI4
    return None


def banned_cells(liberty_dir):
    views = {}
    for corner in CORNERS:
        path = os.path.join(liberty_dir, f"{PREFIX}{corner}.lib")
        cells = read_liberty(path)
        views[corner] = {name: describe_cell(name, pins) for name, pins in cells.items()}

    # corners must agree
    reference = views[CORNERS[0]]
    for corner in CORNERS[1:]:
        missing = sorted(set(reference) ^ set(views[corner]))
        if missing:
            raise KitError(f"{corner} and {CORNERS[0]} list different cells: {' '.join(missing[:10])}")
        differing = [name for name in reference if reference[name] != views[corner][name]]
        if differing:
            raise KitError(f"{corner} and {CORNERS[0]} differ in the pins of {' '.join(sorted(differing)[:10])}")

    banned = []
    for name in sorted(reference):
        family, inputs, drive = reference[name]
        group = ban_group(family, inputs, drive)
        if group:
            banned.append((name, family, inputs, drive, group))

    found = {entry[4] for entry in banned}
    for group in BAN_GROUPS:
        if group not in found:
            raise KitError(f"no {group} cell in {PREFIX}{CORNERS[0]}.lib")
    return banned, len(reference)


# ----------------------------------------------------------------------------
# Layer RC of the platform
# ----------------------------------------------------------------------------

def option_values(words, line):
    options = {}
    flags = set()
    index = 1
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            raise KitError(f"setRC.tcl: cannot read '{line}'")
        if word in ("-signal", "-clock"):
            flags.add(word[1:])
            index += 1
            continue
        if index + 1 >= len(words):
            raise KitError(f"setRC.tcl: {word} has no value in '{line}'")
        options[word[1:]] = words[index + 1]
        index += 2
    return options, flags


def read_setrc(path):
    commands = []
    for line in read_text(path).splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        options, flags = option_values(words, text)
        if words[0] == "set_layer_rc" and "layer" in options and {"capacitance", "resistance"} <= set(options):
            commands.append(("layer", options["layer"], options))
        elif words[0] == "set_layer_rc" and "via" in options and "resistance" in options:
            commands.append(("via", options["via"], options))
        elif words[0] == "set_wire_rc" and "layer" in options and flags:
            commands.append(("wire", options["layer"], {"flags": flags, **options}))
        else:
            raise KitError(f"{path}: cannot read '{text}'")
    layers = [name for kind, name, _ in commands if kind == "layer"]
    if not layers:
        raise KitError(f"{path}: no set_layer_rc line parsed")
    for name in SCALED_LAYERS:
        if layers.count(name) != 1:
            raise KitError(f"{path}: {layers.count(name)} set_layer_rc lines for {name}, one expected")
    return commands


def layer_rc_lines(commands):
    lines = []
    changes = []
    for kind, name, options in commands:
        if kind == "layer":
            capacitance = options["capacitance"]
            if name in SCALED_LAYERS:
                before = float(capacitance)
                capacitance = f"{before * SCALE:.6E}"
                changes.append((name, before, float(capacitance), options["resistance"]))
            lines.append(f"set_layer_rc -layer {name} -capacitance {capacitance} -resistance {options['resistance']}")
        elif kind == "via":
            lines.append(f"set_layer_rc -via {name} -resistance {options['resistance']}")
    wires = [(name, options) for kind, name, options in commands if kind == "wire"]
    if wires:
        lines.append("")
        for name, options in wires:
            flags = " ".join(f"-{flag}" for flag in sorted(options["flags"]))
            lines.append(f"set_wire_rc {flags} -layer {name}")
    return lines, changes


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def routing_layers(path):
    layers = []
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            current = {"name": words[1], "type": None, "width": None}
            layers.append(current)
        elif current and words[:1] == ["TYPE"]:
            current["type"] = words[1]
        elif current and words[:1] == ["WIDTH"] and current["width"] is None and len(words) >= 2:
            current["width"] = float(words[1])
        elif current and words[:1] == ["END"] and words[1:2] == [current["name"]]:
            current = None
    routing = [layer for layer in layers if layer["type"] == "ROUTING"]
    if not routing:
        raise KitError(f"{path}: no routing layer parsed")
    return routing


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TABLE = re.compile(r"Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) (\d+)|OVER (\d+) UNDER (\d+))")
HEADERS = [
    re.compile(r"Extraction Rules for OpenRCX"),
    re.compile(r"DIAGMODEL \w+"),
    re.compile(r"LayerCount (\d+)"),
    re.compile(rf"DensityRate(?: +{NUMBER})+"),
    re.compile(r"DensityModel \d+"),
    re.compile(r"END DensityModel \d+"),
    re.compile(r"Metal \d+ (?:RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)"),
    re.compile(rf"WIDTH Table (\d+) entries:((?: +{NUMBER})*)"),
]


def metal_numbers(text, path, routing):
    count = re.search(r"^LayerCount (\d+)", text, re.M)
    if not count:
        raise KitError(f"{path}: no LayerCount")
    if int(count.group(1)) != len(routing):
        raise KitError(f"{path}: LayerCount {count.group(1)} against {len(routing)} routing layers of the LEF")

    # Metal n is the n-th routing layer of the LEF, which the width of each
    # table group must confirm.
    names = {}
    for number, layer in enumerate(routing, 1):
        widths = set()
        for width in re.findall(rf"^Metal {number} \w+\nWIDTH Table \d+ entries:((?: +{NUMBER})*)", text, re.M):
            widths.update(float(value) for value in width.split())
        if not widths:
            raise KitError(f"{path}: no table of Metal {number} ({layer['name']})")
        if any(abs(width - layer["width"]) > 1e-6 for width in widths):
            raise KitError(f"{path}: Metal {number} has width {sorted(widths)}, {layer['name']} {layer['width']} in the LEF")
        names[number] = layer["name"]
    return names


def scale_rules(path, routing):
    text = read_text(path)
    names = metal_numbers(text, path, routing)
    scaled_numbers = {number for number, name in names.items() if name in SCALED_LAYERS}
    if len(scaled_numbers) != len(SCALED_LAYERS):
        raise KitError(f"{path}: {', '.join(SCALED_LAYERS)} are not all among the rules' metals")

    lines = text.splitlines()
    out = []
    counts = {name: {"tables": 0, "scaled_tables": 0, "rows": 0, "scaled_rows": 0} for name in names.values()}
    index = 0
    while index < len(lines):
        line = lines[index]
        table = TABLE.fullmatch(line.strip())
        if not table:
            if line.strip() and not any(header.fullmatch(line.strip()) for header in HEADERS):
                raise KitError(f"{path}:{index + 1}: cannot read '{line.strip()}'")
            out.append(line)
            index += 1
            continue

        metal = int(table.group(1))
        kind = table.group(2) or "OVERUNDER"
        others = [int(value) for value in (table.group(3), table.group(4), table.group(5)) if value]
        if metal not in names or any(other not in names and other != 0 for other in others):
            raise KitError(f"{path}:{index + 1}: metal out of range in '{line.strip()}'")
        involved = {metal, *others}
        scaled = kind != "RESOVER" and bool(involved & scaled_numbers)

        out.append(line)
        dist = re.fullmatch(rf"DIST count (\d+) width ({NUMBER})", lines[index + 1].strip()) if index + 1 < len(lines) else None
        if not dist:
            raise KitError(f"{path}:{index + 2}: no DIST line after '{line.strip()}'")
        out.append(lines[index + 1])
        rows = int(dist.group(1))
        body = lines[index + 2:index + 2 + rows]
        if len(body) != rows or lines[index + 2 + rows:index + 3 + rows] != ["END DIST"]:
            raise KitError(f"{path}:{index + 1}: table '{line.strip()}' does not hold {rows} rows and END DIST")

        for row_number, row in enumerate(body, index + 3):
            values = row.split()
            if len(values) != 4 or not all(re.fullmatch(NUMBER, value) for value in values):
                raise KitError(f"{path}:{row_number}: cannot read row '{row}'")
            if scaled:
                values[1:3] = [f"{float(value) * SCALE:.6g}" for value in values[1:3]]
            out.append(" ".join(values))
        out.append("END DIST")

        if kind != "RESOVER":
            layer = counts[names[metal]]
            layer["tables"] += 1
            layer["rows"] += rows
            if scaled:
                layer["scaled_tables"] += 1
                layer["scaled_rows"] += rows
        index += 3 + rows

    for name in SCALED_LAYERS:
        if counts[name]["scaled_rows"] == 0:
            raise KitError(f"{path}: no {name} capacitance table")
    return "\n".join(out) + "\n", counts


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write(path, text):
    with open(path, "w") as target:
        target.write(text)


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="folder of the generated files")
    parser.add_argument("--liberty-dir", default=f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib",
                        help="Liberty folder with the tt, ss and ff files")
    parser.add_argument("--rules-dir", default=f"{pdk_root}/sky130A/libs.tech/openlane",
                        help="folder of rules.openrcx.sky130A.{min,nom,max}.calibre")
    parser.add_argument("--setrc", default=f"{flow_home}/platforms/sky130hd/setRC.tcl",
                        help="the platform's layer RC script")
    parser.add_argument("--tech-lef", default=f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
                        help="technology LEF that names the rules' metals")
    args = parser.parse_args()

    try:
        banned, cell_count = banned_cells(args.liberty_dir)
        commands = read_setrc(args.setrc)
        rc_lines, rc_changes = layer_rc_lines(commands)
        routing = routing_layers(args.tech_lef)
        rules = {}
        for corner in RULE_CORNERS:
            path = os.path.join(args.rules_dir, f"rules.openrcx.sky130A.{corner}.calibre")
            rules[corner] = (path, *scale_rules(path, routing))
    except KitError as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    generator = "eco/kit_update.py"

    # banned cells
    print(f"{len(banned)} of {cell_count} cells banned")
    print(f"{'cell':36s}  {'family':14s}  inputs  drive")
    for name, family, inputs, drive, _ in banned:
        print(f"{name:36s}  {family:14s}  {inputs:6d}  {drive}")
    write(os.path.join(args.out, "dont_use.txt"), "".join(f"{entry[0]}\n" for entry in banned))
    write(os.path.join(args.out, "banned.tsv"),
          "cell\tfamily\tinputs\tdrive\n" + "".join(f"{n}\t{f}\t{i}\t{d}\n" for n, f, i, d, _ in banned))

    # layer RC
    header = [
        f"# Generated by {generator} from {args.setrc}; do not edit.",
        f"# Every line of that file, with the capacitance of {', '.join(SCALED_LAYERS)}",
        "# raised by 10%. It can replace the platform's file or follow it.",
        "# set_wire_rc copies a layer's values when it runs, so it is repeated",
        "# here after the raised layers.",
        "",
    ]
    write(os.path.join(args.out, "layer_rc.tcl"), "\n".join(header + rc_lines) + "\n")

    # The rules format, the cell list and the table have no comment syntax,
    # so the README beside them marks them as generated.
    for corner, (path, text, _) in rules.items():
        write(os.path.join(args.out, os.path.basename(path)), text)

    readme = [
        f"Generated by {generator}; do not edit. Rerun it with make kit.",
        "",
        f"dont_use.txt        banned cells, one a line, from {args.liberty_dir}",
        "banned.tsv          the same cells with family, inputs and drive",
        f"layer_rc.tcl        layer RC from {args.setrc}",
        f"rules.openrcx.*     extraction rules from {args.rules_dir}",
        "summary.txt         counts and capacitance before and after",
        "",
        "The cell lists, the table and the rules files have no comment syntax",
        "of their own, so this file marks them as generated.",
    ]
    write(os.path.join(args.out, "README"), "\n".join(readme) + "\n")

    # summary
    summary = [f"Generated by {generator}; do not edit.", ""]
    summary.append(f"banned cells: {len(banned)} of {cell_count}")
    families = {}
    for _, family, inputs, _, _ in banned:
        families.setdefault((family, inputs), 0)
        families[(family, inputs)] += 1
    for (family, inputs), count in sorted(families.items()):
        summary.append(f"  {family:14s} {inputs} inputs  {count}")
    summary += ["", "layer RC of placement and global routing (pF/um, kohm/um)"]
    summary.append(f"  {'layer':6s} {'before':>13s} {'after':>13s} {'resistance':>11s}")
    for name, before, after, resistance in rc_changes:
        summary.append(f"  {name:6s} {before:13.6E} {after:13.6E} {resistance:>11s}")
    summary += ["", "extraction rules: capacitance tables of each wire layer, scaled of all,",
                "with the scaled rows in brackets"]
    names = list(rules["nom"][2])
    summary.append("  corner  " + "".join(f"{name:>14s}" for name in names))
    for corner, (_, _, counts) in rules.items():
        cells = [f"{counts[name]['scaled_tables']}/{counts[name]['tables']} ({counts[name]['scaled_rows']})"
                 for name in names]
        summary.append(f"  {corner:6s}  " + "".join(f"{cell:>14s}" for cell in cells))
    write(os.path.join(args.out, "summary.txt"), "\n".join(summary) + "\n")
    print("\n".join(summary[2:]))
    print(f"kit_update: files written to {args.out}")


if __name__ == "__main__":
    main()
