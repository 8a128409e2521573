#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x.sh: four-state reset run of the top and its verdict
# ----------------------------------------------------------------------------

set -u

checks=$(cd "$(dirname "$0")" && pwd)
out=${CHECK_OUT:-}
files=${CHECK_FILES:-}

if [ -z "$out" ] || [ -z "$files" ]; then
  echo "reset_x: CHECK_OUT and CHECK_FILES must be set"
  exit 2
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "reset_x: SIMULATE names no simulator (tools/tools.mk)"
  exit 2
fi
for file in $files ${CHECK_PATCH:-}; do
  if [ ! -f "$file" ]; then
    echo "reset_x: $file not found"
    exit 2
  fi
done
mkdir -p "$out"

# ============================================================================
# Sources
# ============================================================================

# A failing case patches copies of the sources, never the sources
if [ -n "${CHECK_PATCH:-}" ]; then
  rm -rf "$out/patched"
  for file in $files; do
    mkdir -p "$out/patched/$(dirname "$file")"
    cp "$file" "$out/patched/$file"
  done
  patch_path=$(realpath "$CHECK_PATCH")
  if ! (cd "$out/patched" && patch -p1 --quiet --no-backup-if-mismatch < "$patch_path"); then
    echo "reset_x: $CHECK_PATCH does not apply"
    exit 2
  fi
  files=$(for file in $files; do echo "$out/patched/$file"; done)
fi

# A netlist needs the kit cell models
models=""
if [ -n "${CHECK_LIBS:-}" ]; then
  netlists=$(for file in $files; do case $file in *.v) echo "$file" ;; esac; done)
  if ! models=$(python3 "$checks/scan_shift_cells.py" "$out/models" $netlists); then
    echo "$models"
    exit 2
  fi
fi

printf '%s\n' $models $files "$checks/reset_x_tb.sv" > "$out/files.f"

# ============================================================================
# Run and verdict
# ============================================================================

log=$out/run.log
$SIMULATE -f "$out/files.f" --top reset_x_tb --timescale 1ns/1ps > "$log" 2>&1
status=$?
grep -h '^MISS\|^FIGURE' "$log"

if ! grep -q '^RESET_X DONE' "$log"; then
  echo "reset_x: the run did not finish (status $status), see $log"
  exit 2
fi
if grep -q '^MISS' "$log"; then
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "MISS the simulator ended with status $status, see $log"
  exit 1
fi
exit 0
