# ============================================================================
# config.mk : flow settings of the engine for the ASAP7 platform
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME   = berea_cpe
export PLATFORM      = asap7
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(*json.load(open('$(PROJECT_ROOT)/design.json'))['files'])"))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/berea_cpe.sdc

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
# Every flavour is loaded for the later stages. LVT comes first, so it gives
# the flops, ties and buffers of synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export MACRO_NAMES      = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang

# Unpacked arrays stay registers. Inferred as memories, Yosys widened the
# small command queues and renamed their flops, so that the netlist's names
# pointed at other bits than the RTL's.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Every module stays a module of its own, so that cells are counted and timed
# by unit and the register file keeps its boundary. An empty minimum size
# keeps them all without the flow's area estimate.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE =

# The stock full-adder map and the area script give slow arithmetic at this
# clock, so adders are left to ABC's speed script.
export ADDER_MAP_FILE :=
export ABC_AREA        = 0

# The hierarchical flow runs the coarse passes twice. A second FSM extraction
# on its own output left a register without its wire in yosys 0.69, so it runs
# in the first pass only.
export SYNTH_ARGS      = -noabc -nofsm
