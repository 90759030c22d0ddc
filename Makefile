# Bingol-URC build

SIGNOFF ?= signoff
CONFIG := signoff/bingol_urc.toml
PYTHON ?= python3

.PHONY: all ci bench mutants coverage cases xcheck clean

all: place

# testbench and checks that CI runs
ci:
	bash scripts/ci.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff_coverage

# regenerate the testbench vectors from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# four-state reset check in Icarus
xcheck:
	bash scripts/xcheck.sh

clean:
	rm -rf build/*

-include mk/*.mk
