FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_OUT ?= $(FLAT_ROOT)/build/flat_timing
FLAT_CASES = $(FLAT_ROOT)/tests/cases

.PHONY: flat-timing flat-timing-test

# FLAT TIMING
# Every level's 6_final.v and 6_final.spef, four sta sessions of one thread
# each. FLAT_ARGS='--development --netlist ...' runs on other netlists.
flat-timing:
	python3 $(FLAT_ROOT)/scripts/flat_timing.py --out $(FLAT_OUT) $(FLAT_ARGS)

# BAD INPUTS
# The good case must pass. Each bad case changes the good one's outputs (its
# files replace theirs, and those named in its file remove are deleted) or
# gives arguments of its own, and must fail with the line in its file expect.
flat-timing-test:
	@work=$(FLAT_ROOT)/build/flat_timing_test; rm -rf $$work; mkdir -p $$work; failed=0; \
	python3 $(FLAT_ROOT)/scripts/flat_timing.py --check $(FLAT_CASES)/flat_timing_good > $$work/good.log 2>&1 \
	  && echo "PASS  good case" || { echo "FAIL  good case (log $$work/good.log)"; failed=1; }; \
	for case in $(FLAT_CASES)/flat_timing_bad/*/; do \
	  name=$$(basename $$case); out=$$work/$$name; mkdir -p $$out; \
	  if [ -f $$case/arguments ]; then \
	    (cd $(FLAT_ROOT) && eval python3 scripts/flat_timing.py --out $$out $$(cat $$case/arguments)) > $$out.log 2>&1; \
	  else \
	    cp $(FLAT_CASES)/flat_timing_good/* $$out/ && cp $$case/* $$out/ && \
	    { [ ! -f $$case/remove ] || (cd $$out && rm -f $$(cat remove)); } && \
	    python3 $(FLAT_ROOT)/scripts/flat_timing.py --check $$out > $$out.log 2>&1; \
	  fi; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE -- "$$(cat $$case/expect)" $$out.log; then \
	    echo "PASS  $$name fails as expected: $$(grep -E -- "$$(cat $$case/expect)" $$out.log | head -n 1)"; \
	  else \
	    echo "FAIL  $$name (exit $$status, no line '$$(cat $$case/expect)', log $$out.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
