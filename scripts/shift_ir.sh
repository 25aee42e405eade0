#!/usr/bin/env bash
set -euo pipefail

script_name=shift_ir
export FLOW_BLOCK=${FLOW_BLOCK:-orc}
build=${FLOW_BUILD:-build/$FLOW_BLOCK}
export FLOW_BUILD=$build
work=$build/shift_ir
stage=${IR_STAGE:-3_place}
export IR_STAGE=$stage
periods=40
source scripts/netlist_sim.sh
export TMPDIR=/tmp

require_tools openroad yosys verilator python3 timeout
require_files scripts/early_ir.tcl scripts/scan_shift.sh
mkdir -p $work

# SHIFT ACTIVITY
# The grid script analyses the placed database, so the shift runs on its netlist.
SCAN_STAGE=$stage SCAN_ACTIVITY_FILE=$work/shift.vcd SCAN_ACTIVITY_PERIODS=$periods scripts/scan_shift.sh \
  || fail "no shift activity"
window=($(sed -n 's/^RESULT activity_window_ns \([0-9.]\+\) \([0-9.]\+\)$/\1 \2/p' $build/scan_shift/shift_activity.log))
[[ ${#window[@]} == 2 ]] || fail "no activity window in $build/scan_shift/shift_activity.log"
python3 scripts/vcd_windows.py $work/shift.vcd --window $work/window.vcd ${window[0]} ${window[1]} \
  > $work/windows.log || fail "no activity window, see $work/windows.log"
python3 scripts/vcd_windows.py $work/shift.vcd --phases 4 --period 10 --window $work/group ${window[0]} ${window[1]} \
  >> $work/windows.log || fail "no group activity, see $work/windows.log"
rm -f $work/shift.vcd

# POWER AND DROP
report=$build/reports/shift_ir.rpt
rm -f $report
SHIFT_SCOPE=scan_shift_tb/dut SHIFT_WINDOW_VCD=$work/window.vcd SHIFT_GROUP_VCD=$work/group \
  openroad -no_init -no_splash -exit scripts/shift_ir.tcl > $work/shift_ir.log 2>&1 \
  || fail "the shift IR analysis failed, see $work/shift_ir.log"
require_files $report
cat $report
rm -f $work/window.vcd $work/group.?
drop=$(sed -n 's/^shift_ir_drop_pct \([0-9.]\+\)$/\1/p' $report)
[[ -n $drop ]] || fail "no drop in $report"
echo "FIGURE shift_ir_drop_pct $drop"
python3 -c "import sys; sys.exit(float(sys.argv[1]) > 3.0)" $drop || fail "shift drop $drop% is above 3%"
