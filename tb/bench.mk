# SEED SWEEP
# Every run of design.json on the RTL for seeds 1 to SEEDS, outside CI. The bench is built as
# sign-off builds it, with the kit's functional models for the clock gate cell.
SEEDS ?= 20
SWEEP_JOBS ?= 3
SWEEP_DIR ?= build/sweep
SWEEP_ARGS ?=
SWEEP_BENCH = $(SWEEP_DIR)/obj/bench
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: seed-sweep seed-sweep-bad

$(SWEEP_BENCH): $(BENCH_FILES) design.json tb/bench.mk
	@mkdir -p $(@D)
	@echo "seed-sweep: building the bench in $(@D)"
	@verilator --binary --timing -j $(SWEEP_JOBS) --top-module amux_tb --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) -o bench \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 2; }

seed-sweep: $(SWEEP_BENCH)
	tb/seed_sweep.sh $(SWEEP_BENCH) $(SEEDS) $(SWEEP_JOBS) $(SWEEP_DIR) $(SWEEP_ARGS)

# A watchdog far shorter than any run makes every run fail, and the sweep must say so.
seed-sweep-bad: $(SWEEP_BENCH)
	@tb/seed_sweep.sh $(SWEEP_BENCH) 1 $(SWEEP_JOBS) $(SWEEP_DIR)/bad +watchdog_ns=20000; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "seed-sweep-bad: the sweep failed as it must"; \
	  else echo "seed-sweep-bad: expected a failed sweep (exit 1), got exit $$status"; exit 1; fi
