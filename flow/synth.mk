# Medellin-GE design and synthesis settings

# Design
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME = medellin_ge
export DESIGN_NICKNAME = medellin_ge
export PLATFORM = asap7
export VERILOG_FILES := $(shell $(PROJECT_DIR)/flow/design_files.py $(DESIGN_JSON))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Macros, behind the wrappers in rtl/
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc

# Keep register arrays as registers, so that each flip-flop keeps its element's name. Memory
# inference merges an array's words into one wide word and names its bits by that word.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_TOP_PARAMS ?= LANES 2

# Let the SFU's 256 x 62 coefficient ROM through, since it maps to logic and not to a macro
export SYNTH_MEMORY_MAX_BITS = 16384
