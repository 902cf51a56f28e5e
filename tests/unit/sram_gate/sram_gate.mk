# SRAM PORT CLOCK GATES
.PHONY: sram-gate-unit sram-gate-unit-bad

sram-gate-unit: core100-lp-src
	RTL_DIR=$(LP_SRC)/rtl sh tests/unit/sram_gate/run.sh 1 2 3

sram-gate-unit-bad: core100-lp-src
	RTL_DIR=$(LP_SRC)/rtl sh tests/unit/sram_gate/run.sh bad
