# LANDING TESTS
CI_DIR := build/ci
CI_STEPS := signoff-function signoff-length-field signoff-core100 signoff-core100-lp rules-bench rules-bench-core100 rules-bench-core100-lp reverse-unit sram-gate-unit sram-gate-unit-bad place check-floorplan check-floorplan-bad equiv signoff-early

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/results.txt
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "ci: $$step pass" | tee -a $(CI_DIR)/results.txt; \
	  else \
	    echo "ci: $$step FAIL" | tee -a $(CI_DIR)/results.txt; tail -25 $(CI_DIR)/$$step.log; \
	  fi; \
	done
	@passed=$$(grep -c ' pass$$' $(CI_DIR)/results.txt); failed=$$(grep -c ' FAIL$$' $(CI_DIR)/results.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff-function:
	signoff run signoff/amux.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff-function

# Release 1.2's patched copy of the RTL, model and bench
ci-signoff-length-field: length-field-src
	signoff run signoff/amux_length_field.toml --only design,bench,coverage -j 8 --out $(CI_DIR)/signoff-length-field

# The 100 MHz grade's copy, with its own RTL patch, run by its bench at 10 ns
ci-signoff-core100: core100-src
	signoff run signoff/amux_core100.toml --only design,bench -j 8 --out $(CI_DIR)/signoff-core100

# Release 2.1's copy, with the SRAM port clock gates, and the gated wrapper's unit bench
ci-signoff-core100-lp: core100-lp-src
	signoff run signoff/amux_core100_lp.toml --only design,bench -j 8 --out $(CI_DIR)/signoff-core100-lp

ci-rules-bench: rules-bench

ci-rules-bench-core100: rules-bench-core100

ci-rules-bench-core100-lp: rules-bench-core100-lp

ci-reverse-unit:
	sh tests/unit/reverse/run.sh +seed=1

ci-sram-gate-unit: sram-gate-unit

ci-sram-gate-unit-bad: sram-gate-unit-bad

ci-place: place

ci-check-floorplan: check-floorplan

ci-check-floorplan-bad: check-floorplan-bad

ci-equiv: equiv

ci-signoff-early: $(BUILD_DIR)/place.def
	signoff run signoff/amux.toml --early $(BUILD_DIR)/place.def --out $(CI_DIR)/signoff-early

# PICTURES
# The placed and routed pictures in doc/img are made by these two targets.
picture: $(BUILD_DIR)/place.def $(SRAM_LEF)
	LAYOUT_DEF=$(BUILD_DIR)/place.def SRAM_LEF=$(SRAM_LEF) PICTURE=$(BUILD_DIR)/place_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(BUILD_DIR)/place_full.png -resize 1400x -colors 64 doc/img/placement.png

picture-final: $(FINAL_OUT)/amux.def $(SRAM_LEF)
	LAYOUT_DEF=$(FINAL_OUT)/amux.def SRAM_LEF=$(SRAM_LEF) PICTURE=$(BUILD_DIR)/final_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(BUILD_DIR)/final_full.png -resize 1400x -colors 64 doc/img/amux_routed.png
