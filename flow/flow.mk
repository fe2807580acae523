# Pollock-PFE physical flow

PFE_FLOW_DIR  := $(dir $(lastword $(MAKEFILE_LIST)))
PFE_ROOT      ?= $(abspath $(PFE_FLOW_DIR)/..)
FLOW_HOME     ?= /opt/orfs/flow
PFE_WORK      ?= $(PFE_ROOT)/build/flow
PFE_BUILD     ?= $(PFE_WORK)/pfe/$(PFE_VARIANT)
PFE_VARIANT   ?= base
REORDER_DEPTH ?= 2
NUM_CORES     ?= 8
PFE_PYTHON    ?= python3
PFE_IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The platform sets DONT_USE_CELLS with '=' after the design's file, so it is
# given on the command line. DFFHQx4 has no scan twin.
PFE_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PFE_RESULTS   = $(PFE_WORK)/results/asap7/pollock_pfe/$(PFE_VARIANT)
PFE_LOGS      = $(PFE_WORK)/logs/asap7/pollock_pfe/$(PFE_VARIANT)
PFE_REPORTS   = $(PFE_WORK)/reports/asap7/pollock_pfe/$(PFE_VARIANT)

PFE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PFE_ROOT)/flow/config.mk \
	WORK_HOME=$(PFE_WORK) FLOW_VARIANT=$(PFE_VARIANT) \
	PFE_ROOT=$(PFE_ROOT) PFE_BUILD=$(PFE_BUILD) \
	REORDER_DEPTH=$(REORDER_DEPTH) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(PFE_DONT_USE)' \
	$(if $(PFE_RTL),PFE_RTL='$(PFE_RTL)') $(PFE_ORFS_ARGS)

.PHONY: flow-synth flow-floorplan flow-place flow-place-repair flow-report-place flow-image flow-final-image ci-place ci-global-checks ci-legal-checks ci-early \
	flow-cts flow-report-cts flow-grt flow-report-grt flow-route flow-route-fix flow-eco flow-eco-swap flow-eco-clock flow-eco-slew flow-finish

$(PFE_BUILD)/floorplan.mk: $(PFE_ROOT)/flow/floorplan.py
	@mkdir -p $(PFE_BUILD)
	$(PFE_PYTHON) $(PFE_ROOT)/flow/floorplan.py --out $(PFE_BUILD) $(if $(PFE_CORE_HEIGHT),--core-height $(PFE_CORE_HEIGHT))

flow-synth: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) synth

flow-floorplan: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) floorplan

flow-place: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) place

# CI placement and its checks
# Once global placement is done, its constraint, supply and early sign-off
# checks run beside detailed placement, whose legal database is held to
# the floorplan and scan targets. Global placement leaves cells in the
# notch, which has no rows, so the floorplan check waits for legalization.
PFE_GP_ODB     = $(PFE_RESULTS)/3_3_place_gp.odb
PFE_PLACED_ODB = $(PFE_RESULTS)/3_place.odb
PFE_FLOW_MK    = $(PFE_ROOT)/flow/flow.mk

ci-place: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) $(PFE_GP_ODB)
	$(MAKE) --no-print-directory -f $(PFE_FLOW_MK) -j2 ci-global-checks ci-legal-checks

ci-global-checks:
	$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_grid \
		PFE_PLACED=$(PFE_RESULTS)/2_floorplan.odb PFE_SDC=$(PFE_ROOT)/constraints/flow.sdc PFE_GRID_ONLY=1
	$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		PFE_PLACED=$(PFE_GP_ODB) PFE_SDC=$(PFE_ROOT)/constraints/flow.sdc
	@if grep -E "unconstrained endpoints|unclocked register|combinational loops| not found\.$$" $(PFE_LOGS)/ci_checks.log; then \
		echo "ci-place: the constraints leave endpoints unchecked or name objects that do not exist"; exit 1; fi
	cd $(PFE_ROOT) && signoff run signoff/pollock_pfe.toml --early $(PFE_GP_ODB)

ci-legal-checks:
	$(PFE_ORFS) place
	$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_legal \
		PFE_PLACED=$(PFE_PLACED_ODB) PFE_SDC=$(PFE_ROOT)/constraints/flow.sdc
	$(PFE_PYTHON) $(PFE_ROOT)/scripts/check_floorplan.py --plan $(PFE_BUILD)/floorplan.json \
		--floorplan $(PFE_RESULTS)/2_floorplan.odb --placed $(PFE_PLACED_ODB) \
		--chains $(PFE_RESULTS)/scan_chains.txt --config $(PFE_ROOT)/flow/config.mk

# Early sign-off of the placed database
ci-early:
	cd $(PFE_ROOT) && signoff run signoff/pollock_pfe.toml --early $(PFE_PLACED_ODB)

# Placed timing report
flow-report-place: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		PFE_PLACED=$(or $(PFE_REPORT_ODB),$(PFE_RESULTS)/3_place.odb) PFE_SDC=$(PFE_ROOT)/constraints/flow.sdc

# Setup repair on the placed design
flow-place-repair: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) $(PFE_RESULTS)/3_6_place_repair_timing.odb

# Layout picture of the placed design
flow-image: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/write_placed_def.tcl RUN_LOG_NAME_STEM=write_placed_def \
		PFE_PLACED=$(PFE_RESULTS)/3_place.odb PFE_DEF=$(PFE_RESULTS)/3_place.def
	$(PFE_IMAGE_PYTHON) $(PFE_ROOT)/flow/layout_image.py --def $(PFE_RESULTS)/3_place.def \
		--lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --out $(PFE_WORK)/placed.png

# Layout picture of the final design (runs/final.png)
flow-final-image:
	$(PFE_IMAGE_PYTHON) $(PFE_ROOT)/flow/layout_image.py --def $(PFE_RESULTS)/6_final.def \
		--lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --out $(PFE_WORK)/final.png

# Clock tree, with timing repair in its post hook
flow-cts: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) cts

# Insertion delay, skew and slack of a database at each corner
PFE_CORNERS ?= slow fast

flow-report-cts: $(PFE_BUILD)/floorplan.mk
	$(foreach corner,$(PFE_CORNERS),$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/report_clock_tree.tcl \
		RUN_LOG_NAME_STEM=report_clock_tree_$(corner) PFE_CORNER=$(corner) \
		PFE_REPORT_ODB=$(or $(PFE_REPORT_ODB),$(PFE_RESULTS)/4_cts.odb) PFE_SDC=$(PFE_ROOT)/constraints/flow.sdc &&) true

# Global route, with repair on its parasitics
flow-grt: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) grt

flow-report-grt: $(PFE_BUILD)/floorplan.mk
	$(MAKE) --no-print-directory -f $(PFE_FLOW_MK) flow-report-cts PFE_REPORT_ODB=$(PFE_RESULTS)/5_1_grt.odb

# Detailed route
flow-route: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) route

# Routed-database ECO
# It runs by hand after flow-route and ahead of flow-finish, and make
# signoff leaves it out until its route ends clean (runs/eco.rst). It
# starts from the filled, routed database, and its result stands in for it
# as 5_route.odb.
flow-eco: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(PFE_RESULTS)/5_4_eco.odb $(PFE_RESULTS)/5_route.odb
	cp $(PFE_RESULTS)/5_4_eco.sdc $(PFE_RESULTS)/5_route.sdc

# Route again the nets beside the route stage's markers
# The routed-database ECO runs without repair. Where the route stage ended
# clean, its filled database passes on unchanged.
flow-route-fix: $(PFE_BUILD)/floorplan.mk
	test -f $(PFE_REPORTS)/5_route_drc.rpt
	if grep -q '^violation type' $(PFE_REPORTS)/5_route_drc.rpt; then \
		$(strip $(call pfe_eco_run,5_4_fix,PFE_ECO_REPAIR=0)); \
	else \
		cp $(PFE_RESULTS)/5_3_fillcell.odb $(PFE_RESULTS)/5_4_fix.odb; \
		cp $(PFE_REPORTS)/5_route_drc.rpt $(PFE_REPORTS)/5_4_fix_drc.rpt; \
	fi

# Threshold-voltage swaps on the routed database
# They start from the database of flow-route-fix and change no wire, so the
# swapped database stands in for the routed one.
flow-eco-swap: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_swap PFE_SWAP_INPUT=5_4_fix.odb
	cp $(PFE_RESULTS)/5_4_swap.odb $(PFE_RESULTS)/5_route.odb
	cp $(PFE_RESULTS)/5_4_swap.sdc $(PFE_RESULTS)/5_route.sdc

# Run the routed-database ECO with stem $(1) and settings $(2)
# Where its detailed route stops on pins without access points, the stage
# adds their nets to a list and runs again from its input, up to three more
# times (flow/eco.tcl). Any other failure ends it. The log of each failed
# try is kept beside the last one.
define pfe_eco_run
	nets=$(PFE_RESULTS)/$(1)_access_nets.txt; \
	rm -f $$nets; \
	for try in 1 2 3 4; do \
		listed=$$(cat $$nets 2>/dev/null | wc -l); \
		if $(PFE_ORFS) run RUN_SCRIPT=$(PFE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) PFE_ECO_STEM=$(1) $(2); then \
			break; \
		fi; \
		test $$try -lt 4 && test $$(cat $$nets 2>/dev/null | wc -l) -gt $$listed || exit 1; \
		cp $(PFE_LOGS)/$(1).log $(PFE_LOGS)/$(1)_try$$try.log; \
		echo "eco: $(1) again with the nets at pins without access points"; \
	done
endef

# A routed-database ECO on the routed database whose result stands in for
# it only when the stage's verdict reads keep (flow/eco.tcl)
define pfe_eco_judged
	rm -f $(PFE_RESULTS)/$(1)_verdict.txt
	$(call pfe_eco_run,$(1),PFE_ECO_REPAIR=$(2) PFE_ECO_INPUT=5_route.odb PFE_ECO_MARKERS=5_4_fix_drc.rpt)
	cat $(PFE_RESULTS)/$(1)_verdict.txt
	if grep -q '^keep:' $(PFE_RESULTS)/$(1)_verdict.txt; then \
		cp $(PFE_RESULTS)/$(1).odb $(PFE_RESULTS)/5_route.odb; \
		cp $(PFE_RESULTS)/$(1).sdc $(PFE_RESULTS)/5_route.sdc; \
	fi
endef

# Move the clock pins that no swap brings under the bar
# Each clock pin over the bar at TT moves to the nearest leaf of its level,
# and the changed nets are routed.
flow-eco-clock: $(PFE_BUILD)/floorplan.mk
	$(call pfe_eco_judged,5_4_clock,clock)

# Buffer the slew misses that no swap reaches
# The ECO repairs slew and capacitance only and routes the changed nets.
# Where nothing is over a limit, it changes nothing and routes nothing.
flow-eco-slew: $(PFE_BUILD)/floorplan.mk
	$(call pfe_eco_judged,5_4_slew,design)

# Fill, final report and GDS
flow-finish: $(PFE_BUILD)/floorplan.mk
	$(PFE_ORFS) finish
