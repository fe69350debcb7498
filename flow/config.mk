FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = tjb
export DESIGN_NICKNAME = tjb

DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES := $(shell $(or $(PYTHON_EXE),python3) $(FLOW_DIR)/design_files.py $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell $(or $(PYTHON_EXE),python3) $(FLOW_DIR)/design_files.py $(DESIGN_JSON) inc)
ifneq ($(MAC_LANES),)
export VERILOG_TOP_PARAMS = MAC_LANES $(MAC_LANES)
endif

# The flow times func. SDFH keeps its SI checks with scan_en held at 0, so the shift
# paths are repaired along with the functional ones.
export SDC_FILE = $(PROJECT_DIR)/constraints/tjb_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 891

# MACROS
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# The fake macros have no layout
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. The macros have one typical view, used at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and ABC's
# mapping inside synth leave the 8x8 multipliers far short of 891 ps.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS comes from make's command line, because the platform overwrites it.
# It adds DFFHQx4, which has no scan twin, to the platform's list.

# TOOLS
export NUM_CORES ?= 8
export OPENROAD_EXE ?= $(shell command -v openroad)
export YOSYS_EXE ?= $(shell command -v yosys)
export SKIP_REPORT_METRICS = 1
