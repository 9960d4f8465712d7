# ---------------------------------------------------------------------
# signoff.mk  Every level from the sources to GDS and sign-off
# ---------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top

# The lane first: the top reads its views, and the top's run needs the
# lane's passing report on the same GDS and RTL. The top's targets run
# in a make of their own, which sees the lane's views once they exist
# (make picks the lane's views or the abstract when it starts).
# The project's own scripts then read the netlists and extractions of
# the two sign-off runs, so that both judge the same parasitics.
signoff: signoff-top
	$(MAKE) --no-print-directory own-signoff \
	    LANE_SIGNOFF_RUN=$(BUILD)/signoff/sce_lane-base TOP_SIGNOFF_RUN=$(BUILD)/signoff/sce_top-base
	$(MAKE) --no-print-directory views-top

# SIGNOFF_RECORD=--record renews runs/signoff.csv with the runs' figures
SIGNOFF_RECORD ?=

signoff-lane: gds-lane views-lane
	signoff run signoff/sce_lane.toml -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sce_lane-base

signoff-top: signoff-lane
	$(MAKE) --no-print-directory gds-top
	signoff run signoff/sce_top.toml -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sce_top-base
