# Coarse unit testbench

SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/coarse
CASES ?= $(ROOT)/tests/cases/unit/coarse
PYTHON ?= /usr/bin/python3
SEED ?= 1
SIZES := short full
WIDTH_short := 192
HEIGHT_short := 108
WIDTH_full := 1920
HEIGHT_full := 1080
RTL = $(ROOT)/rtl/pkg/me_pkg.sv $(sort $(wildcard $(ROOT)/rtl/core/me_coarse*.sv))
VERILATOR_FLAGS := --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_coarse -y $(ROOT)/rtl/core -CFLAGS -O1

.PHONY: all cases

# build and run both picture sizes, one verdict line per case
all:
	@passed=0; failed=0; \
	for size in $(SIZES); do \
	  echo "coarse $$size: building"; \
	  if ! $(MAKE) --no-print-directory -s $(BUILD)/$$size/Vtb_coarse; then \
	    echo "coarse $$size: case build FAILED"; failed=$$((failed + 1)); continue; \
	  fi; \
	  timeout 600 $(BUILD)/$$size/Vtb_coarse +cases=$(CASES)/$$size +seed=$(SEED) | tee $(BUILD)/$$size/run.log; \
	  status=$${PIPESTATUS[0]}; \
	  good=$$(grep -c ': case .* passed' $(BUILD)/$$size/run.log); \
	  bad=$$(grep -c ': case .* FAILED' $(BUILD)/$$size/run.log); \
	  if [ $$status -ne 0 ] && [ $$bad -eq 0 ]; then \
	    echo "coarse $$size: case run FAILED (exit status $$status)"; bad=1; \
	  fi; \
	  if [ $$status -eq 0 ] && [ $$good -eq 0 ]; then \
	    echo "coarse $$size: case run FAILED (no verdicts)"; bad=1; \
	  fi; \
	  passed=$$((passed + good)); failed=$$((failed + bad)); \
	done; \
	echo "coarse: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/%/Vtb_coarse: tb_coarse.sv $(RTL)
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) -GTOP_W=$(WIDTH_$*) -GTOP_H=$(HEIGHT_$*) --Mdir $(BUILD)/$* $(RTL) tb_coarse.sv \
	  > $(BUILD)/$*/build.log 2>&1 || { tail -30 $(BUILD)/$*/build.log; exit 1; }

# regenerate the committed cases from the model
cases:
	PYTHONPATH=$(ROOT)/model $(PYTHON) gen_cases.py --out $(CASES)
