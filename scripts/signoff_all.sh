#!/bin/bash
# make signoff: both levels to GDS, the sign-off command on each, then the
# project's own checks; every step runs, and the summary counts the misses
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

# steps run side by side, so each verdict goes to one file and the summary
# is counted from it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$name" >>"$out/started.txt"
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$out/steps.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$out/steps.txt"
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

# only SIGNOFF PASS counts; OPEN and PARTIAL are misses here
# SIGNOFF_RECORD=1 writes the run's figures into runs/signoff.csv, for the
# first run after a change that moves them
record=${SIGNOFF_RECORD:+--record}
signoff_level() {
  local name=$1
  signoff run "signoff/$name.toml" --out "build/signoff/$name" -j "$threads" $record | tee "$out/verdict_$name.txt"
  tail -n 1 "$out/verdict_$name.txt" | grep -q "^SIGNOFF PASS"
}

partition() {
  step part_final make part-final NUM_THREADS="$threads"
  step signoff_pni_part signoff_level pni_part
}

# the top is built on the partition's committed views, so both levels start
# together; the top's GDS merge and views wait for the partition's layout
partition &
part_job=$!
step top_route make build/pni_top/final.odb NUM_THREADS="$threads"
wait $part_job

# after a failed stage make would start it again, so the rest of the top waits on both builds
if grep -q -e "^PASS top_route" "$out/steps.txt" && grep -q -e "^PASS part_final" "$out/steps.txt"; then
  step top_final make top-final top-views NUM_THREADS="$threads"
else
  echo top_final >>"$out/started.txt"
  echo "FAIL top_final (not started, since a build before it failed)" | tee -a "$out/steps.txt"
fi

# the project's checks beside the top's sign-off; the drop check reads both
# sign-off reports, so it comes last
checks() {
  for target in check-floorplan-final check-chains check-flat-timing check-clocks check-vt \
                check-scan-shift check-mbist-gates mbist-power wire-rc-test; do
    step "$target" make "$target" NUM_THREADS="$threads"
  done
  for target in check-floorplan-final-fault check-chains-fault check-flat-timing-fault \
                check-clocks-fault check-vt-fault check-scan-shift-planted check-mbist-gates-planted \
                mbist-power-planted top-congestion-fault wire-rc-test-fault; do
    step "$target" make "$target" NUM_THREADS="$threads"
  done
}

checks &
checks_job=$!
step signoff_pni_top signoff_level pni_top
wait $checks_job
step check-ir-load make check-ir-load NUM_THREADS="$threads"
step check-ir-load-fault make check-ir-load-fault NUM_THREADS="$threads"

# a step that started and left no verdict counts as failed
started=$(wc -l <"$out/started.txt")
passed=$(grep -c "^PASS" "$out/steps.txt")
failed=$((started - passed))
echo
grep "^FAIL" "$out/steps.txt" | sed 's/^FAIL /failed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
