# Pollock-PFE ORFS configuration

export DESIGN_NAME     = pollock_pfe
export DESIGN_NICKNAME = pollock_pfe
export PLATFORM        = asap7

# Sources
PFE_RTL ?= $(sort $(wildcard $(PFE_ROOT)/rtl/*.sv))
export VERILOG_FILES      = $(PFE_RTL)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = REORDER_DEPTH $(REORDER_DEPTH)
export SDC_FILE           = $(PFE_ROOT)/constraints/flow.sdc
export PFE_ROOT
export PFE_BUILD

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The platform's default corner is the fast one, so synthesis names the slow one.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is loaded only by the swap stage's check of the
# clock-pin slew, which sign-off holds to 60 ps at TT on ASAP7.
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PFE_CLOCK_SLEW_TT_PS = 60
# The swap stage speeds up the cells on paths with less than this much
# setup slack at SS, so that the signed-off setup figure does not rest on
# the last tenth of a picosecond (on route_r4 one swap took 0.2 ps to 5.9).
export PFE_SWAP_SETUP_MARGIN_PS = 3
# It also slows the cells on hold paths with less than this much slack at
# either corner, because a chip's flat timing reads hold inside a block 4 to
# 6 ps worse than the block alone ('signoff help closing', ASAP7 at size).
export PFE_SWAP_HOLD_MARGIN_PS = 2

# Synthesis
# LVT comes first, so flops and clock buffers are LVT and SLVT is taken only where speed needs it.
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_CANONICALIZE_TCL = $(PFE_ROOT)/flow/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 853

# Floorplan
export FOOTPRINT_TCL      = $(PFE_BUILD)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PFE_BUILD)/macros.tcl
-include $(PFE_BUILD)/floorplan.mk
export POST_FLOORPLAN_TCL = $(PFE_ROOT)/flow/floorplan_done.tcl
export PDN_TCL            = $(PFE_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Placement
export PLACE_DENSITY      = 0.58
export POST_GLOBAL_PLACE_TCL = $(PFE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PFE_ROOT)/flow/detail_place_done.tcl
export PFE_SCAN_ORDER     = $(RESULTS_DIR)/scan_chains.txt

# Timing repair
export HOLD_SLACK_MARGIN  = 10

# test_mode selects clocks ahead of the port budgets' reference pins, where
# the stock metrics' report_checks -from never ends.
export SKIP_REPORT_METRICS ?= 1

# Clock tree
# The tree is built without repair, and the constraints are read again in
# the post hook, because the port budgets follow the built tree. The root
# non-default rule is left off, because repair after the tree can stop on
# it with ODB-0445.
export PRE_CTS_TCL        = $(PFE_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL       = $(PFE_ROOT)/flow/cts_done.tcl
export PFE_SDC_FILE       = $(PFE_ROOT)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Each request-store slot clock gate is cloned beside its flops until no
# copy drives more than this many, so that the gated flops sit at the depth
# of the register tree's leaves (variant cts12, runs/clock_trees.rst).
export PFE_GATE_SINKS     = 40
# Sink clusters of up to 40 flops within 70 um leave one level fewer than
# the builder's own choice of 30 and 50 um: at SS on placement estimates,
# lclk skew fell from 40 to 23 ps and the pclk mean arrival from 416 to
# 403 ps. The post hook splits the leaves that are too wide for the slew.
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none \
                            -sink_clustering_size 40 -sink_clustering_max_diameter 70 $(PFE_CTS_ARGS)

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(PFE_ROOT)/flow/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PFE_ROOT)/flow/global_route_done.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PFE_ROOT)/flow/layer_rc.tcl
