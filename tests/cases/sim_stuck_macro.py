#!/usr/bin/env python3
"""Copies of the netlists in which one macro of one partition reads a bit stuck at 1.

The stuck model wraps the project's own model, so only that bit differs.
Only the named partition instance of the top gets the faulty copy of the
partition."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def stuck_model(model_path, macro, bit):
    pins = scan_shift.read_directions([model_path])[macro]
    outputs = [name for name, (kind, _) in pins.items() if kind == "output"]
    if len(outputs) != 1:
        raise SystemExit(f"{macro} has {len(outputs)} outputs, not one read port")
    read = outputs[0]
    declarations = []
    for name, (kind, span) in pins.items():
        width = f"[{span[0]}:{span[1]}] " if span else ""
        declarations.append(f"  {kind} wire {width}{name}")
    width = f"[{pins[read][1][0]}:{pins[read][1][1]}] " if pins[read][1] else ""
    connections = ",\n".join(f"    .{name}({'good_' + name if name == read else name})" for name in pins)
    return (f"module {macro}_stuck (\n" + ",\n".join(declarations) + "\n);\n\n"
            f"  wire {width}good_{read};\n\n"
            f"  {macro} u_good (\n{connections}\n  );\n\n"
            f"  assign {read} = good_{read} | (64'd1 << {bit});\n\n"
            "endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the project's model of the macro")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--bit", type=int, default=8)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part", default="pni_part")
    parser.add_argument("--instance", required=True, help="partition instance in the top, such as g_part[5].u_part")
    parser.add_argument("--out", required=True, help="folder of the copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(os.path.join(arguments.out, f"{arguments.macro}_stuck.sv"), "w") as handle:
        handle.write(stuck_model(arguments.model, arguments.macro, arguments.bit))

    # partition copy: its own module name and the stuck macro
    with open(arguments.part_netlist) as handle:
        text = handle.read()
    text, renamed = re.subn(rf"\bmodule\s+{arguments.part}\b", f"module {arguments.part}_stuck", text)
    text, swapped = re.subn(rf"(\n\s*){arguments.macro}(\s)", rf"\1{arguments.macro}_stuck\2", text)
    if renamed != 1 or swapped != 1:
        raise SystemExit(f"{arguments.part_netlist}: {renamed} modules renamed, {swapped} macros swapped, not one each")
    with open(os.path.join(arguments.out, f"{arguments.part}_stuck.v"), "w") as handle:
        handle.write(text)

    # top copy: the one instance on the faulty partition
    with open(arguments.top_netlist) as handle:
        text = handle.read()
    text, swapped = re.subn(rf"(\n\s*){arguments.part}(\s+\\{re.escape(arguments.instance)}\s)",
                            rf"\1{arguments.part}_stuck\2", text)
    if swapped != 1:
        raise SystemExit(f"{arguments.top_netlist}: instance {arguments.instance} of {arguments.part} found {swapped} times")
    with open(os.path.join(arguments.out, "top.v"), "w") as handle:
        handle.write(text)
    print(f"{arguments.instance}: {arguments.macro} reads bit {arguments.bit} stuck at 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
