# Builds and runs a testbench with the two-state compiler, building once more after a crash of the
# binary (bench.sh): $(call SIM_BENCH,folder,file list,top,bench arguments)
BENCH_SH ?= tools/bench.sh
SIM_BENCH = $(BENCH_SH) $(1) '$(call SIM_BUILD,$(2),$(3),$(1)/obj)' $(4)

# The crash rule seen at work on stand-in benches: one that crashes at its first run only must pass
# on its second build, and one that crashes at every run must fail with the crash's status.
BENCH_FAULT := build/bench_fault

.PHONY: bench-crash-fault
bench-crash-fault:
	rm -rf $(BENCH_FAULT) && mkdir -p $(BENCH_FAULT)/once $(BENCH_FAULT)/always
	printf '%s\n' '#!/bin/bash' 'if [ -e $(BENCH_FAULT)/once.ran ]; then echo BENCH PASS; exit 0; fi' \
	    'touch $(BENCH_FAULT)/once.ran' 'kill -SEGV $$$$' > $(BENCH_FAULT)/crash_once
	printf '%s\n' '#!/bin/bash' 'kill -SEGV $$$$' > $(BENCH_FAULT)/crash_always
	status=0; $(BENCH_SH) $(BENCH_FAULT)/once \
	    'mkdir -p $(BENCH_FAULT)/once/obj && cp $(BENCH_FAULT)/crash_once $(BENCH_FAULT)/once/obj/bench && chmod +x $(BENCH_FAULT)/once/obj/bench' \
	    || status=$$?; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(BENCH_FAULT)/once/run.log && test -e $(BENCH_FAULT)/once/run.crashed.log \
	    || { echo "bench-crash-fault: a bench that crashed once was not built again and passed (status $$status)"; exit 1; }
	status=0; $(BENCH_SH) $(BENCH_FAULT)/always \
	    'mkdir -p $(BENCH_FAULT)/always/obj && cp $(BENCH_FAULT)/crash_always $(BENCH_FAULT)/always/obj/bench && chmod +x $(BENCH_FAULT)/always/obj/bench' \
	    || status=$$?; \
	test $$status -eq 139 || { echo "bench-crash-fault: a bench that always crashes ended with status $$status"; exit 1; }
	echo "bench-crash-fault: a bench crashing once was built again and passed; one crashing twice failed"
