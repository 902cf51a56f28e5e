BUNDLES ?= 16
RTL_DIR ?= rtl
BUILD_DIR ?= build/amux
# The functional and shift constraints. The 100 MHz grade names its own, which take the core
# period from CORE_PERIOD_NS (grade/core100.mk).
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
# A drop-in grade places its pins as an earlier release's abstract has them.
PIN_SOURCE_LEF ?= views/amux_pins.lef
# Outline fixed at RTL freeze. The synthesized cells and macros (525,978 and 2,560,846 um2)
# take 45% of the die in a 5:1 strip, snapped to the site and row grid.
DIE_OUTLINE ?= 5856.72 1172.32
# Release 1.1 holds the packet builder's header registers in the north lane at x 4.95 to 5.30 mm
# for release 1.2.1's ECO (flow/floorplan.tcl); the grades set it empty.
BUILDER_HEADER_REGION ?= 4950 5300
# Release 1.1 keeps long nets of late paths on met3 and met4 from the global route on (0.3 ns of
# slack at placement) and routes them again on met3 and met4 before the routed repair (0.5 ns on
# the routed wires), as the grades do (flow/route.tcl, flow/eco.tcl). Its layout of the
# copy-buffer RTL without them missed setup by 1.27 ns on a free-list read of the packet builder
# that crossed the strip twice.
LONG_NET_SLACK ?= 0.3
ECO_LONG_NET_SLACK ?= 0.5
# The routed repair of release 1.1 routes a round for any gain. Without it the rounds stopped at
# +0.029 ns on their own extraction and the final timing read -0.090 ns, on a configuration
# table read that crosses the strip from the extractor's request address to the assembly's tags.
ECO_ANY_GAIN ?= 1
# Cells to move by a site for pin access that the sign-off's routing check flagged
# (flow/final.tcl). Release 1.1's layout of run mends-d moved _33801_; no layout needs one now.
MOVED_CELLS ?=

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export BUILDER_HEADER_REGION MOVED_CELLS BUILD_DIR DIE_OUTLINE FUNC_SDC SHIFT_SDC PIN_SOURCE_LEF LONG_NET_SLACK LONG_NET_REROUTE ECO_LONG_NET_SLACK CLOCK_SPLIT_TAP_UM ECO_ANY_GAIN

KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
VIEW_DIR := $(BUILD_DIR)/views
SRAM_LIB := $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEW_DIR)/$(SRAM).lef
CELL_VIEW_LEF := $(VIEW_DIR)/sky130_fd_sc_hd_merged.lef
SYNTH_DIR := $(BUILD_DIR)/synth
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

include tools/tools.mk

.PHONY: all synth floorplan place equiv equiv-bad cts route eco final views model check-floorplan check-floorplan-bad clean FORCE
all: place

.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds
# the inputs' sums and settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); $(1) > $(LOG_DIR)/$(2).log 2>&1; status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(REPORT_DIR)/run_times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(LOG_DIR)/$(2).log; fi; exit $$status
endef

# RUN-TIME VIEWS
# Drop the 0.04 ns slew limit on the SRAM address and mask pins, which no cell meets. The
# constraints hold those pins instead. Add antenna gate areas to the SRAM inputs, which the LEF
# lacks, so that the router protects the nets into the macro.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef Makefile
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The layout reads a copy of the cell LEF in which the first SET_B port of sdfstp is an
# obstruction, since its contact is missing from the kit's LEF (scripts/cell_lef.py).
$(CELL_VIEW_LEF): $(CELL_LEF) scripts/cell_lef.py
	@mkdir -p $(@D)
	python3 scripts/cell_lef.py $< > $@

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(STAMP_DIR)/synth.sum: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF),BUNDLES=$(BUNDLES) THREADS=$(THREADS))

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call timed,$(SYNTH_STEP),synth)
	cp $(SYNTH_DIR)/synth.v $@
	@grep -E "FLOW-040|^cells|^registers|^area" $(LOG_DIR)/synth.log

# FLOORPLAN AND POWER GRID
floorplan: $(BUILD_DIR)/pdn.odb

$(STAMP_DIR)/floorplan.sum: $(BUILD_DIR)/synth.v $(CELL_VIEW_LEF) FORCE
	$(call stamp,$< $(CELL_VIEW_LEF) $(PIN_SOURCE_LEF) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(FUNC_SDC) tools/tools.mk tools/layout_hooks.tcl,DIE_OUTLINE=$(DIE_OUTLINE) THREADS=$(THREADS)$(if $(BUNDLE_BUFFER_REGION), BUNDLE_BUFFER_REGION=$(BUNDLE_BUFFER_REGION))$(if $(BUILDER_HEADER_REGION), BUILDER_HEADER_REGION=$(BUILDER_HEADER_REGION)))

$(BUILD_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call timed,NETLIST=$(BUILD_DIR)/synth.v $(LAYOUT_STEP) flow/floorplan.tcl,floorplan)

$(STAMP_DIR)/pdn.sum: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS))

$(BUILD_DIR)/pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call timed,$(LAYOUT_STEP) flow/pdn.tcl,pdn)

# PLACEMENT
place: $(BUILD_DIR)/place.odb

$(STAMP_DIR)/place.sum: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/place.tcl flow/reset_tree.tcl flow/scan.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS))

$(BUILD_DIR)/place.odb: $(STAMP_DIR)/place.sum
	$(call timed,$(LAYOUT_STEP) flow/place.tcl,place)

# EQUIVALENCE
# The placed netlist, with its scan chains stitched, against the RTL. The netlist step fails if
# a register lies outside every compared cone, and the verdict check fails if the proof lets
# anything off.
EQUIV_DB = $(BUILD_DIR)/place.odb
equiv: $(BUILD_DIR)/place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_INPUTS)
	cp $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(EQUIV_INPUTS)/cells.lib
	cp $(SRAM_LIB) $(EQUIV_INPUTS)/sram.lib
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	$(call timed,$(EQUIV_REFERENCE),equiv_reference)
	$(call timed,$(EQUIV_NETLIST_STEP),equiv_netlist)
	@grep "^equiv:" $(LOG_DIR)/equiv_netlist.log
	$(call timed,$(EQUIV_STEP),equiv)
	@$(EQUIV_VERDICT) $(EQUIV_DIR)/report.json "$(EQUIV_ASSUMES)"

# The proof must find one changed gate of the netlist.
equiv-bad: equiv
	@rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)
	cp -r $(EQUIV_INPUTS) $(EQUIV_BAD_DIR)/in
	cp $(EQUIV_JOB) $(EQUIV_BAD_DIR)/job.yaml
	$(EQUIV_BAD_EDIT) $(EQUIV_BAD_DIR)/in/net.v
	@$(EQUIV_BAD_STEP) > $(LOG_DIR)/equiv_bad.log 2>&1; status=$$?; \
	  $(EQUIV_BAD_SUMMARY) $(LOG_DIR)/equiv_bad.log; \
	  if [ $$status -eq 1 ]; then echo "equiv-bad: the check failed as it must"; \
	  else echo "equiv-bad: exit $$status, where a changed netlist must give 1"; exit 1; fi

# CLOCK TREES
cts: $(BUILD_DIR)/cts.odb

$(STAMP_DIR)/cts.sum: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/cts.tcl $(FUNC_SDC) tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS))

$(BUILD_DIR)/cts.odb: $(STAMP_DIR)/cts.sum
	$(call timed,$(LAYOUT_STEP) flow/cts.tcl,cts)

# ROUTING
route: $(BUILD_DIR)/route.odb

$(STAMP_DIR)/route_global.sum: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/route.tcl $(FUNC_SDC) tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS)$(if $(LONG_NET_SLACK), LONG_NET_SLACK=$(LONG_NET_SLACK))$(if $(LONG_NET_REROUTE), LONG_NET_REROUTE=$(LONG_NET_REROUTE)))

$(BUILD_DIR)/route_global.odb: $(STAMP_DIR)/route_global.sum
	$(call timed,$(LAYOUT_STEP) flow/route.tcl,route_global)

$(STAMP_DIR)/route.sum: $(BUILD_DIR)/route_global.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/detail.tcl $(FUNC_SDC) tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS))

$(BUILD_DIR)/route.odb: $(STAMP_DIR)/route.sum
	$(call timed,$(LAYOUT_STEP) flow/detail.tcl,route)

# REPAIR ON THE ROUTED LAYOUT
eco: $(BUILD_DIR)/eco.odb

$(STAMP_DIR)/eco.sum: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/eco.tcl $(FUNC_SDC) tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS)$(if $(ECO_LONG_NET_SLACK), ECO_LONG_NET_SLACK=$(ECO_LONG_NET_SLACK))$(if $(CLOCK_SPLIT_TAP_UM), CLOCK_SPLIT_TAP_UM=$(CLOCK_SPLIT_TAP_UM))$(if $(ECO_ANY_GAIN), ECO_ANY_GAIN=$(ECO_ANY_GAIN)))

$(BUILD_DIR)/eco.odb: $(STAMP_DIR)/eco.sum
	$(call timed,$(LAYOUT_STEP) flow/eco.tcl,eco)

# SLEW ECO
# The drivers of nets that OpenSTA reads over three quarters of a slew or load limit on the
# repaired layout (scripts/slew_violators.tcl) are sized up, in up to three rounds, each listed on
# a fresh extraction. The final layout is built from this stage.
FINAL_SOURCE ?= slew_eco
export FINAL_SOURCE

# Releases 1.1 and 2.1 extract the slew ECO's lists and the final SPEF files as sign-off does,
# and then size only what that reading puts over a limit (runs/extraction.rst). Release 1.1's
# layout of the mended RTL left one net at 0.533 ns of slew at ss in sign-off's reading against
# 0.5. Release 2.0 keeps the router's own extraction and the 0.75 share that covered its spread.
EXTRACTION_SETUP ?= correlated
SHARE ?= 1.0
SLEW_ECO_SPLIT ?= 1
export EXTRACTION_SETUP SHARE SLEW_ECO_SPLIT SLEW_ECO_SCAN
SLEW_ECO_DIR = $(BUILD_DIR)/slew_eco
# With CLOCK_PIN_SLEW_PS (ps) set, the clock gates of register clock pins over that slew at tt are
# listed too, and the ECO copies them (release 2.1).
CLOCK_PIN_SLEW_PS ?=
export CLOCK_PIN_SLEW_PS
CLOCK_PIN_LIST = LAYOUT_DEF=$(SLEW_ECO_DIR)/layout.def SPEF_TT=$(SLEW_ECO_DIR)/layout_tt.spef SPEF_SS= SPEF_FF= \
  MODE_SDC=$(FUNC_SDC) CHECKS_DIR=$(SLEW_ECO_DIR) openroad -no_splash -exit -no_init scripts/clock_pin_slew.tcl
SLEW_ECO_LIST = LAYOUT_DEF=$(SLEW_ECO_DIR)/layout.def SPEF_SS=$(SLEW_ECO_DIR)/layout_ss.spef \
  MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)" CHECKS_DIR=$(SLEW_ECO_DIR) openroad -no_splash -exit -no_init \
  scripts/slew_violators.tcl

$(STAMP_DIR)/slew_eco.sum: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/slew_eco.tcl scripts/slew_violators.tcl scripts/clock_pin_slew.tcl scripts/layout_session.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS) EXTRACTION_SETUP=$(EXTRACTION_SETUP) SHARE=$(SHARE) SLEW_ECO_SPLIT=$(SLEW_ECO_SPLIT)$(if $(CLOCK_PIN_SLEW_PS), CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS))$(if $(SLEW_ECO_SCAN), SLEW_ECO_SCAN=$(SLEW_ECO_SCAN)))

$(BUILD_DIR)/slew_eco.odb: $(STAMP_DIR)/slew_eco.sum
	@rm -rf $(SLEW_ECO_DIR) && mkdir -p $(SLEW_ECO_DIR) $(LOG_DIR)
	cp $(BUILD_DIR)/eco.odb $(SLEW_ECO_DIR)/round_0.odb
	@for round in 0 1 2 3; do \
	  layout=$(SLEW_ECO_DIR)/round_$$round.odb; list=$(SLEW_ECO_DIR)/list_$$round.txt; \
	  SLEW_ECO_IN=$$layout SLEW_ECO_STEP=extract $(LAYOUT_STEP) flow/slew_eco.tcl > $(LOG_DIR)/slew_eco_extract_$$round.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/slew_eco_extract_$$round.log; exit 1; }; \
	  VIOLATORS_OUT=$$list $(SLEW_ECO_LIST) > $(LOG_DIR)/slew_eco_list_$$round.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/slew_eco_list_$$round.log; exit 1; }; \
	  grep '^slew_violators' $(LOG_DIR)/slew_eco_list_$$round.log | tee -a $(REPORT_DIR)/slew_eco.txt; \
	  if [ -n "$(CLOCK_PIN_SLEW_PS)" ]; then \
	    GATES_OUT=$(SLEW_ECO_DIR)/gates_$$round.txt $(CLOCK_PIN_LIST) > $(LOG_DIR)/slew_eco_gates_$$round.log 2>&1 \
	      || { tail -5 $(LOG_DIR)/slew_eco_gates_$$round.log; exit 1; }; \
	    grep '^clock_pin_slew' $(LOG_DIR)/slew_eco_gates_$$round.log | tee -a $(REPORT_DIR)/slew_eco.txt; \
	    cat $(SLEW_ECO_DIR)/gates_$$round.txt >> $$list; \
	  fi; \
	  if [ ! -s $$list ] || [ $$round = 3 ]; then cp $$layout $@; break; fi; \
	  SLEW_ECO_IN=$$layout SLEW_ECO_STEP=size SLEW_ECO_LIST=$$list $(LAYOUT_STEP) flow/slew_eco.tcl \
	    > $(LOG_DIR)/slew_eco_size_$$round.log 2>&1 || { tail -5 $(LOG_DIR)/slew_eco_size_$$round.log; exit 1; }; \
	  grep '^slew_eco' $(LOG_DIR)/slew_eco_size_$$round.log | tee -a $(REPORT_DIR)/slew_eco.txt; \
	  if grep -q '^slew_eco: 0 drivers sized up and 0 nets split' $(LOG_DIR)/slew_eco_size_$$round.log \
	    && grep -q '^slew_eco: 0 clock gates copied' $(LOG_DIR)/slew_eco_size_$$round.log; then \
	    rm $(BUILD_DIR)/slew_eco.odb; cp $$layout $@; break; \
	  fi; \
	  mv $(BUILD_DIR)/slew_eco.odb $(SLEW_ECO_DIR)/round_$$((round + 1)).odb; \
	done

# FINAL LAYOUT
FINAL_OUT := $(BUILD_DIR)/final
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
final: $(FINAL_OUT)/amux.gds views

$(STAMP_DIR)/final.sum: $(BUILD_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,$< flow/setup.tcl flow/final.tcl $(FUNC_SDC) tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS) EXTRACTION_SETUP=$(EXTRACTION_SETUP)$(if $(MOVED_CELLS), MOVED_CELLS=$(MOVED_CELLS)))

$(FINAL_OUT)/amux.def: $(STAMP_DIR)/final.sum
	$(call timed,$(LAYOUT_STEP) flow/final.tcl,final)

# KLayout streams the DEF with the kit's cell layouts and the SRAM's.
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) scripts/gds_merge.py --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
  --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  --gds $(SRAM_DIR)/gds/$(SRAM).gds

$(FINAL_OUT)/amux.gds: $(FINAL_OUT)/amux.def scripts/gds_merge.py
	$(call timed,$(GDS_MERGE) --def $< --out $@,gds)

# TIMING VIEWS
views: $(foreach corner,$(VIEW_CORNERS),$(FINAL_OUT)/amux_$(corner).lib)

$(FINAL_OUT)/views.sdc: $(FINAL_OUT)/amux.def $(FUNC_SDC)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(FINAL_OUT)/amux_%.lib: $(FINAL_OUT)/amux.def $(FINAL_OUT)/views.sdc flow/views.tcl
	$(call timed,VIEW_CORNER=$* $(LAYOUT_STEP) flow/views.tcl,views_$*)

include scripts/handoff.mk

# FLOORPLAN CHECK
# The bad case breaks the floorplan and scan targets, and the check must fail on it.
FLOORPLAN_CHECK = openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/place.odb
	CHECK_DEF=$(BUILD_DIR)/place.def SRAM_LEF=$(SRAM_LEF) $(FLOORPLAN_CHECK)

check-floorplan-bad: $(SRAM_LEF)
	@if CHECK_DEF=tests/cases/bad_floorplan.def SRAM_LEF=$(SRAM_LEF) $(FLOORPLAN_CHECK); then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-bad: the check failed as it must"; fi

# MODEL
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is not there yet"
	@exit 1
endif

clean:
	rm -rf $(BUILD_DIR)

# PROJECT CHECKS AND LANDING TESTS
include scripts/checks.mk
include tools/xcheck.mk
include scripts/ci.mk
include tb/bench.mk
include tb/rules.mk
include eco/length_field.mk
include grade/core100.mk
include grade/core100_lp.mk
include tests/unit/sram_gate/sram_gate.mk
