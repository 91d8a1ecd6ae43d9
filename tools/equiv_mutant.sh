#!/bin/bash
# proves a mutant of the RTL equal to the frozen RTL with eqcheck: the mutant is synthesized and compared with
# the reference of the frozen sources, both after the resets
set -euo pipefail

mutant=$1
mkdir -p "$EQUIV_MUTANT_DIR/$mutant"
work=$(realpath "$EQUIV_MUTANT_DIR/$mutant")
rm -rf "$work/src" "$work/synth" "$work/in" "$work/report.json" "$work/equiv.log" "$work/verdict"
mkdir -p "$work/in"

python3 scripts/apply_mutant.py "$mutant" "$work/src"

libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done

# the whole design, or one module of it with its parameters as the design sets them
top=${EQUIV_MUTANT_UNIT:-$DESIGN_TOP}
parameters=${EQUIV_MUTANT_PARAMETERS:-$DESIGN_PARAMETERS}
options=()
for parameter in $parameters; do
  options+=(-G "$parameter")
done
if [ "$top" = "$DESIGN_TOP" ]; then
  clocks="['sclk', 'hclk']"
  resets="{sresetn: 0, hresetn: 0}"
  constants="constants: {scan_en: 0, test_mode: 0}"
else
  clocks="['clk']"
  resets="{reset_n: 0}"
  constants=""
fi

# reference of the frozen RTL
$SYNTH_TOOL ref --top "$top" "${libs[@]}" "${options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
  $RTL_FILES > "$work/ref.log" 2>&1

# netlist of the mutant, with the project's synthesis script
mutant_files=$(for file in $RTL_FILES; do printf '%s ' "$work/src/$file"; done)
SYNTH_DIR="$work/synth" RTL_FILES="$mutant_files" DESIGN_TOP="$top" DESIGN_PARAMETERS="$parameters" \
  $SYNTH_TOOL tools/synth.tcl > "$work/synth.log" 2>&1
cp "$work/synth/synth.v" "$work/in/net.v"
cp -r "$work/synth/hints" "$work/in/hints"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

liberty=$(for lib in $SLOW_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
reset: $resets
reset_cycles: 2
control_rule: off
unset_registers: ${EQUIV_MUTANT_UNSET:-fixed}
$constants
hints: ['in/hints']
clock_gates: as_enables
threads: $THREADS
budget_wall_s: $EQUIV_MUTANT_WALL_S
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
status=0
$EQUIV_TOOL --config job.yaml > run.log 2>&1 || status=$?
case $status in
  0) verdict="proved equivalent" ;;
  1) verdict="not equivalent" ;;
  2) verdict="no answer" ;;
  *) verdict="not run (exit $status)" ;;
esac
echo "mutant $mutant: $verdict" | tee verdict
grep -m 3 -E 'Verdict|REJECTED|difference' run.log || true
exit $status
