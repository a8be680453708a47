#!/usr/bin/env bash
# Idle and one-trial standard-cell power against full load, on the netlist of a chip database
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=$kit/sg13g2_sram/verilog
pads=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_io.v
threads=4

usage() {
  echo "usage: $0 [--sdc FILE] [--work FOLDER] [--idle-limit PCT] [--one-trial-limit PCT] [--runs \"RUN...\"]"
  echo "       [--activity RUN=VCD]... DATABASE.odb [SPEF]"
  exit 1
}

fail() {
  echo "FAIL: $1"
  echo "power ratios: FAIL"
  exit 1
}

# Waits while as many jobs run as there are threads
wait_for_thread() {
  while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
    sleep 1
  done
}

# Moves a freshly written file over the old one only when it differs, so that the build is not redone
replace_if_changed() {
  if cmp -s "$1" "$2"; then
    rm -f "$1"
  else
    mv "$1" "$2"
  fi
}

# Arguments
sdc=$root/constraints/func.sdc
work=""
idle_limit=15
one_trial_limit=50
# Trial 3 alone on the full-load words bounded every single-trial case at the tree stage of
# run T5, and trial 2 on the same words came within 0.5% of full load of it
one_trial_runs=(trial3_alone_workload trial2_alone_workload)
declare -A given_activity
positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --sdc | --work | --idle-limit | --one-trial-limit | --runs | --activity)
      [ $# -ge 2 ] || usage
      case $1 in
        --sdc) sdc=$2 ;;
        --work) work=$2 ;;
        --idle-limit) idle_limit=$2 ;;
        --one-trial-limit) one_trial_limit=$2 ;;
        --runs) read -r -a one_trial_runs <<< "$2" ;;
        --activity) given_activity[${2%%=*}]=${2#*=} ;;
      esac
      shift 2
      ;;
    -*) usage ;;
    *) positional+=("$1"); shift ;;
  esac
done
if [ ${#positional[@]} -lt 1 ] || [ ${#positional[@]} -gt 2 ]; then
  usage
fi

# Full load and idle are always run, and every other run is held to the one-trial limit
[ ${#one_trial_runs[@]} -gt 0 ] || fail "--runs names no run"
declare -A seen
for run in "${one_trial_runs[@]}"; do
  case $run in
    workload | idle) fail "--runs lists $run, which is always run" ;;
    *[!a-z0-9_]*) fail "bad run name $run in --runs" ;;
  esac
  [ -z "${seen[$run]:-}" ] || fail "--runs lists $run twice"
  seen[$run]=1
done
runs=(workload "${one_trial_runs[@]}" idle)
for run in "${!given_activity[@]}"; do
  case " ${runs[*]} " in
    *" $run "*) ;;
    *) fail "unknown run $run in --activity" ;;
  esac
done

# Inputs
database=${positional[0]}
spef=${positional[1]:-}
for file in "$database" "$sdc" ${spef:+"$spef"} "${given_activity[@]}" \
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$pads" \
    "$root/tb/gomelo_tb.sv" "$root/tb/power/power_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
database=$(realpath "$database")
sdc=$(realpath "$sdc")
for run in "${!given_activity[@]}"; do
  given_activity[$run]=$(realpath "${given_activity[$run]}")
done

# Work folder, named after the run folder under build/ as well, since every ORFS run has a 5_1_grt.odb
if [ -z "$work" ]; then
  name=$(basename "$database" .odb)
  build_root=$(realpath "$root/build")
  case $database in
    "$build_root"/*)
      relative=${database#"$build_root"/}
      name=${relative%%/*}-$name
      ;;
  esac
  work=$root/build/power/$name
fi
mkdir -p "$work"
work=$(realpath "$work")
echo "power ratios of $database in $work"

# Netlist, and parasitics unless a SPEF is given
if [ -n "$spef" ]; then
  spef=$(realpath "$spef")
  parasitics="read from $spef"
  spef_out=""
else
  spef_out=$work/parasitics.spef
fi
start=$SECONDS
if ! POWER_STEP=netlist POWER_DB=$database POWER_SDC=$sdc POWER_NETLIST=$work/netlist.new.v POWER_SPEF_OUT=$spef_out \
    openroad -exit -no_init -no_splash -threads $threads "$root/scripts/power_ratios.tcl" \
    > "$work/netlist.log" 2>&1 || grep -q '^\[ERROR' "$work/netlist.log" || [ ! -s "$work/netlist.new.v" ]; then
  tail -n 5 "$work/netlist.log"
  fail "netlist or parasitics, see $work/netlist.log"
fi
replace_if_changed "$work/netlist.new.v" "$work/netlist.v"
if [ -z "$spef" ]; then
  spef=$spef_out
  if grep -q '^POWER PARASITICS extracted' "$work/netlist.log"; then
    parasitics="extracted by OpenRCX with the platform's rules"
  else
    parasitics="ESTIMATED from placement, so every figure is an estimate"
  fi
fi
echo "netlist and parasitics: $((SECONDS - start)) s"

# Cell models from Liberty. The clock gate has a statetable that Yosys does not model, so it comes from
# tb/models, and the kit's SRAM and pad models are used as they are.
if ! yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.new.v" \
    > "$work/cells.log" 2>&1; then
  fail "cell models, see $work/cells.log"
fi
replace_if_changed "$work/cells.new.v" "$work/cells.v"

# Build the gate-level bench
sources=("$work/cells.v" "$root/tb/models/sg13g2_slgcp_1.sv"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$pads" "$root/tb/four_state/bondpad_70x70_standin.v"
  "$work/netlist.v" "$root/tb/gomelo_tb.sv" "$root/tb/power/power_tb.sv")
binary=$work/obj/power_tb
stale=0
[ -x "$binary" ] || stale=1
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
  [ "$file" -nt "$binary" ] && stale=1
done
if [ $stale -eq 1 ]; then
  start=$SECONDS
  # Instances named by synthesis start with an underscore, which Verilator leaves out of the dump by default
  if ! verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
      --x-assign unique --x-initial unique -DFUNCTIONAL --top-module power_tb -j $threads \
      --Mdir "$work/obj" -o power_tb "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -m 5 '%Error' "$work/build.log"
    fail "gate-level build, see $work/build.log"
  fi
  echo "gate-level build: $((SECONDS - start)) s"
fi

# Simulate the runs, as many at once as there are threads
start=$SECONDS
declare -A simulation
for run in "${runs[@]}"; do
  [ -n "${given_activity[$run]:-}" ] && continue
  wait_for_thread
  (cd "$root" && timeout 900 "$binary" +test=$run +activity="$work/$run.full.vcd") > "$work/$run.sim.log" 2>&1 &
  simulation[$run]=$!
done

declare -A status
for run in "${!simulation[@]}"; do
  wait "${simulation[$run]}"
  status[$run]=$?
done

# Cut each dump at the end of its window. The bench's real variables are dropped as well, because
# OpenSTA takes an identifier that starts with # for a time stamp.
for run in "${runs[@]}"; do
  [ -n "${given_activity[$run]:-}" ] && continue
  log=$work/$run.sim.log
  last=$(grep -v -e '^- ' -e '^POWER ' -e '^ *$' "$log" | tail -n 1)
  if [ "${status[$run]}" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"
    fail "the $run run on the netlist, see $log"
  fi
  window_end=$(sed -n 's/^POWER WINDOW [0-9]* \([0-9]*\) ps$/\1/p' "$log")
  if [ -z "$window_end" ]; then
    fail "no activity window in the $run run, see $log"
  fi
  awk -v end="$window_end" '
    /^#/ { if (substr($0, 2) + 0 > end) exit }
    /^r/ { next }
    { print }
    END { print "#" end }' "$work/$run.full.vcd" > "$work/$run.vcd" || fail "cutting the $run dump"
  rm -f "$work/$run.full.vcd"
  given_activity[$run]=$work/$run.vcd
done
echo "gate-level runs: $((SECONDS - start)) s"

# Window of each dump, from its first and last time stamps
declare -A window_ns
for run in "${runs[@]}"; do
  activity=${given_activity[$run]}
  grep -q -m 1 '^\$timescale 1ps \$end' "$activity" || fail "$activity is not a dump in 1 ps units"
  first=$(grep -m 1 '^#' "$activity" | cut -c2-)
  last=$(tail -n 1 "$activity" | sed -n 's/^#//p')
  if [ -z "$first" ] || [ -z "$last" ] || [ "$last" -le "$first" ]; then
    fail "$activity holds no time window"
  fi
  window_ns[$run]=$(awk -v first="$first" -v last="$last" 'BEGIN { printf "%.1f", (last - first) / 1000.0 }')
done

# Power of each run, one single-threaded session each
start=$SECONDS
declare -A session
for run in "${runs[@]}"; do
  rm -f "$work/$run.power.txt"
  wait_for_thread
  POWER_STEP=power POWER_DB=$database POWER_SDC=$sdc POWER_SPEF=$spef POWER_VCD=${given_activity[$run]} \
    POWER_RESULT=$work/$run.power.txt \
    openroad -exit -no_init -no_splash -threads 1 "$root/scripts/power_ratios.tcl" > "$work/$run.power.log" 2>&1 &
  session[$run]=$!
done
for run in "${runs[@]}"; do
  wait "${session[$run]}"
  status[$run]=$?
done
for run in "${runs[@]}"; do
  if [ "${status[$run]}" -ne 0 ] || grep -q '^\[ERROR' "$work/$run.power.log" || ! grep -q '^annotated_pins ' "$work/$run.power.txt" 2>/dev/null; then
    tail -n 5 "$work/$run.power.log"
    fail "power of the $run run, see $work/$run.power.log"
  fi
done
echo "power analysis: $((SECONDS - start)) s"

# Table
echo
echo "Typical corner (1.20 V, 25 C), parasitics $parasitics"
for run in "${runs[@]}"; do
  echo "activity of $run: ${given_activity[$run]}, ${window_ns[$run]} ns"
done
echo
power_files=()
for run in "${runs[@]}"; do
  power_files+=("$work/$run.power.txt")
done
awk -v idle_limit="$idle_limit" -v one_trial_limit="$one_trial_limit" -v order="${runs[*]}" \
    -v idle_window="${window_ns[idle]}" '
  FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.power\.txt$/, "", run) }
  $1 == "sram" {
    if (run == "idle") {
      sram_toggles += $3 * idle_window * 1e-9
      sram_high += $4 * idle_window
      if ($5 != "vcd") sram_unannotated++
      srams++
    }
    next
  }
  $1 == "without_parasitics" {
    if (run == "workload") {
      if ($2 != "partial") listed++
      if ($2 == "unconnected" || $2 == "pad") {
        explained[$2]++
      } else if (++faults <= 10) {
        fault_names = fault_names sprintf("\n  %s (%s)", $3, $2)
      }
    }
    next
  }
  { value[run, $1] = $2 }
  END {
    failed = 0
    runs = split(order, name, " ")
    for (i = 1; i <= runs; i++) limit[name[i]] = one_trial_limit / 100.0
    limit["idle"] = idle_limit / 100.0
    full = 0
    printf "%-22s %10s %10s %10s %10s %10s %10s %10s %7s %6s %6s\n", "run", "cells mW", "seq mW", "comb mW", \
      "clock mW", "macros mW", "pads mW", "annotated", "ratio", "limit", "result"
    for (i = 1; i <= runs; i++) {
      run = name[i]
      cells = value[run, "sequential_mw"] + value[run, "combinational_mw"] + value[run, "clock_mw"]
      if (run == "workload") full = cells
      shown_limit = run == "workload" ? "-" : sprintf("%.2f", limit[run])
      annotated = value[run, "pins"] > 0 ? 100.0 * value[run, "annotated_pins"] / value[run, "pins"] : 0
      ratio = full > 0 ? cells / full : 0
      result = "PASS"
      if (annotated < 95.0 || full <= 0) result = "FAIL"
      if (run != "workload" && ratio > limit[run]) result = "FAIL"
      if (result == "FAIL") failed = 1
      printf "%-22s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %9.1f%% %7.3f %6s %6s\n", run, cells, \
        value[run, "sequential_mw"], value[run, "combinational_mw"], value[run, "clock_mw"], \
        value[run, "macro_mw"], value[run, "pad_mw"], annotated, ratio, shown_limit, result
    }
    nets = value["workload", "nets"]
    drivers = value["workload", "unannotated_drivers"]
    result = (nets > 0 && drivers <= 0.05 * nets && listed == drivers && faults == 0) ? "PASS" : "FAIL"
    if (result == "FAIL") failed = 1
    printf "\nParasitics missing on %d of %d nets: %s\n", drivers, nets, result
    printf "  %d unconnected outputs, %d pad bond nets, %d of another kind%s\n", explained["unconnected"], \
      explained["pad"], faults, fault_names
    result = (srams > 0 && sram_unannotated == 0 && sram_toggles == 0 && sram_high == 0) ? "PASS" : "FAIL"
    if (result == "FAIL") failed = 1
    printf "SRAM enables while idle: %d macros, %.0f A_MEN toggles, %.1f ns high: %s\n", srams, sram_toggles, \
      sram_high, result
    printf "power ratios: %s\n", failed ? "FAIL" : "PASS"
    exit failed
  }' "${power_files[@]}"
