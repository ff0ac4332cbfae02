# Murphi models

BUILD ?= $(abspath ../build/murphi)
TIME_LIMIT ?= 300
THREADS ?= 6
export BUILD TIME_LIMIT THREADS

.PHONY: model planted depths

# check every model configuration
# Liveness is checked in the smaller runs only, because rumur proves it on one
# thread and does not finish within the limit for the three-frame run with an
# SRAM reset.
model:
	./run_model.sh sched sched.m stuck no-liveness CORE_RESETS=0
	./run_model.sh sched_two_frames sched.m stuck FRAMES=2
	./run_model.sh sched_core_reset sched.m stuck SRAM_RESETS=0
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
	./run_model.sh planted_sched $(BUILD)/sched_with_bug.m stuck no-liveness CORE_RESETS=0; test $$? -eq 2
	sed 's/if !bank\[b\].flushing & beat.epoch = bank\[b\].bank_epoch then/if !bank[b].flushing then/' sched.m > $(BUILD)/sched_stage_bug.m
	! cmp -s sched.m $(BUILD)/sched_stage_bug.m
	./run_model.sh planted_sched_stage $(BUILD)/sched_stage_bug.m stuck no-liveness CORE_RESETS=0; test $$? -eq 2
	sed -e 's/^    room: boolean;$$/&\n    room_early: boolean;/' \
	    -e 's/^  bank\[b\]\.room := true;$$/&\n  bank[b].room_early := true;/' \
	    -e 's/^    bank\[b\]\.room := room\[b\];$$/    bank[b].room := bank[b].room_early;\n    bank[b].room_early := room[b];/' \
	    sched.m > $(BUILD)/sched_room_bug.m
	test $$(diff sched.m $(BUILD)/sched_room_bug.m | grep -c '^>') -eq 4
	./run_model.sh planted_sched_room $(BUILD)/sched_room_bug.m stuck no-liveness CORE_RESETS=0; test $$? -eq 2
	sed 's/^  ROOM_LIMIT: DATA_DEPTH - 2;$$/  ROOM_LIMIT: DATA_DEPTH - 1;/' sched.m > $(BUILD)/sched_margin_bug.m
	! cmp -s sched.m $(BUILD)/sched_margin_bug.m
	./run_model.sh planted_sched_margin $(BUILD)/sched_margin_bug.m stuck no-liveness CORE_RESETS=0; test $$? -eq 2
	sed 's/command_memory\[head\].length <= credit then/true then/' sram_credit.m > $(BUILD)/sram_credit_with_bug.m
	! cmp -s sram_credit.m $(BUILD)/sram_credit_with_bug.m
	./run_model.sh planted_sram_credit $(BUILD)/sram_credit_with_bug.m stuttering no-liveness; test $$? -eq 2
	@echo "planted: all five planted bugs found"

# The port command queue and the controller FIFO never hold more than three
# commands, so their RTL depths add no state. Check it in every scheduler run.
depths:
	mkdir -p $(BUILD)
	sed -e 's/^  bank\[b\]\.command_count := bank\[b\]\.command_count + 1;$$/&\n  assert bank[b].command_count <= 3 "port queue above three";/' \
	    -e 's/^    bank\[b\]\.fifo_count := bank\[b\]\.fifo_count + 1;$$/&\n    assert bank[b].fifo_count <= 3 "controller FIFO above three";/' \
	    sched.m > $(BUILD)/sched_depths.m
	test $$(diff sched.m $(BUILD)/sched_depths.m | grep -c '^>') -eq 2
	./run_model.sh depths_sched $(BUILD)/sched_depths.m stuck no-liveness CORE_RESETS=0
	./run_model.sh depths_two_frames $(BUILD)/sched_depths.m stuck no-liveness FRAMES=2
	./run_model.sh depths_core_reset $(BUILD)/sched_depths.m stuck no-liveness SRAM_RESETS=0
	./run_model.sh depths_four_frames $(BUILD)/sched_depths.m stuck no-liveness FRAMES=4 SRAM_RESETS=0 CORE_RESETS=0
	@echo "depths: no queue above three commands"
