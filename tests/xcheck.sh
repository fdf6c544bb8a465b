#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
simulator=${FOUR_STATE_SIM:?"FOUR_STATE_SIM must name the four-state simulator command, see tools/tools.mk"}

work=$(mktemp -d "${TMPDIR:-/tmp}/xcheck.XXXXXX")
trap 'rm -rf "$work"' EXIT

# SOURCES names a patched copy of the sources, such as build/eco/src
sources=${SOURCES:-.}
test -r "$sources/tb/eqc_xcheck_tb.sv" || { echo "xcheck: cannot run: $sources/tb/eqc_xcheck_tb.sv is missing"; exit 1; }

# packages first, then the design, the memory and clock gate models and the bench
ls "$sources"/rtl/*_pkg.sv > "$work/files.f"
ls "$sources"/rtl/*.sv | grep -v '_pkg\.sv$' >> "$work/files.f"
ls "$sources"/rtl/models/*.sv >> "$work/files.f"
echo "$sources/tb/eqc_xcheck_tb.sv" >> "$work/files.f"

# XCHECK_PLUSARGS, such as +period_ns=0.908, go to the bench as they are
status=0
$simulator -f "$work/files.f" --top eqc_xcheck_tb ${XCHECK_PLUSARGS:-} > "$work/xcheck.log" 2>&1 || status=$?
cat "$work/xcheck.log"

# a bench that reports its clk period gives it in the verdict
period=$(sed -n 's/^clk period \([0-9][0-9]*\) ps.*/\1/p' "$work/xcheck.log" | head -n 1)
at=""
test -z "$period" || at=" at clk period $period ps"

verdict=$(grep -v '^[[:space:]]*$' "$work/xcheck.log" | grep -v 'warning' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  echo "xcheck failed$at (exit status $status)"
  exit 1
fi
echo "xcheck passed$at"
