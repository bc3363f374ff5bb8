#!/usr/bin/env python3
# ============================================================================
# ir_sources.py  Feed points of the met5 supply straps
# ============================================================================

import argparse
import re
import sys
import tomllib

LAYER = "met5"
GENERATED_BY = "scripts/ir_sources.py"


class GridError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise GridError(f"{path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not units:
        raise GridError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not die:
        raise GridError(f"{path}: no rectangular DIEAREA")
    if not section:
        raise GridError(f"{path}: no SPECIALNETS section")

    nets = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise GridError(f"{path}: SPECIALNETS statement does not start with '- NAME': {' '.join(tokens[:6])}")
        use = next((tokens[i + 1] for i in range(len(tokens) - 1) if tokens[i] == "USE"), None)
        if use in ("POWER", "GROUND"):
            try:
                nets[tokens[1]] = strap_segments(tokens, path)
            except (ValueError, IndexError):
                raise GridError(f"{path}: the special wiring of {tokens[1]} can not be read")
    if not nets:
        raise GridError(f"{path}: SPECIALNETS has no net with USE POWER or USE GROUND")

    return int(units.group(1)), tuple(int(value) for value in die.groups()), nets


def strap_segments(tokens, path):
    """Horizontal met5 pieces of one net as (y, width, x_low, x_high) in DEF units."""
    name, pieces = tokens[1], []
    index = 0
    while index < len(tokens):
        word = tokens[index]

        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 2 if word == "SHIELD" else 1
            layer, width = tokens[index], tokens[index + 1]
            index += 2
            points = []
            while index < len(tokens) and tokens[index] != "NEW":
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    points.append(tokens[index + 1:close])
                    index = close + 1
                elif tokens[index] == "+" and tokens[index + 1:index + 2] in (["SHAPE"], ["STYLE"], ["MASK"]):
                    index += 3
                elif tokens[index] == "+":
                    break
                else:
                    index += 1
            if layer == LAYER:
                pieces += path_pieces(name, int(width), points, path)
            continue

        if word == "RECT" and tokens[index + 1] == LAYER:
            corners = [tokens[index + 3:index + 5], tokens[index + 7:index + 9]]
            (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in corners]
            if abs(x2 - x1) <= abs(y2 - y1):
                raise GridError(f"{path}: {name} has a {LAYER} RECT taller than it is wide at ({x1} {y1})")
            pieces.append(((y1 + y2) // 2, abs(y2 - y1), min(x1, x2), max(x1, x2)))
            index += 9
            continue

        if word == "POLYGON" and tokens[index + 1] == LAYER:
            raise GridError(f"{path}: {name} has a {LAYER} POLYGON, which this script does not read")
        index += 1
    return pieces


def path_pieces(name, width, points, path):
    pieces, x, y = [], None, None
    for point in points:
        if len(point) < 2:
            raise GridError(f"{path}: {name} has a point with {len(point)} values on {LAYER}")
        x_next = x if point[0] == "*" else int(point[0])
        y_next = y if point[1] == "*" else int(point[1])
        if x_next is None or y_next is None:
            raise GridError(f"{path}: {name} starts a {LAYER} path with '*'")
        if x is not None:
            if y_next != y:
                raise GridError(f"{path}: {name} has a {LAYER} wire that is not horizontal at ({x} {y})")
            if width <= 0:
                raise GridError(f"{path}: {name} has a {LAYER} wire of width {width} at ({x} {y})")
            pieces.append((y, width, min(x, x_next), max(x, x_next)))
        x, y = x_next, y_next
    return pieces


# ----------------------------------------------------------------------------
# Straps and their fed ends
# ----------------------------------------------------------------------------

def straps(pieces):
    """Collinear pieces that touch or overlap, merged into whole straps."""
    merged = []
    for y, width, low, high in sorted(pieces):
        if merged and merged[-1][:2] == (y, width) and low <= merged[-1][3]:
            merged[-1] = (y, width, merged[-1][2], max(high, merged[-1][3]))
        else:
            merged.append((y, width, low, high))
    return merged


def feed_points(path, reach_um):
    """{net: [[layer, x, y], ...]} in um, and the strap ends that the parent can not reach."""
    units, (die_left, _, die_right, _), nets = read_def(path)
    reach = round(reach_um * units)
    points, unfed = {}, []
    for net in sorted(nets):
        found = straps(nets[net])
        if not found:
            raise GridError(f"{path}: {net} has no {LAYER} strap")
        points[net] = []

        # Each square source sits on the last strap width of its end.
        for y, width, low, high in sorted(found, key=lambda strap: -strap[0]):
            ends = []
            for side, end, inward, gap in (("west", low, 1, low - die_left), ("east", high, -1, die_right - high)):
                if gap <= reach:
                    ends.append(end + inward * (width // 2))
                else:
                    unfed.append(f"{side} end of {net} at ({end / units:g}, {y / units:g}) um, {gap / units:g} um inside the die")
            points[net] += [[LAYER, x / units, y / units] for x in ends]
        if not points[net]:
            raise GridError(f"{path}: no {LAYER} strap of {net} ends within {reach_um:g} um of the west or east die edge")
    return points, unfed


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def toml_text(points, sources):
    banner = "# " + "=" * 76
    lines = [banner,
             "# lismoren_l1p_ir_sources.toml  Supply feed points for the IR check",
             banner,
             "",
             f"# Generated by {GENERATED_BY} from {', '.join(sources)}.",
             "# Regenerate with make ir-sources rather than editing it.",
             "",
             "[power.sources]"]
    for net, rows in points.items():
        lines.append(f"{net} = [")
        lines += [f'    ["{layer}", {x:9.3f}, {y:9.3f}],' for layer, x, y in rows]
        lines.append("]")
    return "\n".join(lines) + "\n"


def committed_points(path):
    try:
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise GridError(f"{path}: {error}")
    return table.get("power", {}).get("sources", {})


def same(left, right):
    return left.keys() == right.keys() and all(
        len(left[net]) == len(right[net]) and all(
            a[0] == b[0] and abs(a[1] - b[1]) < 5e-4 and abs(a[2] - b[2]) < 5e-4
            for a, b in zip(left[net], right[net]))
        for net in left)


def main():
    parser = argparse.ArgumentParser(description="Feed points at the west and east ends of the met5 supply straps.")
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--out", help="write the TOML include here")
    parser.add_argument("--check", metavar="TOML", help="fail unless this include holds the same points")
    parser.add_argument("--reach", type=float, default=50.0,
                        help="largest distance in um from a die edge at which a strap end is fed (default 50)")
    args = parser.parse_args()

    try:
        first, unfed = feed_points(args.defs[0], args.reach)
        for other in args.defs[1:]:
            if not same(first, feed_points(other, args.reach)[0]):
                raise GridError(f"{other} gives other feed points than {args.defs[0]}")
        if args.check and not same(first, committed_points(args.check)):
            raise GridError(f"{args.check} does not hold the feed points of {args.defs[0]}; run make ir-sources")
    except GridError as error:
        print(f"ir_sources: {error}", file=sys.stderr)
        return 1

    for net, rows in first.items():
        print(f"{net}: {len(rows)} feed points on {LAYER}")
    for strap in unfed:
        print(f"not fed: {strap}")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(toml_text(first, args.defs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
