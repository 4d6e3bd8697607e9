# Physical flow targets

FLOW_BUILD := $(BUILD)/flow
PLATFORM_BUILD := $(BUILD)/platform/asap7_7layer
ORFS_WORK := $(ROOT)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/gloucester_dbf/base
FLOW_THREADS ?= 12
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/orfs_config.mk PROJECT_ROOT=$(ROOT) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"

OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
STAGE_ENV := PROJECT_ROOT=$(ROOT) FLOW_BUILD=$(ROOT)/$(FLOW_BUILD) PLATFORM_DIR=$(ROOT)/$(PLATFORM_BUILD) \
	SCAN_ENABLE_FREE=1

.PHONY: platform check-stack synth floorplan pdn place scan cts grt route final gds ir check-floorplan early FORCE

# Record the content of a stage's inputs
# The stamp is rewritten only when the content changes, so a touched but unchanged file rebuilds nothing.
define content_stamp
	@mkdir -p $(dir $(1))
	@md5sum $(2) $(if $(3),<(echo '$(3)')) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

$(FLOW_BUILD)/platform.inputs: FORCE
	$(call content_stamp,$@,flow/make_platform.tcl $(addprefix $(FLOW_HOME)/platforms/asap7/,\
		lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl rcx_patterns.rules config.mk))

$(FLOW_BUILD)/synth.inputs: FORCE
	$(call content_stamp,$@,$(RTL_FILES) constraints/func.sdc flow/orfs_config.mk flow/array_shapes.tcl \
		flow/array_names.tcl flow/synth_names.tcl,$(SYNTH_DONT_USE))

$(FLOW_BUILD)/floorplan.inputs: FORCE
	$(call content_stamp,$@,flow/floorplan.tcl flow/scan_swap.tcl flow/stage_setup.tcl)

$(FLOW_BUILD)/pdn.inputs: FORCE
	$(call content_stamp,$@,flow/pdn.tcl flow/rail_stacks.tcl flow/stage_setup.tcl)

$(FLOW_BUILD)/place.inputs: FORCE
	$(call content_stamp,$@,flow/place.tcl flow/stage_setup.tcl constraints/func.sdc)

$(FLOW_BUILD)/scan.inputs: FORCE
	$(call content_stamp,$@,flow/scan_stitch.tcl flow/stage_setup.tcl constraints/func.sdc)

$(FLOW_BUILD)/cts.inputs: FORCE
	$(call content_stamp,$@,flow/cts.tcl flow/scan_reorder.tcl flow/clock_wires.tcl flow/corner_setup.tcl constraints/func.sdc)

$(FLOW_BUILD)/grt.inputs: FORCE
	$(call content_stamp,$@,flow/global_route.tcl flow/corner_setup.tcl constraints/func.sdc)

$(FLOW_BUILD)/route.inputs: FORCE
	$(call content_stamp,$@,flow/detail_route.tcl flow/stage_setup.tcl)

$(FLOW_BUILD)/final.inputs: FORCE
	$(call content_stamp,$@,flow/final.tcl flow/corner_setup.tcl constraints/func.sdc)

# Seven-layer platform
$(PLATFORM_BUILD)/.done: $(FLOW_BUILD)/platform.inputs
	tclsh flow/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_BUILD)
	tclsh scripts/check_stack.tcl $(PLATFORM_BUILD)
	touch $@

platform: $(PLATFORM_BUILD)/.done

check-stack: platform
	tclsh scripts/check_stack.tcl $(PLATFORM_BUILD)

# Array shapes of the RTL
$(FLOW_BUILD)/arrays.txt: $(FLOW_BUILD)/synth.inputs $(PLATFORM_BUILD)/.done
	FLOW_BUILD=$(ROOT)/$(FLOW_BUILD) PLATFORM_DIR=$(ROOT)/$(PLATFORM_BUILD) RTL_FILES="$(abspath $(RTL_FILES))" \
		yosys -q -l $(FLOW_BUILD)/array_shapes.log -c flow/array_shapes.tcl

# Synthesis in ORFS, then the RTL's names for the flops of arrays
# The netlist is written from the renamed database rather than copied from ORFS.
$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.inputs $(FLOW_BUILD)/arrays.txt $(PLATFORM_BUILD)/.done
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/gloucester_dbf/base $(ORFS_WORK)/objects/asap7/gloucester_dbf/base
	$(ORFS) synth
	$(STAGE_ENV) SYNTH_DB=$(ORFS_RESULTS)/1_synth.odb $(OPENROAD) -log $(FLOW_BUILD)/synth_names.log flow/synth_names.tcl

synth: $(FLOW_BUILD)/synth.odb

# Own stages on the database
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/floorplan.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/pdn.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/place.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/place.log flow/place.tcl

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/scan.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/scan.log flow/scan_stitch.tcl

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/scan.odb $(FLOW_BUILD)/cts.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/cts.log flow/cts.tcl

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/grt.log flow/global_route.tcl

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/route.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/route.log flow/detail_route.tcl

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/final.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/final.log flow/final.tcl

# Stream out with KLayout
# The technology file takes absolute LEF paths, so the vias survive wherever the DEF lies. The fakeram macros
# have an abstract only and stay empty cells in the GDS.
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_BUILD)/.done
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_BUILD)/KLayout/asap7.lyt \
		--output $@ --reference-dir $(ROOT)/$(FLOW_BUILD) \
		--lef-files $(abspath $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef \
			$(wildcard $(PLATFORM_BUILD)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
			$(PLATFORM_BUILD)/lef/fakeram7_256x256.lef $(PLATFORM_BUILD)/lef/fakeram_256x64.lef)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz \
		-rd design_name=gloucester_dbf -rd in_def=$(ROOT)/$(FLOW_BUILD)/final.def \
		-rd in_files="$(abspath $(wildcard $(PLATFORM_BUILD)/gds/asap7sc7p5t_28_*_220121a.gds))" \
		-rd seal_file="" -rd out_file=$(ROOT)/$@ -rd tech_file=$(ROOT)/$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/gds.log

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
scan: $(FLOW_BUILD)/scan.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Checks on the placed design
ir: place
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/ir.log flow/ir.tcl

check-floorplan: place
	CHECK_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out $(BUILD)/signoff/early

# Checks on the grid database, before placement
.PHONY: check-grid early-grid
check-grid: pdn
	CHECK_DB=$(FLOW_BUILD)/pdn.odb CHECK_STAGE=grid $(CHECK_OPENROAD) -log $(FLOW_BUILD)/check_grid.log \
		scripts/check_floorplan.tcl

early-grid: pdn
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/pdn.odb --out $(BUILD)/signoff/early_grid

# Own checks on the layout
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4
REPORTS := $(FLOW_BUILD)/reports

.PHONY: check-insertion check-vt-mix check-utilization count-cells check-gds check-spacing check-spacing-test check-scan-db

check-insertion: final
	$(STAGE_ENV) CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FLOW_BUILD)/final.spef \
		CHECK_REPORT=$(REPORTS)/insertion.txt $(CHECK_OPENROAD) scripts/check_insertion.tcl

check-vt-mix: final
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_REPORT=$(REPORTS)/vt_mix.txt $(CHECK_OPENROAD) scripts/check_vt_mix.tcl

check-utilization: final
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_START_DB=$(FLOW_BUILD)/pdn.odb CHECK_REPORT=$(REPORTS)/utilization.txt \
		$(CHECK_OPENROAD) scripts/check_utilization.tcl

count-cells: final
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_REPORT=$(REPORTS)/cells.txt $(CHECK_OPENROAD) scripts/count_cells.tcl

check-gds: gds
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(FLOW_BUILD)/final.gds --report $(REPORTS)/gds_layers.txt

# Every metal gap of the whole GDS on M2 to M7 against the technology LEF's minimum spacing, gaps at short edges
# included; the sign-off deck reads sampled windows and misses some gaps at short edges
check-spacing: gds
	$(PYTHON_EXE) scripts/check_spacing.py --gds $(FLOW_BUILD)/final.gds \
		--lef $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_BUILD)/KLayout/asap7.lyt \
		--report $(REPORTS)/spacing.txt

# The spacing check on layouts with known gaps: it must find each bad gap and pass the good layout
check-spacing-test: $(PLATFORM_BUILD)/.done
	$(PYTHON_EXE) scripts/check_spacing.py --self-test $(BUILD)/spacing_test \
		--lef $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_BUILD)/KLayout/asap7.lyt

# Chains and floorplan targets on the stitched database
check-scan-db: scan
	CHECK_DB=$(FLOW_BUILD)/scan.odb $(CHECK_OPENROAD) -log $(FLOW_BUILD)/check_scan.log scripts/check_floorplan.tcl

# Netlist simulations
.PHONY: reset-sim scan-shift

reset-sim: final
	$(PYTHON) scripts/reset_sim.py $(FLOW_BUILD)/final.v --build $(BUILD)/sim/reset_final

scan-shift: final
	$(PYTHON) scripts/scan_shift.py $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/scan_chains_cts.txt \
		--build $(BUILD)/sim/scan_final

# Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode
# Each corner and each mode takes an OpenROAD process of its own. VIEW_SOURCE= with VIEW_DB, VIEW_PARASITICS (a SPEF or
# "estimate") and VIEW_GDS writes the views of another database without rebuilding the flow.
VIEWS_BUILD := $(BUILD)/views
VIEW_SOURCE ?= gds
VIEW_ENV := PROJECT_ROOT=$(ROOT) FLOW_BUILD=$(ROOT)/$(FLOW_BUILD) PLATFORM_DIR=$(ROOT)/$(PLATFORM_BUILD) \
	VIEWS_DIR=$(ROOT)/$(VIEWS_BUILD) VIEW_DB=$(VIEW_DB) VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_GDS=$(VIEW_GDS)

.PHONY: views check-views
views: $(VIEW_SOURCE) $(PLATFORM_BUILD)/.done
	rm -rf $(VIEWS_BUILD)
	for corner in SS TT FF; do \
		$(VIEW_ENV) VIEW_CORNER=$$corner $(OPENROAD) -log $(FLOW_BUILD)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in func shift capture; do \
		$(VIEW_ENV) VIEW_MODE=$$mode $(OPENROAD) -log $(FLOW_BUILD)/views_$$mode.log flow/views.tcl || exit 1; \
	done

# Views against each other, the layout and the interface document
check-views: views
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_BUILD) --layer-map $(PLATFORM_BUILD)/KLayout/asap7.lyt \
		--report $(REPORTS)/views.txt

# Congestion map: one quick global route of the clock-tree database, drawn over the cells
.PHONY: congestion-map
congestion-map: cts
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/congestion_map.log scripts/congestion_map.tcl
	PICTURE_DB=$(FLOW_BUILD)/cts.odb PICTURE_BOXES=$(FLOW_BUILD)/boxes_cts.txt \
		openroad -no_init -no_splash -exit scripts/export_boxes.tcl
	$(PYTHON) scripts/congestion_boxes.py --report $(FLOW_BUILD)/reports/congestion_map.rpt \
		--boxes $(FLOW_BUILD)/boxes_cts.txt
	$(PYTHON_EXE) scripts/layout_picture.py --boxes $(FLOW_BUILD)/boxes_cts.txt --out doc/congestion_grt.png

# Violating setup endpoints of the placed database, grouped by start and end register
.PHONY: path-groups
path-groups: place
	$(STAGE_ENV) PATHS_DB=$(FLOW_BUILD)/place.odb PATHS_OUT=$(REPORTS)/place_paths.txt \
		$(CHECK_OPENROAD) scripts/violating_paths.tcl
	$(PYTHON) scripts/path_groups.py $(REPORTS)/place_paths.txt | tee $(REPORTS)/place_path_groups.txt
