#!/bin/bash
# Clock insertion on a renamed spare flop
# Usage: tests/spares/renamed_flop_insertion.sh [WORK]
# Runs from the project root on a signed-off build: the tile's final netlist and sign-off parasitics.
set -uo pipefail
work=${1:-build/own_checks/renamed_flop_insertion}

fail() {
    echo "renamed_flop_insertion: FAIL: $*"
    exit 1
}

for path in build/tau_tile/final.v build/signoff/tau_tile/parasitics/slow_1p08V_125C.spef; do
    [ -f "$path" ] || fail "missing $path"
done
rm -rf "$work"
mkdir -p "$work/parasitics"

# Rename the first spare flop in copies of the netlist and parasitics
echo "renamed_flop_insertion: renaming spare_0_flop to extra_flop in $work"
grep -q "spare_0_flop" build/tau_tile/final.v || fail "no spare_0_flop in build/tau_tile/final.v"
sed 's/\bspare_0_flop\b/extra_flop/g' build/tau_tile/final.v > "$work/tau_tile.v"
for file in build/signoff/tau_tile/parasitics/*.spef; do
    sed 's/\bspare_0_flop\b/extra_flop/g' "$file" > "$work/parasitics/$(basename "$file")"
done

# Expect a pass on the build and a failure at the renamed flop
run() {
    LEVEL=tau_tile CORNER=slow TILE_NETLIST=$1 TILE_SPEF=$2 BLOCK_SPEF=build/signoff/tau_block/parasitics \
        CLOCK_OUT=$work/$3 sta -no_init -no_splash -exit scripts/clock_insertion.tcl > "$work/$3.log" 2>&1
}
run build/tau_tile/final.v build/signoff/tau_tile/parasitics as_built || fail "the check fails on the build, see $work/as_built.log"
grep -q "PASS" "$work/as_built.log" || fail "no verdict on the build, see $work/as_built.log"
echo "renamed_flop_insertion: as built: $(grep 'spare flops left out' "$work/as_built.log")"
if run "$work/tau_tile.v" "$work/parasitics" renamed; then
    fail "the check passes with extra_flop unclocked, see $work/renamed.log"
fi
grep -q "FAIL: no clock arrival at extra_flop/CLK" "$work/renamed.log" || fail "the check failed for another reason, see $work/renamed.log"
echo "renamed_flop_insertion: renamed: $(grep FAIL "$work/renamed.log" | head -1)"
echo "renamed_flop_insertion: PASS: clock_insertion.tcl leaves out spare flops and fails on extra_flop unclocked"
