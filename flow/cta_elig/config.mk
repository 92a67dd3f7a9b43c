export PLATFORM = asap7
export DESIGN_NAME = cta_elig
export DESIGN_NICKNAME = cta_elig

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_RTL ?= $(PROJECT_ROOT)/rtl

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/cta_pkg.sv \
  $(PROJECT_ROOT)/rtl/cta_sram_64x64.sv \
  $(PROJECT_ROOT)/rtl/cta_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/cta_sync.sv \
  $(PROJECT_ROOT)/rtl/cta_reset_sync.sv \
  $(sort $(wildcard $(LEVEL_RTL)/elig_*.sv)) \
  $(LEVEL_RTL)/cta_elig.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/cta_elig.func.sdc

# slow corner, delay mapping without the stock adder cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066.666

# gates of five and more inputs set their pins on neighbouring M1 columns, and the router's first pass left
# two to three markers on each of them against a tenth of that on two-input gates (run cta_elig_backend_9);
# the whole list is given here, because an override is not handed on to the synthesis step's own make
override DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  AO221x*_ASAP7* AO222x*_ASAP7* AO32x*_ASAP7* AO322x*_ASAP7* AO33*_ASAP7* \
  OA221x*_ASAP7* OA222x*_ASAP7* OA33*_ASAP7* AOI221x*_ASAP7* AND5x*_ASAP7* OR5x*_ASAP7*

# descriptor queue SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
