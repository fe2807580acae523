# Pollock-PFE build

SIGNOFF_CONFIG := signoff/pollock_pfe.toml
FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_CORES  ?= 8

.PHONY: all ci ci-tests ci-flow bench test model-test own-check-test occ occ-netlist latency xcheck checks model place clean signoff own-checks depth reset-cases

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

# Own-check wrapper on stand-in checks
own-check-test:
	python3 -m pytest -q tests/own_check

# Two pulses per capture in each OCC
occ:
	python3 tests/occ/run_occ.py --out build/occ

# The same on the OCC cells of the routed netlist
OCC_NETLIST ?= build/flow/results/asap7/pollock_pfe/base/6_final.v

occ-netlist:
	python3 tests/occ/run_occ.py --netlist $(OCC_NETLIST) --out build/occ_netlist

# Latency from the FIFO read to the port, conflict-free
latency:
	python3 tests/latency/run_latency.py --out build/latency

# Line rate at reorder depths 2, 4 and 8
depth:
	python3 tests/depth/run_depth.py --out build/depth

# Reset cases of the bench, one run each
reset-cases:
	python3 tests/reset_cases/run_reset_cases.py --out build/reset_cases

# No unknown control output after the resets
xcheck:
	python3 tests/xcheck/run_xcheck.py --out build/xcheck

# The project's own checks that sign-off does not make
checks: occ latency xcheck

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# Continuous integration: bench, model, OCC and the flow through placement
# The checks and the flow share the machine, 6 and 8 threads. They run side
# by side from the shell, because ORFS's own makefile must not see a job
# server.
ci:
	$(MAKE) --no-print-directory ci-tests SIGNOFF_CORES=6 & tests=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$tests; tests=$$?; \
	echo "ci: checks exit $$tests, flow exit $$flow"; \
	test $$tests -eq 0 && test $$flow -eq 0

ci-tests: test model-test own-check-test checks

ci-flow:
	$(MAKE) -f flow/flow.mk ci-place

place: flow-place

-include flow/flow.mk
-include flow/views.mk
-include tests/scan/scan.mk
-include scripts/signoff_checks.mk

# Whole chain: layout to GDS with the nets beside the route stage's markers
# routed again, the threshold-voltage swaps, the clock-pin ECO and the slew
# ECO on the routed database, hand-off views, own checks and sign-off
signoff:
	$(MAKE) --no-print-directory -f flow/flow.mk flow-route
	$(MAKE) --no-print-directory -f flow/flow.mk flow-route-fix
	$(MAKE) --no-print-directory -f flow/flow.mk flow-eco-swap
	$(MAKE) --no-print-directory -f flow/flow.mk flow-eco-clock
	$(MAKE) --no-print-directory -f flow/flow.mk flow-eco-slew
	$(MAKE) --no-print-directory -f flow/flow.mk flow-finish
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory own-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# Targets that sign-off does not measure
# A miss passes only while each failure line is an item of its key's row in
# signoff/pending.
FINAL_RESULTS = build/flow/results/asap7/pollock_pfe/base
OWN_CHECK     = python3 scripts/own_check.py

own-checks:
	$(OWN_CHECK) scan_shift python3 tests/scan/run_scan.py --odb $(FINAL_RESULTS)/6_final.odb \
		--chains $(FINAL_RESULTS)/scan_chains.txt --out build/scan
	$(OWN_CHECK) reset_xcheck python3 tests/xcheck/run_xcheck.py --out build/xcheck
	$(OWN_CHECK) occ_pulses python3 tests/occ/run_occ.py --out build/occ
	$(OWN_CHECK) latency python3 tests/latency/run_latency.py --out build/latency
	$(OWN_CHECK) reset_cases python3 tests/reset_cases/run_reset_cases.py --out build/reset_cases
	$(OWN_CHECK) clock_tree python3 scripts/check_clock_tree.py --odb $(FINAL_RESULTS)/6_final.odb \
		--out build/clockcheck/final $(if $(wildcard build/signoff/pollock_pfe/parasitics/*.spef),--spef-dir build/signoff/pollock_pfe/parasitics,--extract)
	$(OWN_CHECK) slvt_share python3 scripts/check_cells.py --out build/clockcheck/cells.txt $(FINAL_RESULTS)/6_final.odb
	$(OWN_CHECK) utilization python3 scripts/check_floorplan.py --plan build/flow/pfe/base/floorplan.json \
		--floorplan $(FINAL_RESULTS)/2_floorplan.odb --placed $(FINAL_RESULTS)/3_place.odb \
		--chains $(FINAL_RESULTS)/scan_chains.txt --config flow/config.mk

clean:
	rm -rf build/flow build/signoff build/occ build/latency build/xcheck build/views build/scan build/clockcheck
