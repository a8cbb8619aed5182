# Reuss-FEC on ASAP7, OpenROAD-flow-scripts settings by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = reuss_fec
export DESIGN_NICKNAME = reuss_fec
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE = $(FUNC_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Cells
# The first Vt gives the flops, clock gates and clock buffers.
export ASAP7_USE_VT = LVT SLVT RVT

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# The stock adder map (FAx1, HAxp5) and Yosys' own ABC pass give slow
# arithmetic at this clock, so the flow's timing-driven ABC maps everything.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
# The outline frozen with the RTL: 17,493 um2 of cells and macros at the
# floorplan at 52% utilization give a core of 224.640 x 149.850 um at 2:3,
# with four rows of margin to the die edge (die 226.800 x 152.010 um).
export CORE_AREA = 1.080 1.080 225.720 150.930
export DIE_AREA = 0 0 226.800 152.010
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Placement
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# The stock repair after the tree runs before the constraints can see the
# tree, so repair moves to the hook.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# No dummy loads. The tree builder evened its leaves with 1,441 of them
# (run final-10), which cost 3.1 mW at TT for a few ps of balance, and the
# leaves are the tree stage's own register clusters, which it leaves alone.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Hold repair aims 15 ps over zero at the tree and at global route. With
# 10 ps, run final-2's routed hold came out at -1.6 ps at FF on three links
# that global route had left at 10 ps or more, so routing took at least
# 11.6 ps off them. Repair of final-3's placement at the tree gave 2,505
# hold buffers at 10 ps, 3,514 at 13 ps and stopped past 11,000 at 20 ps
# (RSZ-0060); twice the 5% derate on the clock network during hold repair
# gave 5,652 at 10 ps, since it also charged every input port the capture
# flop's whole clock path. Hold inside the block also reads a few ps worse
# in flat timing at the top.
export HOLD_SLACK_MARGIN = 15

# Routed slew came out over the Liberty limit (320 ps at SS) on nets that
# the estimate passed: route-3 up to 339 ps with repair aiming 10% under
# the limit, run final-1 up to 335 ps aiming 20% under (256 ps), so routed
# slew reached 1.31 times the aim. Aiming 30% under (224 ps) leaves that
# ratio 293 ps.
export SLEW_MARGIN = 30

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_prepare.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco.tcl

# Stages rebuilt when a hook that the stock rules do not list has changed
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(POST_FLOORPLAN_TCL) $(LAYER_PARASITICS_FILE)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scan_procs.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/clock_groups.tcl $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/scan_procs.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
$(STAGE_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL)
