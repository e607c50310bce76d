#!/usr/bin/env python3
"""MBIST on a final netlist in Icarus: the top through its TAP, or the partition through bist_start."""

import argparse
import os
import re
import subprocess
import sys
import time

# no bytecode is left beside the scripts in the work tree
sys.dont_write_bytecode = True
import scan_shift  # noqa: E402


def cut_window(path, start_ps, end_ps):
    """Keeps the changes inside the window and moves its start to time 0, so
    that the file spans exactly the test for the power run."""
    scale = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}
    cut = path + ".window"
    with open(path) as source, open(cut, "w") as target:
        header = ""
        for line in source:
            header += line
            if line.startswith("$enddefinitions"):
                break
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps)\s+\$end", header)
        if not match:
            raise SystemExit(f"{path}: no timescale in ps or coarser")
        unit = int(match.group(1)) * scale[match.group(2)]
        target.write(header)
        last = -1
        for line in source:
            if line.startswith("#"):
                time_ps = int(line[1:]) * unit
                if time_ps > end_ps:
                    break
                last = max(time_ps - start_ps, 0) // unit
                target.write(f"#{last}\n")
            else:
                target.write(line)
        if (end_ps - start_ps) // unit > last:
            target.write(f"#{(end_ps - start_ps) // unit}\n")
    os.replace(cut, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "part"), required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the partition's first at the top")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--macro-model", nargs="+", required=True)
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "mbist_gates.sv"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--vcd", help="activity of the test window, for the power run")
    arguments = parser.parse_args()

    design = "pni_top" if arguments.level == "top" else "pni_part"
    started = time.time()
    sources = [arguments.cells, *arguments.macro_model, *arguments.netlist]
    for path in sources + [arguments.bench]:
        if not os.path.isfile(path):
            print(f"MBIST FAIL {design}: missing {path}")
            return 1
    os.makedirs(arguments.out, exist_ok=True)

    # Icarus, since Verilator 5.046 stopped with internal errors on the
    # traced top; the bench comes first, so that its time scale holds for
    # the netlists and models, which have none
    binary = os.path.join(arguments.out, "mbist.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", f"mbist_{arguments.level}_tb"]
    if arguments.level == "top":
        command.append("-DMBIST_TOP")
    command += [arguments.bench, arguments.cells, *arguments.macro_model]
    command += [scan_shift.simulation_copy(path, arguments.out) for path in arguments.netlist]
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            print(f"MBIST FAIL {design}: Icarus build failed, see {log.name}")
            return 1
    built = time.time()

    run_command = ["vvp", "-n", binary]
    if arguments.vcd:
        run_command.append(f"+vcd={os.path.abspath(arguments.vcd)}")
    run = subprocess.run(run_command, capture_output=True, text=True)
    with open(os.path.join(arguments.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("macro", "MBIST", "status", "pni_")):
            print(line)
    print(f"{design}: build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if run.returncode != 0 or f"MBIST PASS {design}" not in run.stdout:
        if f"MBIST FAIL {design}" not in run.stdout:
            print(f"MBIST FAIL {design}: simulation exited with {run.returncode}")
        return 1
    if arguments.vcd:
        window = re.search(r"^activity window (\d+) (\d+) ps$", run.stdout, flags=re.M)
        if not window or not os.path.isfile(arguments.vcd):
            print(f"MBIST FAIL {design}: no activity window in {arguments.vcd}")
            return 1
        cut_window(arguments.vcd, int(window.group(1)), int(window.group(2)))
        print(f"{design}: activity over {(int(window.group(2)) - int(window.group(1))) / 1000:.1f} ns in {arguments.vcd}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
