# ORFS synthesis settings

export DESIGN_NAME = gloucester_dbf
export DESIGN_NICKNAME = gloucester_dbf
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_7layer

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
# Every store outside the SRAM wrappers is meant as flops. slang otherwise infers memories from unpacked
# arrays, and an array whose elements are driven by continuous assignments is left unmapped.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping
# LVT comes first because it gives the flops and clock buffers. The stock adder map and the second ABC pass
# inside synth are left out, which gave shorter paths than the full-adder cells at this clock.
# Registers stay out of the table lookups (-nordff), as the RTL places them. Merged into the edge decision's
# tables, the index registers became 208 registers of table words that the RTL lacks.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nordff
export SYNTH_HIERARCHICAL = 0
