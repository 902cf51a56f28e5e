# RELEASE 2.0: THE 100 MHZ SPEED GRADE
# The same block with clk_core at 10.0 ns. Its RTL is a copy of release 1.2.1's patched copy (the
# length field), with the grade's own patch on top when there is one, and its layout is built
# from that RTL by the same flow in build/amux_core100 with the grade's constraints. rtl/ and the
# shared flow stay release 1.1's, and release 1.1 and 1.2.1 build as before.
ifeq ($(CORE100_RUN)$(LF_REFERENCE_RUN),)
C100_NAME := amux_core100
C100_DIR := build/$(C100_NAME)
C100_SRC := $(C100_DIR)/src
C100_STAMPS := $(C100_DIR)/stamps
C100_FINAL := $(C100_DIR)/final
C100_HANDOFF := $(C100_DIR)/handoff
# The core period of the grade. The design file of the copy, the flow (through CORE_PERIOD_NS,
# which the grade's constraints read) and the sign-off configuration's [vars] all carry it, and
# core100-src fails when the configuration's differs.
C100_PERIOD_NS := 10.0
C100_SDC := constraints/core100/func.sdc
C100_SHIFT_SDC := constraints/core100/shift.sdc
C100_CONFIG := signoff/amux_core100.toml
# The grade's own RTL patch, applied after the length field's. Each hunk names the failing path
# of runs/core100.rst that calls for it.
C100_PATCHES := $(wildcard grade/core100/rtl.patch)
C100_THREADS := 4
# Long nets on paths within 0.3 ns of failing at placement keep to met3 and met4 from the global
# route on (flow/route.tcl, "Long nets on late paths"), and those within 0.5 ns of failing on the
# routed wires are routed again on met3 and met4 before the routed repair (flow/eco.tcl).
# Clock tap nets and SRAM feeds of 1 mm or more get clkbuf_16 repeaters after the routed repair,
# at most 650 um apart (flow/eco.tcl, "Long clock tap nets" and "Long SRAM feed nets").
C100_VARS = CORE100_RUN=1 BUILD_DIR=$(C100_DIR) RTL_DIR=$(C100_SRC)/rtl FUNC_SDC=$(C100_SDC) \
  SHIFT_SDC=$(C100_SHIFT_SDC) CORE_PERIOD_NS=$(C100_PERIOD_NS) THREADS=$(C100_THREADS) PIN_SOURCE_LEF=views/amux_pins.lef \
  FINAL_SOURCE=slew_eco EXTRACTION_SETUP=release SHARE=0.75 SLEW_ECO_SPLIT=0 LONG_NET_SLACK=0.3 BUILDER_HEADER_REGION= MOVED_CELLS= \
  CLOCK_SPLIT_TAP_UM=1000 SLEW_ECO_SCAN= ECO_LONG_NET_SLACK=0.5 ECO_ANY_GAIN=
C100_MAKE = $(MAKE) --no-print-directory $(C100_VARS)

.PHONY: core100-src core100 core100-place core100-route-global core100-handoff core100-views signoff-core100

# PATCHED COPY
# Release 1.2.1's patched copy, the grade's patch on top, and a design file whose clk_core period
# is the grade's, so that sign-off runs the bench at 10 ns.
core100-src: $(C100_SRC)/design.json

$(C100_STAMPS)/src.sum: $(LF_SRC)/design.json FORCE
	$(call stamp,$(LF_STAMPS)/src.sum $(C100_PATCHES) grade/core100.mk $(C100_CONFIG),PERIOD=$(C100_PERIOD_NS))

$(C100_SRC)/design.json: $(C100_STAMPS)/src.sum
	@grep -q 'vars = { CORE_PERIOD_NS = "$(C100_PERIOD_NS)" }' $(C100_CONFIG) || \
	  { echo "core100-src: $(C100_CONFIG) must set CORE_PERIOD_NS = \"$(C100_PERIOD_NS)\" under [vars]"; exit 1; }
	rm -rf $(C100_SRC) && mkdir -p $(C100_SRC)
	cd $(LF_SRC) && cp -r --parents rtl model tb tests $(CURDIR)/$(C100_SRC)/
	for patch in $(C100_PATCHES); do patch -d $(C100_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  old, new, period, sdc = sys.argv[1:]; design = json.load(open(old + "/design.json")); \
	  moved = lambda path: new + path[len(old):] if path.startswith(old + "/") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]; \
	  assert len(core) == 1, "one clk_core entry"; \
	  core[0]["period_ns"] = core[0]["target_ns"] = float(period); \
	  design["flow"]["sdc"] = [sdc]; \
	  json.dump(design, open(new + "/design.json", "w"), indent=1)' $(LF_SRC) $(C100_SRC) $(C100_PERIOD_NS) $(C100_SDC)

# LAYOUT
# The same stages as release 1.1's, in the grade's build folder. Each stage is redone only when
# its inputs' content changes.
core100-place: $(C100_SRC)/design.json
	$(C100_MAKE) place

core100-route-global: $(C100_SRC)/design.json
	$(C100_MAKE) $(C100_DIR)/route_global.odb

core100: $(C100_SRC)/design.json
	$(C100_MAKE) final

core100-handoff: core100
	$(C100_MAKE) handoff
	$(MAKE) --no-print-directory check-core100-pins

# ANALYSIS
# The failing endpoints of every mode and corner, grouped by cause (runs/core100.rst). The routed
# analysis times release 1.2.1's final layout at the grade's period on its own extracted wires;
# C100_STAGE=place_before_repair, place or route_global times a database of the grade's build
# with estimated wires, with ideal clocks before the tree.
C100_ANALYSIS := $(C100_DIR)/analysis
C100_STAGE ?= route_global
C100_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
C100_PATHS = CORE_PERIOD_NS=$(C100_PERIOD_NS) CORNER=$$corner PATH_DELAY=$$delay \
  MODE_SDC=$$([ $$mode = func ] && echo $(C100_SDC) || echo $(C100_SHIFT_SDC)) \
  PATHS_OUT=$$out.tsv
.PHONY: core100-analysis-routed core100-analysis-stage

core100-analysis-routed: $(LF_FINAL)/amux.def
	@mkdir -p $(C100_ANALYSIS)
	@for mode in func shift; do for corner in $(C100_CORNERS); do for delay in max min; do \
	  out=$(C100_ANALYSIS)/routed_$${mode}_$${corner}_$${delay}; \
	  $(C100_PATHS) LAYOUT_DEF=$(LF_FINAL)/amux.def SPEF_SS=$(LF_FINAL)/amux_ss_100C_1v60.spef \
	    SPEF_TT=$(LF_FINAL)/amux_tt_025C_1v80.spef SPEF_FF=$(LF_FINAL)/amux_ff_n40C_1v95.spef \
	    $(CHECK_TCL) -threads $(C100_THREADS) scripts/core100_paths.tcl > $$out.log 2>&1 \
	    || { echo "$$out: the session failed"; tail -5 $$out.log; exit 2; }; \
	done; done; done
	python3 scripts/core100_classes.py --run routed $(C100_ANALYSIS)/routed_*.tsv

core100-analysis-stage:
	@mkdir -p $(C100_ANALYSIS)
	@tree=$$([ $(C100_STAGE) = route_global ] && echo 1 || echo 0); \
	estimate=$$([ $(C100_STAGE) = route_global ] && echo global_routing || echo placement); \
	for mode in func shift; do for corner in $(C100_CORNERS); do delay=max; \
	  out=$(C100_ANALYSIS)/$(C100_STAGE)_$${mode}_$${corner}_$${delay}; \
	  $(C100_PATHS) LAYOUT_DB=$(C100_DIR)/$(C100_STAGE).odb ESTIMATE=$$estimate CLOCK_TREE_BUILT=$$tree \
	    CHECKS_DIR=$(C100_ANALYSIS)/checks SPEF_SS= SPEF_TT= SPEF_FF= \
	    $(LAYOUT_CHECK) scripts/core100_paths.tcl > $$out.log 2>&1 \
	    || { echo "$$out: the session failed"; tail -5 $$out.log; exit 2; }; \
	done; done
	python3 scripts/core100_classes.py --run $(C100_STAGE) $(C100_ANALYSIS)/$(C100_STAGE)_*.tsv

# DROP-IN ABSTRACT
# The grade's abstract must have release 1.1's outline and pins, and the check must fail on an
# abstract with one pin moved by a track.
.PHONY: check-core100-pins check-core100-pins-bad
check-core100-pins:
	python3 scripts/lef_pins.py views/amux_pins.lef $(C100_HANDOFF)/amux.lef

check-core100-pins-bad:
	@mkdir -p $(C100_DIR)/cases
	sed '0,/RECT  919.24 0 919.38 0.485 ;/s//RECT  919.7 0 919.84 0.485 ;/' views/amux_pins.lef > $(C100_DIR)/cases/pin_moved.lef
	@if python3 scripts/lef_pins.py views/amux_pins.lef $(C100_DIR)/cases/pin_moved.lef; then \
	  echo "check-core100-pins-bad: the check passed a moved pin"; exit 1; \
	else echo "check-core100-pins-bad: the check failed as it must"; fi

# RELEASE LAYOUT
# Changes to the shared flow must leave release 2.0's layout as run release-2.0a built it.
.PHONY: check-core100-def
check-core100-def: core100
	cd $(C100_FINAL) && sha256sum -c $(CURDIR)/grade/core100/final.sha256

# COMMITTED VIEWS
core100-views: core100-handoff
	@mkdir -p views/core100
	cp $(addprefix $(C100_HANDOFF)/,$(HANDOFF_VIEWS)) views/core100/

# PROJECT CHECKS ON THE GRADE'S LAYOUT
C100_CHECKS = $(C100_VARS) FINAL_DIR=$(C100_FINAL) CHECKS_DIR=$(C100_DIR)/checks POWER_CONFIG=$(C100_CONFIG) \
  XCHECK_DIR=$(C100_DIR)/checks/xcheck \
  XCHECK_SOURCES="$$(echo $(C100_SRC)/rtl/*.sv) tb/sram_model.sv tests/unit/common/sdlclkp_model.sv"

# DOCUMENT TABLES
# The grade's skew schedule and integration tables, from its sign-off (make core100-docs
# DOC_RUN=NAME after make signoff-core100).
.PHONY: core100-docs
core100-docs:
	$(MAKE) --no-print-directory skew-schedule-doc integration-doc $(C100_CHECKS) HANDOFF_DIR=$(C100_HANDOFF) \
	  SIGNOFF_REPORT=build/signoff/$(C100_NAME)/report.json SKEW_DOC=doc/core100_skew_schedule_table.rst \
	  INTEGRATION_DOC=doc/core100_integration_tables.rst

# PICTURE
.PHONY: core100-picture
core100-picture:
	LAYOUT_DEF=$(C100_FINAL)/amux.def SRAM_LEF=$(C100_DIR)/views/$(SRAM).lef PICTURE=$(C100_DIR)/final_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(C100_DIR)/final_full.png -resize 1400x -colors 64 doc/img/core100_routed.png

# SIGN-OFF OF THE GRADE
# The grade alone, for work on it; make signoff runs it after release 1.1 and release 1.2.1.
signoff-core100: core100-handoff
	@status=0; \
	signoff run $(C100_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory check-clock-slew-signoff $(C100_CHECKS) SIGNOFF_OUT=build/signoff/$(C100_NAME) || status=1; \
	for target in checks check-power-sources xcheck xcheck-final; do \
	  $(MAKE) -k --no-print-directory $$target $(C100_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-core100-pins-bad || status=1; \
	exit $$status

endif
