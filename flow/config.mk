# Buea-PFE synthesis settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = buea_pfe
export DESIGN_NICKNAME = buea_pfe
export PLATFORM = asap7

# RTL, package first
PFE_RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(PFE_RTL_DIR)/pfe_pkg.sv \
  $(filter-out $(PFE_RTL_DIR)/pfe_pkg.sv,$(sort $(wildcard $(PFE_RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# slow corner, LVT flops and clock cells
export CORNER = WC
export ASAP7_USE_VT ?= LVT

# register file macro, views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map adders through ABC and skip the stock FAx1/HAxp5 map, which is slow at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# The period comes on make's command line from the grade that the flow closes at (mk/flow.mk).
export ABC_CLOCK_PERIOD_IN_PS
