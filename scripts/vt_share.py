#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# physical cells carry no logic, and the final netlists leave them out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


def module_cells(path, module):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{path} has no module {module}")
    body = found.group(1)
    # the header up to the first semicolon holds the ports
    cells = Counter()
    for statement in body.split(";")[1:]:
        words = statement.split()
        if words and words[0] not in KEYWORDS and re.match(r"[A-Za-z_][\w$]*$", words[0]):
            cells[words[0]] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    options = parser.parse_args()

    results = []

    def result(ok, item, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")

    try:
        top_cells = module_cells(options.top_netlist, options.top)
        part_cells = module_cells(options.part_netlist, options.part)
    except (OSError, ValueError) as error:
        result(False, "inputs", str(error))
        print(f"vt share: 0 passed, {len(results)} failed")
        return 1
    copies = top_cells.pop(options.part, 0)

    counts = Counter()
    unknown = Counter()
    physical = 0
    for cells, weight in ((top_cells, 1), (part_cells, copies)):
        for cell, number in cells.items():
            tag = KIT_CELL.search(cell)
            if cell in options.macros:
                continue
            if PHYSICAL.match(cell):
                physical += number * weight
            elif tag:
                counts[THRESHOLDS[tag.group(1)]] += number * weight
            else:
                unknown[cell] += number * weight

    def mix(cells):
        level = Counter()
        for cell, number in cells.items():
            tag = KIT_CELL.search(cell)
            if tag and not PHYSICAL.match(cell):
                level[THRESHOLDS[tag.group(1)]] += number
        return ", ".join(f"{name} {level[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if level[name])

    print(f"{options.top} own cells: {mix(top_cells)}")
    print(f"{options.part} cells, each of {copies}: {mix(part_cells)}")
    total = sum(counts.values())
    shares = ", ".join(f"{name} {counts[name]} ({100.0 * counts[name] / total:.1f}%)"
                       for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name]) if total else "none"
    print(f"cells in all: {total}, {shares}")
    if physical:
        print(f"note: {physical} physical cells (taps, fill, decap) are left out of the count")

    result(copies > 0, "partitions", f"{copies} instances of {options.part} in {options.top}")
    result(not unknown, "thresholds",
           "every cell has a threshold tag" if not unknown else
           "no threshold tag on " + ", ".join(f"{cell} ({number})" for cell, number in unknown.most_common(5)))
    share = 100.0 * counts["SLVT"] / total if total else 0.0
    result(total > 0 and share <= options.slvt_max_pct, "slvt_share",
           f"{share:.1f}% of {total} cells are SLVT, at most {options.slvt_max_pct:g}%")

    failed = results.count(False)
    print(f"vt share: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
