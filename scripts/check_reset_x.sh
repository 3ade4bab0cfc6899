#!/usr/bin/env bash
# ==============================================================
# check_reset_x.sh    four-state outputs after both resets
# ==============================================================

set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

# Without a netlist the RTL is simulated, from CHECK_RTL_ROOT when a
# patched copy is given
netlist=${1:-}
rtl_root=${CHECK_RTL_ROOT:-$root}
kit_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
expected_samples=1350

fail() {
    echo "reset_x: FAIL $*"
    exit 1
}

# --------------------------------------------------------------
# File list
# --------------------------------------------------------------

if [ -n "$netlist" ]; then
    kind=netlist
else
    kind=rtl
fi
work=build/checks/reset_x/$kind
rm -rf "$work"
mkdir -p "$work"
list=$work/files.f

if [ "$kind" = rtl ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/rtl.txt" \
        || fail "design.json lists no files"
    while read -r file; do
        echo "$rtl_root/$file"
    done < "$work/rtl.txt" > "$list"
    ls sim/models/*.sv >> "$list"
else
    [ -s "$netlist" ] || fail "no netlist at $netlist"

    # The kit models its cells in RVT only. The other flavours have the
    # same function, so their names are mapped onto the RVT models in a
    # copy of the netlist. Taps, fill and decap cells have no model and no
    # connection, and are left out.
    sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' \
        -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$/d' "$netlist" > "$work/wae.v"
    echo "$work/wae.v" > "$list"
    for group in AO INVBUF OA SEQ SIMPLE; do
        model=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
        [ -n "$model" ] || fail "no kit model of the $group cells in $kit_models"
        echo "$model" >> "$list"
    done

    # The clock gate's model comes from the kit here
    ls sim/models/*.sv | grep -v ICGx1_ASAP7_75t_R >> "$list"
fi
echo "tests/reset_x/wae_reset_x_tb.sv" >> "$list"

while read -r file; do
    [ -s "$file" ] || fail "missing source $file"
done < "$list"

# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------

status=0
make --no-print-directory -f tools/reset_x.mk reset-x-sim \
    RESET_X_KIND="$kind" RESET_X_FILES="$list" RESET_X_LOG="$work/sim.log" || status=$?

grep "^reset_x:" "$work/sim.log" || true

# A run that ended early or printed no summary fails as well
if [ "$status" -ne 0 ]; then
    grep -v "^reset_x:" "$work/sim.log" | tail -n 20 || true
    fail "$kind simulation exited with $status"
fi
grep -q "^reset_x: $expected_samples output samples over 50 cycles, 0 outputs unknown$" "$work/sim.log" \
    || fail "$kind simulation did not report $expected_samples known output samples"
grep -q "^reset_x: PASS$" "$work/sim.log" || fail "$kind simulation gave no pass"

echo "reset_x: $kind passed"
