#!/bin/bash
# The reference and the netlist lie in in/ below the given folder, and eqcheck runs in that
# folder, because it refuses inputs in its own folder and paths through links.
set -euo pipefail

step=$1
folder=$(realpath "$2")

libs=()
for vt in LVT RVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group.lib.gz")
    done
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=(${MACRO_LIBS//@corner@/ss})

case $step in
ref)
    args=()
    for lib in "${libs[@]}"; do
        args+=(--lib "$lib")
    done
    for port in $REMOVE_PORTS; do
        args+=(--remove-port "$port")
    done
    for box in ${BLACKBOXES:-}; do
        args+=(--blackbox "$box")
    done
    ${SYNTH:-gatesyn} ref --top "$DESIGN" "${args[@]}" -y "$RTL_DIR" +libext+.v \
        --findings "$folder/in/ref.found" -o "$folder/in/ref.v" "$RTL_TOP"
    ;;
prove)
    quoted=$(printf "'%s', " "${libs[@]}")
    clocks=$(printf "'%s', " $CLOCKS)
    constants=$(echo "$CONSTANTS" | sed 's/ /, /g; s/:/: /g')
    cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {$constants}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQ_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
    cd "$folder"
    ${EQ:-eqcheck} --config job.yaml
    ;;
*)
    echo "equiv.sh: unknown step $step" >&2
    exit 2
    ;;
esac
