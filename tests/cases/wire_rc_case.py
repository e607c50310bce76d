#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

# planted per-micron figures (kohm, fF) and via resistances (kohm)
LAYERS = {"M2": (0.0297, 0.179), "M3": (0.0313, 0.155), "M4": (0.0180, 0.216), "M5": (0.0190, 0.119)}
VIAS = {"V1": 0.0176, "V2": 0.0177, "V3": 0.0177, "V4": 0.0121}
METALS = ["M1", "M2", "M3", "M4", "M5"]
CUTS = ["V1", "V2", "V3", "V4"]
KINDS = ["signal"] * 240 + ["leaf"] * 30 + ["tree"] * 30
MIN_LENGTH_UM = 20
# placement estimate: Steiner length over routed length, and the
# estimator's via stack at each pin
STEINER_SHARE = 0.9
PIN_VIAS = 0.0145


def read_wires(kit):
    wires = {}
    with open(kit) as source:
        for line in source:
            found = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                wires[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if set(wires) != {"signal", "clock"}:
        sys.exit(f"{kit} gives no signal and clock wire figures")
    return wires


def nets():
    generator = random.Random(7)
    made = []
    for index, kind in enumerate(KINDS):
        length = {name: (generator.uniform(0, 40) if generator.random() < 0.7 else 0.0) for name in LAYERS}
        if index % 5 == 0:
            length = {name: value / 8 for name, value in length.items()}
        vias = {name: generator.randint(1, 12) for name in CUTS}
        made.append({"net": f"n\\[{index}\\]" if index % 7 == 0 else f"n{index}", "kind": kind,
                     "pins": generator.randint(2, 6), "length": length, "vias": vias})
    return made


def extracted(net):
    cap = sum(LAYERS[name][1] * value for name, value in net["length"].items())
    res = sum(LAYERS[name][0] * value for name, value in net["length"].items())
    res += sum(VIAS[name] * count for name, count in net["vias"].items())
    return cap, res


def write(args):
    os.makedirs(args.out, exist_ok=True)
    wires = read_wires(args.kit)
    made = nets()

    with open(os.path.join(args.out, "nets.tsv"), "w") as table:
        columns = [f"{name}_um" for name in METALS] + [f"{name}_vias" for name in CUTS]
        table.write("\t".join(["net", "kind", "pins"] + columns) + "\n")
        for net in made:
            lengths = [f"{net['length'].get(name, 0.0):.3f}" for name in METALS]
            counts = [str(net["vias"][name]) for name in CUTS]
            table.write("\t".join([net["net"], net["kind"], str(net["pins"])] + lengths + counts) + "\n")

    # extraction in pF and ohm, with a name map, coupling and a second resistor
    with open(os.path.join(args.out, "extracted.spef"), "w") as spef:
        spef.write('*SPEF "ieee 1481-1999"\n*DESIGN "case"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
                   "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n"
                   "*L_UNIT 1 HENRY\n\n*NAME_MAP\n")
        for index, net in enumerate(made, 1):
            spef.write(f"*{index} {net['net']}\n")
        for index, net in enumerate(made, 1):
            if args.fault == "missing" and index == 11:
                continue
            cap, res = extracted(net)
            rest = "12.x" if args.fault == "unparsed" and index == 5 else f"{res * 1e3 * 0.25:.9g}"
            spef.write(f"\n*D_NET *{index} {cap * 1e-3:.9g}\n*CONN\n*I *{index}:A I\n*I *{index}:Y O\n*CAP\n"
                       f"1 *{index}:1 {cap * 1e-3 * 0.6:.9g}\n2 *{index}:1 *{index % len(made) + 1}:1 "
                       f"{cap * 1e-3 * 0.4:.9g}\n*RES\n1 *{index}:Y *{index}:1 {res * 1e3 * 0.75:.9g}\n"
                       f"2 *{index}:1 *{index}:A {rest}\n*END\n")

    # placement estimate in fF and kohm; the pin nodes' capacitance is in
    # the total alone, as the estimator writes it
    with open(os.path.join(args.out, "place.spef"), "w") as spef:
        spef.write('*SPEF "ieee 1481-1999"\n*DESIGN "case"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
                   "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n"
                   "*L_UNIT 1 HENRY\n")
        for net in made:
            figure = wires["clock" if net["kind"] == "tree" else "signal"]
            steiner = STEINER_SHARE * sum(net["length"].values())
            cap = figure[1] * steiner
            res = figure[0] * steiner
            spef.write(f"\n*D_NET {net['net']} {cap:.9g}\n*CONN\n*I u:A I\n*I u:Y O\n*CAP\n"
                       f"1 {net['net']}:1 {cap * 0.8:.9g}\n*RES\n1 u:Y {net['net']}:1 {res:.9g}\n"
                       f"2 {net['net']}:1 u:A {PIN_VIAS * net['pins']:.9g}\n*END\n")


def verify(args):
    expected = {f"layer {name}": figures for name, figures in LAYERS.items()}
    expected.update({f"via {name}": (value, None) for name, value in VIAS.items()})
    made = nets()
    for figure, kinds in (("signal", ("signal", "leaf")), ("clock", ("tree",))):
        group = [net for net in made if net["kind"] in kinds and sum(net["length"].values()) >= MIN_LENGTH_UM]
        steiner = sum(STEINER_SHARE * sum(net["length"].values()) for net in group)
        cap = sum(extracted(net)[0] for net in group) / steiner
        res = (sum(extracted(net)[1] for net in group) - sum(PIN_VIAS * net["pins"] for net in group)) / steiner
        expected[f"wire {figure}"] = (res, cap)

    found = {}
    with open(args.rc) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            start = 1 if words[0] == "set_layer_rc" else 2
            options = dict(zip(words[start::2], words[start + 1::2]))
            resistance = float(options["-resistance"])
            capacitance = float(options["-capacitance"]) if "-capacitance" in options else None
            if words[0] == "set_layer_rc" and "-layer" in options:
                found[f"layer {options['-layer']}"] = (resistance, capacitance)
            elif words[0] == "set_layer_rc":
                found[f"via {options['-via']}"] = (resistance, capacitance)
            else:
                found[f"wire {words[1][1:]}"] = (resistance, capacitance)

    passed = failed = 0
    for name, figures in expected.items():
        got = found.get(name)
        good = got is not None and all(
            want is None or abs(value - want) <= 1e-4 * want for want, value in zip(figures, got))
        passed, failed = passed + good, failed + (not good)
        print(f"{'PASS' if good else 'FAIL'} {name}: planted {figures}, generated {got}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="synthetic inputs of the wire RC generator, with planted figures")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--out", required=True)
    writing.add_argument("--kit", required=True, help="the kit's setRC.tcl, for the placement estimate")
    writing.add_argument("--fault", choices=["unparsed", "missing"])
    checking = commands.add_parser("verify")
    checking.add_argument("--rc", required=True, help="the generated file")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return verify(args)


if __name__ == "__main__":
    sys.exit(main())
