# ---------------------------------------------------------------------
# test_model.mk  Model, case and comparison tests
# ---------------------------------------------------------------------

ROOT   ?= $(CURDIR)
PYTHON ?= python3

.PHONY: test-model
test-model:
	cd $(ROOT) && $(PYTHON) -m pytest -q tests/
