# Pollock-PFE hand-off views

VIEWS_MK       := $(lastword $(MAKEFILE_LIST))
VIEWS_ROOT     ?= $(abspath $(dir $(VIEWS_MK))/..)
VIEWS_ODB      ?= build/flow/results/asap7/pollock_pfe/base/6_final.odb
VIEWS_GDS      ?= build/flow/results/asap7/pollock_pfe/base/6_final.gds
VIEWS_CHAINS   ?= build/flow/results/asap7/pollock_pfe/base/scan_chains.txt
VIEWS_PLAN     ?= build/flow/pfe/base/floorplan.json
VIEWS_OUT      ?= build/views
VIEWS_THREADS  ?= 2
FLOW_HOME      ?= /opt/orfs/flow

# An unrouted database can be given with VIEWS_ESTIMATE=1, which times the
# models on placement estimates and skips the SPEF.
VIEWS_ESTIMATE ?=

VIEWS_CORNERS = SS TT FF
VIEWS_MODES   = func shift capture
VIEWS_SPEF    = $(VIEWS_OUT)/pollock_pfe.spef
VIEWS_NOTCH   = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["notch"])' $(VIEWS_PLAN))

VIEWS_FILES = $(VIEWS_OUT)/pollock_pfe.gds $(VIEWS_OUT)/pollock_pfe.lef $(VIEWS_OUT)/pollock_pfe.v \
	$(VIEWS_OUT)/pollock_pfe_scan_chains.txt \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/pollock_pfe_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/pollock_pfe_$(mode).sdc) \
	$(if $(VIEWS_ESTIMATE),,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/pollock_pfe_$(corner).spef))

VIEWS_RUN = VIEWS_ROOT=$(VIEWS_ROOT) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	FLOW_HOME=$(FLOW_HOME) VIEWS_SPEF=$(if $(VIEWS_ESTIMATE),,$(abspath $(VIEWS_SPEF)))
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

.PHONY: views views-files views-check

# Sessions run one at a time to stay within the thread budget.
views:
	@mkdir -p $(VIEWS_OUT)/logs
	$(MAKE) --no-print-directory -j1 -f $(VIEWS_MK) views-files views-check

views-files: $(VIEWS_FILES)

$(VIEWS_OUT)/pollock_pfe.gds: $(VIEWS_GDS)
	cp $< $@

# Scan chain order for the chip's test tools
$(VIEWS_OUT)/pollock_pfe_scan_chains.txt: $(VIEWS_CHAINS)
	cp $< $@

# Abstract and netlists
$(VIEWS_OUT)/pollock_pfe.lef $(VIEWS_OUT)/pollock_pfe.v &: $(VIEWS_ODB) $(VIEWS_ROOT)/flow/write_views.tcl $(VIEWS_PLAN)
	$(VIEWS_RUN) VIEWS_STEP=abstract VIEWS_NOTCH="$(VIEWS_NOTCH)" \
		$(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/abstract.log $(VIEWS_ROOT)/flow/write_views.tcl

# Parasitics
$(VIEWS_SPEF): $(VIEWS_ODB) $(VIEWS_ROOT)/flow/write_views.tcl
	$(VIEWS_RUN) VIEWS_STEP=extract \
		$(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/extract.log $(VIEWS_ROOT)/flow/write_views.tcl

$(VIEWS_OUT)/pollock_pfe_%.spef: $(VIEWS_SPEF)
	cp $< $@

# Mode constraints
$(VIEWS_OUT)/pollock_pfe_%.sdc: $(VIEWS_ODB) $(VIEWS_ROOT)/flow/write_views.tcl $(VIEWS_ROOT)/constraints/%.sdc \
		$(wildcard $(VIEWS_ROOT)/constraints/*.sdc) $(if $(VIEWS_ESTIMATE),,$(VIEWS_SPEF))
	$(VIEWS_RUN) VIEWS_STEP=sdc VIEWS_MODE=$* \
		$(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/sdc_$*.log $(VIEWS_ROOT)/flow/write_views.tcl

$(VIEWS_OUT)/views_func.sdc: $(VIEWS_OUT)/pollock_pfe_func.sdc

# Timing models, one corner per session
$(VIEWS_OUT)/pollock_pfe_%.lib: $(VIEWS_ODB) $(VIEWS_ROOT)/flow/write_views.tcl $(VIEWS_OUT)/views_func.sdc \
		$(if $(VIEWS_ESTIMATE),,$(VIEWS_SPEF))
	$(VIEWS_RUN) VIEWS_STEP=model VIEWS_CORNER=$* \
		$(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/model_$*.log $(VIEWS_ROOT)/flow/write_views.tcl

# Read every view back
views-check: $(VIEWS_FILES)
	VIEWS_OUT=$(abspath $(VIEWS_OUT)) FLOW_HOME=$(FLOW_HOME) VIEWS_CHECK=lef VIEWS_NOTCH="$(VIEWS_NOTCH)" \
		$(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/check_views.tcl
	VIEWS_OUT=$(abspath $(VIEWS_OUT)) VIEWS_CHECK=liberty \
		sta -no_init -no_splash -exit -threads 1 $(VIEWS_ROOT)/flow/check_views.tcl

# Hand-off link figures from the models
# Each corner is read in a session of its own, as the models were written.
VIEWS_PORTS = VIEWS_OUT=$(abspath $(VIEWS_OUT)) sta -no_init -no_splash -exit -threads 1 $(VIEWS_ROOT)/flow/report_model_ports.tcl
VIEWS_PORT_CORNERS = $(addprefix model-ports-,$(VIEWS_CORNERS))

.PHONY: model-ports $(VIEWS_PORT_CORNERS)

model-ports:
	@mkdir -p $(VIEWS_OUT)/logs
	rm -f $(VIEWS_OUT)/model_ports.txt
	$(MAKE) --no-print-directory -j1 -f $(VIEWS_MK) $(VIEWS_PORT_CORNERS)
	VIEWS_STEP=table VIEWS_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_PORTS)

$(VIEWS_PORT_CORNERS): model-ports-%:
	VIEWS_STEP=corner VIEWS_CORNER=$* $(VIEWS_PORTS)
