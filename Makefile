# meionite-pcd build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/pcd_top.toml

.PHONY: all test function mutants coverage cases model-test ci clean-signoff

all: place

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
