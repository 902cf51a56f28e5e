# SYNTHESIS
# gatesyn reads its settings from the environment of tools/synth.tcl.
THREADS := 4
SYNTH_STEP = DESIGN_TOP=amux SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) BUNDLES=$(BUNDLES) \
  LIB_SLOW=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib SRAM_LIB=$(SRAM_LIB) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
  RTL_FILES="$(RTL_FILES)" SDC_FUNC=constraints/func.sdc \
  gatesyn tools/synth.tcl

# LAYOUT
# laypnr runs the flow's OpenROAD Tcl, one stage a run.
LAYOUT_STEP = laypnr -threads $(THREADS) -no_splash -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# EQUIVALENCE
# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder with
# its inputs one level below. Scan shift is held off, and the scan outputs are compared nowhere.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_REFERENCE = gatesyn ref --top amux -G BUNDLES=$(BUNDLES) --threads $(THREADS) \
  --lib $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(SRAM_LIB) \
  --remove-port scan_out --findings $(EQUIV_INPUTS)/findings.txt -o $(EQUIV_INPUTS)/ref.v $(RTL_FILES)
EQUIV_NETLIST_STEP = EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_INPUTS)/net.v \
  laypnr -threads $(THREADS) -no_splash -exit tools/equiv_netlist.tcl
EQUIV_STEP = (cd $(EQUIV_DIR) && eqcheck --config $(EQUIV_DIR)/job.yaml)
EQUIV_JOB = tools/eqcheck.yaml
