#!/usr/bin/env bash
# Fault demonstrations of the own checks

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/dfu/final.v
database=$root/build/dfu/final.odb
design=$root/design.json
endpoints=$root/build/dfu/6_speed_worst.tsv
timing=$root/build/signoff-full/timing/func
spef=$root/build/signoff-full/parasitics/SS.spef
work=$root/build/ownchecks/faults

usage() {
  echo "usage: scripts/own_check_faults.sh [--netlist FILE] [--database FILE] [--design FILE]"
  echo "         [--endpoints FILE] [--timing DIR] [--spef FILE]"
  echo "  runs each own check on a bad input and passes only if each fails as it should"
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift ;;
    --database) database=$2; shift ;;
    --design) design=$2; shift ;;
    --endpoints) endpoints=$2; shift ;;
    --timing) timing=$2; shift ;;
    --spef) spef=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "own_check_faults: unknown argument $1"; echo "own_check_faults: FAIL"; exit 2 ;;
  esac
  shift
done
rm -rf "$work"
mkdir -p "$work"
missed=0

# Expect exit status 1 and a final FAIL line, since status 2 means the check could not run
expect_failure() {
  local name=$1
  local log=$work/$2.log
  shift 2
  echo "own_check_faults: $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v "ORD-0039" "$log" | tail -1)
  if [ $status -eq 1 ] && [[ $last == *FAIL ]]; then
    grep -i "fault:" "$log" | sed "s/^/own_check_faults:   /"
    grep -v "ORD-0039" "$log" | tail -2 | head -1 | sed "s/^/own_check_faults:   /"
    echo "own_check_faults: $name failed as expected"
  else
    tail -5 "$log" | sed "s/^/own_check_faults:   /"
    echo "own_check_faults: $name did not fail as expected (exit $status, see $log)"
    missed=$((missed + 1))
  fi
}

expect_failure "scan shift, one link cut" scan_shift \
  "$root/scripts/scan_shift_sim.sh" --fault --work "$work/scan_shift" "$netlist"
expect_failure "reset X, one reset removed" reset_x \
  "$root/scripts/reset_x_sim.sh" --fault --design "$design" --work "$work/reset_x"
expect_failure "Vt count, RVT swapped to SLVT" vt_count \
  openroad -python -no_splash -exit "$root/scripts/vt_count.py" --fault --report "$work/vt_count.rpt" "$database"
expect_failure "M7 reservation, wire on a reserved track" m7_reservation \
  openroad -python -no_splash -exit "$root/scripts/check_m7_reservation.py" --fault \
  --report "$work/m7_reservation.rpt" "$database"
expect_failure "slack comparison, one slack shifted by 3 ps" compare_slack \
  python3 "$root/scripts/compare_slack.py" --fault "$endpoints" "$timing"
expect_failure "hold buffers, bound one below the count" hold_buffers \
  env PROJECT_ROOT="$root" BUILD_DIR="${BUILD_DIR:-$root/build/dfu}" \
  PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}" CHECK_DATABASE="$database" \
  HOLD_BUFFER_FAULT=1 HOLD_BUFFER_REPORT="$work/hold_buffers.rpt" \
  openroad -no_init -no_splash -exit "$root/scripts/count_hold_buffers.tcl"
expect_failure "clock crossings, clk 60 ps late at its pin" crossings \
  env PROJECT_ROOT="$root" BUILD_DIR="$work/crossings" \
  PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}" CHECK_DATABASE="$database" CHECK_SPEF="$spef" \
  CROSSING_FAULT=1 CROSSING_WORK="$work/crossings" CROSSING_REPORT="$work/crossings.rpt" \
  "$root/scripts/check_crossings.sh"

if [ $missed -ne 0 ]; then
  echo "own_check_faults: $missed of 7 checks did not fail on their bad input"
  echo "own_check_faults: FAIL"
  exit 1
fi
echo "own_check_faults: all 7 checks failed on their bad input"
echo "own_check_faults: PASS"
