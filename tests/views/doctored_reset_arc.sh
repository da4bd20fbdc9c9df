#!/bin/bash
# Doctored reset arc in the tile's view
# Copies the tile's views, makes the recovery of rst_n at slow 0.2 ns shorter than the layout's, and
# expects scripts/compare_views.tcl to fail on the copy. Run from the project's root after make signoff.
set -euo pipefail

views=${TILE_VIEWS:-build/tau_tile/abstract}
work=${WORK:-build/own_checks/doctored_reset_arc}
if [ ! -f "$views/tau_tile_slow.lib" ]; then
    echo "doctored_reset_arc: FAIL: no $views/tau_tile_slow.lib"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp -r "$views" "$work/views"

# Shorten the recovery of rst_n
python3 - "$work/views/tau_tile_slow.lib" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("rst_n")')
arc = text.index("timing_type : setup_rising;", pin)
start = text.index('values("', arc) + len('values("')
end = text.index('"', start)
value = float(text[start:end])
text = text[:start] + "%.5f" % (value - 0.2) + text[end:]
open(path, "w").write(text)
print("doctored_reset_arc: rst_n recovery at slow %.5f -> %.5f ns" % (value, value - 0.2))
PYTHON

# Expect the comparison to fail at the doctored arc
echo "doctored_reset_arc: comparing the doctored views with the tile's layout"
if LEVEL=tau_tile CORNERS=slow COVER_TIMING=none VIEWS="$work/views" VIEW_OUT="$work/figures" THREADS=${THREADS:-2} \
        sta -no_init -no_splash -exit scripts/compare_views.tcl > "$work/compare_views.log" 2>&1; then
    echo "doctored_reset_arc: FAIL: compare_views passed the doctored views, see $work/compare_views.log"
    exit 1
fi
if ! grep -q "FAIL: func slow: setup optimistic by 0.2000 ns at rst_n rise" "$work/compare_views.log"; then
    echo "doctored_reset_arc: FAIL: compare_views failed, but not at the doctored arc, see $work/compare_views.log"
    exit 1
fi
grep "rst_n recovery" "$work/compare_views.log" | sed 's/^/doctored_reset_arc: /'
echo "doctored_reset_arc: PASS: compare_views fails on the doctored recovery of rst_n"
