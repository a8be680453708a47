#!/usr/bin/env bash
# Directed testbench runs that fail on the present RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

runs=(length_stop)

build=build/known_misses/bench
binary=$build/obj/gomelo_tb

# Tools
for tool in make verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "KNOWN MISSES: cannot build, $tool not found"
    exit 2
  fi
done

# The recipe and flags of make bench, in a folder of its own so that a parallel make bench is not disturbed
if ! make -s -f tb/bench.mk BENCH_DIR="$build" BENCH_THREADS="${BENCH_THREADS:-4}" "$binary"; then
  echo "KNOWN MISSES: cannot build the testbench (make output above, Verilator log in $build/build.log)"
  exit 2
fi
if [ ! -x "$binary" ]; then
  echo "KNOWN MISSES: no testbench binary at $binary"
  exit 2
fi

# Runs
failed=0
broken=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  timeout 300 "$binary" +test="$run" +period_ns="${BENCH_PERIOD_NS:-7.518}" > "$log" 2>&1
  status=$?
  first_fail=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log")
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)

  if [ -n "$first_fail" ]; then
    echo "KNOWN MISS $run: FAIL ($first_fail)"
    failed=1
  elif [ "$last" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "KNOWN MISS $run: PASS"
  else
    echo "KNOWN MISS $run: NO VERDICT (exit status $status, see $log)"
    broken=1
  fi
done

if [ "$broken" -ne 0 ]; then
  exit 2
fi
exit "$failed"
