# Pollock-PFE checks beside sign-off

FINAL_ODB        ?= build/flow/results/asap7/pollock_pfe/base/6_final.odb
CLOCK_CHECK_DIR  ?= build/clockcheck
SIGNOFF_SPEF_DIR ?= build/signoff/pollock_pfe/parasitics
CHECK_PYTHON     ?= python3

.PHONY: clock-tree-check cells-check

# Skew and insertion delay per mode and corner
# The sign-off parasitics are read when that run has written them, and the
# final layout is extracted with OpenRCX otherwise.
clock-tree-check:
	$(CHECK_PYTHON) scripts/check_clock_tree.py --odb $(FINAL_ODB) --out $(CLOCK_CHECK_DIR)/final \
		$(if $(wildcard $(SIGNOFF_SPEF_DIR)/*.spef),--spef-dir $(SIGNOFF_SPEF_DIR),--extract)

# SLVT share of the final cells
cells-check:
	@mkdir -p $(CLOCK_CHECK_DIR)
	$(CHECK_PYTHON) scripts/check_cells.py --out $(CLOCK_CHECK_DIR)/cells.txt $(FINAL_ODB)
