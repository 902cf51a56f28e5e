# RELEASE 1.2: THE CONTROL WORD'S LENGTH FIELD
# Release 1.1's RTL, bench and scripts stay as they are, and make rebuilds its layout. The change
# is a set of patches applied to a copy under LF_DIR, and a stage on release 1.1's final layout.
# The reference netlist is made by a second make run with the copy's RTL, which must not read
# the rules below again.
ifeq ($(LF_REFERENCE_RUN),)
LF_NAME := length_field
LF_DIR := build/$(LF_NAME)
LF_SRC := $(LF_DIR)/src
LF_STAMPS := $(LF_DIR)/stamps
LF_PATCHES := eco/$(LF_NAME)/rtl.patch eco/$(LF_NAME)/model.patch eco/$(LF_NAME)/bench.patch \
  eco/$(LF_NAME)/unit.patch
LF_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/*/*.sv tests/*/*/*.sv tests/unit/*/run.sh)) design.json

.PHONY: length-field length-field-src length-field-ref

# PATCHED COPY
# The copy's design.json names the copy's files, so that sign-off runs the patched RTL, model
# and bench.
length-field-src: $(LF_SRC)/design.json

$(LF_STAMPS)/src.sum: FORCE
	$(call stamp,$(LF_COPIED) $(LF_PATCHES) eco/length_field.mk,)

$(LF_SRC)/design.json: $(LF_STAMPS)/src.sum
	rm -rf $(LF_SRC) && mkdir -p $(LF_SRC)
	cp --parents $(LF_COPIED) $(LF_SRC)/
	for patch in $(LF_PATCHES); do patch -d $(LF_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  copy = sys.argv[1]; design = json.load(open(copy + "/design.json")); \
	  moved = lambda path: copy + "/" + path if path.split("/")[0] in ("rtl", "model", "tb", "tests") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(copy + "/design.json", "w"), indent=1)' $(LF_SRC)

# REFERENCE NETLIST
# The patched RTL synthesized with release 1.1's settings. Sign-off proves the changed layout
# equal to it.
LF_REF_DIR := $(LF_DIR)/ref
length-field-ref: $(LF_DIR)/reference.v

$(LF_DIR)/reference.v: $(LF_SRC)/design.json
	$(MAKE) --no-print-directory synth BUILD_DIR=$(LF_REF_DIR) RTL_DIR=$(LF_SRC)/rtl LF_REFERENCE_RUN=1
	cp $(LF_REF_DIR)/synth.v $@

# START
# The change is made on release 1.1's final layout exactly, so its DEF must have the sum of
# release-1.1d's.
.PHONY: length-field-start length-field-unit
length-field-start: $(FINAL_OUT)/amux.def
	cd $(FINAL_OUT) && sha256sum -c $(CURDIR)/eco/$(LF_NAME)/start.sha256

# UNIT BENCH
# The bundle path's unit bench, which checks the control word, on the patched copy
length-field-unit: $(LF_SRC)/design.json
	@mkdir -p $(LF_SRC)/build/bundle
	cd $(LF_SRC) && sh tests/unit/bundle/run.sh

# MUTANTS OF THE NEW LOGIC
# Sign-off's draw of mutants may miss the few new lines, so each patch in eco/length_field/mutants
# changes one operator, constant or bit of them on top of the patched copy. The bench's timers
# run, which holds the directed payloads, must fail on every one, and pass on the copy as it is.
LF_MUTANTS := $(sort $(wildcard eco/$(LF_NAME)/mutants/*.patch))
LF_MUTANT_RUN := +test=timers +seed=1 +period_ns=12
.PHONY: length-field-mutants
length-field-mutants: $(LF_SRC)/design.json
	@status=0; for patch in none $(LF_MUTANTS); do \
	  name=$$(basename $$patch .patch); dir=$(LF_DIR)/mutants/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp $(LF_SRC)/rtl/packet_builder.sv $$dir/rtl/; \
	  if [ $$patch != none ]; then patch -d $$dir -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "$$name: the patch does not apply"; status=2; continue; }; fi; \
	  files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print(" ".join(sys.argv[2] if f.endswith("/packet_builder.sv") else f for f in d["files"] + d["bench"]["files"]))' \
	    $(LF_SRC)/design.json $$dir/rtl/packet_builder.sv); \
	  verilator --binary --timing -j $(THREADS) --top-module amux_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --Mdir $$dir/obj -o bench \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $$files > $$dir/build.log 2>&1 \
	    || { echo "$$name: the bench does not build"; status=2; continue; }; \
	  $$dir/obj/bench $(LF_MUTANT_RUN) > $$dir/run.log 2>&1; \
	  passed=$$(grep -c -E '^BENCH (PASS|FAIL)|BENCH ERROR|%Error' $$dir/run.log); \
	  if [ $$passed = 1 ] && ! grep -q '^BENCH PASS' $$dir/run.log; then passed=0; fi; \
	  if [ $$patch = none ]; then \
	    if [ $$passed = 1 ]; then echo "unchanged copy: passes"; else echo "unchanged copy: fails"; status=2; fi; \
	  elif [ $$passed = 1 ]; then echo "$$name: survived"; status=1; \
	  else echo "$$name: caught, $$(grep -m 1 -E 'BENCH (ERROR|FAIL)' $$dir/run.log)"; fi; \
	done; exit $$status

# ECO STAGE
# The gates of the reference netlist ahead of the changed registers, and the stage that builds
# them into release 1.1's final layout.
LF_REGISTERS := ^u_builder\.control_high\[[0-5]\]\$$
LF_START := $(FINAL_OUT)
LF_LOG_DIR := $(LF_DIR)/logs
LF_REPORT_DIR := $(LF_DIR)/reports
LF_STEP = LENGTH_FIELD_START=$(LF_START) BUILD_DIR=$(LF_DIR) $(LAYOUT_STEP)
LF_FINAL := $(LF_DIR)/final
LF_HANDOFF := $(LF_DIR)/handoff

$(LF_DIR)/cone.tcl: $(LF_DIR)/reference.v scripts/eco_cone.py
	python3 scripts/eco_cone.py $< --registers '$(LF_REGISTERS)' --count 6 --out $@

$(LF_DIR)/views/stamp: $(SRAM_LIB) $(SRAM_LEF) $(CELL_VIEW_LEF)
	@mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

$(LF_STAMPS)/length_field.sum: $(FINAL_OUT)/amux.def $(LF_DIR)/cone.tcl $(LF_DIR)/views/stamp length-field-start FORCE
	$(call stamp,$(FINAL_OUT)/amux.def $(FINAL_OUT)/amux.odb $(LF_DIR)/cone.tcl eco/$(LF_NAME)/rewire.tcl flow/setup.tcl flow/length_field.tcl constraints/func.sdc tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS))

$(LF_DIR)/length_field.odb: $(LF_STAMPS)/length_field.sum
	$(call timed,$(LF_STEP) flow/length_field.tcl,length_field)

$(LF_STAMPS)/final.sum: $(LF_DIR)/length_field.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/length_field_final.tcl constraints/func.sdc tools/tools.mk tools/layout_hooks.tcl,THREADS=$(THREADS))

$(LF_FINAL)/amux.def: $(LF_STAMPS)/final.sum
	$(call timed,$(LF_STEP) flow/length_field_final.tcl,length_field_final)

$(LF_FINAL)/amux.gds: $(LF_FINAL)/amux.def scripts/gds_merge.py
	$(call timed,$(GDS_MERGE) --def $< --out $@,gds)

# TIMING VIEWS AND HAND-OFF
$(LF_FINAL)/views.sdc: $(LF_FINAL)/amux.def constraints/func.sdc
	grep -v '^set_driving_cell' constraints/func.sdc > $@

$(LF_FINAL)/amux_%.lib: $(LF_FINAL)/amux.def $(LF_FINAL)/views.sdc flow/views.tcl
	$(call timed,VIEW_CORNER=$* BUILD_DIR=$(LF_DIR) $(LAYOUT_STEP) flow/views.tcl,views_$*)

$(LF_HANDOFF)/amux.gds: $(LF_FINAL)/amux.gds
	@mkdir -p $(@D)
	cp $< $@

$(LF_HANDOFF)/amux.v $(LF_HANDOFF)/amux_pg.v $(LF_HANDOFF)/amux_ss_100C_1v60.spef $(LF_HANDOFF)/amux_ff_n40C_1v95.spef: $(LF_FINAL)/amux.def
	@mkdir -p $(@D)
	cp $(LF_FINAL)/$(@F) $@

$(LF_HANDOFF)/amux.lef: $(LF_FINAL)/amux.def scripts/handoff_view.py
	@mkdir -p $(@D)
	$(HANDOFF_VIEW) lef $(LF_FINAL)/amux.lef $@

$(LF_HANDOFF)/amux_%.lib: $(LF_FINAL)/amux_%.lib scripts/handoff_view.py
	@mkdir -p $(@D)
	$(HANDOFF_VIEW) lib $< $@

$(LF_HANDOFF)/amux_%.sdc: $(LF_FINAL)/amux.def constraints/%.sdc flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(LF_DIR)/handoff_sdc
	grep -v '^set_driving_cell' constraints/$*.sdc > $(LF_DIR)/handoff_sdc/$*.sdc
	$(call timed,HANDOFF_SDC_IN=$(LF_DIR)/handoff_sdc/$*.sdc HANDOFF_SDC_OUT=$@ BUILD_DIR=$(LF_DIR) $(LAYOUT_STEP) flow/handoff_sdc.tcl,handoff_sdc_$*)

length-field: $(addprefix $(LF_HANDOFF)/,$(HANDOFF_FILES))

# The change's timing models, committed beside release 1.1's. The abstract is the same file.
.PHONY: length-field-views
length-field-views: $(LF_HANDOFF)/amux_ss_100C_1v60.lib $(LF_HANDOFF)/amux_ff_n40C_1v95.lib $(LF_HANDOFF)/amux.lef
	cmp $(LF_HANDOFF)/amux.lef views/amux.lef
	@mkdir -p views/$(LF_NAME)
	cp $(LF_HANDOFF)/amux_ss_100C_1v60.lib $(LF_HANDOFF)/amux_ff_n40C_1v95.lib views/$(LF_NAME)/

# POWER OF THE DEAD CHAINS
# The cells that the change leaves without a load, summed from the sign-off's power report of the
# change's layout (the workload on the final netlist, at tt), with their cell area.
LF_SIGNOFF_DIR ?= build/signoff/amux_length_field
.PHONY: length-field-dead-power
length-field-dead-power:
	python3 scripts/dead_power.py --change $(LF_REPORT_DIR)/length_field.change.tcl \
	  --instances $(LF_SIGNOFF_DIR)/power/instances.tsv --lef $(CELL_LEF)

# PICTURE
# The routed layout of the change for the README
.PHONY: length-field-picture
length-field-picture: $(LF_FINAL)/amux.def $(SRAM_LEF)
	LAYOUT_DEF=$(LF_FINAL)/amux.def SRAM_LEF=$(SRAM_LEF) PICTURE=$(LF_DIR)/final_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(LF_DIR)/final_full.png -resize 1400x -colors 64 doc/img/routed.png

$(LF_DIR)/%: LOG_DIR = $(LF_LOG_DIR)
$(LF_DIR)/%: REPORT_DIR = $(LF_REPORT_DIR)
endif
