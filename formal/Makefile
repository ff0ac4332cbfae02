# Murphi models

BUILD ?= $(abspath ../build/murphi)
# The scheduler model with its register stages takes 500 to 600 s, most of it
# in rumur's liveness pass, which runs on one thread.
TIME_LIMIT ?= 900
THREADS ?= 6
export BUILD TIME_LIMIT THREADS

.PHONY: model planted

# check every model configuration
model:
	./run_model.sh sched sched.m stuck
	./run_model.sh sched_four_frames sched.m stuck FRAMES=4 SRAM_RESETS=0 CORE_RESETS=0
	./run_model.sh sram_credit sram_credit.m stuttering no-liveness
	./run_model.sh sram_credit_one_stage sram_credit.m stuttering SYNC_STAGES=1
	@echo "model: all configurations pass"

# Plant a bug in a copy of each model and require the check to find it.
# Exit status 2 is a model error; anything else means the check did not run.
planted:
	mkdir -p $(BUILD)
	sed 's/return buffer = write_buffer & line < next_line;/return false;/' sched.m > $(BUILD)/sched_with_bug.m
	! cmp -s sched.m $(BUILD)/sched_with_bug.m
	./run_model.sh planted_sched $(BUILD)/sched_with_bug.m stuck; test $$? -eq 2
	sed 's/if !bank\[b\].flushing & beat.epoch = bank\[b\].bank_epoch then/if !bank[b].flushing then/' sched.m > $(BUILD)/sched_stage_bug.m
	! cmp -s sched.m $(BUILD)/sched_stage_bug.m
	./run_model.sh planted_sched_stage $(BUILD)/sched_stage_bug.m stuck; test $$? -eq 2
	sed 's/command_memory\[head\].length <= credit then/true then/' sram_credit.m > $(BUILD)/sram_credit_with_bug.m
	! cmp -s sram_credit.m $(BUILD)/sram_credit_with_bug.m
	./run_model.sh planted_sram_credit $(BUILD)/sram_credit_with_bug.m stuttering no-liveness; test $$? -eq 2
	@echo "planted: all three planted bugs found"
