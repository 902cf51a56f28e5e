# FOUR-STATE RESET CHECK
# The bench in tests/xcheck runs in poppy from power-up X. It exits 1 when a control output is
# unknown after the resets.
XCHECK_DIR ?= build/checks/xcheck
XCHECK_SEEDS ?= 1 2 3
XCHECK_SOURCES ?= $(sort $(wildcard rtl/*.sv)) tb/sram_model.sv tests/unit/common/sdlclkp_model.sv
XCHECK_SIM = poppy sim --timescale 1ns/1ps --top xcheck_tb

.PHONY: xcheck xcheck-bad

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_SOURCES) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@shown=0; for seed in $(XCHECK_SEEDS); do \
	  $(XCHECK_SIM) -f $(XCHECK_DIR)/files.f --seed $$seed > $(XCHECK_DIR)/seed_$$seed.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ $$shown -eq 0 ]; then grep -v -E '^ +Time:' $(XCHECK_DIR)/seed_$$seed.log | tail -n 13; fi; \
	  shown=1; echo "xcheck: seed $$seed exit $$status"; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# The bad input leaves one valid register without reset, so the check must fail on it.
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' tests/cases/xcheck_unreset_output.sv tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/bad_files.f
	@$(XCHECK_SIM) -f $(XCHECK_DIR)/bad_files.f --seed 1 > $(XCHECK_DIR)/bad.log 2>&1; status=$$?; \
	  grep -v -E '^ +Time:' $(XCHECK_DIR)/bad.log | tail -n 13; \
	  if [ $$status -eq 1 ] && grep -q 'unknown after reset' $(XCHECK_DIR)/bad.log; then \
	    echo "xcheck-bad: the check failed as it must"; \
	  else \
	    echo "xcheck-bad: expected a miss (exit 1), got exit $$status"; exit 1; \
	  fi

# FINAL NETLIST
# The kit's flops get a 1 ns clock-to-output delay, so that data cannot overtake a clock through
# the zero-delay buffers of the tree. Fill, tap and diode cells have empty models in the kit.
XCHECK_FINAL_DIR ?= $(XCHECK_DIR)/final
XCHECK_CELL_MODELS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_FINAL_SOURCES ?= $(XCHECK_CELL_MODELS)/primitives.v $(XCHECK_CELL_MODELS)/sky130_fd_sc_hd.v \
  tb/sram_model.sv
XCHECK_GATE_SIM = $(XCHECK_SIM) -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1
XCHECK_SHOW = grep -v -E '^ +Time:|: warning: '

# The bad input is a copy of the netlist whose cell_out_valid port has lost its driver.
XCHECK_BAD_OUTPUT = cell_out_valid
XCHECK_BAD_EDIT = sed 's/\.\(X\|Y\|Q\)($(XCHECK_BAD_OUTPUT))/.\1($(XCHECK_BAD_OUTPUT)_cut)/'

.PHONY: xcheck-final xcheck-final-bad

xcheck-final:
	@if [ ! -r $(FINAL_NETLIST) ]; then echo "xcheck-final: cannot read $(FINAL_NETLIST)"; exit 2; fi
	@mkdir -p $(XCHECK_FINAL_DIR)
	@printf '%s\n' $(XCHECK_FINAL_SOURCES) $(FINAL_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK_FINAL_DIR)/files.f
	@failed=0; shown=0; for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK_FINAL_DIR)/seed_$$seed.log; \
	  $(XCHECK_GATE_SIM) -f $(XCHECK_FINAL_DIR)/files.f --seed $$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q '^xcheck: pass' $$log; then status=1; fi; \
	  if [ $$status -ne 0 ] || [ $$shown -eq 0 ]; then $(XCHECK_SHOW) $$log | tail -n 13; fi; \
	  shown=1; echo "xcheck-final: seed $$seed exit $$status, log in $$log"; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; exit $$failed

xcheck-final-bad:
	@if [ ! -r $(FINAL_NETLIST) ]; then echo "xcheck-final-bad: cannot read $(FINAL_NETLIST)"; exit 2; fi
	@mkdir -p $(XCHECK_FINAL_DIR)
	@$(XCHECK_BAD_EDIT) $(FINAL_NETLIST) > $(XCHECK_FINAL_DIR)/bad_netlist.v
	@edits=$$(grep -c '($(XCHECK_BAD_OUTPUT)_cut)' $(XCHECK_FINAL_DIR)/bad_netlist.v); \
	  if [ "$$edits" != 1 ]; then echo "xcheck-final-bad: $$edits drivers of $(XCHECK_BAD_OUTPUT) cut, where one must be"; exit 2; fi
	@printf '%s\n' $(XCHECK_FINAL_SOURCES) $(XCHECK_FINAL_DIR)/bad_netlist.v tests/xcheck/xcheck_tb.sv > $(XCHECK_FINAL_DIR)/bad_files.f
	@$(XCHECK_GATE_SIM) -f $(XCHECK_FINAL_DIR)/bad_files.f --seed 1 > $(XCHECK_FINAL_DIR)/bad.log 2>&1; status=$$?; \
	  $(XCHECK_SHOW) $(XCHECK_FINAL_DIR)/bad.log | tail -n 13; \
	  if [ $$status -eq 1 ] && grep -q '^$(XCHECK_BAD_OUTPUT) .*FAIL' $(XCHECK_FINAL_DIR)/bad.log; then \
	    echo "xcheck-final-bad: the check failed as it must"; \
	  else \
	    echo "xcheck-final-bad: exit $$status with no miss on $(XCHECK_BAD_OUTPUT), where one must be"; exit 1; \
	  fi
