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
