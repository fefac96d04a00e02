#!/usr/bin/env bash
# No control output of the slice RTL unknown from reset on
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/xcheck
mkdir -p "$work"
files="$work/xcheck.f"
log="$work/xcheck${1:+_$1}.log"

# Sources
# The package goes first, then every RTL file and the macro and clock gate
# models, so that a new RTL file needs no edit here.
{
  echo rtl/llc_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/llc_pkg.sv$'
  ls tb/models/*.sv
  echo tests/xcheck/xcheck_tb.sv
} > "$files" || { echo "xcheck: cannot list the sources"; exit 2; }
echo "xcheck: $(grep -c '^rtl/' "$files") RTL files, $(grep -c '^tb/models/' "$files") models, parameters: ${*:-none}"

# Harness parameters come as NAME=VALUE arguments.
make --no-print-directory -s -f tools/checks.mk simulation \
  SIM_FILES="$files" SIM_TOP=xcheck_tb SIM_PARAMETERS="$*" > "$log" 2>&1
status=$?

grep -E 'xcheck: ' "$log" | sed 's/^/  /'
if ! grep -qE 'xcheck: [0-9]+ unknown output samples' "$log"; then
  echo "xcheck: the simulation ended without its summary (exit $status), see $log"
  tail -5 "$log"
  exit 2
fi
if [ "$status" -ne 0 ] || ! grep -qE 'xcheck: 0 unknown output samples' "$log"; then
  echo "xcheck: failed (exit $status), see $log"
  exit 1
fi
echo "xcheck: every control output known from reset on"
