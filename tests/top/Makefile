# Top-level testbench

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/top
CASES := $(ROOT)/tests/cases/short
RTL := $(ROOT)/rtl/pkg/me_pkg.sv $(sort $(wildcard $(ROOT)/rtl/shell/*.sv)) \
       $(sort $(wildcard $(ROOT)/rtl/core/*.sv)) $(ROOT)/rtl/top/me_top.sv
TB := zbt_sram.sv video_source.sv rgmii_host.sv tb_top.sv
VERILATOR_FLAGS := --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
                   -CFLAGS -O1 +define+SIMULATION

.PHONY: all build runs full
all: runs

$(BUILD)/%/Vtb_top: $(TB) $(RTL)
	@echo "top: building variant $*"
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) -GVARIANT=8\'h0$* --Mdir $(BUILD)/$* $(RTL) $(TB) > $(BUILD)/$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/$*/build.log; exit 1)

build: $(BUILD)/A/Vtb_top $(BUILD)/B/Vtb_top

# the runs: one line per run in runs.txt (name variant plusargs)
runs: build
	$(ROOT)/tests/top/run_all.sh $(BUILD) $(CASES)
