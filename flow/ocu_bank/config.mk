OCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = ocu_bank
export DESIGN_NICKNAME = ocu_bank
include $(OCU_ROOT)/flow/partition.mk

# SYNTHESIS
export VERILOG_FILES = $(OCU_ROOT)/rtl/ocu_pkg.sv \
  $(sort $(wildcard $(OCU_ROOT)/rtl/ocu_bank*.sv)) \
  $(OCU_ROOT)/rtl/ocu_sram_tag.sv \
  $(OCU_ROOT)/rtl/ocu_sram_entry.sv \
  $(OCU_ROOT)/rtl/ocu_sram_waiter.sv
export SDC_FILE = $(OCU_ROOT)/constraints/ocu_bank_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# FLOORPLAN
# The outline is 142 um tall, the height of the partition row, which holds the
# SRAM column (entry and two waiters, 138 um with halos). Its width gives 56%
# utilization: 3,382 um2 of scan-inserted cells (PEND_DEPTH of 33) over the
# 6,040 um2 that the macros and their halos leave of a core of 69.444 by 139.59 um.
export DIE_AREA = 0 0 71.604 142.0
export CORE_AREA = 1.08 1.08 70.524 140.67

# PLACEMENT
export SCAN_CHAINS = 6
# A target density of 0.68 left the logic beside the SRAM column at 75 to 100% in 5 um
# bins after the clock tree and hold repair, and detailed routing did not
# converge there (runs/partition_routing.rst). At 0.60 the placer spreads the
# cells close to the 56% average.
export PLACE_DENSITY = 0.60
