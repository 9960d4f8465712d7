# ---------------------------------------------------------------------
# bench.mk  Test case generation and lane testbench runs
# ---------------------------------------------------------------------

PYTHON          ?= python3
VERILATOR       ?= verilator
BENCH_JOBS      ?= 8
CLOCK_PERIOD_NS ?= 1.176

LANE_FILES  ?= rtl/lane_files.f
LANE_RUNS   := workload conflicts backpressure short_rows config reset errors odd_lengths fill_order random joins
LANE_MODELS := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
LANE_FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module sce_lane_tb -j $(BENCH_JOBS)

.PHONY: cases bench-lane bench-lane-banks6 rate-probe

# =====================================================================
# Cases
# =====================================================================

cases:
	$(PYTHON) model/gen_cases.py

# =====================================================================
# Lane testbench
# =====================================================================

# Each run passes when its last line, FIGURE and simulator lines aside,
# is BENCH PASS, which is how sign-off reads it.
define run_lane_bench
	@failed=0; \
	for run in $(LANE_RUNS); do \
	  log=$(1)/$$run.log; \
	  $(1)/obj/Vsce_lane_tb +test=$$run $(2) +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$run  $$(grep '^FIGURE ' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL  $$run  $$(grep -m 1 -e ERROR -e '%Error' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

bench-lane: $(LANE_FILES)
	@mkdir -p build/bench/lane
	$(VERILATOR) $(LANE_FLAGS) -Mdir build/bench/lane/obj \
	  -f $(LANE_FILES) $(LANE_MODELS) tb/sce_lane_tb.sv > build/bench/lane/build.log 2>&1 \
	  || (tail -n 30 build/bench/lane/build.log; exit 1)
	$(call run_lane_bench,build/bench/lane,)

# Six banks, outside sign-off, which forbids parameter overrides: a copy
# of the testbench with the override and cases generated for six banks.
bench-lane-banks6: $(LANE_FILES)
	@mkdir -p build/bench/lane_banks6
	sed 's/^  sce_lane dut (/  sce_lane #(.BANKS(6)) dut (/' tb/sce_lane_tb.sv > build/bench/lane_banks6/sce_lane_tb.sv
	grep -q 'BANKS(6)' build/bench/lane_banks6/sce_lane_tb.sv
	$(PYTHON) model/gen_cases.py --banks 6 --lane-only --out build/bench/lane_banks6/cases
	$(VERILATOR) $(LANE_FLAGS) -Mdir build/bench/lane_banks6/obj \
	  -f $(LANE_FILES) $(LANE_MODELS) build/bench/lane_banks6/sce_lane_tb.sv > build/bench/lane_banks6/build.log 2>&1 \
	  || (tail -n 30 build/bench/lane_banks6/build.log; exit 1)
	$(call run_lane_bench,build/bench/lane_banks6,+cases=build/bench/lane_banks6/cases)

# Lane rate of single row patterns on the built lane testbench, for the
# figures of runs/lane_short_spans.rst. It reports and does not judge.
rate-probe: bench-lane
	$(PYTHON) scripts/rate_probe.py
