# ---------------------------------------------------------------------
# bench_top.mk  Builds and runs the top testbench
# ---------------------------------------------------------------------

ROOT  ?= $(CURDIR)
BUILD ?= $(ROOT)/build

BENCH_TOP_DIR    := $(BUILD)/bench/top
BENCH_TOP_BINARY := $(BENCH_TOP_DIR)/obj/Vsce_top_tb
BENCH_TOP_LISTS  := $(ROOT)/rtl/lane_files.f $(ROOT)/rtl/top_files.f
BENCH_TOP_TB     := $(ROOT)/tb/axis_checker.sv $(ROOT)/tb/sce_top_tb.sv
BENCH_TOP_PERIOD := 1.176
BENCH_TOP_JOBS   ?= 8

# Monitors bound into sce_top. They read its internal nets, which the
# sign-off bench may not, so sign-off builds the testbench without them.
BENCH_TOP_PROBES := $(ROOT)/tb/sce_top_probes.sv

# Behavioural models of the two kit cells in the RTL. Sign-off brings its
# own, so they stay out of the design's file lists.
BENCH_TOP_MODELS ?= $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

# Sign-off's twelve runs in its order, and reset_drain, which relies on
# the probes and stays out of sign-off's list
BENCH_TOP_RUNS := \
    "+test=workload" \
    "+test=backpressure +seed=1" \
    "+test=backpressure +seed=2" \
    "+test=config_after_last" \
    "+test=core_reset" \
    "+test=reset_drain" \
    "+test=noc_reset" \
    "+test=malformed" \
    "+test=unaligned_rows" \
    "+test=config" \
    "+test=dispatch_rate" \
    "+test=config_wait" \
    "+test=noc_reset +noc_period_ns=4"

BENCH_TOP_SOURCES = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(BENCH_TOP_LISTS) 2>/dev/null)

# =====================================================================
# Build
# =====================================================================
$(BENCH_TOP_BINARY): $(BENCH_TOP_LISTS) $(wildcard $(addprefix $(ROOT)/,$(BENCH_TOP_SOURCES))) $(BENCH_TOP_TB) $(BENCH_TOP_PROBES) $(BENCH_TOP_MODELS)
	rm -rf $(BENCH_TOP_DIR)/obj && mkdir -p $(BENCH_TOP_DIR)
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -j $(BENCH_TOP_JOBS) --top-module sce_top_tb \
	    --Mdir $(BENCH_TOP_DIR)/obj -o Vsce_top_tb \
	    $(BENCH_TOP_MODELS) -f rtl/lane_files.f -f rtl/top_files.f $(BENCH_TOP_TB) $(BENCH_TOP_PROBES) \
	    > $(BENCH_TOP_DIR)/build.log 2>&1 || { tail -30 $(BENCH_TOP_DIR)/build.log; exit 1; }

# =====================================================================
# Runs
# =====================================================================
# A run passes when its last line, simulator and FIGURE lines aside, is
# BENCH PASS and nothing failed on the way, as sign-off judges it.
.PHONY: bench-top
bench-top: $(BENCH_TOP_BINARY)
	@cd $(ROOT) && failed=0; total_start=$$(date +%s.%N); \
	for arguments in $(BENCH_TOP_RUNS); do \
	    name=$$(echo "$$arguments" | sed -e 's/+//g' -e 's/ /,/g'); \
	    log=$(BENCH_TOP_DIR)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_TOP_BINARY) $$arguments +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'readmem file not found' $$log; then \
	        result=PASS; \
	    else \
	        result=FAIL; failed=1; \
	    fi; \
	    printf '%-32s %s %6s s\n' "$$name" "$$result" "$$seconds"; \
	    grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	printf 'total %.1f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	exit $$failed

.PHONY: clean-bench-top
clean-bench-top:
	rm -rf $(BENCH_TOP_DIR)
