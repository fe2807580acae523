# Pollock-PFE build

SIGNOFF_CONFIG := signoff/pollock_pfe.toml
SIGNOFF_CORES  ?= 8

.PHONY: all ci bench test model-test occ latency xcheck checks model place clean

all: flow-place

# Check the lock, the design description and every bench run
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES)

# Add mutants and coverage
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES)

# Reference model tests
model-test:
	python3 -m pytest -q tests/model

# Two pulses per capture in each OCC
occ:
	python3 tests/occ/run_occ.py --out build/occ

# Latency from the FIFO read to the port, conflict-free
latency:
	python3 tests/latency/run_latency.py --out build/latency

# No unknown control output after the resets
xcheck:
	python3 tests/xcheck/run_xcheck.py --out build/xcheck

# The project's own checks that sign-off does not make
checks: occ latency xcheck

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# Continuous integration: bench, model, OCC and the flow through placement
ci: test model-test checks
	$(MAKE) -f flow/flow.mk ci-place

place: flow-place

-include flow/flow.mk

clean:
	rm -rf build/flow build/signoff build/occ build/latency build/xcheck
