#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from statistics import mean

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
REGISTER_BRANCHES = ["west", "east", "north", "south_trunk", "middle", "south_strip"]
BRANCH_NAMES = {
    "west": "west strip",
    "east": "east strip",
    "north": "north trunk",
    "south_trunk": "south trunk",
    "middle": "middle channel",
    "south_strip": "south strip",
}


class DataError(Exception):
    pass


def short_name(master):
    return master.replace("_ASAP7_75t", "")


def cell_sequence(masters):
    groups = []
    for master in masters:
        if groups and groups[-1][0] == master:
            groups[-1][1] += 1
        else:
            groups.append([master, 1])
    return " ".join(f"{short_name(name)} x{count}" if count > 1 else short_name(name) for name, count in groups)


def partition_label(pin):
    name = pin.replace("\\", "").rsplit("/", 1)[0]
    found = re.match(r"g_part\[(\d+)\]", name)
    return f"partition {found.group(1)}" if found else name


def read_corner(path, corner):
    if not os.path.exists(path):
        raise DataError(f"{path} is missing")
    sinks = {}
    view = None
    source = None
    ended = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended is not None:
                raise DataError(f"{where}: a line after the end")
            try:
                if fields[0] == "corner" and len(fields) == 4:
                    if fields[1] != corner:
                        raise DataError(f"{where}: corner {fields[1]}, not {corner}")
                    source = fields[2:]
                elif fields[0] == "view" and len(fields) == 4:
                    view = {"min": float(fields[1]), "max": float(fields[2]), "lib": fields[3]}
                elif fields[0] == "sink" and len(fields) == 10:
                    tokens = fields[9].split()
                    if len(tokens) % 3 != 1:
                        raise DataError(f"{where}: a path of {len(tokens)} words")
                    hops = [(tokens[i + 1], tokens[i + 2], float(tokens[i])) for i in range(0, len(tokens) - 1, 3)]
                    sinks[fields[4]] = {
                        "branch": fields[1],
                        "gate": fields[2],
                        "place": fields[3],
                        "pin": fields[4],
                        "x": float(fields[5]),
                        "y": float(fields[6]),
                        "arrival": float(fields[7]),
                        "wire": float(fields[8]),
                        "hops": hops,
                        "last": float(tokens[-1]),
                    }
                elif fields[0] == "end" and len(fields) == 2:
                    ended = int(fields[1])
                else:
                    raise DataError(f"{where}: unparsed line '{line.strip()[:60]}'")
            except ValueError:
                raise DataError(f"{where}: unparsed number in '{line.strip()[:60]}'")
    if source is None or view is None:
        raise DataError(f"{path} has no corner or view line")
    if ended is None:
        raise DataError(f"{path} ends before its last sink")
    if ended != len(sinks):
        raise DataError(f"{path} counts {ended} sinks and holds {len(sinks)}")
    return {"source": source, "view": view, "sinks": sinks}


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(row)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    options = parser.parse_args()

    failed = 0

    def result(ok, item, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")

    corners = options.corners
    if "slow" not in corners or "fast" not in corners:
        result(False, "data", "the report needs the slow and the fast corner")
        return 1
    data = {}
    for corner in corners:
        try:
            data[corner] = read_corner(os.path.join(options.dir, f"{corner}.tsv"), corner)
        except DataError as error:
            result(False, f"data/{corner}", str(error))
    if len(data) != len(corners):
        return 1
    pins = set(data[corners[0]]["sinks"])
    for corner in corners[1:]:
        if set(data[corner]["sinks"]) != pins:
            result(False, "data", f"the sinks at {corner} differ from those at {corners[0]}")
            return 1
    result(True, "data", f"{len(pins)} sinks at {len(corners)} corners")

    # the partitions' registers stand at their clk pin plus the view's latest insertion
    def sink_time(sink, corner):
        if sink["branch"] == "partition":
            return sink["arrival"] + data[corner]["view"]["max"]
        return sink["arrival"]

    structure = data["slow"]["sinks"]
    branches = defaultdict(list)
    for pin, sink in structure.items():
        key = partition_label(pin) if sink["branch"] == "partition" else sink["branch"]
        branches[key].append(pin)
    order = [name for name in REGISTER_BRANCHES if name in branches] + \
        sorted((name for name in branches if name.startswith("partition")), key=lambda name: (len(name), name)) + \
        sorted(name for name in branches if name not in REGISTER_BRANCHES and not name.startswith("partition"))

    def label(name):
        return BRANCH_NAMES.get(name, name)

    odb, spef = data["slow"]["source"]
    print(f"clock branches of clk on {odb} with {spef}")
    print("arrivals in ps at each sink's active edge, midway between early and late; wire in um along the route")
    print("partition registers: clk pin plus the insertion of the partition's timing view "
          + ", ".join(f"{CORNERS.get(corner, corner)} {data[corner]['view']['min']:.1f} to "
                      f"{data[corner]['view']['max']:.1f}" for corner in corners)
          + " (its clk pin's min and max clock tree path, the max taken)")

    # insertion per branch
    rows = []
    for name in order:
        row = [label(name), len(branches[name])]
        for corner in corners:
            times = [sink_time(data[corner]["sinks"][pin], corner) for pin in branches[name]]
            row += [f"{min(times):.1f}", f"{mean(times):.1f}", f"{max(times):.1f}", f"{max(times) - min(times):.1f}"]
        rows.append(row)
    header = ["branch", "sinks"]
    for corner in corners:
        tag = CORNERS.get(corner, corner)
        header += [f"{tag} min", "mean", "max", "skew"]
    print()
    print("Insertion by branch")
    print(table(header, rows))

    # structure: the cells that every sink of a branch passes, then the rest
    rows = []
    details = []
    for name in order:
        sinks = [structure[pin] for pin in branches[name]]
        paths = [[hop[0] for hop in sink["hops"]] for sink in sinks]
        shared = 0
        while all(len(path) > shared and path[shared] == paths[0][shared] for path in paths):
            shared += 1
        feed = sinks[0]["hops"][:shared]
        feed_wire = sum(hop[2] for hop in feed)
        below = Counter()
        depths = []
        for sink in sinks:
            depths.append(len(sink["hops"]) - shared)
        seen = {}
        for sink in sinks:
            for inst, master, _ in sink["hops"][shared:]:
                seen[inst] = master
        below.update(short_name(master) for master in seen.values())
        wires = [sink["wire"] for sink in sinks]
        elsewhere = sum(1 for sink in sinks if sink["branch"] != "partition" and sink["place"] != sink["branch"])
        rows.append([label(name), cell_sequence(hop[1] for hop in feed), f"{feed_wire:.1f}",
                     f"{min(depths)}-{max(depths)}" if len(sinks) > 1 else "-",
                     ", ".join(f"{master} {count}" for master, count in below.most_common()) or "-",
                     f"{min(wires):.1f}", f"{mean(wires):.1f}", f"{max(wires):.1f}", elsewhere])
        sequences = Counter(cell_sequence(hop[1] for hop in sink["hops"][shared:]) for sink in sinks)
        if len(sinks) > 1:
            details.append(f"{label(name)}: {len(sequences)} cell sequences below {feed[-1][0] if feed else 'the port'}")
            for sequence, count in sequences.most_common(6):
                details.append(f"  {count:5d} sinks  {sequence or '(none)'}")
            if len(sequences) > 6:
                details.append(f"  {sum(count for _, count in sequences.most_common()[6:]):5d} sinks  "
                               f"in {len(sequences) - 6} other sequences")
    print()
    print("Path from the clk port by branch (cells shared by every sink of the branch, then the rest)")
    print(table(["branch", "shared cells", "wire", "cells below", "masters below", "wire min", "mean", "max",
                 "elsewhere"], rows))
    print("'elsewhere' counts the sinks that stand in another strip than their branch's tree")
    print()
    print("Cell sequences below the shared cells")
    print("\n".join(details))

    # partition pins
    rows = []
    for name in order:
        if not name.startswith("partition"):
            continue
        pin = branches[name][0]
        row = [name]
        for corner in corners:
            arrival = data[corner]["sinks"][pin]["arrival"]
            view = data[corner]["view"]
            row += [f"{arrival:.1f}", f"{arrival + view['min']:.1f}", f"{arrival + view['max']:.1f}"]
        row += [len(structure[pin]["hops"]), f"{structure[pin]['wire']:.1f}"]
        rows.append(row)
    header = ["partition"]
    for corner in corners:
        tag = CORNERS.get(corner, corner)
        header += [f"{tag} pin", "regs min", "max"]
    header += ["cells", "wire"]
    print()
    print("Partition clock pins, and their registers at the pin plus the view's insertion")
    print(table(header, rows))

    # overall skew
    overall = {}
    rows = []
    for corner in corners:
        times = {pin: sink_time(sink, corner) for pin, sink in data[corner]["sinks"].items()}
        first = min(times, key=times.get)
        last = max(times, key=times.get)
        overall[corner] = (times, mean(times.values()))
        rows.append([CORNERS.get(corner, corner), len(times), f"{times[first]:.1f}", f"{overall[corner][1]:.1f}",
                     f"{times[last]:.1f}", f"{times[last] - times[first]:.1f}",
                     f"{first.replace(chr(92), '')}", f"{last.replace(chr(92), '')}"])
    print()
    print("Overall, every clk register of the top and every partition clock pin")
    print(table(["corner", "sinks", "min", "mean", "max", "skew", "earliest", "latest"], rows))

    # SS to FF: each branch's mean against the overall mean at each corner
    rows = []
    shifts = {}
    for name in order:
        means = {corner: mean(sink_time(data[corner]["sinks"][pin], corner) for pin in branches[name])
                 for corner in ("slow", "fast")}
        offsets = {corner: means[corner] - overall[corner][1] for corner in means}
        shifts[name] = offsets["fast"] - offsets["slow"]
        rows.append([label(name), f"{means['slow']:.1f}", f"{means['fast']:.1f}",
                     f"{means['slow'] - means['fast']:.1f}", f"{offsets['slow']:+.1f}", f"{offsets['fast']:+.1f}",
                     f"{shifts[name]:+.1f}"])
    print()
    print("SS to FF by branch (offset: the branch's mean less the overall mean)")
    print(table(["branch", "SS mean", "FF mean", "SS - FF", "SS offset", "FF offset", "shift"], rows))
    moved = max(shifts, key=lambda name: abs(shifts[name]))

    # the same by clock gate, where a branch's own subtrees part
    groups = defaultdict(list)
    for pin, sink in structure.items():
        if sink["branch"] != "partition":
            groups[(sink["branch"], sink["gate"])].append(pin)
    rows = []
    for (branch, gate), members in groups.items():
        means = {corner: mean(data[corner]["sinks"][pin]["arrival"] for pin in members) for corner in ("slow", "fast")}
        shift = (means["fast"] - overall["fast"][1]) - (means["slow"] - overall["slow"][1])
        rows.append((abs(shift), [label(branch), gate.replace("\\", "") if gate != "-" else "(no gate)", len(members),
                                  f"{means['slow']:.1f}", f"{means['fast']:.1f}", f"{shift:+.1f}"]))
    rows.sort(key=lambda item: -item[0])
    print()
    print("SS to FF by clock gate, the ten largest shifts")
    print(table(["branch", "gate", "sinks", "SS mean", "FF mean", "shift"], [row for _, row in rows[:10]]))

    print()
    print(f"note: largest change between SS and FF by branch: {label(moved)}, {shifts[moved]:+.1f} ps "
          "against the overall mean")
    widest = rows[0][1]
    print(f"note: largest change between SS and FF by clock gate: {widest[0]} {widest[1]} ({widest[2]} sinks), "
          f"{widest[5]} ps")
    slow_times, _ = overall["slow"]
    skew = max(slow_times.values()) - min(slow_times.values())
    result(skew <= options.limit_ps, "skew/slow",
           f"{skew:.1f} ps over {len(slow_times)} sinks against a limit of {options.limit_ps:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
