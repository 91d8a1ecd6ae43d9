#!/bin/bash
# proves a netlist of the flow equal to the RTL with eqcheck; scan is held off and its outputs are left out
set -euo pipefail

netlist=$(realpath "$1")
root=$(pwd)
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
options=()
for module in $BLACKBOXES; do
  options+=(--blackbox "$module")
done
for parameter in $DESIGN_PARAMETERS; do
  options+=(-G "$parameter")
done

# reference without the scan outputs, which the RTL ties low
$SYNTH_TOOL ref --top "$DESIGN_TOP" "${libs[@]}" "${options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# the netlist without the scan outputs
NETLIST="$netlist" STRIPPED="$work/in/net.v" \
  $PNR_TOOL -no_init -no_splash -exit tools/equiv_netlist.tcl

cp -r "$(realpath "$SYNTH_DIR")/hints" "$work/in/hints"

# an x of the RTL (an index past an array's end, an undriven net) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

liberty=$(for lib in $SLOW_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['sclk', 'hclk']
reset: {sresetn: 0, hresetn: 0}
reset_cycles: 2
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
clock_gates: as_enables
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
status=0
$EQUIV_TOOL --config job.yaml || status=$?
case $status in
  0) echo "equiv: $1 equals the RTL" ;;
  1) echo "equiv: $1 differs from the RTL" ;;
  2) echo "equiv: no answer for $1 within the budget" ;;
  *) echo "equiv: the proof of $1 did not run (exit $status)" ;;
esac
exit $status
