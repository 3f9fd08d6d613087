#!/bin/bash
# The two syntheses lie in in/ below the given folder, and eqcheck runs in that folder, because it
# refuses inputs in its own folder and paths through links. The registers are paired by name, so
# a register that only one netlist has must be cut out of both beforehand.
set -euo pipefail

folder=$(realpath "$1")

libs=()
for vt in LVT RVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group.lib.gz")
    done
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for lib in ${MACRO_LIBS//@corner@/ss}; do
    libs+=("$(realpath "$lib")")
done

quoted=$(printf "'%s', " "${libs[@]}")
clocks=$(printf "'%s', " $CLOCKS)
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${quoted%, }]
registers: paired
clock: [${clocks%, }]
max_reported_differences: 10000
threads: ${THREADS:-4}
budget_wall_s: ${EQ_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
status=0
${EQ:-eqcheck} --config job.yaml || status=$?

# exit 0 is no difference and 1 a list of them, anything else gave no answer
if [ "$status" -gt 1 ]; then
    echo "eco_diff: eqcheck ended with exit code $status, so the difference is unknown" >&2
    exit 1
fi

python3 - <<'LIST'
import json
import sys

comparison = json.load(open("report.json"))["comparison"]
if comparison["differences_truncated"]:
    sys.exit("eco_diff: the list of differences is cut short")
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("eco_diff: not every point was compared")
points = set()
for difference in comparison["differences"]:
    golden, candidate = difference["golden"], difference["candidate"]
    if golden != candidate:
        sys.exit(f"eco_diff: {golden} is paired with {candidate}")
    points.add(candidate)
with open("points.txt", "w") as out:
    for point in sorted(points):
        out.write(point + "\n")
print(f"eco_diff: {len(points)} points differ, of {comparison['compare_points_compared']} compared")
LIST
