export PLATFORM = asap7
# Flops, clock gates and the tree take LVT, the first one named. SLVT logic
# cells serve setup repair alone, after the tree and at global route.
export ASAP7_USE_VT = LVT SLVT
export SETUP_REPAIR_CELLS = *_ASAP7_75t_SL
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(OCU_ROOT)/flow/synth.tcl
# Flat synthesis optimises across the units, which the bank's drain, waiter
# and free-list path needs: 125 ps better than hierarchical at placement.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The clock gate takes the flops' Vt, the first one named.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_GATE_MIN_FLOPS = 4

# CORNERS
# Setup is judged at the slow corner. The fast corner is loaded from the
# floorplan on, so that the later stages, which repair hold, run as these do.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(OCU_ROOT)/flow/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(OCU_ROOT)/flow/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(OCU_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(OCU_ROOT)/flow/resize_hook.tcl
export SCAN_CHAIN_MAX = 1000
# Synchroniser flops stay off the chains. The partitions have none.
export SCAN_SKIP =
export GPL_TIMING_DRIVEN = 1
# repair_design judges estimated wires, and the routed slews of long nets
# came out up to 16% over its figures (runs/partition_routing.rst), so it
# works to 80% of the slew and load limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# CLOCK TREE
# The tree is one of BUFx12 buffers, estimated on M5 (clock_tree_pre.tcl). The
# SRAM clock pins join its register leaves once it is built.
export PRE_CTS_TCL = $(OCU_ROOT)/flow/clock_tree_pre.tcl
export POST_CTS_TCL = $(OCU_ROOT)/flow/clock_tree_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
# Gated subtrees are brought to the ungated registers' mean by chains of a
# small buffer, first sized at 15 ps a buffer and then from the measured delay.
export CLOCK_BALANCE_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_BALANCE_STEP_PS = 15
export CLOCK_BALANCE_PS = 8
# The flow's own repair would run before the constraints are read again with
# the tree built; clock_tree_post.tcl repairs after that instead.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(OCU_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
# Hold inside a partition reads a few ps worse in flat timing than alone, and
# the routed bank kept only +1.4 ps of a margin of 5 (runs/partition_routing.rst).
export HOLD_SLACK_MARGIN = 10
# Routed setup came out 50 ps under the global route's figure on the bank's
# worst path (runs/clean_rebuild.rst), so repair works to that margin until
# the estimate is corrected (runs/closure.rst).
export SETUP_SLACK_MARGIN = 50

# ROUTING
# Global routing keeps part of each layer back (route_setup.tcl). In the bank
# nearly half of M2 stays free for pin access, whose crowding slowed detailed
# routing, and wires move up to M4 to M6. The strip beside the fetch
# partition's park stack carries the data of both SRAMs north on M3 and M5,
# which overflowed there with the platform's quarter kept back, so the fetch
# keeps a tenth of its layers back and a quarter of M2. With more of M2 kept,
# its global routing after repair went on for over half an hour.
export PRE_GLOBAL_ROUTE_TCL = $(OCU_ROOT)/flow/route_setup.tcl
GLOBAL_ROUTE_RESERVE_ocu_bank = M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15
GLOBAL_ROUTE_RESERVE_ocu_fetch = M2 0.25 M3 0.1 M4 0.1 M5 0.1 M6 0.1
export GLOBAL_ROUTE_RESERVE = $(GLOBAL_ROUTE_RESERVE_$(DESIGN_NAME))
export POST_GLOBAL_ROUTE_TCL = $(OCU_ROOT)/flow/route_report.tcl

# FINISHING
# The SRAMs ship no layout, so the GDS holds them as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
export POST_FINAL_REPORT_TCL = $(OCU_ROOT)/flow/final_report.tcl
