#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh : eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equivalence.sh TOP FILE_LIST NETLIST STAGES_DIR OUT_DIR CLOCK..
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
out=$(realpath -m "$5")
shift 5
clocks=$(printf '%s\n' "$@" | paste -sd, -)
threads=${TOOL_THREADS:-4}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs beside its job
rm -rf "$out"
mkdir -p "$out/in"
cp -r "$(realpath "$stages")" "$out/in/stages"

# slow-corner cells of every Vt, the register file last
mapfile -t libs < <(ls "$lib_dir"/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib* "$lib_dir"/fakeregfile_64x64.lib)
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done

# reference without the scan outputs, which only the netlist drives; a
# partition named in EQUIVALENCE_BLACKBOX stays a box, compared at its pins
mapfile -t sources < <(grep -v '^\s*#' "$file_list" | sed '/^\s*$/d')
box_words=()
for box in ${EQUIVALENCE_BLACKBOX:-}; do box_words+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out --threads "$threads" \
    -o "$out/in/ref.v" --findings "$out/in/ref.findings" "${sources[@]}"

# netlist copy with scan_out as an inner wire and without the taps
sed -e '/^\s*scan_out,$/d' \
    -e 's/^\(\s*\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^\s*TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();$/d' \
    "$netlist" > "$out/in/net.v"

lib_list=$(printf "'%s'\n" "${libs[@]}" | paste -sd, -)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
eqcheck --config job.yaml
