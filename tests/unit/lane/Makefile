# Lane unit testbench

SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane
CASES ?= $(ROOT)/tests/cases/unit/lane
PYTHON ?= /usr/bin/python3
SEED ?= 1
VARIANTS := A B
RTL = $(ROOT)/rtl/pkg/me_pkg.sv $(sort $(wildcard $(ROOT)/rtl/core/me_lane*.sv))
VERILATOR_FLAGS := --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane -y $(ROOT)/rtl/core -CFLAGS -O1

.PHONY: all cases

# build and run both variants, one verdict line per case
all:
	@passed=0; failed=0; \
	for variant in $(VARIANTS); do \
	  echo "lane $$variant: building"; \
	  if ! $(MAKE) --no-print-directory -s $(BUILD)/$$variant/Vtb_lane; then \
	    echo "lane $$variant: case build FAILED"; failed=$$((failed + 1)); continue; \
	  fi; \
	  timeout 600 $(BUILD)/$$variant/Vtb_lane +cases=$(CASES) +seed=$(SEED) | tee $(BUILD)/$$variant/run.log; \
	  status=$${PIPESTATUS[0]}; \
	  good=$$(grep -c ': case .* passed' $(BUILD)/$$variant/run.log); \
	  bad=$$(grep -c ': case .* FAILED' $(BUILD)/$$variant/run.log); \
	  if [ $$status -ne 0 ] && [ $$bad -eq 0 ]; then \
	    echo "lane $$variant: case run FAILED (exit status $$status)"; bad=1; \
	  fi; \
	  if [ $$status -eq 0 ] && [ $$good -eq 0 ]; then \
	    echo "lane $$variant: case run FAILED (no verdicts)"; bad=1; \
	  fi; \
	  passed=$$((passed + good)); failed=$$((failed + bad)); \
	done; \
	echo "lane: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/%/Vtb_lane: tb_lane.sv $(RTL)
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) -GVARIANT=8\'h0$* --Mdir $(BUILD)/$* $(RTL) tb_lane.sv > $(BUILD)/$*/build.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/build.log; exit 1; }

# regenerate the committed cases from the model
cases:
	PYTHONPATH=$(ROOT)/model $(PYTHON) gen_cases.py --out $(CASES)
