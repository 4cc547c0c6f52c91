include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = imc_bnk
export DESIGN_NICKNAME = imc_bnk

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/imc_pkg.sv \
                        $(filter-out %/imc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/bnk/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/imc_bnk.sdc

# floorplan: the cells and memories after the scan swap (17,930 um2) fill
# 52% of the core at 130.032 um wide, which takes 1,000 rows. Bands and rows
# follow the specification's floorplan; of the height above the plan's
# 244 um, the south band, where the write ports and staging meet the
# macro row, takes most. 1.08 um margins keep the core on the row and
# site grid, and the height on the 2.16 um grid that the top needs.
# The width is a multiple of 0.432 um (site and vertical track pitches),
# so that the four abutted copies' pins all meet the top's tracks.
export DIE_AREA = 0 0 130.032 272.16
export CORE_AREA = 1.08 1.08 128.952 271.08
export BNK_EDGE_MARGIN = 5.2
export BNK_SOUTH_ROW = 57.34
export BNK_MIDDLE_BAND = 14

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bnk_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/bnk_tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/bnk_pdn.tcl

# pins go in after the grid, so that they keep off the straps that reach the edges
export POST_PDN_TCL = $(FLOW_SCRIPTS)/bnk_pins.tcl

# scan: swap after the floorplan, stitch once the flops are placed
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

export PLACE_DENSITY = 0.50
# soft blockages keep global placement out of the pin channels between
# the memories, whose mouths overflowed once the channels held logic
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/bnk_place_pre.tcl

# clock tree: flops only, on a BUFx12 tree, with the memories hung back on
# a branch of their own that leads the flops by BNK_MEMORY_CLOCK_LEAD ps at
# the corner where the SRAMs' hold binds (specification, Clock trees)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/bnk_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/bnk_cts_post.tcl
export BNK_MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export BNK_MEMORY_CLOCK_CORNER = fast
export BNK_MEMORY_CLOCK_LEAD = 55

# gate copies for physical register groups (clock_gate_groups.tcl) are left
# out: the enables then crossed the block and missed setup by 257 ps
# (runs/clock_trees.rst)
export CLOCK_GATE_GROUP_SPAN = 0

# port budgets follow the tree, so repair waits for the constraints to be
# read again in POST_CTS_TCL, where SDC_FILE is no longer set
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_CONSTRAINTS = $(SDC_FILE)

# hold margin after the tree: of the endpoints within 40 ps of a miss
# there, the global route took 2.1% more than 20 ps further (bnk-flow-14);
# the routed block's ECO repairs those (specification, Clock trees)
export HOLD_SLACK_MARGIN = 20
# with the channel blockages the flops' latency rose from 455.0 to 487.8 ps
# and hold repair after the tree reached the 20% cap at 7,448 buffers
# (RSZ-0060, bnk11 at its first try)
export CTS_REPAIR_BUFFER_PERCENT = 35

# the ECO's route again moved hold at FF by up to 65 ps on the moved port
# registers' scan paths (bnk-eco-8), so its hold repair keeps 25 ps
export ECO_HOLD_MARGIN = 25

# hand-off views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/bnk_route_pre.tcl

# the route after the tree keeps a few hundred overflowed edges at the
# mouths of the memory channels, and the flow drops a route that ends
# congested; detailed routing takes those guides as they are. The critical
# tenth of the nets go on the layers of least resistance, as at SCH: on
# bnk-flow-14's tree setup -127.0 to -87.4 ps, hold -24.0 to -18.7 ps
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -critical_nets_percentage 10 -resistance_aware

# the flow's repair inside the global route stage spent over 50 minutes in
# one incremental reroute of the congested cells (bnk-flow-7), so the stage
# is the project's own route alone, and timing is repaired after the tree
