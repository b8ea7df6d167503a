#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_check_faults.sh    Hand-off checks run on damaged views
# ----------------------------------------------------------------------------

# Each case damages one view and passes only if its check fails with the
# expected message.

set -uo pipefail

: "${PNR:?the layout tool command must be given in PNR}"
: "${PYTHON_EXE:?the Python with the klayout module must be given in PYTHON_EXE}"

handoff=${HANDOFF_DIR:-build/handoff}
work=$handoff/work/faults
mkdir -p "$work"
caught=0
missed=0

# expect_failure NAME PATTERN LOG STATUS: the check ended with STATUS and
# wrote LOG, which must hold PATTERN
expect_failure() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -eq 0 ]; then
    echo "MISSED $name: the check passed on a damaged view ($log)"
    missed=$((missed + 1))
  elif grep -q -E "$pattern" "$log"; then
    echo "CAUGHT $name: $(grep -m1 -E "$pattern" "$log")"
    caught=$((caught + 1))
  else
    echo "MISSED $name: the check failed without the expected message ($log)"
    tail -3 "$log"
    missed=$((missed + 1))
  fi
}

lef_check() {
  $PYTHON_EXE scripts/handoff_lef_check.py --def "$handoff/demod.def" "$@"
}

# ============================================================================
# LEF abstract
# ============================================================================

# One pin 5 nm off, one met2 obstruction dropped, and the tracks over the
# west SRAM columns listed as clear from edge to edge
awk '
  /^  PIN adc_i\[0\]$/ { pin = 1 }
  pin && /^ *RECT / && !moved { $2 = sprintf("%.3f", $2 + 0.005); $0 = "        " $0; moved = 1 }
  /LAYER met2 ;/ && obs { met2 = 1; print; next }
  met2 && /^ *RECT / && !dropped { dropped = 1; next }
  /^  OBS$/ { obs = 1 }
  { print }
' "$handoff/demod.lef" > "$work/demod.lef"
sed -e 's/^\(  20  *205  .*  \)0\.000-12\.600 .*$/\10.000-1716.320/' "$handoff/demod_reserved_tracks.txt" > "$work/tracks.txt"

lef_check --lef "$work/demod.lef" --gds "$handoff/demod.gds" --tracks "$work/tracks.txt" > "$work/lef.log" 2>&1
status=$?
expect_failure "LEF pin moved" "FAIL pin adc_i\[0\]: shapes" "$work/lef.log" $status
expect_failure "LEF obstruction dropped" "FAIL met2: block metal outside" "$work/lef.log" $status
expect_failure "track listed clear over an SRAM" "FAIL reserved tracks: [0-9]+ block shapes inside" "$work/lef.log" $status

# GDS whose top cell has another name
$PYTHON_EXE - "$handoff/demod.gds" "$work/renamed.gds" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "demod_top"
layout.write(sys.argv[2])
EOF
lef_check --lef "$handoff/demod.lef" --gds "$work/renamed.gds" --tracks "$handoff/demod_reserved_tracks.txt" > "$work/gds.log" 2>&1
expect_failure "GDS top cell renamed" "FAIL GDS top cells" "$work/gds.log" $?

# GDS with the label of one pin 10 um off its shape
$PYTHON_EXE - "$handoff/demod.gds" "$work/label.gds" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string == "adc_i[0]":
            shape.text = shape.text.moved(0, 10000)
layout.write(sys.argv[2])
EOF
lef_check --lef "$handoff/demod.lef" --gds "$work/label.gds" --tracks "$handoff/demod_reserved_tracks.txt" > "$work/label.log" 2>&1
expect_failure "GDS label moved" "FAIL pin adc_i\\[0\\]: GDS label" "$work/label.log" $?

# ============================================================================
# Liberty models
# ============================================================================

liberty_check() {
  python3 scripts/handoff_liberty_check.py --sdc "$handoff/work/func_view.sdc" --netlist "$handoff/demod.v" --work "$work" "$@"
}

# The slow model checked as the fast one
liberty_check --liberty "$handoff/demod_func_ss_100C_1v60.lib" --corner ff_n40C_1v95 > "$work/liberty_corner.log" 2>&1
expect_failure "slow model taken for the fast corner" "FAIL demod_func_ss_100C_1v60.lib" "$work/liberty_corner.log" $?

# Clock-to-output of one port 50 ps late in every table
python3 - "$handoff/demod_func_tt_025C_1v80.lib" "$work/demod_func_tt_late_output.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("out_valid")')
end = text.index("    pin(", start + 1)
def later(match):
    values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 0.05:g}", match.group(2))
    return match.group(1) + values
block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", later, text[start:end])
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
EOF
liberty_check --liberty "$work/demod_func_tt_late_output.lib" --corner tt_025C_1v80 > "$work/liberty_output.log" 2>&1
expect_failure "clock-to-output 50 ps late" "FAIL out_valid clk_core clock-to-output" "$work/liberty_output.log" $?

# Largest insertion delay of clk_adc 30 ps short
python3 - "$handoff/demod_func_ff_n40C_1v95.lib" "$work/demod_func_ff_short_tree.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("clk_adc")')
group = text.index("timing_type : max_clock_tree_path", start)
end = text.index("}", text.index("cell_fall", group))
def earlier(match):
    return re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) - 0.03:g}", match.group(0))
block = re.sub(r'values\("[^;]*', earlier, text[group:end])
open(sys.argv[2], "w").write(text[:group] + block + text[end:])
EOF
liberty_check --liberty "$work/demod_func_ff_short_tree.lib" --corner ff_n40C_1v95 > "$work/liberty_tree.log" 2>&1
expect_failure "clk_adc insertion 30 ps short" "FAIL clk_adc rise insertion late" "$work/liberty_tree.log" $?

# ============================================================================
# SDC views
# ============================================================================

sdc_check() {
  STA="${STA:-sta -no_splash -exit}" python3 scripts/handoff_sdc_check.py --netlist "$handoff/demod.v" --work "$work" "$@"
}

# The mode SDC itself, which still sources the sign-off helper
views=${HANDOFF_VIEWS:-handoff}
cp constraints/func.sdc "$work/func_sourced.sdc"
sdc_check --view "$work/func_sourced.sdc" --signed "$handoff/work/func_ss_100C_1v60.signed.sdc" --corner ss_100C_1v60 > "$work/sdc_sourced.log" 2>&1
expect_failure "SDC view that sources the helper" "FAIL .*func_sourced.sdc sources " "$work/sdc_sourced.log" $?

# The typical view, whose reference pins are those of its own corner, taken
# for the slow one
cp "$views/demod_func_tt_025C_1v80.sdc" "$work/func_typical_as_slow.sdc"
sdc_check --view "$work/func_typical_as_slow.sdc" --signed "$handoff/work/func_ss_100C_1v60.signed.sdc" --corner ss_100C_1v60 > "$work/sdc_corner.log" 2>&1
expect_failure "typical SDC view taken for the slow corner" "FAIL func_typical_as_slow.sdc: [0-9]+ port budgets .* [0-9]+ differences" "$work/sdc_corner.log" $?

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
