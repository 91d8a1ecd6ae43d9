#!/bin/bash
# proves a netlist of the flow equal to an earlier one with eqcheck, register by register, scan included
# unless EQUIV_HOLD holds it off
set -euo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# EQUIV_HOLD ("scan_en=0 test_mode=0") holds those inputs and leaves the scan outputs out of both
# netlists, so that a netlist with scan chains can be compared with one that has none. The chains'
# links between sclk and hclk registers then read as crossings that only one netlist has, and eqcheck
# gives no answer under its pulse rule, so the rule is off, as in the proof against the RTL.
constants=""
if [ -n "${EQUIV_HOLD:-}" ]; then
  for side in golden candidate; do
    NETLIST="${!side}" STRIPPED="$work/in/$side.v" \
      $PNR_TOOL -no_init -no_splash -exit tools/equiv_netlist.tcl
  done
  holds=()
  for hold in $EQUIV_HOLD; do
    holds+=("${hold%%=*}: ${hold#*=}")
  done
  constants="constants: {$(printf '%s, ' "${holds[@]}" | sed 's/, $//')}
control_rule: off"
else
  cp "$golden" "$work/in/golden.v"
  cp "$candidate" "$work/in/candidate.v"
fi

liberty=$(for lib in $SLOW_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)

# both netlists keep every register by name, so they are paired one to one in strict mode, and antenna
# diodes and fill, which have no function, are left out
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
registers: paired
clock: ['sclk', 'hclk']
ignored_cells: ['sg13g2_antennanp', 'sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_fill_4', 'sg13g2_fill_8']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'equiv.log'
$constants
JOB

cd "$work"
status=0
$EQUIV_TOOL --config job.yaml || status=$?
case $status in
  0) echo "equiv_netlists: $2 equals $1" ;;
  1) echo "equiv_netlists: $2 differs from $1" ;;
  *) echo "equiv_netlists: no answer for $2 (exit $status)" ;;
esac
exit $status
