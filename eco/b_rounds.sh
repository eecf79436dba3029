#!/bin/bash
# Revision B: repeat ECO rounds until the repair is met or a round gains nothing
#
# usage: eco/b_rounds.sh BUILD ROUNDS
#
# Round 1 is the ECO, its detailed route and its repair (5_4_repair.odb).
# Each later round k is the round ECO on the last repaired database, its
# detailed route and its repair (5_7_repair<k>.odb). After each repair the
# status stage (eco/b_round_status.tcl) writes what is still missed on the
# extracted wires. Then:
#   - met: that database goes on to the row fill as 5_8_closed.odb;
#   - short, and the round before it gained nothing: stop, naming the
#     endpoints;
#   - short, with rounds left: the next round runs;
#   - short after round ROUNDS: that round's repair has already stopped,
#     naming the endpoints (its hold swaps run with HOLD_FINAL set).
# A round gains when it leaves fewer pins over their transition limit, or
# the same number with less negative slack in all (setup and hold summed,
# by more than 0.05 ps), and neither figure grows.
# Each stage is a make target with its own stamp, so a stage runs only when
# its inputs' content changed. B_ROUNDS_MAKE names the make command
# (default 'make'); the check of this script (tests/b_rounds_test.sh) gives
# a stand-in.

set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD ROUNDS" >&2
  exit 2
fi
build=$1
rounds=$2
make_cmd=${B_ROUNDS_MAKE:-make}
case $rounds in
  ''|*[!0-9]*) echo "FAIL  rounds '$rounds' is no number" >&2; exit 2 ;;
esac
if [ "$rounds" -lt 2 ]; then
  echo "FAIL  at least two rounds, not $rounds" >&2
  exit 2
fi

# One figure of a status file; a missing or unparsed figure stops the run
figure() {
  local file=$1 key=$2 value
  value=$(awk -v key="$key" '$1 == key { print $2; found = 1 } END { if (!found) exit 1 }' "$file") || {
    echo "FAIL  $file has no '$key' line" >&2
    exit 1
  }
  if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL  $file: '$key' is '$value', no number" >&2
    exit 1
  fi
  echo "$value"
}

# Check a status file whole: every figure present, met agreeing with them
check_status() {
  local file=$1 key
  [ -s "$file" ] || { echo "FAIL  no status file $file" >&2; exit 1; }
  for key in setup_worst setup_endpoints setup_tns hold_worst hold_endpoints hold_tns transition_pins met; do
    figure "$file" "$key" > /dev/null
  done
  local met shorts
  met=$(figure "$file" met)
  shorts=$(grep -c '^short: ' "$file" || true)
  if [ "$met" = 1 ] && [ "$shorts" -ne 0 ]; then
    echo "FAIL  $file says met with $shorts shortfalls" >&2
    exit 1
  fi
  if [ "$met" != 1 ] && [ "$shorts" -eq 0 ]; then
    echo "FAIL  $file says short with no shortfall named" >&2
    exit 1
  fi
  if [ "$met" = 1 ] && [ "$(figure "$file" transition_pins)" != 0 ]; then
    echo "FAIL  $file says met with pins over their transition limit" >&2
    exit 1
  fi
}

summary() {
  local file=$1
  printf 'setup %s ps (%s endpoints, %s ps in all), hold %s ps (%s endpoints, %s ps in all), %s transition pins' \
    "$(figure "$file" setup_worst)" "$(figure "$file" setup_endpoints)" "$(figure "$file" setup_tns)" \
    "$(figure "$file" hold_worst)" "$(figure "$file" hold_endpoints)" "$(figure "$file" hold_tns)" \
    "$(figure "$file" transition_pins)"
}

# Whether the round that wrote file 'now' gained over the one that wrote 'before'
gained() {
  local before=$1 now=$2
  awk -v pins_before="$(figure "$before" transition_pins)" -v pins_now="$(figure "$now" transition_pins)" \
      -v tns_before="$(awk -v a="$(figure "$before" setup_tns)" -v b="$(figure "$before" hold_tns)" 'BEGIN { print a + b }')" \
      -v tns_now="$(awk -v a="$(figure "$now" setup_tns)" -v b="$(figure "$now" hold_tns)" 'BEGIN { print a + b }')" \
      'BEGIN {
         if (pins_now > pins_before || tns_now < tns_before) exit 1
         if (pins_now < pins_before || tns_now > tns_before + 0.05) exit 0
         exit 1
       }'
}

# Hand a met database on to the row fill, keeping its date when unchanged
close_with() {
  local name=$1
  if cmp -s "$build/$name.odb" "$build/5_8_closed.odb"; then
    echo "rounds: $name is met and is already 5_8_closed.odb"
  else
    cp "$build/$name.odb" "$build/5_8_closed.odb"
    echo "rounds: $name is met and goes on as 5_8_closed.odb"
  fi
}

fail_short() {
  local file=$1 reason=$2
  echo "FAIL  $reason: $(summary "$file")"
  sed -n 's/^short: /FAIL    /p' "$file"
  exit 1
}

previous=""
current=5_4_repair
$make_cmd "$build/$current.status"
for ((round = 2; round <= rounds; round++)); do
  check_status "$build/$current.status"
  echo "rounds: after $current: $(summary "$build/$current.status")"
  if [ "$(figure "$build/$current.status" met)" = 1 ]; then
    close_with "$current"
    exit 0
  fi
  if [ -n "$previous" ] && ! gained "$build/$previous.status" "$build/$current.status"; then
    fail_short "$build/$current.status" "round $((round - 1)) gained nothing over round $((round - 2))"
  fi
  echo "rounds: round $round of at most $rounds at $(date +%T)"
  previous=$current
  current=5_7_repair$round
  $make_cmd "$build/$current.odb" "$build/$current.status"
done
check_status "$build/$current.status"
echo "rounds: after $current: $(summary "$build/$current.status")"
if [ "$(figure "$build/$current.status" met)" = 1 ]; then
  close_with "$current"
  exit 0
fi
fail_short "$build/$current.status" "still short after $rounds rounds"
