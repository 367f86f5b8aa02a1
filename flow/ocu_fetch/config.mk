OCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = ocu_fetch
export DESIGN_NICKNAME = ocu_fetch
include $(OCU_ROOT)/flow/partition.mk

# SYNTHESIS
export VERILOG_FILES = $(OCU_ROOT)/rtl/ocu_pkg.sv \
  $(sort $(wildcard $(OCU_ROOT)/rtl/ocu_fetch*.sv)) \
  $(OCU_ROOT)/rtl/ocu_sram_park.sv \
  $(OCU_ROOT)/rtl/ocu_sram_track.sv
export SDC_FILE = $(OCU_ROOT)/constraints/ocu_fetch_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# FLOORPLAN
# The outline keeps its width of 51.57 um, and with it the 14.1 um strip of
# rows that faces the park SRAM pins, and is 136.33 um tall, 5.67 um under the
# partition row. A narrower outline at 142 um gives the same utilization, but
# its strip of 12.15 um had eight times the overflow in a trial global route.
# At this size 1,647 um2 of scan-inserted cells fill 56% of the 2,938 um2 that
# the park stack, the tracker and their halos leave of a core of 49.41 by
# 133.92 um (496 rows).
export DIE_AREA = 0 0 51.57 136.33
export CORE_AREA = 1.08 1.08 50.49 135.0

# At a strap pitch of 5.4 um over the SRAMs, sign-off read 1.82% of drop at
# the tracker's supply pin, against 1% (runs/partition_routing.rst). With
# straps at 1.8 um over the park SRAMs as well, routed setup fell 128 ps
# under the global route's figure (runs/clean_rebuild.rst), so only the
# tracker has them.
export SRAM_STRAP_PITCH_fakeram7_64x28 = 1.8
export POST_TAPCELL_TCL = $(OCU_ROOT)/flow/ocu_fetch/tapcell_post.tcl

# PLACEMENT
export SCAN_CHAINS = 4
# A target density of 0.68 left the north part, where the AXI, security and bank ports enter, at 75 to 100% in 5 um
# bins after the clock tree and hold repair, and detailed routing did not
# converge there (runs/partition_routing.rst). At 0.60 the placer spreads the
# cells close to the 56% average.
export PLACE_DENSITY = 0.60
# DETAILED ROUTING
# In the make signoff run of 4439b0e, at 5 threads, detailed routing came down
# to one M3 spacing violation by its 17th pass and kept it until the run was
# stopped at pass 46, more than five hours in: the output pin of an AND2x2 at
# (44.66, 126.63) lies under the VSS via stack from the M2 rail to an M5
# strap. In the make signoff run of 741ccfa the router was still clearing
# violations when it stopped at 20 passes (92, 70, 60 in the last three, 55 of
# them in the north-east corner). It now has the flow's default of 64 passes,
# which stays as the guard against a violation that does not clear.
export DETAILED_ROUTE_END_ITERATION = 64
