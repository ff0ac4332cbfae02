# Absolute difference pair adder unit testbench

SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/absadd
SEED ?= 1
RTL := $(ROOT)/rtl/core/me_lane_absadd.sv
IMPLEMENTATIONS := behavioural carry
VERILATOR_FLAGS := --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                   --timescale 1ps/1ps --top-module tb_absadd -CFLAGS -O1 +define+NO_INCLUDES

# The carry build reads the installed cell models ahead of the RTL. Verilator
# keeps the first declaration of a module, so the black box CCU2C that the RTL
# declares under SYNTHESIS is the duplicate it drops (warning MODDUP).
DATDIR := $(shell yosys-config --datdir 2>/dev/null)
CELLS := $(DATDIR)/ecp5/common_sim.vh $(DATDIR)/ecp5/ccu2c_sim.vh $(DATDIR)/simcells.v
SOURCES_behavioural = $(RTL)
SOURCES_carry = $(CELLS) $(RTL)
DEFINES_carry := +define+SYNTHESIS

# Faults planted in a copy of the RTL, each with the build that must catch it
PLANTS := select_table bridge_restart fold_carry_in select_inverted
PLANT_BUILD_select_table := carry
PLANT_EDIT_select_table := s/16'h99C3/16'h96AA/
PLANT_BUILD_bridge_restart := carry
PLANT_EDIT_bridge_restart := s/16'h000F/16'h0000/
PLANT_BUILD_fold_carry_in := carry
PLANT_EDIT_fold_carry_in := s/16'h0005/16'h000A/
PLANT_BUILD_select_inverted := behavioural
PLANT_EDIT_select_inverted := s/SELECT && !take_a/SELECT \&\& take_a/g

.PHONY: all planted

# build and run both implementations, one verdict line per case and SELECT value
all:
	@passed=0; failed=0; \
	for implementation in $(IMPLEMENTATIONS); do \
	  echo "absadd $$implementation: building"; \
	  if ! $(MAKE) --no-print-directory -s $(BUILD)/$$implementation/Vtb_absadd; then \
	    echo "absadd $$implementation: build FAILED"; failed=$$((failed + 1)); continue; \
	  fi; \
	  timeout 300 $(BUILD)/$$implementation/Vtb_absadd +seed=$(SEED) | tee $(BUILD)/$$implementation/run.log; \
	  status=$${PIPESTATUS[0]}; \
	  good=$$(grep -c ': case .* passed' $(BUILD)/$$implementation/run.log); \
	  bad=$$(grep -c ': case .* FAILED' $(BUILD)/$$implementation/run.log); \
	  if [ $$status -ne 0 ] && [ $$bad -eq 0 ]; then \
	    echo "absadd $$implementation: run FAILED (exit status $$status)"; bad=1; \
	  fi; \
	  if [ $$status -eq 0 ] && [ $$good -eq 0 ]; then \
	    echo "absadd $$implementation: run FAILED (no verdicts)"; bad=1; \
	  fi; \
	  passed=$$((passed + good)); failed=$$((failed + bad)); \
	done; \
	echo "absadd: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/%/Vtb_absadd: tb_absadd.sv $(RTL)
	@if [ "$*" = carry ]; then \
	  test -n "$(DATDIR)" || { echo "absadd: yosys-config is not on PATH"; exit 1; }; \
	  for file in $(CELLS); do test -f $$file || { echo "absadd: $$file is missing"; exit 1; }; done; \
	fi
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(DEFINES_$*) --Mdir $(@D) $(SOURCES_$*) tb_absadd.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }
	@if grep -q 'MODDUP: .*ccu2c_sim.vh' $(@D)/build.log; then \
	  echo "absadd: the RTL's CCU2C black box displaced the installed model"; rm -f $@; exit 1; \
	fi

# Plant each fault and expect the bench to fail on it. A plant whose edit does
# not apply, whose build fails or whose run does not finish counts as missed.
planted: $(PLANTS:%=planted-%)
	@caught=$$(cat $(PLANTS:%=$(BUILD)/planted/%/verdict) 2>/dev/null | grep -c '^caught'); \
	missed=$$(( $(words $(PLANTS)) - caught )); \
	echo "absadd planted: $$caught caught, $$missed missed"; \
	test $$missed -eq 0

planted-%:
	@dir=$(BUILD)/planted/$*; mkdir -p $$dir; rm -f $$dir/verdict; \
	sed -e "$(PLANT_EDIT_$*)" $(RTL) > $$dir/me_lane_absadd.sv; \
	if cmp -s $(RTL) $$dir/me_lane_absadd.sv; then \
	  echo "absadd planted $*: edit did not apply, missed"; echo missed > $$dir/verdict; exit 0; \
	fi; \
	echo "absadd planted $*: $$(diff $(RTL) $$dir/me_lane_absadd.sv | grep -c '^>') lines changed, $(PLANT_BUILD_$*) build"; \
	if ! $(MAKE) --no-print-directory -s BUILD=$$dir RTL=$$dir/me_lane_absadd.sv $$dir/$(PLANT_BUILD_$*)/Vtb_absadd; then \
	  echo "absadd planted $*: build failed, missed"; echo missed > $$dir/verdict; exit 0; \
	fi; \
	timeout 300 $$dir/$(PLANT_BUILD_$*)/Vtb_absadd +seed=$(SEED) > $$dir/run.log; \
	status=$$?; \
	bad=$$(grep -c ': case .* FAILED' $$dir/run.log); \
	if [ $$status -eq 0 ] && [ $$bad -gt 0 ] && grep -q ': [0-9]* cases run' $$dir/run.log; then \
	  echo "absadd planted $*: caught, $$bad cases failed"; \
	  grep -m 2 'MISMATCH' $$dir/run.log; \
	  echo caught > $$dir/verdict; \
	else \
	  echo "absadd planted $*: missed (exit status $$status, $$bad cases failed)"; echo missed > $$dir/verdict; \
	fi
