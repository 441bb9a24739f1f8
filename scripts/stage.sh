#!/usr/bin/env bash
# =============================================================================
# stage.sh    Run a build stage unless its inputs' content is unchanged
# =============================================================================
#
# usage: [STAGE_LOG=FILE] scripts/stage.sh TARGET INPUT... -- COMMAND...
#
# A checkout laid anew has new file dates, so make's date test would redo
# every stage. The stage records a hash of its inputs' content and of its
# command beside the target, and is skipped while both are the same.
set -euo pipefail

target=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command for $target" >&2
  exit 2
fi
shift

digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
stamp="$target.inputs"

if [ -f "$target" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  touch "$target"
  echo "stage.sh: $target is up to date"
  exit 0
fi

rm -f "$stamp"
if [ -n "${STAGE_LOG:-}" ]; then
  mkdir -p "$(dirname "$STAGE_LOG")"
  "$@" 2>&1 | tee "$STAGE_LOG"
else
  "$@"
fi
if [ ! -f "$target" ]; then
  echo "stage.sh: $target was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
