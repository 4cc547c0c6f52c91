include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = imc_sch
export DESIGN_NICKNAME = imc_sch
SCH_FLOW = $(PROJECT_ROOT)/flow/imc_sch

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/imc_pkg.sv \
                        $(filter-out %/imc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/sch/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/imc_sch.sdc

# floorplan: the core holds 12,556 um2, 52% for the 6,466 um2 of cells
# after the scan swap. At 48.6 um tall, a first placement overflowed the
# horizontal layers, since every BNK group takes ingress data across the
# whole width. At 183.8 um wide the block stays under the two middle BNKs,
# each side edge has over 1,350 M4 and 1,012 M6 tracks for its 631 pins,
# and each north half 1,915 M5 tracks. 1.08 um margins keep the core on
# the row and site grid, and the height on the 2.16 um grid that the top
# needs.
export DIE_AREA = 0 0 183.816 71.28
export CORE_AREA = 1.08 1.08 182.736 70.2

# pins; the north groups follow the BNK's own pins, and the east end of
# the south edge, in um, carries the top's control groups
export FOOTPRINT_TCL = $(SCH_FLOW)/pins.tcl
export PDN_TCL = $(SCH_FLOW)/pdn.tcl
export SCH_BNK_LEF = $(PROJECT_ROOT)/build/imc_sch/bnk_pins.lef
export SCH_CONTROL_EDGE = 42

# scan: swap after the floorplan, stitch once the flops are placed
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(SCH_FLOW)/place_post.tcl
export SCAN_ORDER_BY_BRANCH = 1

# placement, with the write registers fixed at their pins for global
# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(SCH_FLOW)/place_pre.tcl

# clock tree on a BUFx12 tree; port budgets follow the tree, so repair
# waits for the constraints to be read again in POST_CTS_TCL, where
# SDC_FILE is no longer set
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# on sch-flow-21's placement the stock tree put its level-four and leaf
# buffers under loads from 9 to 17 sinks, whose delays differed by 10 to
# 13 ps a level, so the worst path lost 48 ps to skew. Buffers every 30 um
# on the tree's wires and leaf clusters of at most 12 sinks within 20 um
# took setup before repair from -161.3 to -135.9 ps (sch-cts-22d)
export CTS_BUF_DISTANCE = 30
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_CONSTRAINTS = $(SDC_FILE)

# repair after the tree on every one of 1,164 failing endpoints ran for an
# hour without converging. On the worst 5% of sch-flow-19's endpoints it
# gained 19 ps in its first ten rounds and none in the next 290 (58 min),
# so it stops after 30
export TNS_END_PERCENT = 5
export SETUP_SLACK_MARGIN = 10

# hold margin after the tree: of the endpoints within 40 ps of a miss
# there, the global route took 1.4% more than 12 ps further (sch-flow-17);
# the routed block's ECO repairs those (specification, Clock trees)
export HOLD_SLACK_MARGIN = 12
export CTS_REPAIR_ARGS = -max_iterations 30

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SCH_FLOW)/route_pre.tcl

# after the tree the route kept 6 overflowed edges after 30 extra rounds
# (sch-cts-10), which detailed routing can take. The critical nets go on the
# layers of least resistance: without that, single wires of the scheduler's
# paths took up to 185 ps and setup fell from -16.6 ps after the tree to
# -286.8 ps here, against -57.4 ps with a tenth of the nets (sch-flow-17).
# The allocation round with exchanges fails on far more endpoints, and on
# sch-flow-19's tree a third of the nets read -302.6 ps with an overflow of
# 1, against -348.5 ps and 4 with a tenth
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -critical_nets_percentage 30 -resistance_aware
# detailed routing stops after ten passes and two antenna rounds, so that
# the block reaches GDS and sign-off within a run even where it is not yet
# clean; violations left stand in the run record
export DETAILED_ROUTE_END_ITERATION = 10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# the ECO routes the repaired block afresh; sch-flow-15's route came down
# from 712 to 378 violations in its tenth pass, at about 4.5 minutes a pass
# (12 threads), so the ECO's route gets 24 passes
export ECO_ROUTE_END_ITERATION = 24

export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
