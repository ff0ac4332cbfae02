# Window scheduler unit testbench

SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/sched
SEED ?= 1
SIZES := full short
WIDTH_full := 1920
HEIGHT_full := 1080
WIDTH_short := 192
HEIGHT_short := 108
CORE_RTL := $(ROOT)/rtl/core
RTL = $(ROOT)/rtl/pkg/me_pkg.sv $(sort $(wildcard $(CORE_RTL)/me_sched*.sv)) $(CORE_RTL)/me_skid.sv
VERILATOR_FLAGS := --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sched -CFLAGS -O1

.PHONY: all

# build and run both picture sizes, one verdict line per case
all:
	@passed=0; failed=0; \
	for size in $(SIZES); do \
	  echo "sched $$size: building"; \
	  if ! $(MAKE) --no-print-directory -s $(BUILD)/$$size/Vtb_sched; then \
	    echo "sched $$size: build FAILED"; failed=$$((failed + 1)); continue; \
	  fi; \
	  timeout 300 $(BUILD)/$$size/Vtb_sched +seed=$(SEED) | tee $(BUILD)/$$size/run.log; \
	  status=$${PIPESTATUS[0]}; \
	  good=$$(grep -c '^sched: case .* passed' $(BUILD)/$$size/run.log); \
	  bad=$$(grep -c '^sched: case .* FAILED' $(BUILD)/$$size/run.log); \
	  if [ $$status -ne 0 ] && [ $$bad -eq 0 ]; then \
	    echo "sched $$size: run FAILED (exit status $$status)"; bad=1; \
	  fi; \
	  if [ $$status -eq 0 ] && [ $$good -eq 0 ]; then \
	    echo "sched $$size: run FAILED (no verdicts)"; bad=1; \
	  fi; \
	  passed=$$((passed + good)); failed=$$((failed + bad)); \
	done; \
	echo "sched: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/%/Vtb_sched: tb_sched.sv $(RTL)
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) -GTOP_W=$(WIDTH_$*) -GTOP_H=$(HEIGHT_$*) --Mdir $(BUILD)/$* $(RTL) tb_sched.sv \
	  > $(BUILD)/$*/build.log 2>&1 || { tail -30 $(BUILD)/$*/build.log; exit 1; }
