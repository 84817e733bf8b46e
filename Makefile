# meionite-pcd build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/pcd_top.toml

.PHONY: all test function mutants coverage cases model-test ci clean-signoff signoff checks views final-image

all: signoff views

include flow/flow.mk

# Reference model and generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on the RTL, through the sign-off command
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# Continuous integration: the README's test command
test: ci

ci:
	bash scripts/ci.sh

# Whole sign-off on the final layout, then the project's own checks
SIGNOFF_THREADS ?= 8

# The run records its figures in runs/signoff.csv, to be committed with the layout that made them.
signoff: finish
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/full; status=$$?; \
	  bash scripts/own_checks.sh || status=1; exit $$status

checks: finish
	bash scripts/own_checks.sh
