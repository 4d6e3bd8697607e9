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

.PHONY: platform check-stack synth floorplan pdn place ir check-floorplan early FORCE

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
	$(call content_stamp,$@,$(RTL_FILES) constraints/func.sdc flow/orfs_config.mk,$(SYNTH_DONT_USE))

$(FLOW_BUILD)/floorplan.inputs: FORCE
	$(call content_stamp,$@,flow/floorplan.tcl flow/scan_swap.tcl flow/stage_setup.tcl)

$(FLOW_BUILD)/pdn.inputs: FORCE
	$(call content_stamp,$@,flow/pdn.tcl flow/stage_setup.tcl)

$(FLOW_BUILD)/place.inputs: FORCE
	$(call content_stamp,$@,flow/place.tcl flow/stage_setup.tcl constraints/func.sdc)

# Seven-layer platform
$(PLATFORM_BUILD)/.done: $(FLOW_BUILD)/platform.inputs
	tclsh flow/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_BUILD)
	tclsh scripts/check_stack.tcl $(PLATFORM_BUILD)
	touch $@

platform: $(PLATFORM_BUILD)/.done

check-stack: platform
	tclsh scripts/check_stack.tcl $(PLATFORM_BUILD)

# Synthesis in ORFS
$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.inputs $(PLATFORM_BUILD)/.done
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/gloucester_dbf/base $(ORFS_WORK)/objects/asap7/gloucester_dbf/base
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v

synth: $(FLOW_BUILD)/synth.odb

# Own stages on the database
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/floorplan.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/pdn.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/place.inputs
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/place.log flow/place.tcl

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb

# Checks on the placed design
ir: place
	$(STAGE_ENV) $(OPENROAD) -log $(FLOW_BUILD)/ir.log flow/ir.tcl

check-floorplan: place
	CHECK_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out $(BUILD)/signoff/early
