#!/bin/bash
# Check of revision B's round driver (eco/b_rounds.sh) on written statuses
#
# Each case in tests/cases/b_rounds/ holds the status files that the rounds
# would write. A stand-in for make "builds" a database by naming it and a
# status by copying the case's file, and fails where the case has none, as
# a last round's repair does when it stops short. The driver must close on
# the right database, stop when a round gains nothing or the rounds run
# out, and refuse a status file that lacks a figure, holds an unparsed one,
# or contradicts itself.

set -uo pipefail
cases=tests/cases/b_rounds
# The driver under test; the bad check gives one that ignores the statuses
driver=${B_ROUNDS_DRIVER:-eco/b_rounds.sh}

if [ "${1:-}" = --stub ]; then
  case_dir=$2
  shift 2
  for target in "$@"; do
    name=$(basename "$target")
    case $name in
      *.status)
        [ -f "$case_dir/$name" ] || { echo "stand-in: $name stops short"; exit 1; }
        cp "$case_dir/$name" "$target" ;;
      *.odb)
        status=${name%.odb}.status
        [ -f "$case_dir/$status" ] || { echo "stand-in: ${name%.odb} stops short"; exit 1; }
        echo "${name%.odb}" > "$target" ;;
      *) echo "stand-in: unknown target $target"; exit 1 ;;
    esac
  done
  exit 0
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# run CASE ROUNDS EXPECTED_EXIT EXPECTED_CLOSED_OR_MESSAGE
run() {
  local name=$1 rounds=$2 want_exit=$3 want=$4
  local build=$work/$name.$rounds
  mkdir -p "$build"
  echo 5_4_repair > "$build/5_4_repair.odb"
  B_ROUNDS_MAKE="$0 --stub $cases/$name" "$driver" "$build" "$rounds" > "$build/out.txt" 2>&1
  local got=$?
  if [ "$want_exit" = 0 ]; then
    if [ $got -ne 0 ]; then
      echo "FAIL  $name: exit $got, expected 0"; sed 's/^/      /' "$build/out.txt"; failures=$((failures + 1)); return
    fi
    if [ "$(cat "$build/5_8_closed.odb" 2>/dev/null)" != "$want" ]; then
      echo "FAIL  $name: closed on '$(cat "$build/5_8_closed.odb" 2>/dev/null)', expected $want"; failures=$((failures + 1)); return
    fi
  else
    if [ $got -eq 0 ]; then
      echo "FAIL  $name: passed, expected a stop"; sed 's/^/      /' "$build/out.txt"; failures=$((failures + 1)); return
    fi
    if ! grep -qF -- "$want" "$build/out.txt"; then
      echo "FAIL  $name: no '$want' in its output"; sed 's/^/      /' "$build/out.txt"; failures=$((failures + 1)); return
    fi
    if [ -e "$build/5_8_closed.odb" ]; then
      echo "FAIL  $name: stopped but left 5_8_closed.odb"; failures=$((failures + 1)); return
    fi
  fi
  echo "pass  $name"
}

[ -d "$cases" ] || { echo "FAIL  no case folder $cases"; exit 1; }
run met_first 3 0 5_4_repair
run met_second 3 0 5_7_repair2
run no_gain 3 1 "round 2 gained nothing over round 1"
run still_short 2 1 "still short after 2 rounds"
run last_round_stops 3 1 "stand-in: 5_7_repair3 stops short"
run missing_figure 3 1 "has no 'hold_tns' line"
run unparsed 3 1 "'setup_tns' is '-12.4ps', no number"
run met_with_short 3 1 "says met with 1 shortfalls"
run short_unnamed 3 1 "says short with no shortfall named"
run met_first 1 1 "at least two rounds"
if [ $failures -ne 0 ]; then
  echo "FAIL  $failures of the round driver's cases"
  exit 1
fi
echo "PASS  the round driver's cases"
