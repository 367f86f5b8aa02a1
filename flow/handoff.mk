# HAND-OFF VIEWS
# make handoff collects the views of every level into build/handoff, with a
# manifest. HANDOFF_STAGE=3_place (or 4_cts, 5_1_grt) collects a trial from an
# earlier database, without GDS, netlists or parasitics, and the partitions'
# views must then come from that stage too (HUB_VIEW_SOURCE).
HANDOFF_STAGE ?= 6_final
HANDOFF_CORES ?= 2
HANDOFF_OUT = $(FLOW_ROOT)/build/handoff
handoff_script = python3 $(FLOW_ROOT)/flow/handoff.py --stage $(HANDOFF_STAGE) --views $(HUB_VIEWS) \
  --signoff $(FLOW_ROOT)/build/signoff --out $(HANDOFF_OUT)

.PHONY: handoff handoff-inputs handoff-views-$(HUB)

# A failing step removes the manifest, so that none is left beside views
# that no longer match it.
handoff_fail = { rm -f $(HANDOFF_OUT)/MANIFEST.txt; exit 1; }

# INPUTS
# The partitions' views are the ones that the top was built on (hub.mk). They
# are not rebuilt here, only checked against their inputs.
handoff_partition_views = \
  { [ "$(call hub_view_source,$(1))" = "$(HANDOFF_STAGE)" ] || { \
    echo "handoff: the views of $(1) come from $(call hub_view_source,$(1)), the hand-off from $(HANDOFF_STAGE)"; \
    $(handoff_fail); }; } && \
  { python3 $(FLOW_ROOT)/flow/stamp.py check $(HUB_VIEWS)/stamps/$(1) $(hub_view_inputs_$(1)) > /dev/null || { \
    echo "handoff: the views of $(1) in $(HUB_VIEWS) are not written from its current $(HANDOFF_STAGE) database (make top-views-$(1))"; \
    $(handoff_fail); }; }

handoff-inputs:
	@$(handoff_script) check
	@$(foreach partition,$(FLOW_PARTITIONS),$(call handoff_partition_views,$(partition)) && ) true

# TOP LEVEL VIEWS
# One openroad session a corner, as for the partitions. The top's settings
# name only the partitions' slow views, so each session is given the views of
# its own corner in ADDITIONAL_LIBS.
handoff_database = $(hub_results)/$(HANDOFF_STAGE).odb
handoff_spef = $(if $(filter 6_final,$(HANDOFF_STAGE)),$(hub_results)/6_final.spef)
handoff_tree = $(if $(filter 3_place,$(HANDOFF_STAGE)),0,1)
handoff_view_libs = $(foreach partition,$(FLOW_PARTITIONS),$(HUB_VIEWS)/$(partition)_$(1).lib)
handoff_view_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(hub_config) WORK_HOME=$(HUB_VIEWS)/$(HUB) OCU_VIEWS=$(HUB_VIEWS) \
  NUM_CORES=$(HANDOFF_CORES) $(HUB_SETTINGS) ADDITIONAL_LIBS='$(call handoff_view_libs,$(1))' \
  run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1) VIEW_OUT=$(HUB_VIEWS) \
  VIEW_SOURCE=$(handoff_database) VIEW_SPEF=$(handoff_spef) VIEW_TREE=$(handoff_tree) \
  VIEW_SDC=$(FLOW_ROOT)/constraints/$(HUB)_func.sdc
handoff_view_outputs = $(foreach corner,$(HUB_CORNERS),$(HUB_VIEWS)/$(HUB)_$(corner).lib) $(HUB_VIEWS)/$(HUB).lef
handoff_view_inputs = --sections CORNERS --outputs $(handoff_view_outputs) \
  --inputs $(hub_config) $(handoff_database) $(handoff_spef) $(FLOW_ROOT)/flow/views.tcl \
  $(FLOW_ROOT)/constraints/$(HUB).sdc $(FLOW_ROOT)/constraints/$(HUB)_func.sdc \
  $(foreach corner,$(HUB_CORNERS),$(call handoff_view_libs,$(corner)))

handoff-views-$(HUB): handoff-inputs
	@python3 $(FLOW_ROOT)/flow/stamp.py check $(HUB_VIEWS)/stamps/$(HUB) $(handoff_view_inputs) || { \
	  rm -f $(handoff_view_outputs) && \
	  $(foreach corner,$(HUB_CORNERS),$(call handoff_view_orfs,$(corner)) && ) \
	  python3 $(FLOW_ROOT)/flow/stamp.py write $(HUB_VIEWS)/stamps/$(HUB) $(handoff_view_inputs) || \
	  $(handoff_fail); }

# COLLECTION
# Every file is copied with its sha256 into the manifest, which is written
# last. A missing or stale input fails the target and removes the manifest.
# The top's layout must hold each partition with its own content, and
# python3 flow/handoff.py gds tests/cases/handoff_top_gds_bad/ocu_hub.cif
# tests/cases/handoff_top_gds_bad/ocu_bank.cif shows that check failing.
handoff: handoff-views-$(HUB)
	@$(handoff_script) collect
