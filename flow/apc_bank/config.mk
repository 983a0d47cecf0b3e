# DESIGN
export DESIGN_NAME = apc_bank
export DESIGN_NICKNAME = apc_bank
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(BANK_SOURCES)
export SDC_FILE = $(BANK_SDC)

# MEMORIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# LVT comes first, so flops and clock buffers are LVT. RVT stays loaded for the clock
# gate and the port driver that the RTL and the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC's pre-mapping pass both gave slow arithmetic in the bank
# loop, so adders go to ABC as plain logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_CANONICALIZE_TCL = flow/apc_bank/keep.tcl
export SYNTH_REPEATABLE_BUILD = 1
