OCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
OCU_VIEWS ?= $(OCU_ROOT)/build/views

export DESIGN_NAME = ocu_hub
export DESIGN_NICKNAME = ocu_hub
export PLATFORM = asap7

# The port drivers of the top's constraints are RVT buffers, so the RVT
# libraries are read too. The flow keeps them out of the netlist (hub.mk).
export ASAP7_USE_VT = LVT RVT

# SYNTHESIS
# Both partitions are black boxes. The front end still resolves every module
# beneath them, so their RTL and the memory models are read, but only their
# ports reach the netlist.
export VERILOG_FILES = $(OCU_ROOT)/rtl/ocu_pkg.sv \
  $(OCU_ROOT)/rtl/ocu_sync.sv \
  $(OCU_ROOT)/rtl/ocu_reset_sync.sv \
  $(sort $(wildcard $(OCU_ROOT)/macros/*.sv)) \
  $(sort $(wildcard $(OCU_ROOT)/rtl/ocu_sram_*.sv)) \
  $(sort $(wildcard $(OCU_ROOT)/rtl/ocu_bank*.sv)) \
  $(sort $(wildcard $(OCU_ROOT)/rtl/ocu_fetch*.sv)) \
  $(sort $(wildcard $(OCU_ROOT)/rtl/ocu_hub*.sv))
export SYNTH_BLACKBOXES = ocu_bank ocu_fetch
export SYNTH_CANONICALIZE_TCL = $(OCU_ROOT)/flow/ocu_hub/synth_blackboxes.tcl
export SDC_FILE = $(OCU_ROOT)/constraints/ocu_hub_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(OCU_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# CORNERS
# The partitions enter as their placed views, one Liberty file a corner.
export ADDITIONAL_LEFS = $(OCU_VIEWS)/ocu_bank.lef $(OCU_VIEWS)/ocu_fetch.lef
export ADDITIONAL_LIBS = $(OCU_VIEWS)/ocu_bank_SS.lib $(OCU_VIEWS)/ocu_fetch_SS.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(OCU_VIEWS)/ocu_bank_SS.lib $(OCU_VIEWS)/ocu_fetch_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(OCU_VIEWS)/ocu_bank_FF.lib $(OCU_VIEWS)/ocu_fetch_FF.lib

# FLOORPLAN
# Height: a south strip of 29.952 um, the partition row of 142 um and a north
# strip of 20.048 um. The width is twice the height. It holds the row of four
# banks and fetch-and-commit (about 338 um with the partitions' present
# outlines, which the floorplan takes from their views), channels of about
# 4 um between banks and 8 um beside fetch-and-commit (floorplan.py), and the
# rest is split between both ends of the row.
export DIE_AREA = 0 0 384.048 192.0
export CORE_AREA = 1.08 1.08 382.968 190.89
export PRE_FLOORPLAN_TCL = $(OCU_ROOT)/flow/ocu_hub/scan_replace.tcl
export SCAN_SKIP = u_reset.u_hub_sync.* u_reset.u_apb_sync.*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(OCU_ROOT)/flow/ocu_hub/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(OCU_ROOT)/flow/ocu_hub/scan_stitch.tcl
export POST_RESIZE_TCL = $(OCU_ROOT)/flow/resize_hook.tcl
export SCAN_CHAINS = 6
export SCAN_CHAIN_MAX = 1000
export SCAN_DOMAINS = clk:5 pclk:1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# repair_design judges estimated wires, and routed slews in the register file
# came out up to 26% over the limit (runs/ocu_hub_back_end.rst), so it works
# to 80% of the slew and load limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The tree builder makes the tree of the top's flops with BUFx12 buffers,
# estimated on M5. The partition clock pins hang on a trunk of their own: a
# root buffer under the clock pin, a stem buffer this far below the partition
# row, and from it a chain to each pin of strong buffers this far apart. Pad
# buffers balance the trunk and set the flops against the partition sinks,
# at most this many in each step (clock_tree_post.tcl).
export PRE_CTS_TCL = $(OCU_ROOT)/flow/ocu_hub/clock_tree_pre.tcl
export POST_CTS_TCL = $(OCU_ROOT)/flow/ocu_hub/clock_tree_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The flops' gated and ungated groups are balanced as in the partitions.
export CLOCK_BALANCE_CELL = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_STEP_PS = 15
export CLOCK_BALANCE_PS = 8
export HUB_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export HUB_TRUNK_SPACING = 75
export HUB_TRUNK_ROW_BELOW = 4
export HUB_CLOCK_PADS_MAX = 40
# The flops' mean is set this much after the partition sinks' mean on the
# placement estimate: routed, the flops ended 12.8 ps earlier against the
# partitions than the estimate had them (clock_tree_post.tcl).
export HUB_CLOCK_FLOP_SHIFT_PS = 12.8
# The flow's own repair would run before the constraints are read again with
# the tree built; clock_tree_post.tcl repairs after that instead.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(OCU_ROOT)/constraints/ocu_hub_flow.sdc
# Hold at the fast corner fell from +4.8 ps after the tree to -0.9 at global
# route and -3.7 once routed, with a margin of 5 (runs/ocu_hub_back_end.rst).
# A margin of 15 took hold buffers to 11.4% of the cell area after the tree.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Over the partitions only M7 is left to the top, so less of it is kept back
# than of the layers below, which keep the platform's quarter. The mirrored
# banks' M3 pins get tracks of their own (route_setup.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(OCU_ROOT)/flow/ocu_hub/route_setup.tcl
export GLOBAL_ROUTE_RESERVE = M7 0.1
export POST_GLOBAL_ROUTE_TCL = $(OCU_ROOT)/flow/ocu_hub/route_report.tcl

# DETAILED ROUTING
# The ECO can bring the partitions' latest sinks together on the extracted
# wires by slower sizes of trunk buffers (flow/eco.tcl). In a trial on run 5's
# views the trim's pass left 30 pins over the slew limit and the ECO was not
# taken (runs/closure_4.rst). On the top rebuilt on the views of the
# partitions balanced in their ECO it sized 5 trunk buffers, left no slew pin,
# and brought the hub's skew from 100.1 to 97.9 ps (runs/closure_8.rst), so
# it is on.
export ECO_TRUNK_TRIM = 1
# The top's ECO keeps the settings of run 5, whose ECO was taken: no margin
# on the slew limit and no blockages beside the clock wires. Trials with the
# trim, with and without the blockages, left 23 nets over the slew limit once
# routed; neither was tried without the trim (runs/closure_4.rst).
export ECO_SLEW_MARGIN_PCT = 0
export ECO_CLOCK_CLEARANCE = 0
export HUB_CLOCK_VIEWS_TCL = $(OCU_ROOT)/flow/ocu_hub/clock_views.tcl

# FINISHING
# A partition enters the GDS from its own final GDS once it is finished.
# Until then it stays an empty cell, as the SRAMs inside it do.
export ADDITIONAL_GDS = $(wildcard $(OCU_ROOT)/build/ocu_bank/final.gds $(OCU_ROOT)/build/ocu_fetch/final.gds)
export GDS_ALLOW_EMPTY = fakeram.*|ocu_bank|ocu_fetch
export PRE_FINAL_REPORT_TCL = $(OCU_ROOT)/flow/ocu_hub/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(OCU_ROOT)/flow/ocu_hub/final_report.tcl
