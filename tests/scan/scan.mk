# Scan shift simulation

SCAN_ODB    ?= build/flow/results/asap7/pollock_pfe/base/6_final.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt
SCAN_OUT    ?= build/scan

.PHONY: scan

# Shift a pattern through every chain of the routed database
scan:
	python3 tests/scan/run_scan.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)
