# PROJECT CHECKS
# Each check prints one table and exits 1 on a miss, or 2 when it cannot run.
CHECKS_DIR ?= build/checks
FINAL_DIR ?= $(or $(BUILD_DIR),build/amux)/final
FINAL_DEF ?= $(FINAL_DIR)/amux.def
FINAL_NETLIST ?= $(FINAL_DIR)/amux.v
FINAL_SPEF_SS ?= $(FINAL_DIR)/amux_ss_100C_1v60.spef
FINAL_SPEF_TT ?= $(FINAL_DIR)/amux_tt_025C_1v80.spef
FINAL_SPEF_FF ?= $(FINAL_DIR)/amux_ff_n40C_1v95.spef
FINAL_CHAINS ?= $(FINAL_DIR)/scan_chains.txt

CHECK_TCL = openroad -no_splash -exit -no_init
CHECK_FINAL = LAYOUT_DEF=$(FINAL_DEF) \
  SPEF_SS=$(FINAL_SPEF_SS) SPEF_TT=$(FINAL_SPEF_TT) SPEF_FF=$(FINAL_SPEF_FF) \
  SDC_FUNC=$(FUNC_SDC) MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)" \
  SKEW_TABLE=$(CHECKS_DIR)/skew_schedule.rst CHECKS_DIR=$(CHECKS_DIR)

# The bad layout has no wires, so it is read without SPEF.
CASE_DIR = $(CHECKS_DIR)/cases
CHECK_CASE = LAYOUT_DEF=tests/cases/clock_tree_bad.def SPEF_SS= SPEF_TT= SPEF_FF= \
  SDC_FUNC=tests/cases/clock_tree_bad.sdc MODES="func tests/cases/clock_tree_bad.sdc" \
  SKEW_TABLE=$(CASE_DIR)/skew_schedule.rst CHECKS_DIR=$(CASE_DIR)

# Run a check, tool messages filtered
define run_check
	@mkdir -p $(CHECKS_DIR)
	@$(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -v -E '^(\[INFO|\[WARNING|OpenROAD |Features included|This program|Components of)' $(CHECKS_DIR)/$(2).log; \
	  echo "$(2): exit $$status, log in $(CHECKS_DIR)/$(2).log"; exit $$status
endef

# Run a check that must miss (exit 1)
define expect_miss
	@mkdir -p $(CASE_DIR)
	@$(1) > $(CASE_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -v -E '^(\[INFO|\[WARNING|OpenROAD |Features included|This program|Components of)' $(CASE_DIR)/$(2).log; \
	  if [ $$status -eq 1 ]; then echo "$(2)-bad: the check failed as it must"; \
	  else echo "$(2)-bad: expected a miss (exit 1), got exit $$status"; exit 1; fi
endef

.PHONY: checks checks-bad
.PHONY: check-clock-tree check-skew-schedule check-hold-buffers check-clock-slew check-clock-slew-signoff check-utilization check-scan-shift
.PHONY: check-clock-tree-bad check-skew-schedule-bad check-hold-buffers-bad check-clock-slew-bad check-scan-shift-bad
.PHONY: check-sram-antenna check-sram-antenna-bad check-sram-reads check-sram-reads-bad

checks: check-clock-tree check-skew-schedule check-hold-buffers check-clock-slew check-utilization check-scan-shift \
  check-sram-reads

checks-bad: check-clock-tree-bad check-skew-schedule-bad check-hold-buffers-bad check-clock-slew-bad check-scan-shift-bad \
  check-sram-antenna-bad check-sram-reads-bad

# FINAL LAYOUT
# CHECK_STAGE=cts or route_global judges the clock stage's or the global route's database with
# estimated parasitics instead of the final layout, and CHECK_STAGE=route or eco a detailed
# route's database with its wires extracted. The layout tool reads its own database.
CHECK_STAGE ?= final
CHECK_ESTIMATE = $(if $(filter cts,$(CHECK_STAGE)),placement,$(if $(filter route eco,$(CHECK_STAGE)),extraction,global_routing))
CHECK_EARLY = LAYOUT_DB=$(or $(BUILD_DIR),build/amux)/$(CHECK_STAGE).odb ESTIMATE=$(CHECK_ESTIMATE) \
  SPEF_SS= SPEF_TT= SPEF_FF= SDC_FUNC=$(FUNC_SDC) CHECKS_DIR=$(CHECKS_DIR)/$(CHECK_STAGE)

ifeq ($(CHECK_STAGE),final)
check-clock-tree:
	$(call run_check,$(CHECK_FINAL) $(CHECK_TCL) scripts/clock_tree.tcl,clock_tree)
else
check-clock-tree:
	$(call run_check,$(CHECK_EARLY) $(LAYOUT_CHECK) scripts/clock_tree.tcl,clock_tree_$(CHECK_STAGE))
endif

check-skew-schedule:
	$(call run_check,$(CHECK_FINAL) $(CHECK_TCL) scripts/skew_schedule.tcl,skew_schedule)

check-hold-buffers:
	$(call run_check,$(CHECK_FINAL) $(CHECK_TCL) scripts/hold_buffers.tcl,hold_buffers)

check-clock-slew:
	$(call run_check,$(CHECK_FINAL) $(CHECK_TCL) scripts/clock_slew.tcl,clock_slew)

# The same check on the parasitics that a sign-off run extracted (SIGNOFF_OUT, its folder), which
# read clock nets heavier than the flow's own: 0.450 against 0.414 ns at the far end of a tap net
# of 1.24 mm in release 2.0. It runs after that sign-off run, and fails when a SPEF is missing.
SIGNOFF_OUT ?= build/signoff/amux
CHECK_SIGNOFF_RC = SPEF_SS=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
  SPEF_TT=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef SPEF_FF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
check-clock-slew-signoff:
	$(call run_check,$(CHECK_FINAL) $(CHECK_SIGNOFF_RC) CHECKS_DIR=$(CHECKS_DIR)/signoff_rc $(CHECK_TCL) scripts/clock_slew.tcl,clock_slew_signoff)

check-utilization:
	$(call run_check,$(CHECK_FINAL) $(CHECK_TCL) scripts/utilization.tcl,utilization)

check-scan-shift:
	$(call run_check,SCAN_WORK=$(CHECKS_DIR)/scan scripts/scan_shift.sh $(FINAL_NETLIST) $(FINAL_CHAINS),scan_shift)

ifeq ($(CHECK_STAGE),final)
check-sram-reads:
	$(call run_check,$(CHECK_FINAL) $(CHECK_TCL) scripts/sram_reads.tcl,sram_reads)
else
check-sram-reads:
	$(call run_check,$(CHECK_EARLY) $(LAYOUT_CHECK) scripts/sram_reads.tcl,sram_reads_$(CHECK_STAGE))
endif

# BAD INPUTS
# One small layout misses insertion, skew, the SRAM offsets, the hold-buffer share and the
# clock slew limit. The netlist has a chain cut after its second flop.
check-clock-tree-bad:
	$(call expect_miss,$(CHECK_CASE) $(CHECK_TCL) scripts/clock_tree.tcl,clock_tree)

check-skew-schedule-bad:
	$(call expect_miss,$(CHECK_CASE) $(CHECK_TCL) scripts/skew_schedule.tcl,skew_schedule)

check-hold-buffers-bad:
	$(call expect_miss,$(CHECK_CASE) $(CHECK_TCL) scripts/hold_buffers.tcl,hold_buffers)

check-clock-slew-bad:
	$(call expect_miss,$(CHECK_CASE) $(CHECK_TCL) scripts/clock_slew.tcl,clock_slew)

check-scan-shift-bad:
	$(call expect_miss,SCAN_WORK=$(CASE_DIR)/scan scripts/scan_shift.sh tests/cases/scan_broken_chain.v tests/cases/scan_broken_chain_chains.txt,scan_shift)

# The bad SRAM read layout is the final one with one capture register of the template store
# moved 1 mm west of its pin, and it is timed on the final SPEF.
BAD_READ_REGISTER = u_tpl.g_ram\[0\].u_ram.p1_rdata\[11\]$$_DFFE_PP_

check-sram-reads-bad:
	@mkdir -p $(CASE_DIR)
	@REGISTER='$(BAD_READ_REGISTER)' awk '$$1 == "-" && $$2 == ENVIRON["REGISTER"] { \
	  for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) -= 1000000; moved = 1; break } } \
	  { print } END { exit !moved }' $(FINAL_DEF) > $(CASE_DIR)/sram_reads_bad.def
	$(call expect_miss,$(CHECK_FINAL) LAYOUT_DEF=$(CASE_DIR)/sram_reads_bad.def $(CHECK_TCL) scripts/sram_reads.tcl,sram_reads)

# SRAM INPUT ANTENNAS
# The routed wire on each SRAM input is judged against the gate area of the LEF copy, with no
# diode counted. It counts more wire than sign-off's antenna check, so it is kept outside make
# checks. The bad layout takes a data input through a met3 jog into a long met4 run.
SRAM_ANTENNA = $(PYTHON_EXE) scripts/sram_antenna.py --tech-lef $(TECH_LEF) --macro-lef $(SRAM_LEF)

check-sram-antenna: $(SRAM_LEF)
	$(call run_check,$(SRAM_ANTENNA) --def $(FINAL_DEF),sram_antenna)

check-sram-antenna-bad: $(SRAM_LEF)
	$(call expect_miss,$(SRAM_ANTENNA) --def tests/cases/sram_antenna_bad.def,sram_antenna)

# IR FEED POINTS
.PHONY: check-power-sources
POWER_CONFIG ?= signoff/amux.toml
check-power-sources:
	python3 scripts/power_sources.py $(FINAL_DEF) --compare $(POWER_CONFIG)

# SIGN-OFF
# The layouts of release 1.1, the 100 MHz grade (release 2.0, grade/core100.mk) and release 2.1
# (grade/core100_lp.mk) are built side by side, each at its own pinned thread count, and releases
# 1.1 and 2.0 must then have the final DEFs of their release runs. The sign-off runs follow one
# at a time: release 1.1, release 1.2's change on its final layout, release 2.0 and release 2.1,
# each with its own configuration, and release 2.1's release run last. The project's checks on a
# layout, and the next change's build, run beside each sign-off run, with their output in
# build/signoff-steps and shown once the run ends; the clock-net slew check on the run's own
# parasitics follows it. The sign-off figures are recorded in
# runs/signoff.csv. Every step runs even after a failure, and the target fails if any step failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS := build/signoff-steps
LF_CHECKS = FINAL_DIR=$(LF_FINAL) CHECKS_DIR=$(LF_DIR)/checks POWER_CONFIG=signoff/amux_length_field.toml \
  XCHECK_DIR=$(LF_DIR)/checks/xcheck \
  XCHECK_SOURCES="$$(echo $(LF_SRC)/rtl/*.sv) tb/sram_model.sv tests/unit/common/sdlclkp_model.sv"
.PHONY: signoff signoff-layouts signoff-beside-1.1 signoff-beside-1.2.1 signoff-beside-2.0 signoff-beside-2.1
signoff-layouts:
	$(MAKE) --no-print-directory -j 3 handoff core100-handoff core100-lp-handoff

# STEPS BESIDE EACH SIGN-OFF RUN
signoff-beside-1.1:
	@status=0; \
	for target in check-pins checks check-power-sources checks-bad xcheck xcheck-bad xcheck-final xcheck-final-bad; do \
	  $(MAKE) -k --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory length-field length-field-unit length-field-mutants || status=1; \
	exit $$status

signoff-beside-1.2.1:
	@status=0; \
	for target in checks check-power-sources xcheck xcheck-final; do \
	  $(MAKE) -k --no-print-directory $$target $(LF_CHECKS) || status=1; \
	done; \
	exit $$status

# The dead chains' power is read from release 1.2.1's sign-off report, so it waits for that run.
signoff-beside-2.0:
	@status=0; \
	$(MAKE) --no-print-directory length-field-dead-power || status=1; \
	for target in checks check-power-sources xcheck xcheck-final; do \
	  $(MAKE) -k --no-print-directory $$target $(C100_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-core100-pins-bad || status=1; \
	exit $$status

signoff-beside-2.1:
	@status=0; \
	for target in checks check-power-sources xcheck xcheck-final; do \
	  $(MAKE) -k --no-print-directory $$target $(LP_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory sram-gate-unit sram-gate-unit-bad || status=1; \
	exit $$status

# A step beside a run is started in the background and joined, with its log shown, once the run ends.
define beside
	$(MAKE) --no-print-directory signoff-beside-$(1) > $(SIGNOFF_STEPS)/$(1).log 2>&1 & beside=$$!
endef

define joined
	wait $$beside || { echo "signoff: a step beside release $(1)'s run failed, see $(SIGNOFF_STEPS)/$(1).log"; status=1; }; \
	cat $(SIGNOFF_STEPS)/$(1).log
endef

signoff:
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS); status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(MAKE) --no-print-directory length-field-start check-core100-def || status=1; \
	$(call beside,1.1); \
	signoff run signoff/amux.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(call joined,1.1); \
	$(MAKE) --no-print-directory check-clock-slew-signoff SIGNOFF_OUT=build/signoff/amux || status=1; \
	$(call beside,1.2.1); \
	signoff run signoff/amux_length_field.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(call joined,1.2.1); \
	$(MAKE) --no-print-directory check-clock-slew-signoff $(LF_CHECKS) SIGNOFF_OUT=build/signoff/amux_length_field || status=1; \
	$(call beside,2.0); \
	signoff run $(C100_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(call joined,2.0); \
	$(MAKE) --no-print-directory check-clock-slew-signoff $(C100_CHECKS) SIGNOFF_OUT=build/signoff/$(C100_NAME) || status=1; \
	$(call beside,2.1); \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(call joined,2.1); \
	$(MAKE) --no-print-directory check-clock-slew-signoff $(LP_CHECKS) SIGNOFF_OUT=build/signoff/$(LP_NAME) || status=1; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release-2.1 || status=1; \
	exit $$status
