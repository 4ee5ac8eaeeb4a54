#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import port_bits, read_modules
from trace_chains import Design, read_cell_pins


def instance_span(text, name):
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + block + text[end:]


def pin_value(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--fault", required=True, choices=["swap", "cut", "enable"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cell_pins = read_cell_pins(args.cells, args.model)
    blocks = {}
    for item in args.block:
        name, path = item.split("=", 1)
        blocks[name] = Design(read_modules(path)[name], cell_pins, {})
    design = Design(read_modules(args.netlist)[args.top], cell_pins, blocks)
    first = design.chain(0)["flops"]
    last = design.chain(len(port_bits(design.module, "scan_out")) - 1)["flops"]
    victim = first[len(first) // 2]

    # Two links exchanged between the first and the last chain
    if args.fault == "swap":
        other = last[len(last) // 2]
        victim_input = pin_value(text, victim, "SI")
        other_input = pin_value(text, other, "SI")
        text = set_pin(text, victim, "SI", other_input)
        text = set_pin(text, other, "SI", victim_input)
        print(f"scan inputs of {victim} and {other} exchanged")
    # One link left open
    elif args.fault == "cut":
        text = set_pin(text, victim, "SI", "")
        print(f"scan input of {victim} left open")
    # One flop never shifts
    else:
        text = set_pin(text, victim, "SE", "1'b0")
        print(f"scan enable of {victim} tied low")

    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
