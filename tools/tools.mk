# SYNTHESIS
# gatesyn reads its settings from the environment of tools/synth.tcl.
THREADS := 4
SYNTH_STEP = DESIGN_TOP=amux SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) BUNDLES=$(BUNDLES) \
  LIB_SLOW=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib SRAM_LIB=$(SRAM_LIB) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
  RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(FUNC_SDC) \
  gatesyn tools/synth.tcl

# LAYOUT
# laypnr runs the flow's OpenROAD Tcl, one stage a run.
LAYOUT_STEP = laypnr -threads $(THREADS) -no_splash -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl
# The project's checks of an earlier stage read laypnr's database, which OpenROAD cannot.
LAYOUT_CHECK = laypnr -threads $(THREADS) -no_splash -exit -no_init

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

# A pass counts only with nothing dropped, every output and macro input compared, and exactly
# the assumptions that the equivalence run record justifies. eqcheck names each let-off in "assumes".
EQUIV_ASSUMES = scan_en=0|the run starts from a reset|the golden powers up|golden_x: dont_care|unset_registers: chosen_after_reset|control_rule: off|boxes, compared at their pins alone: 9
EQUIV_VERDICT = python3 -c 'import json, sys; \
  report = json.load(open(sys.argv[1])); golden, candidate = report["designs"]; \
  counted = report["counted"]; points = golden["compare_points"]; \
  allowed = sys.argv[2].split("|"); \
  extra = [a for a in report["assumes"] if not any(word in a for word in allowed)]; \
  checks = [ \
    ("verdict " + report["verdict"], report["verdict"] != "EQUIVALENT"), \
    ("instances dropped " + str(counted["instances_dropped"]), counted["instances_dropped"] != [0, 0]), \
    ("outputs compared " + str(counted["outputs_compared"]), counted["outputs_compared"] != points["top_outputs"]), \
    ("macro pins compared " + str(counted["box_pins_compared"]), counted["box_pins_compared"] != points["other"]), \
    ("points compared " + str(report["comparison"]["compare_points_compared"]), \
      report["comparison"]["compare_points_compared"] != points["collected"]), \
    ("one-sided or open points", any(d["compare_points"][k] for d in (golden, candidate) \
      for k in ("one_sided", "open", "broken", "agreed_open"))), \
    ("skipped points", any(sum(d["compare_points"]["skipped"].values()) for d in (golden, candidate))), \
    ("sinks let off " + str(counted["sinks_let_off"]), counted["sinks_let_off"] != 0), \
    ("assumptions not allowed: " + "; ".join(extra), bool(extra))]; \
  faults = [name for name, bad in checks if bad]; \
  print("equiv: %s, %d outputs, %d macro pins, %d clock gate pins, stores %d and %d, dropped %s" % \
    (report["verdict"], counted["outputs_compared"], counted["box_pins_compared"], \
    points["sequential_inputs"], *counted["stores"], counted["instances_dropped"])); \
  [print("equiv: fails on " + fault) for fault in faults]; sys.exit(1 if faults else 0)'

# The bad case: the same job on the netlist with its first nand2 turned into a nor2. Only
# exit 1 (not equivalent) counts as the failure it must give.
EQUIV_BAD_DIR = $(realpath $(BUILD_DIR))/equiv_bad
EQUIV_BAD_EDIT = sed -i '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /'
EQUIV_BAD_STEP = (cd $(EQUIV_BAD_DIR) && eqcheck --config $(EQUIV_BAD_DIR)/job.yaml)
EQUIV_BAD_SUMMARY = grep -h -E "Found difference|suspect|Verdict"
