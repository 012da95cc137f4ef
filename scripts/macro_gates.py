#!/usr/bin/env python3
"""Copy a gate netlist with one macro's read gate on its write enable, or with the macro gates' cell changed."""
import argparse
import re
import sys

MACRO_CELL = "fakeregfile_128x64"
GATE_NAMES = ("u_read_gate.u_icg", "u_write_gate.u_icg")


def statement(text, name):
    """Start, end and text of the one instance statement of escaped instance name."""
    found = list(re.finditer(r"^\s*(\S+)\s+" + re.escape("\\" + name) + r"\s+\(.*?\);", text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f"macro_gates: found {len(found)} instances named {name}")
    return found[0]


def pin_net(instance, pin):
    match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", instance.group(0))
    if not match:
        sys.exit(f"macro_gates: no pin {pin} on {instance.group(0).split()[1]}")
    return match.group(1).strip()


def read_on_write_enable(text, sram):
    """Move the ENA pin of the read gate of vqm_sram instance sram to the net on its macro's wen_in."""
    macro = statement(text, sram + ".u_macro")
    if macro.group(1) != MACRO_CELL:
        sys.exit(f"macro_gates: {sram}.u_macro is a {macro.group(1)}, not a {MACRO_CELL}")
    write_enable = pin_net(macro, "wen_in")
    read_enable = pin_net(macro, "ren_in")

    gate = statement(text, sram + ".u_read_gate.u_icg")
    before = pin_net(gate, "ENA")
    if before == write_enable:
        sys.exit(f"macro_gates: the read gate of {sram} is on the write enable already")
    edited = re.sub(r"\.ENA\([^()]*\)", f".ENA({write_enable})", gate.group(0), count=1)
    print(f"{sram}: read gate ENA moved from {before} (ren_in {read_enable}) to {write_enable} (wen_in)")
    return text[:gate.start()] + edited + text[gate.end():]


def gate_cell(text, cell):
    """Give every macro gate the cell cell."""
    macros = len(re.findall(r"^\s*" + MACRO_CELL + r"\s", text, re.M))
    pattern = re.compile(r"^(\s*)(ICG\S+)(\s+\\\S+\.(?:" + "|".join(re.escape(name) for name in GATE_NAMES) + r")\s)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + cell + match.group(3), text)
    if macros == 0 or count != 2 * macros:
        sys.exit(f"macro_gates: {count} macro gates for {macros} macros, expected two for each")
    print(f"{count} macro gates of {macros} macros given cell {cell}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--read-on-write-enable", metavar="SRAM", help="vqm_sram instance, such as g_bank[0].u_bank.g_macro[0].u_sram")
    parser.add_argument("--gate-cell", metavar="CELL")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if not args.read_on_write_enable and not args.gate_cell:
        parser.error("nothing to change")

    with open(args.source) as handle:
        text = handle.read()
    if args.read_on_write_enable:
        text = read_on_write_enable(text, args.read_on_write_enable)
    if args.gate_cell:
        text = gate_cell(text, args.gate_cell)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
