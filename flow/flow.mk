FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
# THREADS
# Each level's thread count is fixed, since a run repeats exactly only at the
# same count. The partitions run side by side. FLOW_CORES on the command line
# sets every level's count (CI).
FLOW_CORES_ocu_bank ?= 7
FLOW_CORES_ocu_fetch ?= 7
FLOW_CORES_ocu_hub ?= 13
flow_cores = $(or $(FLOW_CORES),$(FLOW_CORES_$(1)))
FLOW_PARTITIONS = ocu_bank ocu_fetch

# The platform sets its own list of cells to avoid, so the whole list is given
# on the command line. It adds DFFHQx4, which has no scan twin.
# SLVT cells are kept for setup repair after the tree (SETUP_REPAIR_CELLS).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
FLOW_SETTINGS = CORNER=WC DONT_USE_CELLS='$(FLOW_DONT_USE)'

# A trial runs beside the main build as an ORFS flow variant, for example
# make place-ocu_bank FLOW_VARIANT=abc_area ABC_AREA=1
FLOW_VARIANT ?= base
flow_work = $(FLOW_ROOT)/build/$(1)
flow_out = $(FLOW_ROOT)/build/$(1)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
flow_results = $(FLOW_ROOT)/build/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
flow_reports = $(FLOW_ROOT)/build/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)
flow_logs = $(FLOW_ROOT)/build/$(1)/logs/asap7/$(1)/$(FLOW_VARIANT)
flow_stamp = $(call flow_out,$(1))/stamps/$(2)
flow_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(call flow_work,$(1)) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(call flow_cores,$(1)) $(FLOW_SETTINGS)
flow_check = python3 $(FLOW_ROOT)/flow/stamp.py check $(call flow_stamp,$(1),$(2)) \
  --settings "$(FLOW_SETTINGS) $(filter-out FLOW_CORES=% FLOW_CORES_% SIGNOFF_CORES=% SIGNOFF_CORES_% FLOW_VARIANT=% ROUTE_GATE_% HUB_% ECO_%,$(MAKEOVERRIDES))$(4)" $(3)
flow_write = python3 $(FLOW_ROOT)/flow/stamp.py write $(call flow_stamp,$(1),$(2)) \
  --settings "$(FLOW_SETTINGS) $(filter-out FLOW_CORES=% FLOW_CORES_% SIGNOFF_CORES=% SIGNOFF_CORES_% FLOW_VARIANT=% ROUTE_GATE_% HUB_% ECO_%,$(MAKEOVERRIDES))$(4)" $(3)

# STAGE INPUTS
flow_settings = $(FLOW_ROOT)/flow/partition.mk $(FLOW_ROOT)/flow/$(1)/config.mk
flow_rtl = $(wildcard $(FLOW_ROOT)/rtl/ocu_pkg.sv $(FLOW_ROOT)/rtl/$(1)*.sv \
  $(FLOW_ROOT)/rtl/ocu_sram_*.sv $(FLOW_ROOT)/rtl/ocu_sync.sv)
flow_synth_inputs = --sections SYNTHESIS --outputs $(call flow_out,$(1))/synth.v \
  --inputs $(call flow_settings,$(1)) $(call flow_rtl,$(1)) $(FLOW_ROOT)/flow/synth.tcl
flow_floorplan_inputs = --sections CORNERS FLOORPLAN --outputs $(call flow_results,$(1))/2_floorplan.odb \
  --inputs $(call flow_settings,$(1)) $(call flow_stamp,$(1),synth) \
  $(wildcard $(FLOW_ROOT)/constraints/$(1)*.sdc) $(FLOW_ROOT)/flow/scan_replace.tcl \
  $(FLOW_ROOT)/flow/floorplan.py $(FLOW_ROOT)/flow/pdn.tcl $(wildcard $(FLOW_ROOT)/flow/$(1)/*.tcl)
flow_place_inputs = --sections PLACEMENT --outputs $(call flow_out,$(1))/placed.odb \
  --inputs $(call flow_settings,$(1)) $(call flow_stamp,$(1),floorplan) \
  $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/place_report.tcl $(FLOW_ROOT)/flow/resize_hook.tcl \
  $(FLOW_ROOT)/flow/timing_triage.py
flow_cts_inputs = --sections CORNERS "CLOCK TREE" --outputs $(call flow_results,$(1))/4_cts.odb \
  --inputs $(call flow_settings,$(1)) $(call flow_stamp,$(1),place) \
  $(wildcard $(FLOW_ROOT)/constraints/$(1)*.sdc) $(FLOW_ROOT)/flow/clock_tree_pre.tcl \
  $(FLOW_ROOT)/flow/clock_tree_post.tcl $(FLOW_ROOT)/flow/clock_balance.tcl $(FLOW_ROOT)/flow/stage_report.tcl
flow_grt_inputs = --sections CORNERS ROUTING --outputs $(call flow_results,$(1))/5_1_grt.odb \
  --inputs $(call flow_settings,$(1)) $(call flow_stamp,$(1),cts) \
  $(FLOW_ROOT)/flow/route_setup.tcl $(FLOW_ROOT)/flow/route_report.tcl $(FLOW_ROOT)/flow/stage_report.tcl
flow_route_inputs = --sections ROUTING "DETAILED ROUTING" --outputs $(call flow_results,$(1))/5_2_route.odb \
  --inputs $(call flow_settings,$(1)) $(call flow_stamp,$(1),grt)
flow_eco_inputs = --sections CORNERS PLACEMENT "CLOCK TREE" ROUTING "DETAILED ROUTING" \
  --outputs $(call flow_results,$(1))/5_2_route.odb $(call flow_results,$(1))/5_2_route_pre_eco.odb \
  --inputs $(call flow_settings,$(1)) $(call flow_stamp,$(1),route) $(FLOW_ROOT)/flow/eco.tcl
# With a clock spread set (ECO_CLOCK_SPREAD_PS_<level>, or ECO_CLOCK_SPREAD_PS
# for every partition), the partition's ECO runs a clock pass after its repair
# pass: every clock leaf more than that before the latest sink gets buffers of
# ECO_CLOCK_STEP_PS each in front of it (flow/eco.tcl). It is off: on the
# bank of run 4 it narrowed the routed tree from 38.5 to 26.7 ps, but its
# route left 19 violations, so it was not taken; on fetch-and-commit the
# early leaves lie in the full north strip, where no buffer finds room beside
# them (runs/closure_3.rst).
# ECO_CLOCK_LEAF_MODE=size slows an early leaf by a weaker size of its
# driver instead, with no new cell, and ECO_CLOCK_SLEW_PS bounds the clock
# slew at SS that this may leave at its sinks. On a copy of fetch-and-commit's
# routed database of the make signoff run of 856089b it narrowed the routed
# tree from 44.1 to 40.3 ps at 50 ps, and its route of the 102 changed nets
# took an hour at four threads (runs/closure_6.rst); it is not taken.
# ECO_CLOCK_SUBTREES_<level>=1 balances the subtrees below the partition's
# clock pin on the extracted wires before repair (flow/eco.tcl, CLOCK
# SUBTREES); ECO_CLOCK_SUBTREES sets it for both. On copies of run 6's routed
# partitions it narrowed the bank's sinks from 38.7 to 32.8 ps and
# fetch-and-commit's from 44.1 to 39.5 ps (sizing only ahead of the chain's
# last buffer), both signed off, and the hub's skew, assembled from them,
# came to 100.1 ps (runs/closure_8.rst).
ECO_CLOCK_SUBTREES_ocu_bank ?= 1
ECO_CLOCK_SUBTREES_ocu_fetch ?= 1
eco_clock_subtrees = $(or $(ECO_CLOCK_SUBTREES),$(ECO_CLOCK_SUBTREES_$(1)))
ECO_CLOCK_STEP_PS ?= 20
ECO_CLOCK_LEAF_MODE ?= pad
ECO_CLOCK_SLEW_PS ?=
eco_clock_spread = $(or $(ECO_CLOCK_SPREAD_PS),$(ECO_CLOCK_SPREAD_PS_$(1)))
flow_eco_settings = $(if $(ECO_SETUP_SLACK_MARGIN), ECO_SETUP_SLACK_MARGIN=$(ECO_SETUP_SLACK_MARGIN)) \
  ECO_CLOCK_SUBTREES=$(call eco_clock_subtrees,$(1)) \
  $(if $(call eco_clock_spread,$(1)), ECO_CLOCK_SPREAD_PS=$(call eco_clock_spread,$(1)) ECO_CLOCK_STEP_PS=$(ECO_CLOCK_STEP_PS) \
    ECO_CLOCK_LEAF_MODE=$(ECO_CLOCK_LEAF_MODE) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS))
flow_finish_inputs = --sections CORNERS FINISHING --outputs $(call flow_out,$(1))/final.odb \
  $(call flow_out,$(1))/final.gds --inputs $(call flow_settings,$(1)) $(call flow_stamp,$(1),eco) \
  $(FLOW_ROOT)/flow/final_report.tcl $(FLOW_ROOT)/flow/stage_report.tcl

# The ECO repairs to the flow's own margins. ECO_SETUP_SLACK_MARGIN (ps)
# replaces the setup margin for the ECO alone, for example to try the repair
# on a block that already meets timing.
ECO_SETUP_SLACK_MARGIN ?=

# Detailed routing starts only from a global route without overflow, which the
# router itself refuses, and with setup within this much of met at the slow
# corner.
ROUTE_GATE_SETUP_PS ?= -20

define FLOW_PARTITION_RULES
.PHONY: synth-$(1) floorplan-$(1) place-$(1) ci-place-$(1) check-floorplan-$(1) clean-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) finish-$(1) correlation-$(1) clock-subtrees-$(1)

# SYNTHESIS
synth-$(1):
	@$(call flow_check,$(1),synth,$(call flow_synth_inputs,$(1))) || { \
	  $(call flow_orfs,$(1)) do-yosys-canonicalize do-yosys && \
	  mkdir -p $(call flow_out,$(1)) && cp $(call flow_results,$(1))/1_2_yosys.v $(call flow_out,$(1))/synth.v && \
	  $(call flow_write,$(1),synth,$(call flow_synth_inputs,$(1))); }

# FLOORPLAN: netlist with scan flops, outline, macros and pins, taps, grid
floorplan-$(1): synth-$(1)
	@$(call flow_check,$(1),floorplan,$(call flow_floorplan_inputs,$(1))) || { \
	  cp $(FLOW_ROOT)/constraints/$(1)_func.sdc $(call flow_results,$(1))/1_2_yosys.sdc && \
	  $(call flow_orfs,$(1)) do-1_synth do-2_1_floorplan && \
	  openroad -no_init -exit -log $(call flow_logs,$(1))/2_2_floorplan_macro.log \
	    -python $(FLOW_ROOT)/flow/floorplan.py $(1) \
	    $(call flow_results,$(1))/2_1_floorplan.odb $(call flow_results,$(1))/2_2_floorplan_macro.odb && \
	  $(call flow_orfs,$(1)) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	  $(call flow_write,$(1),floorplan,$(call flow_floorplan_inputs,$(1))); }

# PLACEMENT: global placement, scan stitch, repair_design, detailed placement
# The pins are placed with the floorplan, so the flow's own pin placement is left out.
place-$(1): floorplan-$(1)
	@$(call flow_check,$(1),place,$(call flow_place_inputs,$(1))) || { \
	  $(call flow_orfs,$(1)) do-3_1_place_gp_skip_io && \
	  cp $(call flow_results,$(1))/3_1_place_gp_skip_io.odb $(call flow_results,$(1))/3_2_place_iop.odb && \
	  $(call flow_orfs,$(1)) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  cp $(call flow_results,$(1))/3_place.odb $(call flow_out,$(1))/placed.odb && \
	  for stage in 3_3_place_gp 3_4_place_resized; do \
	    python3 $(FLOW_ROOT)/flow/timing_triage.py $(call flow_reports,$(1))/$$$$stage.paths.json \
	      > $(call flow_reports,$(1))/$$$$stage.triage.txt || exit 1; \
	  done && \
	  cat $(call flow_reports,$(1))/3_4_place_resized.triage.txt && \
	  $(call flow_write,$(1),place,$(call flow_place_inputs,$(1))); }

# CLOCK TREE: SRAM clock pins on the register tree, constraints again, setup and hold repair
cts-$(1): place-$(1)
	@$(call flow_check,$(1),cts,$(call flow_cts_inputs,$(1))) || { \
	  $(call flow_orfs,$(1)) do-4_1_cts do-4_cts && \
	  $(call flow_write,$(1),cts,$(call flow_cts_inputs,$(1))); }

# ROUTING: global route with its repair, then detailed route once the gate passes
grt-$(1): cts-$(1)
	@$(call flow_check,$(1),grt,$(call flow_grt_inputs,$(1))) || { \
	  $(call flow_orfs,$(1)) do-5_1_grt && \
	  $(call flow_write,$(1),grt,$(call flow_grt_inputs,$(1))); }

route-$(1): grt-$(1)
	@python3 $(FLOW_ROOT)/flow/route_gate.py --setup-ps $(ROUTE_GATE_SETUP_PS) \
	  $(call flow_reports,$(1))/5_1_grt.figures $(call flow_logs,$(1))/5_1_grt.log
	@$(call flow_check,$(1),route,$(call flow_route_inputs,$(1))) || { \
	  $(call flow_orfs,$(1)) do-5_2_route && \
	  $(call flow_write,$(1),route,$(call flow_route_inputs,$(1))); }

# ECO: repair on the extracted routed database, new wires for the changed nets
# only, and with a clock spread set the clock pass on the repaired database
# after it (flow/eco.tcl). The
# routed database is kept as 5_2_route_pre_eco.odb, which a later run of this
# stage starts from again unless routing has run since.
eco-$(1): route-$(1)
	@$(call flow_check,$(1),eco,$(call flow_eco_inputs,$(1)),$(call flow_eco_settings,$(1))) || { \
	  routed=$(call flow_results,$(1))/5_2_route_pre_eco.odb && \
	  if [ ! -f $$$$routed ] || [ $(call flow_stamp,$(1),route) -nt $$$$routed ]; then \
	    cp $(call flow_results,$(1))/5_2_route.odb $$$$routed; fi && \
	  $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
	    ECO_SETUP_SLACK_MARGIN=$(ECO_SETUP_SLACK_MARGIN) ECO_CLOCK_SPREAD_PS= \
	    ECO_CLOCK_SUBTREES=$(call eco_clock_subtrees,$(1)) && \
	  $(if $(call eco_clock_spread,$(1)),cp $(call flow_results,$(1))/5_2_route.odb $(call flow_results,$(1))/5_2_route_eco_repair.odb && \
	  $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco_clock \
	    ECO_SETUP_SLACK_MARGIN=$(ECO_SETUP_SLACK_MARGIN) ECO_INPUT=5_2_route_eco_repair.odb \
	    ECO_STEM=5_2_route_eco_clock ECO_CLOCK_SPREAD_PS=$(call eco_clock_spread,$(1)) ECO_CLOCK_SUBTREES=0 \
	    ECO_CLOCK_STEP_PS=$(ECO_CLOCK_STEP_PS) ECO_CLOCK_LEAF_MODE=$(ECO_CLOCK_LEAF_MODE) \
	    ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) &&) \
	  $(call flow_write,$(1),eco,$(call flow_eco_inputs,$(1)),$(call flow_eco_settings,$(1))); }

# FINISHING: filler cells, final database with extracted parasitics, GDS
finish-$(1): eco-$(1)
	@$(call flow_check,$(1),finish,$(call flow_finish_inputs,$(1))) || { \
	  $(call flow_orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  cp $(call flow_results,$(1))/6_final.odb $(call flow_out,$(1))/final.odb && \
	  cp $(call flow_results,$(1))/6_final.gds $(call flow_out,$(1))/final.gds && \
	  $(call flow_write,$(1),finish,$(call flow_finish_inputs,$(1))); }

# CHECKS
# CHECK_ARGS='--set MAX_ROUTING_LAYER=M7', from the environment, shows the check failing on a
# wrong setting.
check-floorplan-$(1): place-$(1)
	openroad -no_init -exit -python $(FLOW_ROOT)/scripts/check_floorplan.py \
	  --config $(FLOW_ROOT)/flow/$(1)/config.mk $(CHECK_ARGS) $(call flow_results,$(1))/3_place.odb

ci-place-$(1): place-$(1)
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_func \
	  CI_MODE=func CI_SDC=$(FLOW_ROOT)/constraints/$(1)_func.sdc
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CI_MODE=shift CI_SDC=$(FLOW_ROOT)/constraints/$(1)_shift.sdc
	openroad -no_init -exit -python $(FLOW_ROOT)/scripts/check_floorplan.py \
	  --config $(FLOW_ROOT)/flow/$(1)/config.mk $(call flow_results,$(1))/3_place.odb

# SLACK CORRELATION
# The same endpoints' setup slack at global route and on the routed, extracted
# database, for the record of how far the estimate can be trusted.
correlation-$(1): finish-$(1)
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/correlation.tcl RUN_LOG_NAME_STEM=correlation_grt \
	  CORRELATION_STAGE=5_1_grt CORRELATION_ENDPOINTS=500 CORRELATION_OUT=$(call flow_reports,$(1))/correlation_grt.txt
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/correlation.tcl RUN_LOG_NAME_STEM=correlation_routed \
	  CORRELATION_STAGE=6_final CORRELATION_ENDPOINTS=500 CORRELATION_OUT=$(call flow_reports,$(1))/correlation_routed.txt
	python3 $(FLOW_ROOT)/scripts/slack_correlation.py $(call flow_reports,$(1))/correlation_grt.txt \
	  $(call flow_reports,$(1))/correlation_routed.txt

# CLOCK SUBTREES (a reading): each clock pin's arrival and subtree at the
# tree stage, at global route and routed, in the reports folder.
clock-subtrees-$(1):
	$(foreach stage,4_cts 5_1_grt 6_final,$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_subtrees.tcl \
	  RUN_LOG_NAME_STEM=clock_subtrees_$(stage) SUBTREES_STAGE=$(stage) \
	  SUBTREES_OUT=$(call flow_reports,$(1))/clock_subtrees_$(stage).csv && ) true
	python3 $(FLOW_ROOT)/scripts/clock_subtrees.py $(foreach stage,4_cts 5_1_grt 6_final,$(call flow_reports,$(1))/clock_subtrees_$(stage).csv)

clean-$(1):
	rm -rf $(call flow_results,$(1)) $(call flow_logs,$(1)) $(call flow_reports,$(1)) \
	  $(call flow_work,$(1))/objects/asap7/$(1)/$(FLOW_VARIANT) $(call flow_out,$(1))/stamps \
	  $(call flow_out,$(1))/synth.v $(call flow_out,$(1))/placed.odb \
	  $(call flow_out,$(1))/final.odb $(call flow_out,$(1))/final.gds
endef

$(foreach partition,$(FLOW_PARTITIONS),$(eval $(call FLOW_PARTITION_RULES,$(partition))))
