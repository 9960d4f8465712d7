# ---------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------------

CI_STEPS := ci-flow test-model floorplan-check-lane equiv-lane loop-trace xcheck \
            signoff-ci-lane signoff-ci-top early-lane early-top ci-aligned

.PHONY: ci signoff-ci-lane signoff-ci-top early-lane early-top floorplan-check-lane

# Every step runs, and the last line counts them
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# =====================================================================
# Sign-off groups that need only the sources
# =====================================================================
signoff-ci-lane:
	signoff run signoff/sce_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane

signoff-ci-top:
	signoff run signoff/sce_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top

# =====================================================================
# Constraints and taps before routing
# =====================================================================
early-lane: place-lane
	signoff run signoff/sce_lane.toml --early build/sce_lane/sce_lane_placed.def --out build/signoff/ci_lane_early

early-top: synth-top
	signoff run signoff/sce_top.toml --early build/sce_top/synth/sce_top.v --out build/signoff/ci_top_early

# =====================================================================
# Floorplan and scan targets of the placed lane
# =====================================================================
floorplan-check-lane: place-lane
	$(PYTHON) scripts/check_floorplan.py --level lane --def build/sce_lane/sce_lane_placed.def \
	    --config flow/sce_lane/config.mk --netlist build/sce_lane/synth/sce_lane.v
