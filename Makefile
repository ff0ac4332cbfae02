# Motion-estimation front end

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
BUILD ?= build
JOBS ?= $(shell nproc)
export TMPDIR := /tmp

PKG := rtl/pkg/me_pkg.sv
SHELL_SRC = $(sort $(wildcard rtl/shell/*.sv))
CORE_SRC = $(sort $(wildcard rtl/core/*.sv))
TOP_SRC := rtl/top/me_top.sv
RTL = $(PKG) $(SHELL_SRC) $(CORE_SRC) $(TOP_SRC)
STAGE = $(PYTHON) flow/stage.py

.PHONY: growth pnr-reference shell-lock shell-lock-route synth-shell synth-A synth-B ci constraints lint model-test flow-test unit top-test synth resets pack mutate full quality model ooc pnr pnr-regions pnr-locked pnr-locked-runs hold-demo clean

# continuous integration: everything that fits in about twenty minutes
ci: lint constraints model-test flow-test unit top-test synth resets pack mutate
	@echo "ci: all stages passed"

# lint with Verilator and slang, both variants
lint:
	@echo "lint: verilator"
	verilator --lint-only -Wall -Wno-MULTITOP --top-module me_top -GVARIANT=8\'h0A $(RTL)
	verilator --lint-only -Wall -Wno-MULTITOP --top-module me_top -GVARIANT=8\'h0B $(RTL)
	@echo "lint: slang"
	yosys -q -p "read_slang -D SYNTHESIS --empty-blackboxes --top me_top flow/ecp5_blackboxes.sv $(RTL)"
	@echo "lint: passed"

constraints:
	$(PYTHON) flow/check_constraints.py

model-test:
	cd model && PYTHONPATH=. $(PYTHON) -m pytest -q ../tests/model

flow-test:
	$(PYTHON) -m pytest -q tests/flow

unit:
	$(MAKE) -C tests/unit BUILD=$(abspath $(BUILD))/unit

top-test:
	$(MAKE) -C tests/top BUILD=$(abspath $(BUILD))/top

# synthesis of the shell once, then each variant around it
synth: synth-A synth-B

synth-shell:
	$(STAGE) synth-shell --in $(PKG) $(SHELL_SRC) flow/synth.sh --out $(BUILD)/synth/shell.json -- \
	  flow/synth.sh shell $(BUILD)/synth

synth-A synth-B: synth-%: synth-shell
	$(STAGE) synth-$* --in $(RTL) flow/synth.sh $(BUILD)/synth/shell.json --out $(BUILD)/synth/me_top_$*.json -- \
	  flow/synth.sh $* $(BUILD)/synth

# asynchronous set and reset fan-out of both variants
RESET_NETLISTS = $(BUILD)/synth/me_top_A.json $(BUILD)/synth/me_top_B.json
resets: synth
	$(STAGE) resets --in flow/async_resets.py $(RESET_NETLISTS) --out $(BUILD)/resets/async_resets.txt -- \
	  bash -c "set -o pipefail; mkdir -p $(BUILD)/resets && \
	    $(PYTHON) flow/async_resets.py $(RESET_NETLISTS) | tee $(BUILD)/resets/async_resets.txt"

# packing only, both variants
pack: synth
	for v in A B; do \
	  $(STAGE) pack-$$v --in $(BUILD)/synth/me_top_$$v.json flow/pins.lpf flow/clocks.lpf --out $(BUILD)/pack/pack_$$v.log -- \
	    bash -c "mkdir -p $(BUILD)/pack && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/me_top_$$v.json \
	      --lpf flow/pins.lpf --lpf flow/clocks.lpf --pack-only --log $(BUILD)/pack/pack_$$v.log" || exit 1; \
	done

mutate:
	$(PYTHON) tests/mutation/mutate.py run --build $(BUILD)/mutation

pins:
	$(PYTHON) flow/pinplan.py flow
	$(PYTHON) flow/pin_table.py

# Full-size work, outside CI. The reference placement depends on the whole netlist, so it is
# not taken again here: the locked runs use the committed lock, and pnr, pnr-regions and
# pnr-reference stay separate targets. The locked runs come first, because they take longest;
# with make -k -j3 full every other target runs beside them, and a failing one stops none of the rest.
# Synthesis runs on its own first: make fills its free job slots down the list of goals before it
# comes back to the start, so otherwise the locked runs wait for nearly every other target.
full:
	$(MAKE) synth
	$(MAKE) pnr-locked-runs ci hold-demo quality model full-run netlist four-state coverage growth

# Both variants side by side, each placed on its own. SEEDS adds seeds to the committed seed 1.
SEEDS ?= 1
pnr: synth
	$(PYTHON) flow/pnr.py --build $(BUILD) --variants A B --seeds $(SEEDS) --jobs $(JOBS) \
	  --placer static --router router1 --no-regions --threads 2

# The same with the shell held in its strips along the edges of the device
pnr-regions: synth
	$(PYTHON) flow/pnr.py --build $(BUILD) --variants A B --seeds $(SEEDS) --jobs $(JOBS) \
	  --placer static --router router1 --threads 2 --tag regions

# The shared shell: the placement of variant A, seed 1, with the shell regions is the reference,
# and flow/shell_lock.json (generated from it by flow/shell_lock.py extract) holds its shell
# placement. pnr-reference places the reference again and checks it against the committed lock;
# shell-lock writes the lock from that placement.
REFERENCE := $(BUILD)/pnr/A_seed1_static_router1_reference
pnr-reference: synth
	$(PYTHON) flow/pnr.py --build $(BUILD) --variants A --seeds 1 --jobs 1 \
	  --placer static --router router1 --threads 2 --tag reference --place-only
	$(PYTHON) flow/shell_lock.py check flow/shell_lock.json $(REFERENCE)/placed.json --placement

# The pixel clock route of the committed lock is kept when the new placement leaves the pad and
# the global buffer on their sites; otherwise the lock takes no route and shell-lock-route must follow.
shell-lock:
	$(PYTHON) flow/shell_lock.py extract $(REFERENCE)/placed.json flow/shell_lock.json --placement \
	  --label "variant A, seed 1, static placer with two threads and the shell regions (make pnr-reference)" \
	  --keep-route flow/shell_lock.json

# The placement lock holds no route. Once variant A, seed 1, has been routed on it by the locked
# runs, shell-lock-route adds that run's pixel clock route, pad to global buffer, to the lock.
ROUTE_REFERENCE := $(BUILD)/pnr/A_seed1_static_router1_locked
shell-lock-route:
	$(PYTHON) flow/shell_lock.py route flow/shell_lock.json $(ROUTE_REFERENCE)/routed.json \
	  --label "variant A, seed 1, routed on the placement lock (make pnr-locked-runs)"

# Both variants on four seeds with the committed shell lock, each checked against it. The target
# fails unless seed 1 and one of seeds 2 to 4 of each variant meet every clock, hold and check.
LOCK_SEEDS ?= 1 2 3 4
pnr-locked: synth
	$(MAKE) pnr-locked-runs

# the locked runs alone, on the netlists already in build/synth
pnr-locked-runs:
	$(PYTHON) flow/pnr.py --build $(BUILD) --variants A B --seeds $(LOCK_SEEDS) --jobs $(JOBS) \
	  --placer static --router router1 --threads 2 --lock flow/shell_lock.json --tag locked --release

ooc:
	$(PYTHON) flow/ooc.py --build $(BUILD)/ooc

# the ten lanes and the packetizer synthesized alone, at release 1.0 and now
growth:
	$(PYTHON) flow/growth.py --build $(BUILD)/growth --base 6c58aad

# hold check on two planted violations and a clean design
hold-demo:
	tests/flow/hold/run_demo.sh $(abspath $(BUILD))/hold

# full-length 1080p60 run of both variants in Verilator
.PHONY: full-run
full-run:
	tests/full/full_run.sh $(abspath $(BUILD))/fullrun

quality:
	cd model && PYTHONPATH=. $(PYTHON) tools/quality.py --build $(abspath $(BUILD))/quality --jobs 14

model:
	$(MAKE) -C formal model BUILD=$(abspath $(BUILD))/formal

clean:
	rm -rf $(BUILD)/*

# synthesized-netlist smoke test, four-state run and line coverage, outside CI
.PHONY: netlist four-state coverage

netlist:
	$(MAKE) -C tests/netlist models smoke BUILD=$(abspath $(BUILD))/netlist

four-state:
	$(MAKE) -C tests/netlist four-state FOUR_STATE_VARIANT=A BUILD=$(abspath $(BUILD))/netlist
	$(MAKE) -C tests/netlist four-state FOUR_STATE_VARIANT=B BUILD=$(abspath $(BUILD))/netlist

coverage:
	$(MAKE) -C tests/netlist coverage BUILD=$(abspath $(BUILD))/netlist
