#!/usr/bin/env python3
# ============================================================================
# wire_delta.py  Break down the routed wire length between two DEFs
# ============================================================================
#
# Reads the regular NETS section of two routed DEFs of the same block (for
# example the kit-update ECO and the release 1.1 ECO) and sorts every net
# into one of five classes:
#
#   removed      net only in the first DEF
#   added        net only in the second DEF
#   same         net in both, same routing statements
#   rerouted     net in both, same pins, other routing
#   reconnected  net in both, other pins, other routing
#
# For each class it prints the count of nets and the wire in the first and
# second DEF, in um and by layer, and then the nets whose wire grew the most.
# Wire length is the sum of the Manhattan lengths of the routed segments
# (vias and RECT patches have none); it is the routed length that a DEF
# holds, not a sign-off figure.
#
# The parser is strict: any statement of the NETS section that it does not
# know stops it with an error, so a changed DEF can not give a short sum.
#
# Usage: wire_delta.py OLD.def NEW.def [--top N] [--out FILE]

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class DefError(Exception):
    pass


def parse_routing(tokens, name):
    """Return {layer: length in dbu} for the routing tokens of one net."""
    lengths = defaultdict(int)
    i = 0
    layer = None
    last = None
    while i < len(tokens):
        t = tokens[i]
        if t in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            if i + 1 >= len(tokens):
                raise DefError(f"net {name}: {t} without a layer")
            layer = tokens[i + 1]
            last = None
            i += 2
            # optional TAPER / TAPERRULE / STYLE
            while i < len(tokens) and tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
                i += 1 if tokens[i] == "TAPER" else 2
            continue
        if t == "(":
            try:
                end = tokens.index(")", i)
            except ValueError:
                raise DefError(f"net {name}: unclosed point")
            body = tokens[i + 1:end]
            if len(body) not in (2, 3):
                raise DefError(f"net {name}: point {' '.join(body)}")
            if layer is None:
                raise DefError(f"net {name}: point before a layer")
            x, y = body[0], body[1]
            if last is None:
                if x == "*" or y == "*":
                    raise DefError(f"net {name}: first point with '*'")
                pt = (int(x), int(y))
            else:
                pt = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[layer] += abs(pt[0] - last[0]) + abs(pt[1] - last[1])
            last = pt
            i = end + 1
            continue
        if t == "RECT":
            # ( dx1 dy1 dx2 dy2 ): a patch, no length
            if i + 6 > len(tokens) or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise DefError(f"net {name}: bad RECT")
            i += 7
            continue
        if t == "VIRTUAL":
            # a virtual point joins two pieces without wire
            if i + 4 > len(tokens) or tokens[i + 1] != "(" or tokens[i + 4] != ")":
                raise DefError(f"net {name}: bad VIRTUAL")
            vx, vy = tokens[i + 2], tokens[i + 3]
            last = (last[0] if vx == "*" else int(vx), last[1] if vy == "*" else int(vy))
            i += 5
            continue
        if t == "MASK":
            i += 2
            continue
        if re.fullmatch(r"[A-Za-z_][\w\[\]./]*", t):
            # a via name stands after a point of the run
            if last is None or tokens[i - 1] != ")":
                raise DefError(f"net {name}: via {t} not after a point")
            i += 1
            continue
        raise DefError(f"net {name}: unknown token {t!r}")
    return lengths


def read_def(path):
    """Return ({net: (pins, routing text, {layer: dbu})}, dbu per um)."""
    nets = {}
    dbu = None
    in_nets = False
    statement = []
    with open(path) as f:
        for line in f:
            s = line.strip()
            if not in_nets:
                if s.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(s.split()[3])
                elif re.match(r"^NETS \d+ ;", s):
                    in_nets = True
                continue
            if s == "END NETS":
                in_nets = False
                break
            statement.append(s)
            if s.endswith(";"):
                parse_statement(" ".join(statement), nets)
                statement = []
    if dbu is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if in_nets or statement:
        raise DefError(f"{path}: NETS section not closed")
    if not nets:
        raise DefError(f"{path}: no nets read")
    return nets, dbu


def tokenize(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def parse_statement(text, nets):
    if not text.startswith("- "):
        raise DefError(f"net statement without '-': {text[:80]}")
    body = text[2:].rstrip(";").strip()
    tokens = tokenize(body)
    name = tokens[0]
    i = 1
    pins = []
    while i < len(tokens) and tokens[i] == "(":
        end = tokens.index(")", i)
        pins.append(" ".join(tokens[i + 1:end]))
        i = end + 1
    routing = []
    # properties: + USE x, + ROUTED ..., + NONDEFAULTRULE x, + SOURCE x, ...
    rest = tokens[i:]
    j = 0
    props = []
    while j < len(rest):
        if rest[j] != "+":
            raise DefError(f"net {name}: expected '+', got {rest[j]!r}")
        k = j + 1
        while k < len(rest) and rest[k] != "+":
            k += 1
        props.append(rest[j + 1:k])
        j = k
    lengths = defaultdict(int)
    for p in props:
        if not p:
            raise DefError(f"net {name}: empty property")
        key = p[0]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routing.extend(p)
            for layer, n in parse_routing(p, name).items():
                lengths[layer] += n
        elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN",
                     "ORIGINAL", "FIXEDBUMP", "FREQUENCY", "PROPERTY", "XTALK"):
            continue
        else:
            raise DefError(f"net {name}: unknown property {key}")
    if name in nets:
        raise DefError(f"net {name} twice")
    nets[name] = (tuple(sorted(pins)), " ".join(routing), dict(lengths))


def total(lengths):
    return sum(lengths.values())


def main():
    ap = argparse.ArgumentParser(description="Break down the routed wire length between two DEFs")
    ap.add_argument("old")
    ap.add_argument("new")
    ap.add_argument("--top", type=int, default=15)
    ap.add_argument("--out")
    args = ap.parse_args()
    try:
        old, dbu_old = read_def(args.old)
        new, dbu_new = read_def(args.new)
    except (DefError, ValueError, OSError) as e:
        print(f"wire_delta: FAIL: {e}", file=sys.stderr)
        return 1
    if dbu_old != dbu_new:
        print("wire_delta: FAIL: the two DEFs have different units", file=sys.stderr)
        return 1
    um = float(dbu_old)

    classes = defaultdict(lambda: {"n": 0, "old": defaultdict(int), "new": defaultdict(int)})
    growth = []
    for name in set(old) | set(new):
        o = old.get(name)
        n = new.get(name)
        if o is None:
            c = "added"
        elif n is None:
            c = "removed"
        elif o[1] == n[1]:
            c = "same"
        elif o[0] == n[0]:
            c = "rerouted"
        else:
            c = "reconnected"
        entry = classes[c]
        entry["n"] += 1
        for layer, v in (o[2] if o else {}).items():
            entry["old"][layer] += v
        for layer, v in (n[2] if n else {}).items():
            entry["new"][layer] += v
        d = (total(n[2]) if n else 0) - (total(o[2]) if o else 0)
        if c != "same":
            growth.append((d, name, c))

    layers = sorted({l for c in classes.values() for l in list(c["old"]) + list(c["new"])})
    lines = []
    lines.append(f"old: {args.old}")
    lines.append(f"new: {args.new}")
    lines.append("")
    head = f"{'class':<12} {'nets':>7} {'old um':>12} {'new um':>12} {'delta um':>11}"
    lines.append(head)
    lines.append("-" * len(head))
    sum_old = sum_new = 0
    for c in ("same", "rerouted", "reconnected", "added", "removed"):
        e = classes[c]
        so = total(e["old"]) / um
        sn = total(e["new"]) / um
        sum_old += so
        sum_new += sn
        lines.append(f"{c:<12} {e['n']:>7} {so:>12.0f} {sn:>12.0f} {sn - so:>+11.0f}")
    lines.append("-" * len(head))
    lines.append(f"{'all':<12} {len(set(old) | set(new)):>7} {sum_old:>12.0f} {sum_new:>12.0f} {sum_new - sum_old:>+11.0f}")
    lines.append("")
    lines.append("delta by layer and class (um)")
    head2 = f"{'class':<12}" + "".join(f" {l:>9}" for l in layers)
    lines.append(head2)
    for c in ("rerouted", "reconnected", "added", "removed"):
        e = classes[c]
        lines.append(f"{c:<12}" + "".join(
            f" {(e['new'].get(l, 0) - e['old'].get(l, 0)) / um:>+9.0f}" for l in layers))
    lines.append("")
    lines.append(f"the {args.top} nets whose wire grew most (um)")
    for d, name, c in sorted(growth, reverse=True)[:args.top]:
        lines.append(f"  {d / um:>+9.1f}  {c:<12} {name}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
