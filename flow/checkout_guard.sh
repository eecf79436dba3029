#!/usr/bin/env bash
# Digest of a checkout's state, so that a long run can tell whether its
# checkout changed while it ran (flow/release.sh)
#
# Usage: flow/checkout_guard.sh [DIR]
# Prints one SHA-256 over the commit, the status of every file that git
# sees (untracked ones too), the content of every change against the
# commit and of every untracked file. runs/signoff.csv is left out, since
# the release run's sign-off runs write it. Fails when DIR is not a git
# checkout.
set -euo pipefail
cd "${1:-.}"
git rev-parse --is-inside-work-tree > /dev/null
exclude=':(exclude)runs/signoff.csv'
{
  git rev-parse HEAD
  git status --porcelain=v1 --untracked-files=all -- . "$exclude"
  git diff HEAD --binary -- . "$exclude"
  git ls-files --others --exclude-standard -z -- . "$exclude" | xargs -0 -r sha256sum
} | sha256sum | cut -d' ' -f1
