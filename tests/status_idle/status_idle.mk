STATUS_IDLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
STATUS_IDLE_SOURCE ?= $(STATUS_IDLE_ROOT)
STATUS_IDLE_OUT ?= $(STATUS_IDLE_ROOT)/build/status_idle
STATUS_IDLE_PHASES ?= 0.35 0.63 0.91 1.19
STATUS_IDLE_CASES = $(STATUS_IDLE_ROOT)/tests/cases/status_idle_bad
STATUS_IDLE_BENCH = $(addprefix $(STATUS_IDLE_ROOT)/tb/, ocu_tb_pkg.sv ocu_tb_apb.sv ocu_tb_memory.sv \
  ocu_tb_requester.sv ocu_tb_security.sv) $(STATUS_IDLE_ROOT)/tests/status_idle/ocu_status_idle_tb.sv

.PHONY: check-status-idle check-status-idle-test

# STATUS IDLE SWEEPS
# STATUS_IDLE_SOURCE names a folder whose rtl/ replaces the repository's, for a patched copy.
# Each phase is a run of its own, with pclk locked to nine clk periods at that offset.
check-status-idle:
	@rm -rf $(STATUS_IDLE_OUT); mkdir -p $(STATUS_IDLE_OUT); failed=0; \
	files=$$(python3 $(STATUS_IDLE_ROOT)/scripts/design_files.py $(STATUS_IDLE_ROOT)/design.json); \
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -I$(STATUS_IDLE_ROOT)/macros \
	  --top-module ocu_status_idle_tb -Mdir $(STATUS_IDLE_OUT)/obj -o ocu_status_idle \
	  $$(for file in $$files; do echo $(STATUS_IDLE_SOURCE)/$$file; done) $(STATUS_IDLE_ROOT)/macros/*.sv \
	  $(STATUS_IDLE_BENCH) > $(STATUS_IDLE_OUT)/build.log 2>&1 \
	  || { echo "FAIL  status idle bench did not build (log $(STATUS_IDLE_OUT)/build.log)"; exit 1; }; \
	for phase in $(STATUS_IDLE_PHASES); do \
	  log=$(STATUS_IDLE_OUT)/phase_$$phase.log; \
	  timeout 300 $(STATUS_IDLE_OUT)/obj/ocu_status_idle +phase_ns=$$phase > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "STATUS IDLE PASS" $$log; then \
	    echo "PASS  phase $$phase ns"; \
	  else \
	    echo "FAIL  phase $$phase ns (exit $$status, $$(grep -m 1 "^STATUS IDLE" $$log || echo no verdict), log $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "STATUS IDLE PASS" || echo "STATUS IDLE FAIL"; \
	exit $$failed

# BAD INPUTS
# Each patch is applied to a copy of rtl/, and the sweeps on that copy must fail.
check-status-idle-test:
	@work=$(STATUS_IDLE_ROOT)/build/status_idle_test; rm -rf $$work; mkdir -p $$work; failed=0; \
	for patch in $(STATUS_IDLE_CASES)/*.patch; do \
	  name=$$(basename $$patch .patch); copy=$$work/$$name; mkdir -p $$copy; \
	  cp -r $(STATUS_IDLE_SOURCE)/rtl $$copy/; \
	  if ! patch -s -d $$copy -p1 < $$patch; then \
	    echo "FAIL  $$name does not apply"; failed=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f $(STATUS_IDLE_ROOT)/tests/status_idle/status_idle.mk check-status-idle \
	    STATUS_IDLE_SOURCE=$$copy STATUS_IDLE_OUT=$$copy/run > $$copy.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "STATUS IDLE FAIL [0-9]" $$copy/run/phase_*.log; then \
	    echo "PASS  $$name fails as expected: $$(grep -h -m 1 "STATUS IDLE FAIL [0-9]" $$copy/run/phase_*.log | head -n 1)"; \
	  else \
	    echo "FAIL  $$name (exit $$status, no STATUS IDLE FAIL line, log $$copy.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
