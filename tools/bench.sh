#!/bin/bash
# Builds a testbench with the simulator's two-state compiler and runs it:
#   tools/bench.sh FOLDER 'BUILD COMMAND' BENCH ARGUMENTS...
# The build command writes FOLDER/obj/bench; its log is FOLDER/build.log and the run's is
# FOLDER/run.log. The exit status is the bench's. A failed build leaves FOLDER/build.failed, so
# that a check expecting the bench to fail never counts a failed build as that failure.
#
# The compiler does not give the same binary twice from the same sources (sizes differ by tens of
# megabytes), and one build of the BIST time-out bench on the final netlists crashed with a
# segmentation fault 13 s into every run of it, where three other builds of the same files passed
# (README.rst, Poppy). A bench that ends on SIGSEGV or SIGBUS is therefore built once more and run
# again; the crash is printed with the digest of the binary, the first log is kept as
# run.crashed.log, and a second crash is the bench's result.
set -u

folder=$1
build=$2
shift 2

build_bench() {
    rm -rf "$folder/obj"
    if ! bash -c "$build" > "$folder/build.log" 2>&1; then
        tail "$folder/build.log"
        touch "$folder/build.failed"
        echo "bench: the build in $folder failed"
        exit 1
    fi
}

run_bench() {
    status=0
    "$folder/obj/bench" "$@" > "$folder/run.log" 2>&1 || status=$?
}

rm -f "$folder/build.failed" "$folder/run.crashed.log"
build_bench
run_bench "$@"
case $status in
135 | 139)
    echo "bench: the bench in $folder ended on signal $((status - 128)) (binary md5" \
        "$(md5sum < "$folder/obj/bench" | cut -d' ' -f1)); built once more and run again"
    mv "$folder/run.log" "$folder/run.crashed.log"
    build_bench
    run_bench "$@"
    case $status in
    135 | 139) echo "bench: the second build crashed too, on signal $((status - 128))" ;;
    esac
    ;;
esac
exit $status
