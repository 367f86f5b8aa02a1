# SIGN-OFF OF EVERY LEVEL
# make signoff builds every level to GDS, runs the sign-off command on each
# and the project's own checks, and prints one line a step. A failing step
# does not stop the others; the summary fails if any step did.
SIGNOFF_CORES_ocu_bank ?= 7
SIGNOFF_CORES_ocu_fetch ?= 7
SIGNOFF_CORES_ocu_hub ?= 13
signoff_cores = $(or $(SIGNOFF_CORES),$(SIGNOFF_CORES_$(1)))
SIGNOFF_OUT = $(FLOW_ROOT)/build/signoff
SIGNOFF_STEPS = signoff-ocu_bank signoff-ocu_fetch signoff-ocu_hub \
  own-reset-x own-scan-ocu_bank own-scan-ocu_fetch own-scan-ocu_hub \
  own-targets-ocu_bank own-targets-ocu_fetch own-targets-ocu_hub \
  own-floorplan-ocu_bank own-floorplan-ocu_fetch own-floorplan-ocu_hub own-flat-timing \
  handoff-views
FINAL_STAGE = 6_final

# A step's command runs with its output in STEP.log, and its exit status goes
# to STEP.status, which the summary reads. The step itself always succeeds, so
# that a partition's failing verdict does not keep the top's sign-off and the
# flat timing from running (in the run of 0dd324b it did).
signoff_step = mkdir -p $(SIGNOFF_OUT)/steps && \
  { ( $(2) ) > $(SIGNOFF_OUT)/steps/$(1).log 2>&1; status=$$?; \
    echo $$status > $(SIGNOFF_OUT)/steps/$(1).status; tail -n 3 $(SIGNOFF_OUT)/steps/$(1).log; }

.PHONY: signoff signoff-steps $(SIGNOFF_STEPS)

# Two steps at a time, so that both partitions are built side by side at
# their own thread counts; the top waits for both.
SIGNOFF_JOBS ?= 2

signoff:
	rm -rf $(SIGNOFF_OUT)/steps
	-$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k signoff-steps
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_OUT)/steps $(SIGNOFF_STEPS)

signoff-steps: $(SIGNOFF_STEPS)

# SIGN-OFF COMMAND
# The top's levels check reads the partitions' runs, so they go first.
signoff-ocu_bank: finish-ocu_bank
	@$(call signoff_step,$@,signoff run signoff/ocu_bank.toml -j $(call signoff_cores,ocu_bank) --record)

signoff-ocu_fetch: finish-ocu_fetch
	@$(call signoff_step,$@,signoff run signoff/ocu_fetch.toml -j $(call signoff_cores,ocu_fetch) --record)

signoff-ocu_hub: finish-ocu_hub | signoff-ocu_bank signoff-ocu_fetch
	@$(call signoff_step,$@,signoff run signoff/ocu_hub.toml -j $(call signoff_cores,ocu_hub) --record)

# OWN CHECKS ON THE ROUTED LEVELS
own-reset-x:
	@$(call signoff_step,$@,$(PYTHON) scripts/check_reset_x.py)

own-scan-ocu_bank own-scan-ocu_fetch: own-scan-%: finish-%
	@$(call signoff_step,$@,$(PYTHON) scripts/scan_shift.py $* --stage $(FINAL_STAGE))

own-scan-ocu_hub: finish-ocu_hub
	@$(call signoff_step,$@,$(PYTHON) scripts/scan_shift.py ocu_hub --stage $(FINAL_STAGE))

own-targets-ocu_bank own-targets-ocu_fetch: own-targets-%: finish-%
	@$(call signoff_step,$@,openroad -no_init -exit -python scripts/check_targets.py \
	  build/$*/results/asap7/$*/base/$(FINAL_STAGE).odb)

own-targets-ocu_hub: finish-ocu_hub
	@$(call signoff_step,$@,openroad -no_init -exit -python scripts/check_targets.py \
	  build/ocu_hub/results/asap7/ocu_hub/base/$(FINAL_STAGE).odb)

# Utilization is measured on the placed database, before the tree and repair.
own-floorplan-ocu_bank own-floorplan-ocu_fetch: own-floorplan-%: finish-%
	@$(call signoff_step,$@,openroad -no_init -exit -python scripts/check_floorplan.py \
	  --config flow/$*/config.mk build/$*/results/asap7/$*/base/3_place.odb)

own-floorplan-ocu_hub: finish-ocu_hub
	@$(call signoff_step,$@,openroad -no_init -exit -python scripts/check_floorplan.py \
	  --config flow/ocu_hub/config.mk build/ocu_hub/results/asap7/ocu_hub/base/3_place.odb)

own-flat-timing: signoff-ocu_hub
	@$(call signoff_step,$@,$(MAKE) --no-print-directory flat-timing)

# HAND-OFF
# The views read sign-off's parasitics, so they come after every level's run.
handoff-views: signoff-ocu_bank signoff-ocu_fetch signoff-ocu_hub
	@$(call signoff_step,$@,$(MAKE) --no-print-directory handoff)
