#!/usr/bin/env bash
# Clock crossing check

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: scripts/check_crossings.sh"
  echo "  times every path between clk and aclk on CHECK_DATABASE with CHECK_SPEF, once with the"
  echo "  SDC's drivers on the clock pins and once for each pair of ends of the transition band"
  echo "  environment: PROJECT_ROOT BUILD_DIR PLATFORM_DIR CHECK_DATABASE CHECK_SPEF, and optionally"
  echo "  CROSSING_TRANSITIONS (\"LOW HIGH\" in ps), CROSSING_REPORT, CROSSING_WORK, CROSSING_FAULT=1"
}

# Exit 1 when a crossing fails, 2 when the check cannot run
fail() {
  echo "check_crossings: $1"
  echo "check_crossings: FAIL"
  exit "${2:-1}"
}

# Check the inputs
case ${1:-} in
  "") ;;
  -h|--help) usage; exit 0 ;;
  *) usage; fail "unknown argument $1" 2 ;;
esac
for name in PROJECT_ROOT BUILD_DIR PLATFORM_DIR CHECK_DATABASE CHECK_SPEF; do
  [ -n "${!name:-}" ] || fail "$name is not set" 2
done
for file in "$CHECK_DATABASE" "$CHECK_SPEF" "$root/scripts/check_crossings.tcl"; do
  [ -f "$file" ] || fail "$file not found" 2
done
command -v openroad >/dev/null || fail "openroad not found" 2
work=${CROSSING_WORK:-$BUILD_DIR/crossings}
mkdir -p "$work" || fail "cannot make $work" 2
echo "check_crossings: database $CHECK_DATABASE"
echo "check_crossings: parasitics $CHECK_SPEF"
echo "check_crossings: work folder $work"
if [ "${CROSSING_FAULT:-0}" = 1 ]; then
  echo "check_crossings: fault: every case moves clk 60 ps late at its pin, beyond the 20 ps allowed"
fi

# Time each case in a session of its own, all at once
# A second read of the SDC keeps the driving cell of a clock pin from the first, so no session
# times more than one case.
cases="drivers low/low high/high low/high high/low"
threads=${CROSSING_THREADS:-2}
failed=0
begin=$(date +%s)
for case in $cases; do
  name=${case//\//_}
  rm -f "$work/$name.log" "$work/$name.rpt" "$work/$name.status"
  echo "check_crossings: case $case started"
  mkdir -p "$work/$name"
  ( BUILD_DIR=$work/$name CROSSING_CASE=$case CROSSING_REPORT=$work/$name.rpt \
      openroad -threads "$threads" -no_init -no_splash -exit "$root/scripts/check_crossings.tcl" \
      > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status" ) &
done
wait

# Accept a pass, or a failure with its table, and nothing else
for case in $cases; do
  name=${case//\//_}
  grep "^check_crossings: " "$work/$name.log" | grep -v -E "^check_crossings: (PASS|FAIL)$|fault: "
  status=$(cat "$work/$name.status" 2>/dev/null || echo none)
  last=$(grep "^check_crossings: " "$work/$name.log" | tail -1)
  rows=0
  [ -f "$work/$name.rpt" ] && rows=$(wc -l < "$work/$name.rpt")
  verdict=none
  [ "$status" = 0 ] && [ "$last" = "check_crossings: PASS" ] && verdict=pass
  [ "$status" = 1 ] && [ "$last" = "check_crossings: FAIL" ] && verdict=fail
  if [ $verdict = none ] || [ "$rows" -ne 9 ]; then
    tail -5 "$work/$name.log"
    fail "case $case could not run (exit $status, see $work/$name.log)" 2
  fi
  if [ "${CROSSING_FAULT:-0}" = 1 ] && ! grep -q "^check_crossings: fault: " "$work/$name.log"; then
    fail "case $case ran without the fault" 2
  fi
  [ $verdict = pass ] || failed=$((failed + 1))
  echo "check_crossings: case $case $verdict"
done
echo "check_crossings: every case timed in $(( $(date +%s) - begin )) s"

# Print the table of all cases
table=$work/crossings.rpt
head -1 "$work/drivers.rpt" > "$table"
for case in $cases; do
  tail -n +2 "$work/${case//\//_}.rpt" >> "$table"
done
echo
cat "$table"
echo
if [ -n "${CROSSING_REPORT:-}" ]; then
  cp "$table" "$CROSSING_REPORT" || fail "cannot write $CROSSING_REPORT" 2
fi

# Give the verdict
if [ $failed -ne 0 ]; then
  echo "check_crossings: $failed of 5 cases have a negative slack"
  echo "check_crossings: FAIL"
  exit 1
fi
echo "check_crossings: every case meets setup and hold both ways"
echo "check_crossings: PASS"
