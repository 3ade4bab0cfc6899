#!/usr/bin/env bash
# ==============================================================
# check_scan_shift.sh    shift simulation through every scan chain
# ==============================================================

set -euo pipefail

cd "$(dirname "$0")/.."

# A layout (DEF) or a netlist with stitched chains
design=${1:?usage: scripts/check_scan_shift.sh DESIGN}
kit_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
openroad_command=${CHECK_OPENROAD:-openroad -no_init -no_splash -exit -threads 2}
work=build/checks/scan_shift
expected_bits=256

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"
[ -s "$design" ] || fail "no design at $design"
case "$design" in
    *.def) netlist=$work/layout.v ;;
    *)     netlist=$design ;;
esac

# --------------------------------------------------------------
# Chains from the netlist
# --------------------------------------------------------------

status=0
SCAN_DESIGN="$design" SCAN_NETLIST="$netlist" SCAN_HEADER="$work/wae_scan_chains.svh" \
    $openroad_command tests/scan_shift/wae_scan_trace.tcl > "$work/trace.log" 2>&1 || status=$?
grep "^scan_shift:" "$work/trace.log" || true
if [ "$status" -ne 0 ]; then
    grep -v "^scan_shift:\|INFO \|ORD-2011" "$work/trace.log" | tail -n 10 || true
    fail "the chain trace exited with $status"
fi
[ -s "$work/wae_scan_chains.svh" ] || fail "the chain trace wrote no chain header"
[ -s "$netlist" ] || fail "no netlist at $netlist"

# --------------------------------------------------------------
# File list
# --------------------------------------------------------------

# The kit models its cells in RVT only. The other flavours have the same
# function, so their names are mapped onto the RVT models in a copy. Taps,
# fill and decap cells have no model and no connection, and are left out.
sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' \
    -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$/d' "$netlist" > "$work/wae.v"
list=$work/files.f
echo "$work/wae.v" > "$list"
for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
    [ -n "$model" ] || fail "no kit model of the $group cells in $kit_models"
    echo "$model" >> "$list"
done
ls sim/models/*.sv | grep -v ICGx1_ASAP7_75t_R >> "$list"
echo "tests/scan_shift/wae_scan_shift_tb.sv" >> "$list"

while read -r file; do
    [ -s "$file" ] || fail "missing source $file"
done < "$list"

# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------

status=0
make --no-print-directory -f tools/scan_shift.mk scan-shift-sim \
    SCAN_SHIFT_FILES="$list" SCAN_SHIFT_INC="$work" SCAN_SHIFT_LOG="$work/sim.log" || status=$?

grep "^scan_shift:" "$work/sim.log" | grep -v "bits wrong$" || true
if [ "$status" -ne 0 ]; then
    grep -v "^scan_shift:" "$work/sim.log" | tail -n 10 || true
    fail "the shift simulation exited with $status"
fi
grep -q "^scan_shift: $expected_bits bits compared over 16 chains, 0 wrong$" "$work/sim.log" \
    || fail "the shift simulation did not report $expected_bits good bits"
grep -q "^scan_shift: PASS$" "$work/sim.log" || fail "the shift simulation gave no pass"

echo "scan_shift: every chain shifts as traced"
