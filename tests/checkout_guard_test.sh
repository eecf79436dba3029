#!/bin/bash
# Check of the release run's checkout guard (flow/checkout_guard.sh)
#
# In a scratch git repository, the guard's digest must stay the same while
# nothing changes or only runs/signoff.csv changes, and must change when a
# tracked file is edited, a file is added, a commit is made or the
# checkout moves to another commit. It must fail outside a git checkout.
set -uo pipefail
guard=$(realpath "${CHECKOUT_GUARD:-flow/checkout_guard.sh}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local what=$1 before=$2 after=$3 want=$4
  local got=changed
  [ "$before" = "$after" ] && got=same
  if [ "$got" = "$want" ]; then
    echo "pass  $what: digest $want"
  else
    echo "FAIL  $what: digest should be $want"
    failures=$((failures + 1))
  fi
}

cd "$work"
git init -q repo && cd repo
git config user.email check@localhost && git config user.name check
mkdir -p runs flow
echo "a" > flow/stage.tcl
echo "figure,value" > runs/signoff.csv
git add . && git commit -qm first
first=$(git rev-parse HEAD)

d0=$("$guard") || { echo "FAIL  the guard failed in a clean checkout"; exit 1; }
d1=$("$guard")
expect "nothing changed" "$d0" "$d1" same
echo "figure,other" > runs/signoff.csv
d2=$("$guard")
expect "runs/signoff.csv written" "$d0" "$d2" same
echo "b" > flow/stage.tcl
d3=$("$guard")
expect "tracked file edited" "$d0" "$d3" changed
echo "c" > flow/stage.tcl
d4=$("$guard")
expect "tracked file edited again" "$d3" "$d4" changed
git checkout -q -- flow/stage.tcl
echo "new" > flow/new.sh
d5=$("$guard")
expect "untracked file added" "$d0" "$d5" changed
echo "newer" > flow/new.sh
d6=$("$guard")
expect "untracked file edited" "$d5" "$d6" changed
git add flow/new.sh && git commit -qm second
d7=$("$guard")
expect "commit made" "$d5" "$d7" changed
git checkout -q "$first"
d8=$("$guard")
expect "back at the first commit" "$d0" "$d8" same

if (cd "$work" && "$guard" > /dev/null 2>&1); then
  echo "FAIL  the guard gave a digest outside a git checkout"
  failures=$((failures + 1))
else
  echo "pass  the guard fails outside a git checkout"
fi

if [ "$failures" -gt 0 ]; then
  echo "checkout guard: $failures failures"
  exit 1
fi
echo "checkout guard: all cases pass"
