#!/bin/sh
# ==========================================================================
# equiv.sh    eqcheck job that proves a netlist against the RTL
# ==========================================================================
#
# Usage: tools/equiv.sh REFERENCE_DIR NETLIST STAGES_DIR WORK_DIR
# Exit: eqcheck's own code; only 0 is a pass.

set -u

# Any fault of the setup is no answer (exit 5), never a difference.
setup_fault() {
    echo "equiv.sh: $1" >&2
    exit 5
}

reference_dir=$1
netlist=$2
stages_dir=$3
work_dir=$4

if [ -z "${EQUIV_LIBS:-}" ] || [ -z "${EQUIV_PADS:-}" ]; then
    setup_fault "EQUIV_LIBS and EQUIV_PADS must be set"
fi

for input in "$reference_dir/hualpen_tsc.v" "$reference_dir/hualpen_tsc.v.boxes" "$netlist" "$EQUIV_PADS"; do
    [ -s "$input" ] || setup_fault "missing input $input"
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
mkdir -p "$work_dir" || setup_fault "cannot make $work_dir"
work_dir=$(cd -P "$work_dir" && pwd) || setup_fault "cannot enter $work_dir"
rm -rf "$work_dir/inputs" "$work_dir/report.json"
mkdir -p "$work_dir/inputs" || setup_fault "cannot make $work_dir/inputs"
cp "$reference_dir/hualpen_tsc.v" "$work_dir/inputs/reference.v" || setup_fault "cannot copy the reference"
cp "$reference_dir/hualpen_tsc.v.boxes" "$work_dir/inputs/reference.v.boxes" || setup_fault "cannot copy the boxes"
cp "$netlist" "$work_dir/inputs/netlist.v" || setup_fault "cannot copy $netlist"
cp "$EQUIV_PADS" "$work_dir/inputs/pads.v" || setup_fault "cannot copy $EQUIV_PADS"

# EQUIV_WRAPPER names a file whose module EQUIV_TOP holds the chip, so that a
# proof can leave out single bits of a bus
top=hualpen_tsc
wrapper=""
if [ -n "${EQUIV_WRAPPER:-}" ]; then
    [ -n "${EQUIV_TOP:-}" ] || setup_fault "EQUIV_WRAPPER needs EQUIV_TOP"
    [ -s "$EQUIV_WRAPPER" ] || setup_fault "missing input $EQUIV_WRAPPER"
    cp "$EQUIV_WRAPPER" "$work_dir/inputs/wrapper.v" || setup_fault "cannot copy $EQUIV_WRAPPER"
    top=$EQUIV_TOP
    wrapper=", 'inputs/wrapper.v'"
fi

libraries=""
for library in $EQUIV_LIBS; do
    cp "$library" "$work_dir/inputs/" || setup_fault "cannot copy $library"
    libraries="$libraries${libraries:+, }inputs/$(basename "$library")"
done

hints=""
if [ -d "$stages_dir" ]; then
    cp -r "$stages_dir" "$work_dir/inputs/stages" || setup_fault "cannot copy $stages_dir"
    hints="hints: ['inputs/stages']"
fi

# Job
# Scan and test mode are held off, so the pads that double as scan outputs
# carry their functional values and are compared. EQUIV_CONSTANTS frees
# test mode for a wrapper that leaves out the chain tails. The pads take their logic
# from equiv_pads.v, so the held pins reach the core. Two clocks and the
# clock mux need control_rule off, which leaves glitches and crossings to
# the sign-off.
constants="{scan_en: 0, test_mode: 0}"
if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    constants=$EQUIV_CONSTANTS
fi
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes', 'inputs/pads.v'$wrapper]
  - ['inputs/netlist.v', 'inputs/reference.v.boxes', 'inputs/pads.v'$wrapper]
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
three_state: logic
clock: [clk, tck]
constants: $constants
control_rule: off
$hints
budget_wall_s: ${EQUIV_WALL_S:-1800}
threads: ${EQUIV_THREADS:-2}
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work_dir" || setup_fault "cannot enter $work_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv.sh: eqcheck exit $status in $work_dir"
exit $status
