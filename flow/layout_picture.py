import argparse
import bisect
import collections
import os
import re
import sys

import odb

from picture_groups import LEVELS, OTHER

# a flop's scan pins give no group, so the scan enable tree and the chain's
# hold buffers are placed by what drives them
SCAN_PINS = {"SE", "SI"}

# usage over capacity in steps of 10%, then full
HEAT = ["#fffde7", "#fff3b0", "#ffe066", "#fcc419", "#fd9a3c", "#f76707",
        "#e8590c", "#c92a2a", "#a61e4d", "#6c1140", "#1a1a1a"]
NO_RESOURCE = "#ced4da"


class Picture:

    def __init__(self, block):
        die = block.getDieArea()
        self.lines = [f"dbu {block.getDbUnitsPerMicron()}",
                      f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}"]

    def layer(self, key, style, color, legend):
        self.lines.append(f"layer {key} {style} {color} {legend}")

    def heading(self, text):
        self.lines.append(f"heading {text}")

    def box(self, key, x1, y1, x2, y2):
        self.lines.append(f"box {key} {x1} {y1} {x2} {y2}")

    def label(self, x, y, height, text):
        self.lines.append(f"label {x} {y} {height} {text}")

    def write(self, path):
        with open(path, "w") as file:
            file.write("\n".join(self.lines) + "\n")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"{path} holds no block")
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def blocks(block, picture, rules):
    picture.layer("block", "outline", "#000000", rules["legend"])
    pattern = re.compile(rules["name"])
    height = block.getDieArea().dy() // 16
    found = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        picture.box("block", box.xMin(), box.yMin(), box.xMax(), box.yMax())
        found += 1
        if rules["label"] is None:
            continue
        match = pattern.match(plain(inst.getName()))
        if match is None:
            sys.exit(f"block instance {plain(inst.getName())} has no label")
        text = rules["label"].format(*match.groups())
        picture.label((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, height, text)
    if found == 0:
        sys.exit(f"{block.getName()} holds no {rules['legend']}")
    print(f"{rules['legend']} {found}")


def keepout(block, picture, size_um):
    # the keep-out is a hard placement blockage that routing obstructions cover
    dbu = block.getDbUnitsPerMicron()
    covered = collections.defaultdict(set)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        covered[(box.xMin(), box.yMin(), box.xMax(), box.yMax())].add(box.getTechLayer().getName())
    found = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if blockage.isSoft() or blockage.getMaxDensity() > 0 or key not in covered:
            continue
        if box.getDX() != round(size_um * dbu) or box.getDY() != round(size_um * dbu):
            continue
        found.append(key)
    if len(found) != 1:
        sys.exit(f"expected one {size_um:g} x {size_um:g} um keep-out, found {len(found)}")
    picture.layer("keepout", "hatch", "#e03131", f"keep-out {size_um:g} x {size_um:g} um")
    picture.box("keepout", *found[0])
    layers = sorted(covered[found[0]])
    print(f"keep-out {found[0]} blocked on {' '.join(layers)}")


def level_rules(block):
    rules = LEVELS.get(block.getName())
    if rules is None:
        sys.exit(f"no grouping rules for {block.getName()}")
    return rules


def outlines(block, picture, rules, options):
    blocks(block, picture, rules["blocks"])
    if rules["keepout"]:
        if options.keepout_um is None:
            sys.exit(f"{block.getName()} needs --keepout-um")
        keepout(block, picture, options.keepout_um)


def signal_terms(inst, output):
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if output and term.isOutputSignal():
            yield term, net
        elif not output and term.isInputSignal():
            yield term, net


def classify(block, rules):
    groups = rules["groups"]
    names = [[re.compile(pattern) for pattern in group.get("names", [])] for group in groups]
    masters = [[re.compile(pattern) for pattern in group.get("masters", [])] for group in groups]
    other = len(groups)

    logic = []
    registers = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kinds = [term.getSigType() for term in master.getMTerms()]
        # fill, decap and tap cells have supply pins only
        if all(kind in ("POWER", "GROUND") for kind in kinds):
            continue
        logic.append(inst)
        if "CLOCK" in kinds:
            registers.add(inst)

    def clock_cell(inst):
        outputs = [net for _, net in signal_terms(inst, True)]
        if any(net.getSigType() == "CLOCK" for net in outputs):
            return True
        inputs = [net for _, net in signal_terms(inst, False)]
        return inst not in registers and not outputs and inputs and \
            all(net.getSigType() == "CLOCK" for net in inputs)

    fixed = {}
    for inst in logic:
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        for index, group in enumerate(groups):
            if group.get("clock") and clock_cell(inst) or \
               any(pattern.search(master) for pattern in masters[index]) or \
               any(pattern.search(name) for pattern in names[index]):
                fixed[inst] = index
                break
        else:
            if inst in registers:
                fixed[inst] = other

    for index, group in enumerate(groups):
        if index not in fixed.values():
            sys.exit(f"no cell meets the rule of group '{group['legend']}'")

    # Only named groups and unnamed registers vote: a cell feeding a clock
    # gate's enable or a lockup latch would otherwise join the tree or the
    # latches.
    voting = {inst: index for inst, index in fixed.items()
              if index == other or "names" in groups[index]}

    def sinks(inst):
        for _, net in signal_terms(inst, True):
            for term in net.getITerms():
                if term.isInputSignal() and term.getMTerm().getName() not in SCAN_PINS:
                    yield term.getInst()

    def drivers(inst):
        for term, net in signal_terms(inst, False):
            if term.getMTerm().getName() in SCAN_PINS:
                continue
            for driver in net.getITerms():
                if driver.isOutputSignal():
                    yield driver.getInst()

    # A cell without a rule takes the group of the registers that it feeds,
    # most votes first; one that feeds none takes that of its drivers.
    labels = {}
    for neighbours in (sinks, drivers):
        state = {}
        for start in logic:
            if start in fixed or labels.get(start) is not None:
                continue
            stack = [(start, False)]
            while stack:
                inst, expanded = stack.pop()
                if state.get(inst) == "done":
                    continue
                if not expanded:
                    state[inst] = "open"
                    stack.append((inst, True))
                    for neighbour in neighbours(inst):
                        if neighbour not in fixed and state.get(neighbour) is None and \
                           labels.get(neighbour) is None and not neighbour.getMaster().isBlock():
                            stack.append((neighbour, False))
                    continue
                votes = collections.Counter()
                for neighbour in neighbours(inst):
                    label = voting.get(neighbour, labels.get(neighbour))
                    if label is not None:
                        votes[label] += 1
                if votes:
                    labels[inst] = min(votes, key=lambda index: (-votes[index], index))
                state[inst] = "done"

    result = {}
    for inst in logic:
        index = fixed.get(inst, labels.get(inst))
        result[inst] = other if index is None else index
    return result


def placement(options):
    block = load(options.odb)
    rules = level_rules(block)
    picture = Picture(block)

    groups = rules["groups"] + [OTHER]
    labels = classify(block, rules)
    counts = collections.Counter(labels.values())
    for index, group in enumerate(groups):
        legend = f"{group['legend']} ({counts[index]:,})"
        picture.layer(f"group{index}", "fill", group["color"], legend)
    for index in range(len(groups)):
        for inst, label in labels.items():
            if label == index:
                box = inst.getBBox()
                picture.box(f"group{index}", box.xMin(), box.yMin(), box.xMax(), box.yMax())
        print(f"group '{groups[index]['legend']}' {counts[index]} cells")

    # a ring around each cell of a small group, which would not show at this scale
    radius = block.getDieArea().dy() // 80
    for index, group in enumerate(groups):
        if not group.get("marker"):
            continue
        picture.layer(f"marker{index}", "outline", group["color"], "")
        for inst, label in labels.items():
            if label == index:
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                picture.box(f"marker{index}", x - radius, y - radius, x + radius, y + radius)

    outlines(block, picture, rules, options)
    picture.write(options.out)


def congestion(options):
    block = load(options.odb)
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"{options.odb} holds no global route")
    edges_x = list(grid.getGridX())
    edges_y = list(grid.getGridY())
    die = block.getDieArea()
    bounds_x = edges_x + [die.xMax()]
    bounds_y = edges_y + [die.yMax()]
    layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    size_x, size_y = len(edges_x), len(edges_y)

    capacity = {}
    usage = {}
    for layer in layers:
        capacity[layer.getName()] = [[grid.getCapacity(layer, x, y) for y in range(size_y)] for x in range(size_x)]
        usage[layer.getName()] = [[grid.getUsage(layer, x, y) for y in range(size_y)] for x in range(size_x)]
    layers = [layer for layer in layers if any(any(column) for column in capacity[layer.getName()])]
    if not layers:
        sys.exit(f"{options.odb} has no routing capacity in its GCell grid")

    # The grid's usage counts the tracks that blockages and the layer
    # adjustment take as used. The wires alone are counted from the route
    # guides, one track per net on each GCell edge that a guide crosses.
    wires = {layer.getName(): collections.Counter() for layer in layers}
    direction = {layer.getName(): layer.getDirection() for layer in layers}
    guides = 0
    for net in block.getNets():
        crossed = set()
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in wires:
                continue
            guides += 1
            box = guide.getBox()
            x1 = bisect.bisect_right(edges_x, box.xMin()) - 1
            x2 = bisect.bisect_right(edges_x, box.xMax() - 1) - 1
            y1 = bisect.bisect_right(edges_y, box.yMin()) - 1
            y2 = bisect.bisect_right(edges_y, box.yMax() - 1) - 1
            if direction[name] == "HORIZONTAL":
                crossed.update((name, x, y) for y in range(y1, y2 + 1) for x in range(x1, x2))
            else:
                crossed.update((name, x, y) for x in range(x1, x2 + 1) for y in range(y1, y2))
        for name, x, y in crossed:
            wires[name][(x, y)] += 1
    if guides == 0:
        sys.exit(f"{options.odb} holds no route guides")

    overflow = 0
    for layer in layers:
        name = layer.getName()
        demand = sum(wires[name].values())
        free = 0
        for x in range(size_x):
            for y in range(size_y):
                wire = wires[name][(x, y)]
                if wire > usage[name][x][y]:
                    sys.exit(f"{name} tile {x} {y}: guides use {wire} tracks, the grid {usage[name][x][y]}")
                free += capacity[name][x][y] - usage[name][x][y] + wire
                overflow += max(0, usage[name][x][y] - capacity[name][x][y])
        print(f"{name} {direction[name].lower()} demand {demand} resource {int(free)}")

    reported = None
    with open(options.summary) as file:
        for line in file:
            match = re.match(r"overflow\s+(\d+)\s*$", line)
            if match:
                reported = int(match.group(1))
    if reported is None:
        sys.exit(f"{options.summary} gives no overflow")
    if reported != overflow:
        sys.exit(f"the grid holds {overflow} overflow, {options.summary} gives {reported}")

    picture = Picture(block)
    picture.heading(f"usage over capacity per GCell, {layers[0].getName()} to {layers[-1].getName()}")
    picture.heading("the worse of horizontal and vertical")
    for step, color in enumerate(HEAT):
        legend = f"{10 * step}% to {10 * step + 10}%" if step < len(HEAT) - 1 else "100% and over"
        picture.layer(f"heat{step}", "fill", color, legend)
    picture.layer("none", "fill", NO_RESOURCE, "no free track")

    ways = [[name for name in direction if direction[name] == way] for way in ("HORIZONTAL", "VERTICAL")]
    steps = collections.Counter()
    worst = 0.0
    for y in range(size_y):
        row = []
        for x in range(size_x):
            ratios = []
            for names in ways:
                demand = sum(wires[name][(x, y)] for name in names)
                free = sum(capacity[name][x][y] - usage[name][x][y] + wires[name][(x, y)] for name in names)
                if free > 0:
                    ratios.append(demand / free)
                elif demand > 0:
                    ratios.append(float("inf"))
            if ratios:
                worst = max(worst, max(ratios))
                key = f"heat{min(int(max(ratios) * 10), len(HEAT) - 1)}"
            else:
                key = "none"
            steps[key] += 1
            row.append(key)
        start = 0
        for x in range(1, size_x + 1):
            if x == size_x or row[x] != row[start]:
                picture.box(row[start], bounds_x[start], bounds_y[y], bounds_x[x], bounds_y[y + 1])
                start = x
    print(f"tiles {size_x} x {size_y}, overflow {overflow}, worst {100 * worst:.1f}%")
    for step in range(len(HEAT)):
        print(f"heat{step} {steps[f'heat{step}']} tiles")
    print(f"no free track {steps['none']} tiles")

    outlines(block, picture, level_rules(block), options)
    picture.write(options.out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["placement", "congestion"])
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--keepout-um", type=float)
    parser.add_argument("--summary", help="the global route's summary, for its overflow")
    options = parser.parse_args()
    if options.kind == "placement":
        placement(options)
    else:
        if options.summary is None:
            sys.exit("congestion needs --summary")
        congestion(options)


if __name__ == "__main__":
    main()
