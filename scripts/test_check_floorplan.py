#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py  The floorplan check fails on broken layouts
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def turn_macro(text):
    """The first mirrored macro loses its mirror."""
    return re.sub(r"(sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( \S+ \S+ \)) FS ;", r"\1 N ;", text, count=1)


def move_pin(text):
    """clk moves from the north edge to the south edge."""
    return re.sub(r"(- clk \+ NET clk .*?\+ FIXED \( )(\S+) (\S+)( \) )\S+ ;", r"\g<1>\2 0\4N ;", text, count=1, flags=re.S)


def pin_place(text, port):
    found = re.search(r"- %s \+ NET .*?\+ FIXED \( (\S+) (\S+) \)" % re.escape(port), text, re.S)
    return found.span(1)[0], found.span(2)[1]


def swap_pins(text):
    """cell_data[3] and cell_data[4] trade places on the north edge."""
    first, second = pin_place(text, "cell_data[3]"), pin_place(text, "cell_data[4]")
    if first > second:
        first, second = second, first
    return (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
            + text[first[0]:first[1]] + text[second[1]:])


def wrong_edge(text):
    """hb_last moves from the south edge to the north edge, above its place."""
    die_top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)
    start, end = pin_place(text, "hb_last")
    x = text[start:end].split()[0]
    return text[:start] + f"{x} {int(die_top) - 245}" + text[end:]


def missing_file(text):
    return None


def drop_from_table(tables):
    """The north table loses its cell_data[3] row."""
    tables["north.csv"] = re.sub(r"^cell_data\[3\],.*\n", "", tables["north.csv"], flags=re.M)
    return tables


# name, change of the DEF, change of the pin tables, symptom
CASES = [
    ("turned macro", turn_macro, None, "not MX"),
    ("moved pin", move_pin, None, "port clk is on the south edge"),
    ("swapped pins", swap_pins, None, "pin 11 is cell_data[4], not cell_data[3]"),
    ("pin on the wrong edge", wrong_edge, None, "port hb_last is on the north edge, not the south"),
    ("port in no table", None, drop_from_table, "port cell_data[3] is in no pin table"),
    ("missing DEF", missing_file, None, ""),
]


def main():
    placed, config, pins = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(placed).read()
    tables = {name: open(os.path.join(pins, name)).read() for name in os.listdir(pins) if name.endswith(".csv")}
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, change, table_change, symptom in CASES:
            path = os.path.join(folder, "broken.def")
            broken = change(text) if change else text
            table_dir = pins
            broken_tables = False
            if table_change:
                changed = table_change(dict(tables))
                broken_tables = changed != tables
                table_dir = os.path.join(folder, "pins")
                os.makedirs(table_dir, exist_ok=True)
                for table, content in changed.items():
                    open(os.path.join(table_dir, table), "w").write(content)

            if broken == text and not broken_tables:
                print(f"test_check_floorplan: {name}: the change found nothing to break")
                failed += 1
                continue
            if broken is None:
                path = os.path.join(folder, "absent.def")
            else:
                open(path, "w").write(broken)
            run = subprocess.run([sys.executable, CHECK, path, config, table_dir], capture_output=True, text=True)
            output = run.stdout + run.stderr
            if run.returncode == 0 or symptom not in output:
                print(f"test_check_floorplan: {name}: not caught (exit {run.returncode})")
                failed += 1
            else:
                print(f"test_check_floorplan: {name}: caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
