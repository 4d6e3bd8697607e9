# Gloucester-DBF build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG := signoff/gloucester_dbf.toml
# Cores for the full sign-off run (signoff run -j)
SIGNOFF_JOBS ?= 12

.PHONY: all cases model bench mutants coverage formal rate-nonaddb rate-pictures unit-cells ci picture picture-routed ir-map signoff own-checks clean

all: place

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/generate_cases.py --output tests/cases

# Run the reference model's own checks
model:
	$(PYTHON) model/check_model.py

# Run the bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Prove the COMMIT take at a picture start on the register port and unit control (a few seconds)
formal:
	@echo "formal: COMMIT take at the picture start"
	sby -f --prefix $(BUILD)/formal/commit_take formal/commit_take.sby

# Non-ADDB throughput on the split-unit strips: the bench's suco run built by Verilator as the sign-off
# command builds it, with the units sent with MODE.addb clear also held to 1,000 cycles.
RATE_BUILD := $(BUILD)/rate_nonaddb
rate-nonaddb:
	@mkdir -p $(RATE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gloucester_dbf_tb \
		-Mdir $(RATE_BUILD)/obj -o gloucester_dbf_tb $(sort $(wildcard rtl/*.sv)) tb/models/*.sv tb/cells/icg_behavior.sv tb/gloucester_dbf_tb.sv \
		> $(RATE_BUILD)/build.log 2>&1 || { tail -20 $(RATE_BUILD)/build.log; echo "rate-nonaddb: FAIL, the bench did not build"; exit 1; }
	$(RATE_BUILD)/obj/gloucester_dbf_tb +test=suco +hold_nonaddb +period_ns=1.0 > $(RATE_BUILD)/run.log 2>&1; \
		grep "inner units over" $(RATE_BUILD)/run.log; \
		if grep -q "^BENCH PASS" $(RATE_BUILD)/run.log && ! grep -q "BENCH FAIL" $(RATE_BUILD)/run.log; then \
			echo "rate-nonaddb: PASS"; else grep "BENCH FAIL" $(RATE_BUILD)/run.log; echo "rate-nonaddb: FAIL"; exit 1; fi

# Unit intervals of 256x256 model pictures, each sent with MODE.addb set and clear, on the bench built by
# Verilator, and the pictures with MODE.addb clear again under long output stalls.
# RATE_LIMIT=N replaces the bench's limit of cycles per unit.
PICTURES_BUILD := $(BUILD)/rate_pictures
RATE_JOBS ?= 3
rate-pictures:
	@rm -rf $(PICTURES_BUILD)/cases $(PICTURES_BUILD)/runs
	@mkdir -p $(PICTURES_BUILD)
	@echo "rate-pictures: generate the pictures and the model's output"
	@$(PYTHON) model/generate_rate_pictures.py --output $(PICTURES_BUILD)/cases --jobs $(RATE_JOBS) \
		|| { echo "rate-pictures: FAIL, the pictures were not generated"; exit 1; }
	@echo "rate-pictures: build the bench"
	@verilator --binary --timing -j $(RATE_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module gloucester_dbf_tb -Mdir $(PICTURES_BUILD)/obj -o gloucester_dbf_tb $(sort $(wildcard rtl/*.sv)) \
		tb/models/*.sv tb/cells/icg_behavior.sv tb/gloucester_dbf_tb.sv > $(PICTURES_BUILD)/build.log 2>&1 \
		|| { tail -20 $(PICTURES_BUILD)/build.log; echo "rate-pictures: FAIL, the bench did not build"; exit 1; }
	@$(PYTHON) scripts/picture_rates.py --bench $(PICTURES_BUILD)/obj/gloucester_dbf_tb \
		--cases $(PICTURES_BUILD)/cases --out $(PICTURES_BUILD)/runs --jobs $(RATE_JOBS) \
		$(if $(RATE_LIMIT),--limit $(RATE_LIMIT))

# Generic cell count of each unit, hierarchy kept (about 4 minutes)
UNIT_CELLS_DIR := $(BUILD)/unit_cells
unit-cells:
	@mkdir -p $(UNIT_CELLS_DIR)
	@echo "unit-cells: generic synthesis with the hierarchy kept"
	RTL_FILES="$(abspath $(RTL_FILES))" UNIT_CELLS_DIR=$(UNIT_CELLS_DIR) yosys -q -l $(UNIT_CELLS_DIR)/yosys.log -c scripts/unit_cells.tcl
	$(PYTHON) scripts/unit_cells.py $(UNIT_CELLS_DIR)/stat.txt

include flow/flow.mk

# Continuous integration: bench, mutants and coverage, the formal check, the spacing check's self-test, the non-ADDB
# rate and the picture rates, then synthesis, floorplan and grid with their checks
# Placement of about 235,000 synthesized cells takes about 100 minutes at 4 threads (run 23), so CI stops at the grid. There it holds the
# floorplan to its targets and runs the early sign-off run on the grid database. make signoff traces the chains on
# the final database, and scan, check-scan-db and early remain targets of their own.
ci:
	@echo "ci: bench, mutants and coverage on the RTL"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-bench
	@echo "ci: formal check of the COMMIT take"
	$(MAKE) formal
	@echo "ci: the layout spacing check on layouts with known gaps"
	$(MAKE) check-spacing-test
	@echo "ci: non-ADDB throughput on suco_strips"
	$(MAKE) rate-nonaddb
	@echo "ci: unit intervals of the 256x256 pictures, and long output stalls"
	$(MAKE) rate-pictures
	@echo "ci: synthesis, floorplan and grid"
	$(MAKE) pdn
	@echo "ci: floorplan targets on the grid database"
	$(MAKE) check-grid
	@echo "ci: early sign-off run on the grid database"
	$(MAKE) early-grid

# Layout picture of the placed database
picture: place
	PICTURE_DB=$(FLOW_BUILD)/place.odb PICTURE_BOXES=$(FLOW_BUILD)/boxes.txt \
		openroad -no_init -no_splash -exit scripts/export_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --boxes $(FLOW_BUILD)/boxes.txt --out doc/layout_place.png

# Layout picture of the routed GDS
picture-routed: gds
	PICTURE_DB=$(FLOW_BUILD)/final.odb PICTURE_BOXES=$(FLOW_BUILD)/boxes_final.txt \
		openroad -no_init -no_splash -exit scripts/export_boxes.tcl
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(FLOW_BUILD)/final.gds --boxes $(FLOW_BUILD)/boxes_final.txt \
		--out doc/layout_routed.png

# Drop map from the full sign-off run's voltages
ir-map:
	$(PYTHON) scripts/ir_map.py --voltages $(BUILD)/signoff/full/ir/VDD.voltage.csv --supply 0.7 \
		--die 391.068 246.24 --out doc/ir_map_vdd.png

# Own checks on the final layout
# Every check runs even when an earlier one fails, and the target fails if any did.
OWN_CHECKS := check-stack check-final-floorplan check-insertion check-vt-mix check-utilization count-cells check-gds check-spacing \
	reset-sim scan-shift check-views

own-checks: gds
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

check-final-floorplan: final
	CHECK_DB=$(FLOW_BUILD)/final.odb $(CHECK_OPENROAD) -log $(FLOW_BUILD)/check_final.log scripts/check_floorplan.tcl

# Full sign-off from the RTL to the GDS
# The own checks run beside the sign-off command, and the target fails if either does.
signoff: gds
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/own_checks.log; \
	echo "signoff: checks took $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
