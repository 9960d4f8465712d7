# ---------------------------------------------------------------------
# loop_trace.mk  Offset loop trace against the reference form
# ---------------------------------------------------------------------

ROOT   ?= $(CURDIR)
BUILD  ?= $(ROOT)/build
PYTHON ?= python3

LOOP_TRACE_DIR     := $(BUILD)/loop_trace
LOOP_TRACE_TB      := $(ROOT)/tests/loop_trace/lane_trace_tb.sv
LOOP_TRACE_COMPARE := $(ROOT)/tests/loop_trace/compare.py
LOOP_TRACE_MODELS  := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
LOOP_TRACE_JOBS    ?= 4
LOOP_TRACE_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(LOOP_TRACE_JOBS) --top-module lane_trace_tb
LOOP_TRACE_SOURCES := $(addprefix $(ROOT)/,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(ROOT)/rtl/lane_files.f 2>/dev/null))

# One entry per run: name, then the harness plusargs
LOOP_TRACE_RUNS := \
    "workload +case=tests/cases/lane_workload" \
    "workload_stalls +case=tests/cases/lane_workload +stall=40 +seed=3" \
    "backpressure +case=tests/cases/lane_backpressure +stall=70 +pace=30 +seed=5"

# Cases of the aligned-row revision (ALIGNED_CASES in aligned.mk). They
# write ALIGN_ROWS themselves, and lane_aligned changes it between columns.
LOOP_ALIGNED_RUNS := \
    "workload +case=$(ALIGNED_CASES)/lane_workload" \
    "workload_stalls +case=$(ALIGNED_CASES)/lane_workload +stall=40 +seed=3" \
    "backpressure +case=$(ALIGNED_CASES)/lane_backpressure +stall=70 +pace=30 +seed=5" \
    "aligned +case=$(ALIGNED_CASES)/lane_aligned +stall=20 +pace=10 +seed=1"

.PHONY: loop-trace loop-trace-fails loop-trace-aligned

# =====================================================================
# Builds
# =====================================================================
# The reference list is the lane list with the direct-form prefix sum in
# place of the delivered one. Both modules have the same name.
$(LOOP_TRACE_DIR)/reference.f: $(ROOT)/rtl/lane_files.f
	mkdir -p $(LOOP_TRACE_DIR)
	sed 's:^rtl/lane_prefix_sum.sv$$:rtl/reference/lane_prefix_sum.sv:' $< > $@
	grep -qx 'rtl/reference/lane_prefix_sum.sv' $@ || { echo "no prefix sum in $<"; rm -f $@; exit 1; }

# build_trace NAME FILE_LIST SOURCE_DIR
define build_trace
	rm -rf $(LOOP_TRACE_DIR)/$(1) && mkdir -p $(LOOP_TRACE_DIR)/$(1)
	cd $(ROOT) && verilator $(LOOP_TRACE_FLAGS) -I$(3) -Mdir $(LOOP_TRACE_DIR)/$(1) -o Vlane_trace \
	    -f $(2) $(LOOP_TRACE_MODELS) $(LOOP_TRACE_TB) > $(LOOP_TRACE_DIR)/$(1)/build.log 2>&1 \
	    || { tail -n 30 $(LOOP_TRACE_DIR)/$(1)/build.log; exit 1; }
endef

$(LOOP_TRACE_DIR)/delivered/Vlane_trace: $(ROOT)/rtl/lane_files.f $(LOOP_TRACE_SOURCES) $(LOOP_TRACE_MODELS) $(LOOP_TRACE_TB)
	$(call build_trace,delivered,$(ROOT)/rtl/lane_files.f,rtl)

$(LOOP_TRACE_DIR)/reference/Vlane_trace: $(LOOP_TRACE_DIR)/reference.f $(LOOP_TRACE_SOURCES) \
                                         $(ROOT)/rtl/reference/lane_prefix_sum.sv $(LOOP_TRACE_MODELS) $(LOOP_TRACE_TB)
	$(call build_trace,reference,$(LOOP_TRACE_DIR)/reference.f,rtl)

# The aligned-row copy is searched for modules in its own folder, so that
# a module missing from its list is not taken from rtl/ instead.
$(LOOP_TRACE_DIR)/aligned/reference.f: $(ALIGNED_SOURCES)
	mkdir -p $(@D)
	sed 's:^$(ALIGNED_RTL)/lane_prefix_sum.sv$$:$(ALIGNED_RTL)/reference/lane_prefix_sum.sv:' $(ALIGNED_LANE_FILES) > $@
	grep -qx '$(ALIGNED_RTL)/reference/lane_prefix_sum.sv' $@ || { echo "no prefix sum in $(ALIGNED_LANE_FILES)"; rm -f $@; exit 1; }

$(LOOP_TRACE_DIR)/aligned/delivered/Vlane_trace: $(ALIGNED_SOURCES) $(LOOP_TRACE_MODELS) $(LOOP_TRACE_TB)
	$(call build_trace,aligned/delivered,$(ROOT)/$(ALIGNED_LANE_FILES),$(ALIGNED_RTL))

$(LOOP_TRACE_DIR)/aligned/reference/Vlane_trace: $(LOOP_TRACE_DIR)/aligned/reference.f $(ALIGNED_SOURCES) \
                                                 $(LOOP_TRACE_MODELS) $(LOOP_TRACE_TB)
	$(call build_trace,aligned/reference,$(LOOP_TRACE_DIR)/aligned/reference.f,$(ALIGNED_RTL))

# =====================================================================
# Runs and comparison
# =====================================================================
# A run that did not reach its end leaves no trace, so a crash or a hang
# in one build cannot pass as a difference-free short trace.
# compare_traces DIR RUNS
define compare_traces
	@cd $(ROOT) && failed=0; \
	for entry in $(2); do \
	    set -- $$entry; name=$$1; shift; \
	    for build in reference delivered; do \
	        log=$(1)/$$name.$$build.log; \
	        trace=$(1)/$$name.$$build.trace; \
	        rm -f $$trace; \
	        $(1)/$$build/Vlane_trace "$$@" > $$log 2>&1; \
	        if grep -q '^DONE ' $$log && ! grep -q '^FAIL ' $$log; then \
	            sed -n 's/^TRACE //p' $$log > $$trace; \
	        else \
	            echo "$$name $$build: run did not finish"; grep -m 1 -e '^FAIL ' -e '%Error' $$log; \
	        fi; \
	    done; \
	    printf '%-18s ' $$name; \
	    $(PYTHON) $(LOOP_TRACE_COMPARE) $(1)/$$name.reference.trace \
	        $(1)/$$name.delivered.trace --min-cycles 2000 --min-words 1000 || failed=1; \
	done; \
	exit $$failed
endef

loop-trace: $(LOOP_TRACE_DIR)/delivered/Vlane_trace $(LOOP_TRACE_DIR)/reference/Vlane_trace
	$(call compare_traces,$(LOOP_TRACE_DIR),$(LOOP_TRACE_RUNS))

loop-trace-aligned: $(LOOP_TRACE_DIR)/aligned/delivered/Vlane_trace $(LOOP_TRACE_DIR)/aligned/reference/Vlane_trace \
                    $(ALIGNED_CASES_DONE)
	$(call compare_traces,$(LOOP_TRACE_DIR)/aligned,$(LOOP_ALIGNED_RUNS))

# The comparison must reject a delivered trace with one changed cycle, an
# empty trace and one cut short.
loop-trace-fails: loop-trace
	@cd $(LOOP_TRACE_DIR) && \
	awk 'NR == 1000 { $$7 = ($$7 + 1) % 17 } { print }' workload.delivered.trace > bad_changed.trace && \
	: > bad_empty.trace && \
	head -n 1500 workload.delivered.trace > bad_short.trace && \
	for bad in bad_changed bad_empty bad_short; do \
	    printf '%-18s ' $$bad; \
	    if $(PYTHON) $(LOOP_TRACE_COMPARE) workload.reference.trace $$bad.trace --min-cycles 2000 --min-words 1000; then \
	        echo "$$bad: comparison passed a bad trace"; exit 1; \
	    fi; \
	done; \
	echo "every bad trace was rejected"

# =====================================================================
# Loop timing on the signed-off layouts
# =====================================================================
LOOP_TIMING_RUNS := base aligned

.PHONY: loop-timing
loop-timing:
	@status=0; for revision in $(LOOP_TIMING_RUNS); do \
	    mkdir -p $(LOOP_TRACE_DIR)/timing; \
	    PLATFORM_DIR=$(PLATFORM_DIR) LOOP_RUN=$(BUILD)/signoff/sce_lane-$$revision \
	    LOOP_SDC=$(ROOT)/constraints/sce_lane_func.sdc LOOP_REPORT=$(LOOP_TRACE_DIR)/timing/$$revision.txt \
	    $(call timer_command,$(ROOT)/scripts/loop_timing.tcl) > $(LOOP_TRACE_DIR)/timing/$$revision.log 2>&1 || status=1; \
	    cat $(LOOP_TRACE_DIR)/timing/$$revision.txt 2>/dev/null || echo "$$revision: no report, see $(LOOP_TRACE_DIR)/timing/$$revision.log"; \
	done; exit $$status

# Each must be refused: a run folder that does not exist, and the
# base's run with a setup uncertainty of 535 ps, 500 ps more than the SDC's
.PHONY: loop-timing-fails
loop-timing-fails:
	@mkdir -p $(LOOP_TRACE_DIR)/timing
	@printf '%s\n' '# Written by mk/loop_trace.mk: planted fault' 'set_clock_uncertainty -setup 535 [all_clocks]' \
	    > $(LOOP_TRACE_DIR)/timing/late.sdc
	@PLATFORM_DIR=$(PLATFORM_DIR) LOOP_RUN=$(BUILD)/signoff/none LOOP_SDC=$(ROOT)/constraints/sce_lane_func.sdc \
	    LOOP_REPORT=$(LOOP_TRACE_DIR)/timing/missing.txt $(call timer_command,$(ROOT)/scripts/loop_timing.tcl) \
	    > $(LOOP_TRACE_DIR)/timing/missing.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^ERROR' $(LOOP_TRACE_DIR)/timing/missing.txt; then \
	    echo "rejected  missing run: $$(grep -m 1 '^ERROR' $(LOOP_TRACE_DIR)/timing/missing.txt)"; \
	else echo "missing run not refused (exit status $$status)"; exit 1; fi
	@PLATFORM_DIR=$(PLATFORM_DIR) LOOP_RUN=$(BUILD)/signoff/sce_lane-base \
	    LOOP_SDC="$(ROOT)/constraints/sce_lane_func.sdc $(LOOP_TRACE_DIR)/timing/late.sdc" \
	    LOOP_REPORT=$(LOOP_TRACE_DIR)/timing/late.txt $(call timer_command,$(ROOT)/scripts/loop_timing.tcl) \
	    > $(LOOP_TRACE_DIR)/timing/late.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^into the loop .* -[0-9.]*$$' $(LOOP_TRACE_DIR)/timing/late.txt; then \
	    echo "rejected  late clock: $$(grep -m 1 '^into the loop' $(LOOP_TRACE_DIR)/timing/late.txt)"; \
	else echo "late clock not refused (exit status $$status)"; exit 1; fi
