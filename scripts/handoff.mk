# HAND-OFF
# The abstract and timing models are also committed under views/ (make update-views), and
# sign-off compares them with the ones built here.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_VIEWS := amux.lef $(foreach corner,$(HANDOFF_CORNERS),amux_$(corner).lib)
HANDOFF_FILES := amux.gds amux.v amux_pg.v $(HANDOFF_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),amux_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),amux_$(mode).sdc)

.PHONY: handoff update-views skew-schedule-doc integration-doc
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))


# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/amux.gds: $(FINAL_OUT)/amux.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/amux.v $(HANDOFF_DIR)/amux_pg.v: $(FINAL_OUT)/amux.def
	@mkdir -p $(@D)
	cp $(FINAL_OUT)/$(@F) $@

$(HANDOFF_DIR)/amux_%.spef: $(FINAL_OUT)/amux.def
	@mkdir -p $(@D)
	cp $(FINAL_OUT)/$(@F) $@

# ABSTRACT AND TIMING MODELS
HANDOFF_VIEW = $(PYTHON_EXE) scripts/handoff_view.py

$(HANDOFF_DIR)/amux.lef: $(FINAL_OUT)/amux.def scripts/handoff_view.py
	@mkdir -p $(@D)
	$(HANDOFF_VIEW) lef $(FINAL_OUT)/amux.lef $@

$(HANDOFF_DIR)/amux_%.lib: $(FINAL_OUT)/amux_%.lib scripts/handoff_view.py
	@mkdir -p $(@D)
	$(HANDOFF_VIEW) lib $< $@

# CONSTRAINTS
# Each mode is written out with the port delays resolved, and without the driving cells that
# the chip's nets replace, as for the timing models.
HANDOFF_READ_DIR := $(BUILD_DIR)/handoff_sdc

HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)

$(HANDOFF_DIR)/amux_func.sdc: $(HANDOFF_SDC_func)
$(HANDOFF_DIR)/amux_shift.sdc: $(HANDOFF_SDC_shift)
$(HANDOFF_DIR)/amux_%.sdc: $(FINAL_OUT)/amux.def flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_READ_DIR)
	grep -v '^set_driving_cell' $(HANDOFF_SDC_$*) > $(HANDOFF_READ_DIR)/$*.sdc
	$(call timed,HANDOFF_SDC_IN=$(HANDOFF_READ_DIR)/$*.sdc HANDOFF_SDC_OUT=$@ $(LAYOUT_STEP) flow/handoff_sdc.tcl,handoff_sdc_$*)

# COMMITTED VIEWS
update-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@mkdir -p views
	cp $^ views/

# PINS
# The abstract must keep release 1.1's outline and pins (views/amux_pins.lef, the pin source).
.PHONY: check-pins
check-pins: $(HANDOFF_DIR)/amux.lef
	python3 scripts/lef_pins.py views/amux_pins.lef $(HANDOFF_DIR)/amux.lef

# DOCUMENT TABLES
# Run on the release build after its sign-off, naming the run (make integration-doc DOC_RUN=NAME).
# The skew schedule check exits 1 when an offset is off plan, and its table is still valid.
SIGNOFF_REPORT ?= build/signoff/amux/report.json
DOC_WORK = $(CHECKS_DIR)/doc
SKEW_DOC ?= doc/skew_schedule_table.rst
INTEGRATION_DOC ?= doc/integration_tables.rst

skew-schedule-doc:
	$(if $(DOC_RUN),,$(error name the run, as in make skew-schedule-doc DOC_RUN=signoff5))
	@mkdir -p $(DOC_WORK)
	@rm -f $(DOC_WORK)/skew_schedule_table.rst
	@$(CHECK_FINAL) CHECKS_DIR=$(DOC_WORK) SKEW_TABLE=$(DOC_WORK)/skew_schedule_table.rst SKEW_RUN="$(DOC_RUN)" \
	  $(CHECK_TCL) scripts/skew_schedule.tcl > $(DOC_WORK)/skew_schedule.log 2>&1; status=$$?; \
	  if [ $$status -gt 1 ] || [ ! -s $(DOC_WORK)/skew_schedule_table.rst ]; then \
	    tail -20 $(DOC_WORK)/skew_schedule.log; echo "skew-schedule-doc: the check did not run (exit $$status)"; exit 2; fi
	cp $(DOC_WORK)/skew_schedule_table.rst $(SKEW_DOC)

integration-doc: $(HANDOFF_DIR)/amux.lef
	$(if $(DOC_RUN),,$(error name the run, as in make integration-doc DOC_RUN=signoff5))
	@mkdir -p $(DOC_WORK)
	$(call run_check,$(CHECK_FINAL) CHECKS_DIR=$(DOC_WORK) INTEGRATION_TIMING=$(DOC_WORK)/integration_timing.txt \
	  $(CHECK_TCL) scripts/integration.tcl,integration)
	$(PYTHON_EXE) scripts/integration_tables.py --lef $(HANDOFF_DIR)/amux.lef --report $(SIGNOFF_REPORT) \
	  --timing $(DOC_WORK)/integration_timing.txt --chains $(FINAL_CHAINS) --run "$(DOC_RUN)" \
	  --out $(INTEGRATION_DOC)
