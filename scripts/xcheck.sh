#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
work=${2:-build/simscripts/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
    echo "xcheck: FAIL: $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# Take the RTL list from the design description
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/tau_block.json) ||
    fail "cannot read designs/tau_block.json"
sources=()
for file in $files; do
    sources+=("$rtl_dir/${file#rtl/}")
done

# Add the kit's clock gate cell and SRAM model
# FUNCTIONAL selects the SRAM model's plain behavioural path. The cell models' specify blocks
# only carry zero delays and are left out.
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
for file in "${sources[@]}" "${models[@]}"; do
    [[ -f $file ]] || fail "missing input $file"
done

# Compile
mkdir -p "$work"
echo "xcheck: iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb tests/xcheck/xcheck_tb.sv $rtl_dir/... (kit models)"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
        tests/xcheck/xcheck_tb.sv "${sources[@]}" "${models[@]}" >"$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -20
    fail "iverilog failed, see $work/compile.log"
fi

# Simulate and judge by the last line
echo "xcheck: vvp -n $work/xcheck.vvp"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log" || fail "vvp failed"
if [[ $(grep -c "XCHECK" "$work/xcheck.log") -ne 1 || $(grep "XCHECK" "$work/xcheck.log") != "XCHECK PASS" ]]; then
    fail "unknown control output after reset, see $work/xcheck.log"
fi
if grep -qi "error" "$work/xcheck.log"; then
    fail "the simulation reported an error, see $work/xcheck.log"
fi
echo "xcheck: PASS"
