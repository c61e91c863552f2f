#!/usr/bin/env bash
# runs every check of the continuous integration and ends with one count line
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# a step runs in the background with its own log
declare -A jobs
start() {
  local name=$1
  shift
  echo "ci: $name started"
  (
    begin=$SECONDS
    "$@" >"$out/$name.log" 2>&1
    status=$?
    echo $((SECONDS - begin)) >"$out/$name.seconds"
    exit $status
  ) &
  jobs[$name]=$!
}

finish() {
  local name=$1
  if wait "${jobs[$name]}"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(cat "$out/$name.seconds") s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED after $(cat "$out/$name.seconds" 2>/dev/null || echo ?) s"
  fi
  tail -n 30 "$out/$name.log"
}

# function checks, netlists of the reporter and the top, and the tile's placement side by side
start function signoff run signoff/rsm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/function"
start synthesis make -j2 ci-synth-reporter ci-synth-top
start tile_place make ci-tile NUM_CORES=6
finish synthesis
start held_wires make check-held-wires
start slew_log make check-slew-bad
start config_split bash -c "make check-config-split && make check-config-split-bad"
start core_reset_sweep bash -c "make check-core-reset-sweep && make check-core-reset-sweep-bad"
start clocked_reporter bash -c "make check-clocked-rsm_reporter CLOCKED_NETLIST=\$(make -s print-reporter-synth) && make check-clocked-bad"
finish tile_place
start clocked_tile make check-clocked-rsm_tile VARIANT=ci CHECKED=3_3_place_gp

# early sign-off of every level; the tile's run, the longest, takes the cores
# that the function checks have usually given back by now
start early_tile signoff run signoff/rsm_tile.toml --early "$(make -s print-tile-placed)" -j 4 --out "$out/early_tile"
start early_reporter signoff run signoff/rsm_reporter.toml --early "$(make -s print-reporter-synth)" -j 2 --out "$out/early_reporter"
start early_top signoff run signoff/rsm_top.toml --early "$(make -s print-top-synth)" -j 2 --out "$out/early_top"
finish early_tile
finish early_reporter
finish early_top
finish held_wires
finish slew_log
finish config_split
finish core_reset_sweep
finish clocked_reporter
finish clocked_tile
finish function

[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $SECONDS s in all"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
