# DESIGN
export DESIGN_NAME = apc_top
export DESIGN_NICKNAME = apc_top
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(TOP_SDC)

# MACROS
# The bank is hardened on its own and stays a black box here. Its abstract is
# the placed bank's view once that exists, else the outline view.
export SYNTH_BLACKBOXES = apc_bank
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_BANK_LEF)
# The front end reads the bank's body even as a black box, so the register
# file view stays loaded for its macros.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# LVT comes first, so flops and clock buffers are LVT. RVT stays loaded for the
# clock gate and the port driver that the RTL and the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Adders go to ABC as plain logic, which gave faster multipliers than the
# stock adder map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = flow/apc_top/canonicalize.tcl
