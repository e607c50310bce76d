#!/bin/sh
# four-state simulation of pni_top from an unknown start: no control output may be X after reset
# usage: xcheck.sh [OUT [RTL_ROOT]]; RTL_ROOT holds the design's files (default: this checkout)
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/xcheck}
rtl_root=${2:-$root}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join('$rtl_root/' + f for f in json.load(open('$root/design.json'))['files']))")
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $files "$rtl_root"/rtl/models/*.sv "$root/tests/cases/xcheck_tb.sv" 2>"$out/iverilog.log"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
