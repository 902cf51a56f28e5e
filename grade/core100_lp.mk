# RELEASE 2.1: POWER RECOVERY ON THE 100 MHZ GRADE
# The 100 MHz grade with a clock gate on every SRAM port. Its RTL is a copy of the grade's patched
# copy with the power patch on top, and its layout is built by the same flow in
# build/amux_core100_lp with the grade's constraints. Settings that would change the layouts of
# releases 1.1, 1.2.1 and 2.0 are given here only.
ifeq ($(CORE100_RUN)$(LF_REFERENCE_RUN),)
LP_NAME := amux_core100_lp
LP_DIR := build/$(LP_NAME)
LP_SRC := $(LP_DIR)/src
LP_STAMPS := $(LP_DIR)/stamps
LP_FINAL := $(LP_DIR)/final
LP_HANDOFF := $(LP_DIR)/handoff
LP_CONFIG := signoff/amux_core100_lp.toml
LP_PATCHES := grade/core100_lp/rtl.patch
LP_THREADS := 4

# The clock stage hangs each SRAM port's gate on the port's feed, where release 2.0 fed the pin.
# The slew ECO's lists and the final SPEF files are extracted as sign-off extracts them, so the
# ECO sizes only drivers over a limit (runs/extraction.rst), and splits the nets of those already
# at their largest size. The bundle multiplexer's input buffer registers are held beside the
# buffer's data at placement (flow/floorplan.tcl). Long nets on paths within 0.5 ns of failing on
# the routed wires keep to met3 and met4 and are routed again before the routed repair
# (flow/eco.tcl, "Long nets of late paths"). The slew ECO copies each clock gate that drives a
# register clock pin over 145 ps at tt (the sign-off allows 150 ps; flow/slew_eco.tcl).
# Its slew list also covers the scan_en and scan_mode trees (scripts/slew_violators.tcl).
# Clock tap nets of 1 mm or more get clkbuf_16 repeaters after the routed repair, at most 650 um
# apart, and the driver of an SRAM feed of 1 mm or more moves to the feed's middle (flow/eco.tcl,
# "Long clock tap nets" and "Long SRAM feed nets").
LP_VARS = CORE100_RUN=1 BUILD_DIR=$(LP_DIR) RTL_DIR=$(LP_SRC)/rtl FUNC_SDC=$(C100_SDC) \
  SHIFT_SDC=$(C100_SHIFT_SDC) CORE_PERIOD_NS=$(C100_PERIOD_NS) THREADS=$(LP_THREADS) PIN_SOURCE_LEF=views/amux_pins.lef \
  FINAL_SOURCE=slew_eco MACRO_CLOCK_GATES=1 EXTRACTION_SETUP=correlated SHARE=1.0 SLEW_ECO_SPLIT=1 \
  BUNDLE_BUFFER_REGION=1 LONG_NET_SLACK= ECO_LONG_NET_SLACK=0.5 BUILDER_HEADER_REGION= CLOCK_PIN_SLEW_PS=145 MOVED_CELLS= CLOCK_SPLIT_TAP_UM=1000 \
  SLEW_ECO_SCAN=1 ECO_ANY_GAIN=
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: core100-lp-src core100-lp core100-lp-place core100-lp-cts core100-lp-route-global core100-lp-handoff \
  core100-lp-views signoff-core100-lp check-core100-lp-pins

# PATCHED COPY
core100-lp-src: $(LP_SRC)/design.json

$(LP_STAMPS)/src.sum: $(C100_SRC)/design.json FORCE
	$(call stamp,$(C100_STAMPS)/src.sum $(LP_PATCHES) grade/core100_lp.mk $(LP_CONFIG),PERIOD=$(C100_PERIOD_NS))

$(LP_SRC)/design.json: $(LP_STAMPS)/src.sum
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cd $(C100_SRC) && cp -r --parents rtl model tb tests $(CURDIR)/$(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  old, new = sys.argv[1:]; design = json.load(open(old + "/design.json")); \
	  moved = lambda path: new + path[len(old):] if path.startswith(old + "/") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(new + "/design.json", "w"), indent=1)' $(C100_SRC) $(LP_SRC)

# LAYOUT
core100-lp-place: $(LP_SRC)/design.json
	$(LP_MAKE) place

core100-lp-cts: $(LP_SRC)/design.json
	$(LP_MAKE) cts

core100-lp-route-global: $(LP_SRC)/design.json
	$(LP_MAKE) $(LP_DIR)/route_global.odb

core100-lp: $(LP_SRC)/design.json
	$(LP_MAKE) final

core100-lp-handoff: core100-lp
	$(LP_MAKE) handoff
	$(MAKE) --no-print-directory check-core100-lp-pins

# DROP-IN ABSTRACT
check-core100-lp-pins:
	python3 scripts/lef_pins.py views/amux_pins.lef $(LP_HANDOFF)/amux.lef

# COMMITTED VIEWS
core100-lp-views: core100-lp-handoff
	@mkdir -p views/core100_lp
	cp $(addprefix $(LP_HANDOFF)/,$(HANDOFF_VIEWS)) views/core100_lp/

# PROJECT CHECKS ON THE LAYOUT
LP_CHECKS = $(LP_VARS) FINAL_DIR=$(LP_FINAL) CHECKS_DIR=$(LP_DIR)/checks POWER_CONFIG=$(LP_CONFIG) \
  XCHECK_DIR=$(LP_DIR)/checks/xcheck \
  XCHECK_SOURCES="$$(echo $(LP_SRC)/rtl/*.sv) tb/sram_model.sv tests/unit/common/sdlclkp_model.sv"

# DOCUMENT TABLES
.PHONY: core100-lp-docs core100-lp-picture
core100-lp-docs:
	$(MAKE) --no-print-directory skew-schedule-doc integration-doc $(LP_CHECKS) HANDOFF_DIR=$(LP_HANDOFF) \
	  SIGNOFF_REPORT=build/signoff/$(LP_NAME)/report.json SKEW_DOC=doc/core100_lp_skew_schedule_table.rst \
	  INTEGRATION_DOC=doc/core100_lp_integration_tables.rst

core100-lp-picture:
	LAYOUT_DEF=$(LP_FINAL)/amux.def SRAM_LEF=$(LP_DIR)/views/$(SRAM).lef PICTURE=$(LP_DIR)/final_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(LP_DIR)/final_full.png -resize 1400x -colors 64 doc/img/core100_lp_routed.png

# SIGN-OFF OF RELEASE 2.1
signoff-core100-lp: core100-lp-handoff
	@status=0; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory check-clock-slew-signoff $(LP_CHECKS) SIGNOFF_OUT=build/signoff/$(LP_NAME) || status=1; \
	for target in checks check-power-sources xcheck xcheck-final; do \
	  $(MAKE) -k --no-print-directory $$target $(LP_CHECKS) || status=1; \
	done; \
	exit $$status

endif
