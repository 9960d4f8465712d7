# ---------------------------------------------------------------------
# aligned.mk  Aligned-row revision (ECO): patched sources, benches,
#             synthesis estimate and the CI step
# ---------------------------------------------------------------------
# rtl/ and tb/ stay as signed off. The revision is a copy of both under
# build/aligned with the patches of eco/ applied, and its own test cases
# from model/gen_cases.py --aligned. Run from the project's root.

ALIGNED_DIR        := build/aligned
ALIGNED_RTL        := $(ALIGNED_DIR)/rtl
ALIGNED_TB         := $(ALIGNED_DIR)/tb
ALIGNED_CASES      := $(ALIGNED_DIR)/cases
ALIGNED_SYNTH      := $(ALIGNED_DIR)/synth
# The lane's flow constraints, named here because this file is read
# before the Makefile sets LANE_SDC to the same file
ALIGNED_SDC        := $(ROOT)/constraints/sce_lane_flow.sdc
ALIGNED_RTL_PATCH  := eco/aligned_rtl.patch
ALIGNED_TB_PATCH   := eco/aligned_tb.patch
ALIGNED_LANE_FILES := $(ALIGNED_RTL)/lane_files.f
ALIGNED_TOP_FILES  := $(ALIGNED_RTL)/top_files.f
ALIGNED_SOURCES    := $(ALIGNED_DIR)/sources.stamp
ALIGNED_CASES_DONE := $(ALIGNED_DIR)/cases.stamp

# The lane bench of the revision has the base's runs and one of its own.
ALIGNED_LANE_RUNS  := workload conflicts backpressure short_rows config reset errors odd_lengths \
                      fill_order random joins aligned

.PHONY: aligned-sources aligned-cases bench-lane-aligned bench-lane-aligned-base \
        bench-top-aligned bench-top-aligned-base synth-lane-aligned ci-aligned \
        signoff-ci-lane-aligned signoff-ci-top-aligned clean-aligned

# =====================================================================
# Patched copies of rtl/ and tb/, and the revision's cases
# =====================================================================
# The file lists of the copy name the copy's files, so that nothing of
# the base RTL is read by mistake.
$(ALIGNED_SOURCES): $(ALIGNED_RTL_PATCH) $(ALIGNED_TB_PATCH) $(wildcard rtl/*.sv rtl/*.f tb/*.sv tb/models/*.sv)
	rm -rf $(ALIGNED_RTL) $(ALIGNED_TB) && mkdir -p $(ALIGNED_DIR)
	cp -r rtl $(ALIGNED_RTL)
	cp -r tb $(ALIGNED_TB)
	patch -p1 --forward --no-backup-if-mismatch -s -d $(ALIGNED_RTL) < $(ALIGNED_RTL_PATCH)
	patch -p1 --forward --no-backup-if-mismatch -s -d $(ALIGNED_TB) < $(ALIGNED_TB_PATCH)
	sed -i -e 's:^rtl/:$(ALIGNED_RTL)/:' $(ALIGNED_LANE_FILES) $(ALIGNED_TOP_FILES)
	! grep -q '^rtl/' $(ALIGNED_LANE_FILES) $(ALIGNED_TOP_FILES)
	touch $@

$(ALIGNED_CASES_DONE): model/sce_model.py model/gen_cases.py
	rm -rf $(ALIGNED_CASES)
	$(PYTHON) model/gen_cases.py --aligned --out $(ALIGNED_CASES)
	touch $@

aligned-sources: $(ALIGNED_SOURCES) $(ALIGNED_CASES_DONE)

aligned-cases: $(ALIGNED_CASES_DONE)

# =====================================================================
# Lane bench
# =====================================================================
# bench.mk's flags and run loop, on the patched copy. The base cases run
# on the revision as well, with ALIGN_ROWS at its reset value of 0.
ALIGNED_LANE_FLAGS  = $(filter-out -Irtl,$(LANE_FLAGS))
ALIGNED_LANE_BENCH := build/bench/aligned_lane

$(ALIGNED_LANE_BENCH)/obj/Vsce_lane_tb: $(ALIGNED_SOURCES)
	@mkdir -p $(ALIGNED_LANE_BENCH)
	$(VERILATOR) $(ALIGNED_LANE_FLAGS) -Mdir $(ALIGNED_LANE_BENCH)/obj \
	  -f $(ALIGNED_LANE_FILES) $(LANE_MODELS) $(ALIGNED_TB)/sce_lane_tb.sv > $(ALIGNED_LANE_BENCH)/build.log 2>&1 \
	  || (tail -n 30 $(ALIGNED_LANE_BENCH)/build.log; exit 1)

bench-lane-aligned: LANE_RUNS := $(ALIGNED_LANE_RUNS)
bench-lane-aligned: $(ALIGNED_LANE_BENCH)/obj/Vsce_lane_tb $(ALIGNED_CASES_DONE)
	$(call run_lane_bench,$(ALIGNED_LANE_BENCH),+cases=$(ALIGNED_CASES))

bench-lane-aligned-base: $(ALIGNED_LANE_BENCH)/obj/Vsce_lane_tb
	@mkdir -p build/bench/aligned_lane_base/obj
	cp $(ALIGNED_LANE_BENCH)/obj/Vsce_lane_tb build/bench/aligned_lane_base/obj/
	$(call run_lane_bench,build/bench/aligned_lane_base,+cases=tests/cases)

# =====================================================================
# Top bench
# =====================================================================
# bench_top.mk's runs, models, probes and period, on the patched copy.
# The loop is bench_top.mk's, with the case folder as an argument.
ALIGNED_TOP_BENCH := build/bench/aligned_top

$(ALIGNED_TOP_BENCH)/obj/Vsce_top_tb: $(ALIGNED_SOURCES)
	rm -rf $(ALIGNED_TOP_BENCH)/obj && mkdir -p $(ALIGNED_TOP_BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -j $(BENCH_TOP_JOBS) --top-module sce_top_tb \
	    --Mdir $(ALIGNED_TOP_BENCH)/obj -o Vsce_top_tb \
	    $(BENCH_TOP_MODELS) -f $(ALIGNED_LANE_FILES) -f $(ALIGNED_TOP_FILES) \
	    $(ALIGNED_TB)/axis_checker.sv $(ALIGNED_TB)/sce_top_tb.sv $(ALIGNED_TB)/sce_top_probes.sv \
	    > $(ALIGNED_TOP_BENCH)/build.log 2>&1 || { tail -30 $(ALIGNED_TOP_BENCH)/build.log; exit 1; }

# run_top_bench LOG_DIR, EXTRA_PLUSARGS
define run_top_bench
	@mkdir -p $(1); failed=0; total_start=$$(date +%s.%N); \
	for arguments in $(BENCH_TOP_RUNS); do \
	    name=$$(echo "$$arguments" | sed -e 's/+//g' -e 's/ /,/g'); \
	    log=$(1)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(ALIGNED_TOP_BENCH)/obj/Vsce_top_tb $$arguments $(2) +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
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
endef

bench-top-aligned: $(ALIGNED_TOP_BENCH)/obj/Vsce_top_tb $(ALIGNED_CASES_DONE)
	$(call run_top_bench,$(ALIGNED_TOP_BENCH),+cases=$(ALIGNED_CASES))

bench-top-aligned-base: $(ALIGNED_TOP_BENCH)/obj/Vsce_top_tb
	$(call run_top_bench,build/bench/aligned_top_base,+cases=tests/cases)

# =====================================================================
# Synthesis of the patched lane, for the ECO's size estimate
# =====================================================================
# The base lane's synthesis command (tools.mk, synth.tcl), with the same
# constraints and macro library. The comparison with the base netlist
# counts cells and registers and lists the registers that are new.
$(ALIGNED_SYNTH)/sce_lane.v: $(ALIGNED_SOURCES) $(ALIGNED_SDC) $(SYNTH_SCRIPT)
	rm -rf $(ALIGNED_SYNTH).new && mkdir -p $(ALIGNED_SYNTH).new
	SYNTH_KEEP_MODULES='lane_align_*' $(call synth_command,sce_lane,$(ALIGNED_LANE_FILES),$(ALIGNED_SDC),$(ALIGNED_SYNTH).new,$(LANE_MACRO_LIBS)) \
	    > $(ALIGNED_SYNTH).new/synth.log 2>&1 || { tail -20 $(ALIGNED_SYNTH).new/synth.log; exit 1; }
	rm -rf $(ALIGNED_SYNTH) && mv $(ALIGNED_SYNTH).new $(ALIGNED_SYNTH)

# The base netlist is made in the recipe, because this file is read
# before the Makefile sets its name.
synth-lane-aligned: $(ALIGNED_SYNTH)/sce_lane.v
	@$(MAKE) --no-print-directory $(LANE_NETLIST)
	@echo "base:";    grep -E '^(cells|registers|area|worst slack)' $(LANE_SYNTH)/results.txt
	@echo "aligned:"; grep -E '^(cells|registers|area|worst slack)' $(ALIGNED_SYNTH)/results.txt
	$(PYTHON) eco/compare_netlists.py $(LANE_NETLIST) $(ALIGNED_SYNTH)/sce_lane.v | tee $(ALIGNED_SYNTH)/compare.txt

# =====================================================================
# Sign-off groups that need only the sources, as ci.mk runs the base's
# =====================================================================
signoff-ci-lane-aligned: aligned-sources
	signoff run signoff/sce_lane_aligned.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/aligned_ci_lane

signoff-ci-top-aligned: aligned-sources
	signoff run signoff/sce_top_aligned.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/aligned_ci_top

# =====================================================================
# CI step (one of CI_STEPS in ci.mk)
# =====================================================================
# The model tests, then both benches of the revision on its own cases and
# on the base cases, and the offset loop's trace against the reference
# form. Every part runs, and the step fails if any failed.
ci-aligned:
	@failed=""; \
	for target in test-model aligned-sources bench-lane-aligned bench-lane-aligned-base \
	              bench-top-aligned bench-top-aligned-base loop-trace-aligned; do \
	  echo "--- $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-aligned failed:$$failed"; exit 1; fi; \
	echo "ci-aligned: pass"

clean-aligned:
	rm -rf $(ALIGNED_DIR) $(ALIGNED_LANE_BENCH) build/bench/aligned_lane_base $(ALIGNED_TOP_BENCH) build/bench/aligned_top_base
