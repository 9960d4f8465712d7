# ---------------------------------------------------------------------
# signoff.mk  Both revisions, every level, from the sources to sign-off
# ---------------------------------------------------------------------

.PHONY: signoff signoff-base signoff-lane signoff-top own-signoff-base own-signoff-aligned

# The base's lane and top layouts come first: the base's sign-off reads
# them, and the aligned revision is an ECO on them. The top is made by a
# make of its own, which sees the lane's views once they exist (make
# picks the lane's views or the abstract when it starts). The base's
# top sign-off then runs beside the aligned lane's ECO and sign-off, and
# the aligned top's sign-off after both, because two top sign-off runs
# need more memory than this machine's 47 GB (one was killed by the
# kernel when they ran together). The project's scripts read the
# netlists and extractions of each revision's sign-off runs, so that
# both judge the same parasitics. The equivalence checker then proves
# the aligned lane's ECO netlist and both tops, the offset loop is timed
# on both signed lanes, and the hand-off views come last. Every part
# runs; the target fails if any part failed.
BASE_LAYOUTS_HELD    := -o gds-lane -o views-lane -o gds-top
ALIGNED_LAYOUTS_HELD := -o eco-lane -o gds-lane-aligned -o views-lane-aligned -o eco-top -o gds-top-aligned

signoff:
	$(MAKE) --no-print-directory gds-lane views-lane
	$(MAKE) --no-print-directory gds-top
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane $(BASE_LAYOUTS_HELD) || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-top signoff-lane-aligned $(BASE_LAYOUTS_HELD) -o signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top-aligned $(BASE_LAYOUTS_HELD) -o signoff-lane-aligned || status=1; \
	$(MAKE) --no-print-directory own-signoff-base || status=1; \
	$(MAKE) --no-print-directory own-signoff-aligned || status=1; \
	$(MAKE) --no-print-directory equiv-lane-aligned $(ALIGNED_LAYOUTS_HELD) || status=1; \
	$(MAKE) --no-print-directory equiv-top $(BASE_LAYOUTS_HELD) || status=1; \
	$(MAKE) --no-print-directory equiv-top-aligned $(ALIGNED_LAYOUTS_HELD) || status=1; \
	$(MAKE) --no-print-directory loop-timing || status=1; \
	$(MAKE) --no-print-directory handoff $(BASE_LAYOUTS_HELD) $(ALIGNED_LAYOUTS_HELD) || status=1; \
	echo "make signoff: exit status $$status"; exit $$status

# SIGNOFF_RECORD=--record renews runs/signoff.csv with the runs' figures
SIGNOFF_RECORD ?=

# The lane first: the top reads its views, and the top's run needs the
# lane's passing report on the same GDS and RTL. The top's targets run
# in a make of their own, which sees the lane's views once they exist
# (make picks the lane's views or the abstract when it starts).
signoff-base: signoff-top

signoff-lane: gds-lane views-lane
	signoff run signoff/sce_lane.toml -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sce_lane-base

signoff-top: signoff-lane
	$(MAKE) --no-print-directory gds-top
	signoff run signoff/sce_top.toml -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sce_top-base

# =====================================================================
# The project's scripts on each revision
# =====================================================================
own-signoff-base:
	$(MAKE) --no-print-directory own-signoff OWN_SIGNOFF=$(BUILD)/own_signoff \
	    LANE_SIGNOFF_RUN=$(BUILD)/signoff/sce_lane-base TOP_SIGNOFF_RUN=$(BUILD)/signoff/sce_top-base

# The aligned revision's chains, lane LEF and start layouts, the
# four-state check on its patched RTL, and the top's DEF against the
# base's, since its ECO changed no cell
own-signoff-aligned:
	$(MAKE) --no-print-directory own-signoff OWN_SIGNOFF=$(BUILD)/aligned/own_signoff \
	    LANE_SIGNOFF_RUN=$(BUILD)/signoff/sce_lane-aligned TOP_SIGNOFF_RUN=$(BUILD)/signoff/sce_top-aligned \
	    CHECK_LANE_CHAINS=$(BUILD)/aligned/sce_lane/final/scan_chains.txt \
	    CHECK_TOP_CHAINS=$(BUILD)/aligned/sce_top/final/scan_chains.txt \
	    CHECK_LANE_LEF=$(BUILD)/aligned/sce_lane/views/sce_lane.lef \
	    CHECK_LANE_LIB=$(BUILD)/aligned/sce_lane/views/sce_lane_slow.lib \
	    CHECK_START_LANE_DEF=$(BUILD)/sce_lane/final/sce_lane.def \
	    CHECK_START_TOP_DEF=$(BUILD)/sce_top/final/sce_top.def \
	    CHECK_UNCHANGED_START=$(BUILD)/sce_top/final/sce_top.def \
	    CHECK_UNCHANGED_FINAL=$(BUILD)/aligned/sce_top/final/sce_top.def \
	    OWN_SIGNOFF_EXTRA=xcheck-aligned

# =====================================================================
# Run records
# =====================================================================
# The verdict, check lines and main items of the four sign-off runs, for
# runs/; EXCERPT_TITLE says which build and commit they come from.
EXCERPT_TITLE ?= build folder $(BUILD)
EXCERPT_RUNS  := sce_lane-base sce_top-base sce_lane-aligned sce_top-aligned

.PHONY: signoff-excerpts
signoff-excerpts:
	for name in $(EXCERPT_RUNS); do \
	    record=$(ROOT)/runs/$$(echo $$name | sed 's/-base$$//; s/-aligned$$/_aligned/')_signoff.txt; \
	    $(PYTHON) $(ROOT)/scripts/signoff_excerpt.py $(BUILD)/signoff/$$name/report.json \
	        --title "$(EXCERPT_TITLE)" > $$record || exit 1; \
	done
