#!/usr/bin/env python3
import argparse
import math
import sys

# capacitance in fF and resistance in kohm, the units of the kit's figures
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}

# a layer or cut layer is fitted only where it carries this share of the
# fitted nets' length or vias; the rest keep the kit's figure
MIN_LAYER_SHARE = 0.01

# the estimator's wire figure for each kind of net: a leaf of the clock tree
# takes the signal figure
FIGURE = {"signal": "signal", "leaf": "signal", "tree": "clock"}

LENGTH_CLASSES = [(0, 10), (10, 25), (25, 50), (50, 100), (100, 150), (150, 300), (300, math.inf)]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    nets = {}
    names = {}
    cap_scale = res_scale = None
    section = None
    current = None
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            where = f"{path}:{number}"
            try:
                if key == "*C_UNIT" and len(words) == 3 and words[2] in CAP_UNITS:
                    cap_scale = float(words[1]) * CAP_UNITS[words[2]]
                elif key == "*R_UNIT" and len(words) == 3 and words[2] in RES_UNITS:
                    res_scale = float(words[1]) * RES_UNITS[words[2]]
                elif key in HEADER_KEYS and current is None:
                    pass
                elif key in ("*NAME_MAP", "*PORTS") and current is None:
                    section = key
                elif key == "*D_NET" and len(words) == 3:
                    if cap_scale is None or res_scale is None:
                        raise Failure(f"{where}: a net before the units")
                    name = plain(names.get(words[1], words[1]))
                    current = nets[name] = {"cap": float(words[2]) * cap_scale, "res": 0.0, "listed": 0.0}
                    section = None
                elif key in ("*CONN", "*CAP", "*RES") and current is not None:
                    section = key
                elif key == "*END" and current is not None:
                    # the estimator leaves the pin nodes' wire capacitance out of
                    # the list but not out of the total, which the timer uses
                    if current["listed"] > current["cap"] * (1 + 1e-3) + 1e-6:
                        raise Failure(f"{where}: capacitances add to {current['listed']:.6g} fF, "
                                      f"over the net's total of {current['cap']:.6g} fF")
                    current = None
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2 and key.startswith("*"):
                    names[key] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and not key.startswith("*"):
                    pass
                elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                    pass
                elif section == "*CAP" and len(words) in (3, 4):
                    current["listed"] += float(words[-1]) * cap_scale
                elif section == "*RES" and len(words) == 4:
                    current["res"] += float(words[-1]) * res_scale
                else:
                    raise Failure(f"{where}: unparsed line: {line.strip()}")
            except ValueError:
                raise Failure(f"{where}: unparsed line: {line.strip()}")

    if current is not None:
        raise Failure(f"{path}: ends inside a net")
    if not nets:
        raise Failure(f"{path}: no net")
    return nets


def read_nets(path):
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:3] != ["net", "kind", "pins"]:
            raise Failure(f"{path}: unexpected header {header[:3]}")
        metals = [name[:-3] for name in header[3:] if name.endswith("_um")]
        cuts = [name[:-5] for name in header[3:] if name.endswith("_vias")]
        if header[3:] != [f"{name}_um" for name in metals] + [f"{name}_vias" for name in cuts]:
            raise Failure(f"{path}: unexpected header {' '.join(header[3:])}")
        rows = []
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or fields[1] not in FIGURE:
                    raise ValueError
                values = [float(field) for field in fields[3:]]
                pins = int(fields[2])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            length = dict(zip(metals, values[:len(metals)]))
            vias = dict(zip(cuts, values[len(metals):]))
            rows.append({"net": plain(fields[0]), "kind": fields[1], "pins": pins,
                         "length": length, "vias": vias, "total": sum(length.values())})
    if not rows:
        raise Failure(f"{path}: no net")
    return metals, cuts, rows


def read_kit(path):
    layers = {}
    vias = {}
    wires = {}
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
            if words[0] == "set_layer_rc" and "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[0] == "set_layer_rc" and "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            elif words[0] == "set_wire_rc" and len(words) == 6 and words[1] in ("-signal", "-clock"):
                wire = dict(zip(words[2::2], words[3::2]))
                wires[words[1][1:]] = (float(wire["-resistance"]), float(wire["-capacitance"]))
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if set(wires) != {"signal", "clock"}:
        raise Failure(f"{path}: no signal and clock wire figures")
    return layers, vias, wires


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def solve(matrix, vector):
    size = len(vector)
    augmented = [row[:] + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(augmented[row][column]))
        if abs(augmented[pivot][column]) < 1e-12:
            raise Failure("the fit is singular")
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        for row in range(column + 1, size):
            factor = augmented[row][column] / augmented[column][column]
            for k in range(column, size + 1):
                augmented[row][k] -= factor * augmented[column][k]
    result = [0.0] * size
    for row in reversed(range(size)):
        rest = sum(augmented[row][k] * result[k] for k in range(row + 1, size))
        result[row] = (augmented[row][size] - rest) / augmented[row][row]
    return result


def fit(rows, columns, fixed, target):
    """Least squares of target = sum(coefficient * amount), each net weighted
    by its length so that its relative error counts."""
    size = len(columns)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row in rows:
        weight = 1.0 / row["total"]
        amounts = [row["amount"][name] * weight for name in columns]
        rest = (row[target] - sum(row["amount"][name] * value for name, value in fixed.items())) * weight
        for i in range(size):
            right[i] += amounts[i] * rest
            for j in range(size):
                normal[i][j] += amounts[i] * amounts[j]
    coefficients = dict(zip(columns, solve(normal, right)))
    coefficients.update(fixed)
    residuals = []
    for row in rows:
        predicted = sum(row["amount"][name] * value for name, value in coefficients.items())
        residuals.append((row[target] - predicted) / row[target])
    return coefficients, residuals


def spread(residuals):
    return {
        "p10": percentile(residuals, 0.10),
        "median": percentile(residuals, 0.50),
        "p90": percentile(residuals, 0.90),
        "rms": math.sqrt(sum(value * value for value in residuals) / len(residuals)),
    }


def joined(rows, extracted):
    missing = [row["net"] for row in rows if row["net"] not in extracted]
    if missing:
        raise Failure(f"routed nets without extracted parasitics: {len(missing)}, {missing[0]} among them")
    for row in rows:
        row["cap"] = extracted[row["net"]]["cap"]
        row["res"] = extracted[row["net"]]["res"]
    return rows


def run_fit(args):
    metals, cuts, rows = read_nets(args.nets)
    layers, vias, wires = read_kit(args.kit)
    rows = joined(rows, read_spef(args.extracted))
    place = read_spef(args.place)

    chosen = [row for row in rows if row["total"] >= args.min_length and row["cap"] > 0 and row["res"] > 0]
    if len(chosen) < 100:
        raise Failure(f"only {len(chosen)} nets of {args.min_length} um or more to fit")
    for row in chosen:
        row["amount"] = dict(row["length"])
        row["amount"].update(row["vias"])

    # layers and cuts with enough of the fitted nets' length and vias
    length_sum = {name: sum(row["length"][name] for row in chosen) for name in metals}
    via_sum = {name: sum(row["vias"][name] for row in chosen) for name in cuts}
    all_length = sum(length_sum.values())
    all_vias = sum(via_sum.values())
    fitted_metals = [name for name in metals if length_sum[name] >= MIN_LAYER_SHARE * all_length]
    fitted_cuts = [name for name in cuts if via_sum[name] >= MIN_LAYER_SHARE * all_vias]
    for name in fitted_metals + fitted_cuts:
        if name not in layers and name not in vias:
            raise Failure(f"{name} carries wires but the kit gives it no figures")
    unused = [name for name in metals if name in layers and name not in fitted_metals and length_sum[name] > 0]

    # capacitance: wires alone, the vias' share folds into the layers
    held_cap = {name: layers[name][1] for name in metals if name in layers and name not in fitted_metals}
    held_cap.update({name: 0.0 for name in cuts})
    held_cap.update({name: 0.0 for name in metals if name not in layers})
    cap, cap_residuals = fit(chosen, fitted_metals, held_cap, "cap")

    # resistance: wires and vias
    held_res = {name: layers[name][0] for name in metals if name in layers and name not in fitted_metals}
    held_res.update({name: vias.get(name, 0.0) for name in cuts if name not in fitted_cuts})
    held_res.update({name: 0.0 for name in metals if name not in layers})
    res, res_residuals = fit(chosen, fitted_metals + fitted_cuts, held_res, "res")

    for name in fitted_metals:
        if cap[name] <= 0 or res[name] <= 0:
            raise Failure(f"{name} fits to {res[name]:.4g} kohm/um and {cap[name]:.4g} fF/um")
    for name in fitted_cuts:
        if res[name] <= 0:
            raise Failure(f"{name} fits to {res[name]:.4g} kohm")

    # wire figures for placement and the tree: the fitted wire per micron of
    # the placement's estimate, over nets that placement estimates. The
    # estimator adds a via stack at each pin, which depends on the via figures
    # and on how the wire figure is given, so a trial estimate with the
    # calibrated file takes its share off the resistance.
    trial = read_spef(args.trial) if args.trial else None
    derived = {}
    for figure in ("signal", "clock"):
        group = [row for row in chosen if FIGURE[row["kind"]] == figure
                 and row["net"] in place and place[row["net"]]["cap"] > 0]
        if trial is not None and any(row["net"] not in trial for row in group):
            raise Failure(f"{args.trial} leaves out nets that the kit's estimate has")
        if len(group) < 10:
            raise Failure(f"only {len(group)} nets to derive the {figure} wire figures from")
        for row in group:
            row["estimated"] = place[row["net"]]["cap"] / wires[figure][1]
        estimated = sum(row["estimated"] for row in group)
        routed = sum(row["total"] for row in group)
        fitted_cap = sum(sum(row["amount"][name] * value for name, value in cap.items()) for row in group)
        fitted_res = sum(sum(row["amount"][name] * value for name, value in res.items()) for row in group)
        pins = sum(place[row["net"]]["res"] - wires[figure][0] * row["estimated"] for row in group)
        wire_res = (fitted_res - pins) / estimated
        if trial is not None:
            pins = sum(trial[row["net"]]["res"] for row in group) - wire_res * estimated
            wire_res = (fitted_res - pins) / estimated
        derived[figure] = {"nets": len(group), "detour": routed / estimated,
                           "cap": fitted_cap / estimated, "res": wire_res, "pins": pins / fitted_res,
                           "cap_routed": fitted_cap / routed, "res_routed": fitted_res / routed}

    report = []
    report.append(f"level {args.level} run {args.run}")
    report.append(f"nets_routed {len(rows)}")
    report.append(f"nets_fitted {len(chosen)} (routed length {args.min_length:g} um or more)")
    report.append(f"layers_fitted {' '.join(fitted_metals)}")
    report.append(f"cuts_fitted {' '.join(fitted_cuts)}")
    report.append(f"layers_kept_at_kit {' '.join(name for name in metals if name in layers and name not in fitted_metals)}")
    for name in fitted_metals:
        report.append(f"layer {name} share {length_sum[name] / all_length:.3f} "
                      f"res {res[name]:.5g} kit {layers[name][0]:.5g} ratio {res[name] / layers[name][0]:.3f} "
                      f"cap {cap[name]:.5g} kit {layers[name][1]:.5g} ratio {cap[name] / layers[name][1]:.3f}")
    for name in fitted_cuts:
        report.append(f"cut {name} share {via_sum[name] / all_vias:.3f} res {res[name]:.5g} kit {vias.get(name, math.nan):.5g}")
    for label, values in (("cap", cap_residuals), ("res", res_residuals)):
        figures = spread(values)
        report.append(f"residual_{label} p10 {figures['p10']:+.3f} median {figures['median']:+.3f} "
                      f"p90 {figures['p90']:+.3f} rms {figures['rms']:.3f}")
    for figure, figures in derived.items():
        report.append(f"wire_{figure} nets {figures['nets']} detour {figures['detour']:.3f} pin_vias {figures['pins']:.3f} "
                      f"res_per_routed_um {figures['res_routed']:.5g} cap_per_routed_um {figures['cap_routed']:.5g} "
                      f"res {figures['res']:.5g} kit {wires[figure][0]:.5g} cap {figures['cap']:.5g} kit {wires[figure][1]:.5g}")
    if unused:
        report.append(f"note: too little length on {listing(unused)} to fit, the kit's figures stand")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))

    cap_spread = spread(cap_residuals)
    res_spread = spread(res_residuals)
    held_layers = [name for name in layers if name not in fitted_metals]
    held_vias = [name for name in vias if name not in fitted_cuts]
    lines = [
        f"# generated by scripts/gen_wire_rc.tcl with make wire-rc, from final.odb and final.spef of run {args.run} ({args.level})",
        f"# least squares over {len(chosen):,} nets of at least {args.min_length:g} um, with residuals from "
        f"{cap_spread['p10']:+.1%} to {cap_spread['p90']:+.1%} in capacitance",
        f"# and from {res_spread['p10']:+.1%} to {res_spread['p90']:+.1%} in resistance (10th to 90th percentile)",
        f"# {listing(held_layers + held_vias)} keep the kit's figures",
    ]
    for name, (resistance, capacitance) in layers.items():
        if name in fitted_metals:
            resistance, capacitance = res[name], cap[name]
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    for name, resistance in vias.items():
        if name in fitted_cuts:
            resistance = res[name]
        lines.append(f"set_layer_rc -via {name} -resistance {resistance:.5E}")
    for figure in ("signal", "clock"):
        lines.append(f"set_wire_rc -{figure} -resistance {derived[figure]['res']:.5E} "
                     f"-capacitance {derived[figure]['cap']:.5E}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def listing(names):
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def length_class(length):
    for low, high in LENGTH_CLASSES:
        if low <= length < high:
            return (low, high)
    raise Failure(f"no length class for {length}")


def class_name(bounds):
    low, high = bounds
    return f"{low}+" if high == math.inf else f"{low}-{high}"


def run_compare(args):
    _, _, rows = read_nets(args.nets)
    rows = joined(rows, read_spef(args.extracted))
    estimates = {}
    for item in args.estimate:
        tag, _, path = item.partition("=")
        estimates[tag] = read_spef(path)
    if not estimates:
        raise Failure("no estimate to compare")

    # the table's kinds against the estimator's own choice: between two
    # placement estimates that differ in the clock figure alone, exactly the
    # tree's nets change
    if args.clock_pair:
        first, second = (read_spef(path) for path in args.clock_pair)
        changed = {name for name in first if name in second and abs(first[name]["cap"] - second[name]["cap"]) > 1e-9}
        tree = {row["net"] for row in rows if row["kind"] == "tree" and first.get(row["net"], {}).get("cap", 0) > 0}
        if changed != tree:
            raise Failure(f"the clock figure changes {len(changed)} nets, the table has {len(tree)} tree nets, "
                          f"{len(changed ^ tree)} of them differ")

    report = []
    for tag, estimate in estimates.items():
        missing = sum(1 for row in rows if row["net"] not in estimate or estimate[row["net"]]["cap"] <= 0)
        report.append(f"estimate {tag}: {len(rows) - missing} of {len(rows)} routed nets estimated, {missing} not")
    report.append("")
    header = f"{'kind':7} {'class_um':9} {'quantity':9}"
    for tag in estimates:
        header += f" {tag + ' nets':>20} {'median':>7} {'p90':>7}"
    report.append(header)

    kinds = {"signal": ("signal",), "clock": ("leaf", "tree"), "leaf": ("leaf",), "tree": ("tree",)}
    groups = [(kind, bounds) for kind in ("signal", "clock") for bounds in LENGTH_CLASSES]
    groups += [(kind, None) for kind in kinds]
    for kind, bounds in groups:
        if bounds is None:
            members = [row for row in rows if row["kind"] in kinds[kind] and row["total"] >= args.min_length]
            name = f"{args.min_length:g}+"
        else:
            members = [row for row in rows if row["kind"] in kinds[kind] and length_class(row["total"]) == bounds]
            name = class_name(bounds)
        if not members:
            continue
        for quantity in ("cap", "res"):
            line = f"{kind:7} {name:9} {quantity:9}"
            for tag, estimate in estimates.items():
                ratios = [row[quantity] / estimate[row["net"]][quantity] for row in members
                          if row["net"] in estimate and estimate[row["net"]][quantity] > 0 and row[quantity] > 0]
                line += f" {len(ratios):20d} {percentile(ratios, 0.5):7.3f} {percentile(ratios, 0.9):7.3f}"
            report.append(line)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description="wire resistance and capacitance fitted to extraction")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("fit", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--nets", required=True, help="routed length and vias per net")
        command.add_argument("--extracted", required=True, help="the extracted SPEF")
        command.add_argument("--min-length", type=float, required=True, help="um of routed length to fit a net")
        command.add_argument("--report", required=True)
    fitting = commands.choices["fit"]
    fitting.add_argument("--kit", required=True, help="the kit's setRC.tcl")
    fitting.add_argument("--place", required=True, help="placement estimate with the kit's file")
    fitting.add_argument("--trial", help="placement estimate with the file of a first pass")
    fitting.add_argument("--level", required=True)
    fitting.add_argument("--run", required=True)
    fitting.add_argument("--out", required=True)
    comparing = commands.choices["compare"]
    comparing.add_argument("--estimate", action="append", default=[], help="TAG=SPEF")
    comparing.add_argument("--clock-pair", nargs=2, help="placement estimates that differ in the clock figure alone")
    args = parser.parse_args()
    try:
        if args.command == "fit":
            run_fit(args)
        else:
            run_compare(args)
    except Failure as failure:
        sys.exit(f"gen_wire_rc: {failure}")


if __name__ == "__main__":
    main()
