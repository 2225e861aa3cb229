#!/bin/bash
# Commit of the checkout for the first line of a generated report
# A run sets CARPO_RUN_COMMIT at its start and every report it writes keeps
# that value, because the reports it has already written would otherwise make
# the tree look changed.
set -u
if [ -n "${CARPO_RUN_COMMIT:-}" ]; then
    echo "$CARPO_RUN_COMMIT"
    exit 0
fi
cd "$(dirname "$0")/.."
commit=$(git rev-parse --short HEAD 2> /dev/null) || commit=unknown
if [ -n "$(git status --porcelain --untracked-files=no 2> /dev/null)" ]; then
    commit="$commit with uncommitted changes"
fi
echo "$commit"
