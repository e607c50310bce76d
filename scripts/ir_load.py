#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25
TWO_PORT_MW = 1.2
SINGLE_PORT_MW = 0.6
TWO_PORT = "fakeregfile_64x64"
SINGLE_PORT = "fakeram7_64x21"
PARTITION = "pni_part"
RAILS = ("VDD", "VSS")

failures = 0


def result(ok, item, text):
    global failures
    print(("PASS" if ok else "FAIL") + f" {item}: {text}")
    if not ok:
        failures += 1


def stop(item, text):
    result(False, item, text)
    print(f"ir_load: {failures} failed")
    sys.exit(1)


def read_report(path, level):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        stop(f"{level}_report", f"{path} cannot be read ({error})")
    if report.get("name") != level:
        stop(f"{level}_report", f"{path} is the report of {report.get('name')}, not {level}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        stop(f"{level}_report", f"{path} has no power_mw figure")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        stop(f"{level}_report", f"{path} has no drop for {', '.join(missing)} in its ir check")
    return report, power, drops


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the report must be of the database that is checked, or its drop says
# nothing about it
def check_current(report, level, odb):
    if odb is None:
        return
    recorded = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
    try:
        actual = file_hash(odb)
    except OSError as error:
        result(False, f"{level}_current", f"{odb} cannot be read ({error})")
        return
    result(actual in recorded.values(), f"{level}_current",
           f"{odb} is {actual[:12]}, the report read {', '.join(v[:12] for v in recorded.values()) or 'no database'}")


def count_cells(path, cells):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        stop("netlist", f"{path} cannot be read ({error})")
    return {cell: len(re.findall(rf"^\s*{cell}\s+\S+\s*\(", text, re.MULTILINE)) for cell in cells}


def read_mbist(path):
    figures = {}
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if len(fields) == 2 and fields[0] in (PARTITION, "pni_top"):
                    figures[fields[0]] = float(fields[1])
    except (OSError, ValueError) as error:
        stop("mbist_power", f"{path} cannot be read ({error})")
    missing = [level for level in (PARTITION, "pni_top") if level not in figures]
    if missing:
        stop("mbist_power", f"{path} gives no MBIST power for {', '.join(missing)}")
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--part-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--mbist-power", required=True)
parser.add_argument("--part-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--part-odb")
parser.add_argument("--top-odb")
args = parser.parse_args()

part_report, part_power, part_drops = read_report(args.part_report, PARTITION)
top_report, top_power, top_drops = read_report(args.top_report, "pni_top")
check_current(part_report, PARTITION, args.part_odb)
check_current(top_report, "pni_top", args.top_odb)
mbist = read_mbist(args.mbist_power)
macros = count_cells(args.part_netlist, (TWO_PORT, SINGLE_PORT))
copies = count_cells(args.top_netlist, (PARTITION,))[PARTITION]
result(macros[TWO_PORT] > 0 and macros[SINGLE_PORT] > 0 and copies > 0, "netlists",
       f"{macros[TWO_PORT]} {TWO_PORT} and {macros[SINGLE_PORT]} {SINGLE_PORT} a partition, {copies} partitions")

# mbist load: each level's own logic and every macro it carries, at the
# specification's figures; the top's report counts each partition copy at the
# partition's own power, so its mbist load takes the copies the same way
part_macros_mw = macros[TWO_PORT] * TWO_PORT_MW + macros[SINGLE_PORT] * SINGLE_PORT_MW
part_mbist = mbist[PARTITION] + part_macros_mw
top_mbist = mbist["pni_top"] + copies * part_mbist

# static drop is linear in load, so each level's drop scales with its load
levels = []
for level, power, drops, mbist_load in ((PARTITION, part_power, part_drops, part_mbist),
                                          ("pni_top", top_power, top_drops, top_mbist)):
    load = max(power, mbist_load)
    case = "functional" if power >= mbist_load else "mbist"
    scale = LOAD_FACTOR * load / power
    print(f"{level} workload power_mw {power:.3f}, drop " +
          ", ".join(f"{rail} {drops[rail]:.4f}%" for rail in RAILS))
    if level == PARTITION:
        print(f"{level} mbist_mw {mbist[PARTITION]:.3f} logic + {macros[TWO_PORT]} x {TWO_PORT_MW} + "
              f"{macros[SINGLE_PORT]} x {SINGLE_PORT_MW} macros = {mbist_load:.3f}")
    else:
        print(f"{level} mbist_mw {mbist['pni_top']:.3f} logic + {copies} x {part_mbist:.3f} partitions = {mbist_load:.3f}")
    print(f"{level} load_mw {load:.3f} ({case}), x {LOAD_FACTOR} = {LOAD_FACTOR * load:.3f}, scale {scale:.4f}")
    levels.append({rail: drops[rail] * scale for rail in RAILS})
    print(f"{level} drop_at_load " + ", ".join(f"{rail} {levels[-1][rail]:.4f}%" for rail in RAILS))

for rail in RAILS:
    total = sum(level[rail] for level in levels)
    result(total <= LIMIT_PCT, f"drop/{rail}",
           f"{levels[0][rail]:.4f}% partition + {levels[1][rail]:.4f}% top = {total:.4f}% (limit {LIMIT_PCT}%)")

print(f"ir_load: {failures} failed")
sys.exit(1 if failures else 0)
