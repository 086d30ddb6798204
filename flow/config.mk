PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACRO_VIEWS = $(PLATFORM_HOME)/asap7

LEVEL ?= otley_vsr
export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/vsr_pkg.sv \
                       $(filter-out %/vsr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
# the area script's mapper works to the period given above, where the
# speed script left the lane adders of the record pipeline as carry chains
export ABC_AREA = 1
export CORNER = WC

# the stock adder map and the area-first script leave the record loop too slow
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# own script, so that register arrays and register copies keep their RTL names
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl

# primitives per tile pass; the ID macro follows it
PRIMS ?= 512
export VERILOG_TOP_PARAMS = PRIMS $(PRIMS)
ID_MACRO_512 = fakeram_256x64
ID_MACRO_1024 = fakeram_256x128
ID_MACRO_2048 = fakeram7_256x256
ID_MACRO = $(ID_MACRO_$(PRIMS))

# macros
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef \
                         $(MACRO_VIEWS)/lef/fakeregfile_64x64.lef \
                         $(MACRO_VIEWS)/lef/$(ID_MACRO).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib \
                         $(MACRO_VIEWS)/lib/NLDM/fakeregfile_64x64.lib \
                         $(MACRO_VIEWS)/lib/NLDM/$(ID_MACRO).lib
export GDS_ALLOW_EMPTY = fake.*
