#!/bin/bash
# make signoff: both levels to GDS, the sign-off command on each, then the
# project's own checks; every step runs, and the summary counts the misses
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
out=build/signoff_all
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
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

# only SIGNOFF PASS counts; OPEN and PARTIAL are misses here
signoff_level() {
  local name=$1
  signoff run "signoff/$name.toml" --out "build/signoff/$name" -j "$threads" | tee "$out/verdict_$name.txt"
  tail -n 1 "$out/verdict_$name.txt" | grep -q "^SIGNOFF PASS"
}

# partition, then its sign-off beside the top's build
step part_final make part-final NUM_THREADS="$threads"
signoff_level pni_part >"$out/signoff_pni_part.log" 2>&1 &
part_signoff=$!
step top_final make top-final top-views NUM_THREADS="$threads"
step signoff_pni_top signoff_level pni_top
step signoff_pni_part wait $part_signoff

# project checks, each with its planted fault
for target in check-floorplan-final check-chains check-flat-timing check-clocks check-vt \
              check-scan-shift check-mbist-gates mbist-power check-ir-load wire-rc-test; do
  step "$target" make "$target" NUM_THREADS="$threads"
done
for target in check-floorplan-final-fault check-chains-fault check-flat-timing-fault \
              check-clocks-fault check-vt-fault check-scan-shift-planted check-mbist-gates-planted mbist-power-planted \
              check-ir-load-fault top-congestion-fault wire-rc-test-fault; do
  step "$target" make "$target" NUM_THREADS="$threads"
done

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
