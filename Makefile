# meionite-pcd build

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS = pcd_top pcd_top_x32

.PHONY: all test function mutants coverage cases model-test ci clean-signoff signoff signoff-level checks views final-image

all: signoff views

include flow/flow.mk

# Sign-off configuration and report folder of the level
CONFIG = signoff/$(PCD_LEVEL).toml
ifeq ($(PCD_LEVEL),pcd_top)
SIGNOFF_OUT = build/signoff
else
SIGNOFF_OUT = build/$(PCD_LEVEL)/signoff
endif

# Reference model and generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on the RTL, through the sign-off command
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Continuous integration: the README's test command
test: ci

ci:
	bash scripts/ci.sh

# Whole sign-off on the final layout, then the project's own checks
SIGNOFF_THREADS ?= 8

# Build and sign off the levels one after the other, because one detailed route takes 27 GB of the
# machine's 48 GB. A level that fails does not stop the next one.
signoff:
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "=== signoff: $$level"; \
	  $(MAKE) --no-print-directory signoff-level PCD_LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: no level failed"

# One level, given as PCD_LEVEL on the command line
# The run records its figures in runs/signoff.csv, to be committed with the layout that made them.
signoff-level: finish
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/full; status=$$?; \
	  PCD_FLOW=$(PCD_BUILD) PCD_CHECKS=$(PCD_CHECKS) bash scripts/own_checks.sh $(PCD_LEVEL) || status=1; \
	  exit $$status

checks: finish
	PCD_FLOW=$(PCD_BUILD) PCD_CHECKS=$(PCD_CHECKS) bash scripts/own_checks.sh $(PCD_LEVEL)
