#!/bin/bash
# the test command: every check that CI runs, with a count of passes and failures
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
out=build/check
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
}

# a step that must fail, shown on a planted fault
step_fails() {
  local name=$1
  local expect=$2
  shift 2
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: the check passed on a planted fault"
  elif grep -q "$expect" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: the check failed on its planted fault ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: the check failed without its expected line '$expect'"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
}

floorplan() {
  CHECK_ODB=$1 CHECK_LEVEL=$2 CHECK_MK=$3 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

floorplan_fault() {
  FAULT_ODB_IN=build/pni_part/3_place.odb FAULT_ODB_OUT=$out/floorplan_fault.odb \
    openroad -no_init -no_splash -exit tests/cases/floorplan_fault.tcl >/dev/null
  floorplan $out/floorplan_fault.odb part flow/pni_part.mk
}

# the core register block's state loses its reset in a copy of the RTL
xcheck_fault() {
  local copy=$out/xcheck_fault_rtl
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  python3 - "$copy/rtl/pni_regs.sv" <<'PATCH' || return 2
import sys
path = sys.argv[1]
text = open(path).read()
old = "      state <= IDLE;\n      cfg_valid <= '0;"
if old not in text:
    sys.exit("the planted fault did not apply")
open(path, "w").write(text.replace(old, "      state <= state;\n      cfg_valid <= '0;"))
PATCH
  scripts/xcheck.sh "$out/xcheck_fault" "$(pwd)/$copy"
}

# sign-off function checks of both levels, side by side
signoff run signoff/pni_part.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_part_function" -j 4 \
  >"$out/signoff_part_function.log" 2>&1 &
part_function=$!
signoff run signoff/pni_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_top_function" -j 4 \
  >"$out/signoff_top_function.log" 2>&1 &
top_function=$!

# the partition through placement, the top through synthesis
step part_place make part-place NUM_THREADS="$threads"
step top_synth make top-synth NUM_THREADS="$threads"

step part_early signoff run signoff/pni_part.toml --early build/pni_part/3_place.odb --out "$out/signoff_part_early"
step top_early signoff run signoff/pni_top.toml --early build/pni_top/1_synth.v --out "$out/signoff_top_early"
step part_floorplan floorplan build/pni_part/3_place.odb part flow/pni_part.mk
step_fails part_floorplan_fault "FAIL pin_sides" floorplan_fault
step xcheck scripts/xcheck.sh "$out/xcheck"
step_fails xcheck_fault "XCHECK FAIL" xcheck_fault
# the MBIST_STATUS crossing with a synchronizer model that takes a change an edge late at random; its
# planted fault is a TAP copy whose Capture-DR loads the synchronized status word directly
step status_crossing make check-status-crossing NUM_THREADS="$threads"
step_fails status_crossing_fault "INCOHERENT capture" make check-status-crossing-fault NUM_THREADS="$threads"
step wire_rc_case make wire-rc-test
step wire_rc_case_fault make wire-rc-test-fault

step part_function wait $part_function
cat "$out/signoff_part_function.log"
step top_function wait $top_function
cat "$out/signoff_top_function.log"

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
