# Masthead-CIR build and checks
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
NUM_CORES ?= 8

.PHONY: ci model-test cases lock-check bench-check mutants faults clean

# CI: the specification's checks on every landing
ci: model-test lock-check bench-check faults mutants place-check early top-early

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) tests/cases/generate.py

lock-check:
	$(SIGNOFF) run signoff/masthead_cir.toml --only lock,design --out build/signoff/ci-top-design
	$(SIGNOFF) run signoff/cir_lane.toml --only lock,design --out build/signoff/ci-lane-design

bench-check:
	$(SIGNOFF) run signoff/masthead_cir.toml --only lock,design,bench --out build/signoff/ci-top-bench

mutants:
	$(SIGNOFF) run signoff/masthead_cir.toml --only mutants -j $(NUM_CORES) --out build/signoff/ci-top-mutants

faults:
	$(SIGNOFF) run signoff/masthead_cir.toml --only faults -j $(NUM_CORES) --out build/signoff/ci-top-faults

clean:
	rm -rf build/*

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
