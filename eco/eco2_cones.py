#!/usr/bin/env python3
# ============================================================================
# eco2_cones.py  Fan-in cones of the release 1.1 registers
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_shift import read_verilog, trace  # noqa: E402

# Registers whose next state release 1.1 changes: LAST_ERROR is new, and the
# read response now decodes 0x030. The equivalence checks of the sign-off
# prove that no other register changed.
TARGETS = [
    "u_registers.last_error_cause[*]",
    "u_registers.last_error_frame[*]",
    "u_registers.reg_rdata[*]",
    "u_registers.reg_error",
]

PREFIX = "eco2_"
CORE_CHAINS = 7
STATE = re.compile(r"sky130_fd_sc_hd__(s?e?df\w+|s?dl\w+)_\d+$|sky130_sram_")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}


def register(name):
    """A flip-flop's register name, without the suffix that synthesis adds."""
    return re.sub(r"\$_\w+_$", "", name)


def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def main():
    parser = argparse.ArgumentParser(description="List the cones that the ECO copies into the database.")
    parser.add_argument("--synth", required=True, type=Path, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, type=Path, help="netlist of the starting database")
    parser.add_argument("--out", required=True, type=Path, help="edit list for the database script")
    args = parser.parse_args()

    new = read_verilog(args.synth)
    start = read_verilog(args.start)
    errors = []

    # Registers on both sides
    start_registers = {}
    for inst, master in start.master.items():
        if STATE.match(master):
            start_registers.setdefault(register(inst), []).append(inst)
    for name, insts in start_registers.items():
        if len(insts) > 1:
            errors.append(f"register {name} stands {len(insts)} times in {args.start}")
    targets = [pattern(text) for text in TARGETS]
    changed, added = [], []
    for inst, master in sorted(new.master.items()):
        if not STATE.match(master):
            continue
        name = register(inst)
        is_target = any(target.fullmatch(name) for target in targets)
        if name not in start_registers:
            (added if is_target else errors).append(
                inst if is_target else f"{inst} is new in {args.synth} but not a register of the ECO")
        elif is_target:
            changed.append(inst)
    for text, target in zip(TARGETS, targets):
        if not any(target.fullmatch(register(inst)) for inst in changed + added):
            errors.append(f"no register of {args.synth} matches {text}")

    # Cones, back to registers, macros and ports
    cone = set()
    boundary = {}
    queue = [(inst, pin, net) for inst in changed + added
             for pin, net in new.pins[inst].items() if pin not in CLOCK_PINS | OUTPUT_PINS]
    while queue:
        inst, pin, net = queue.pop()
        driver = new.driver.get(net)
        if driver is None:
            ports = new.port_of.get(net, [])
            if not ports:
                errors.append(f"{inst}/{pin}: net {net} has no driver in {args.synth}")
                continue
            boundary[net] = start.ports.get(ports[0])
            if boundary[net] is None:
                errors.append(f"port {ports[0]} is not in {args.start}")
            continue
        source, source_pin = driver
        if STATE.match(new.master[source]):
            if source in added:
                continue
            name = register(source)
            if new.master[source].startswith("sky130_sram_"):
                start_inst = source if source in start.master else None
            else:
                start_inst = (start_registers.get(name) or [None])[0]
            start_net = start.pins.get(start_inst, {}).get(source_pin)
            if start_net is None:
                errors.append(f"{source}/{source_pin} has no match in {args.start}")
            boundary[net] = start_net
            continue
        if source in cone:
            continue
        cone.add(source)
        queue.extend((source, pin, input_net) for pin, input_net in new.pins[source].items()
                     if pin not in OUTPUT_PINS)

    # Chains of the starting netlist, clk chains only
    chains = []
    for chain in range(CORE_CHAINS):
        flops = trace(start, chain, errors, check_clocks=False)
        chains.append(flops or [])

    if errors:
        for line in errors[:40]:
            print(f"eco2_cones: {line}", file=sys.stderr)
        sys.exit(f"eco2_cones: {len(errors)} errors")

    # Edit list: new nets carry the prefix, start nets keep their names
    def reference(net):
        if net in boundary:
            return f"start {boundary[net]}"
        return f"new {PREFIX}{net}"

    lines = []
    for inst in sorted(cone):
        lines.append(f"cell {PREFIX}{inst} {new.master[inst]}")
        for pin, net in sorted(new.pins[inst].items()):
            lines.append(f"pin {PREFIX}{inst} {pin} {reference(net)}")
    for inst in added:
        # Synthesis names a new register as the RTL does, and the flop keeps it.
        lines.append(f"flop {inst} {new.master[inst]}")
        for pin, net in sorted(new.pins[inst].items()):
            if pin in CLOCK_PINS:
                lines.append(f"clock {inst} {pin}")
            else:
                lines.append(f"pin {inst} {pin} {reference(net)}")
    for inst in changed:
        start_inst = start_registers[register(inst)][0]
        kind = re.sub(r"^sky130_fd_sc_hd__s?|_\d+$", "", new.master[inst])
        if kind != re.sub(r"^sky130_fd_sc_hd__s?|_\d+$", "", start.master[start_inst]):
            sys.exit(f"eco2_cones: {inst} is {new.master[inst]}, but {start_inst} is {start.master[start_inst]}")
        lines.append(f"data {start_inst} D {reference(new.pins[inst]['D'])}")
    for number, flops in enumerate(chains):
        lines.append(f"chain {number} {' '.join(flops)}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"eco2_cones: {len(added)} new and {len(changed)} changed registers, "
          f"{len(cone)} cone cells, {len(boundary)} nets from the start, "
          f"chains of {', '.join(str(len(flops)) for flops in chains)} flip-flops")


if __name__ == "__main__":
    main()
