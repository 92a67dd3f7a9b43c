export DESIGN_NAME = cta_top
export DESIGN_NICKNAME = cta_top
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export VERILOG_INCLUDE_DIRS = $(TOP_RTL_DIR)
export SDC_FILE = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1066.666

# slow corner, delay mapping without the stock adder cells, as in the partitions
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# the partitions are hardened apart and enter as their abstracts
export SYNTH_BLACKBOXES = cta_slice cta_elig
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEFS)
export ADDITIONAL_LIBS = $(TOP_PARTITION_LIBS)
