# ------------------------------------------------------------------------------
# cases.mk
# Testbench cases from the reference model
# ------------------------------------------------------------------------------

PYTHON    ?= python3
CASES_DIR := tests/cases
NYQ_TAPS  ?= 24

.PHONY: cases

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR) --taps $(NYQ_TAPS)
