#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken at its middle flop.

cut: the flop's SI is left on an undriven net, as an open in the chain
wire would leave it. clock: the same for its CLK. enable: its SE is moved
onto an input that the scan bench holds low, so that the chain traces but
the flop takes D while the others shift."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="pni_part")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", nargs="+", default=[])
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--fault", choices=("cut", "clock", "enable"), required=True)
    parser.add_argument("--low-input", default="lane_in_valid", help="input held low in shift, for enable")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    module = scan_shift.parse_netlist(arguments.netlist)[arguments.module]
    design = scan_shift.Design(module, scan_shift.read_directions([arguments.cells, *arguments.macro_model]))
    _, _, _, path, _ = scan_shift.trace_chain(design, arguments.chain, {})
    flops = [name for name in reversed(path) if re.match(r"(SDF|DFF)", design.cell(name))]
    position = len(flops) // 2
    flop = flops[position]
    cell = design.cell(flop)
    pin = {"cut": "SI", "clock": "CLK", "enable": "SE"}[arguments.fault]
    target = arguments.low_input if arguments.fault == "enable" else f"sim_{arguments.fault}_open"

    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = re.escape(flop) if re.fullmatch(r"[A-Za-z_]\w*", flop) else r"\\" + re.escape(flop)
    match = re.search(rf"\n\s*{re.escape(cell)}\s+{escaped}\s*\(", text)
    if not match:
        raise SystemExit(f"{flop} not found in {arguments.netlist}")
    end = text.index(";", match.end())
    instance = text[match.start():end]
    broken, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({target})", instance)
    if count != 1:
        raise SystemExit(f"{flop} has {count} {pin} connections")
    if arguments.fault != "enable":
        broken = f"\n wire {target};" + broken
    text = text[:match.start()] + broken + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: {flop}.{pin} on {target}, flop {position + 1} of {len(flops)} from scan_in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
