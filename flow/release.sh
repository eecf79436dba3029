#!/usr/bin/env bash
# Release build: both revisions to GDS and the views, their sign-off runs
# with --record, and their own checks (make signoff)
#
# Revision B is a timing ECO on revision A's final database, so A is built
# first. The rest runs two jobs at a time, so that the machine's memory
# never holds two of the large jobs (a detailed route of about 33 GB, a
# sign-off run of about 15 GB) at once:
#   1. revision A to GDS and the views;
#   2. revision B to GDS and the views (ECO rounds and their detailed
#      routes), beside revision A's own checks;
#   3. revision B's sign-off run, then revision A's, beside revision B's
#      own checks, under the route lock.
# Each job writes its log to build/release/; the jobs that run in the
# foreground print it too. The script fails when any job fails, and says
# which one; a job whose input failed is not started and counts as failed.
# The checkout must stay as it was when the run began: after each job the
# script compares its state (flow/checkout_guard.sh: the commit, and every
# change and untracked file but runs/signoff.csv, which the sign-off runs
# write) with the state at the start, and fails if it changed, since the
# jobs after the change would read other files than the ones before it.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/release
mkdir -p "$logs"
failed=()

stamp() { date +%T; }

# The checkout's state at the start, and its check after each job
if ! start_state=$(flow/checkout_guard.sh); then
  echo "== release: the checkout's state cannot be read; nothing runs"
  exit 1
fi
checkout_changed=0
check_checkout() {
  local state
  if ! state=$(flow/checkout_guard.sh) || [ "$state" != "$start_state" ]; then
    if [ "$checkout_changed" = 0 ]; then
      echo "== release: the checkout changed during the run, seen at $(stamp) after $1"
      failed+=(checkout)
      checkout_changed=1
    fi
  fi
}

# Run one job in the foreground, its output to the terminal and its log
job() {
  local name=$1
  shift
  echo "== release: $name at $(stamp)"
  if "$@" 2>&1 | tee "$logs/$name.log"; then
    echo "== release: $name passed at $(stamp)"
    check_checkout "$name"
    return 0
  fi
  echo "== release: $name FAILED at $(stamp), log $logs/$name.log"
  failed+=("$name")
  check_checkout "$name"
  return 1
}

# Start one job in the background, its output to its log only
background() {
  local name=$1
  shift
  echo "== release: $name in the background at $(stamp), log $logs/$name.log"
  "$@" > "$logs/$name.log" 2>&1 &
  background_pid=$!
  background_name=$name
}

# Wait for the background job and report it
finish_background() {
  if wait "$background_pid"; then
    echo "== release: $background_name passed at $(stamp)"
  else
    echo "== release: $background_name FAILED at $(stamp), log $logs/$background_name.log"
    tail -n 20 "$logs/$background_name.log"
    failed+=("$background_name")
  fi
  check_checkout "$background_name"
}

make_a() { make --no-print-directory REVISION=a "$@"; }
make_b() { make --no-print-directory REVISION=b "$@"; }

# 1. Revision A
if ! job a_build make_a build/vtx_engine/6_final.gds views; then
  echo "== release: revision A did not build; nothing else runs"
  exit 1
fi

# 2. Revision B's build beside A's own checks
background a_own_checks make_a own-checks
b_built=1
job b_build make_b build/vtx_engine_b/6_final.gds views || b_built=0
finish_background

# 3. The sign-off runs one after the other, beside B's own checks
# This step holds the route lock of the Makefile (build/.route.lock) from
# its start to its end, so that the detailed route of another build under
# build/ (a second build of either revision) never runs beside it; a route
# that holds the lock when this step is reached is waited for.
exec 9> build/.route.lock
echo "== release: waiting for the route lock at $(stamp)"
flock 9
echo "== release: route lock taken at $(stamp)"
if [ "$b_built" = 1 ]; then
  background b_own_checks make_b own-checks
  job b_signoff signoff run signoff/vtx_engine_b.toml -j 8 --record
  job a_signoff signoff run signoff/vtx_engine.toml -j 8 --record
  finish_background
else
  echo "== release: revision B did not build; its sign-off run and own checks do not start"
  failed+=(b_signoff b_own_checks)
  job a_signoff signoff run signoff/vtx_engine.toml -j 8 --record
fi

flock -u 9
exec 9>&-

if [ ${#failed[@]} -gt 0 ]; then
  echo "== release: FAILED: ${failed[*]}"
  exit 1
fi
echo "== release: both revisions built, signed off and checked at $(stamp)"
