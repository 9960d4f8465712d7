# ---------------------------------------------------------------------
# signoff.mk  Every level from the sources to GDS and sign-off
# ---------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top

# The lane first: the top reads its views, and the top's run needs the
# lane's passing report on the same GDS and RTL.
signoff: signoff-lane signoff-top own-signoff views-top

signoff-lane: gds-lane views-lane
	signoff run signoff/sce_lane.toml -j 8 --out build/signoff/sce_lane-base

signoff-top: signoff-lane gds-top
	signoff run signoff/sce_top.toml -j 8 --out build/signoff/sce_top-base
