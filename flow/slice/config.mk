# ORFS synthesis settings of tmc_slice (the Makefile passes VERILOG_FILES,
# SDC_FILE, ASAP7_USE_VT and DONT_USE_CELLS)
export PLATFORM = asap7
export DESIGN_NAME = tmc_slice
export DESIGN_NICKNAME = tmc_slice

export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HIERARCHICAL = 0

# The cleaner and the result buffer stay modules of their own, so that every
# cell of the claim table and of its copy keeps its prefix and joins their
# placement region. Everything else is flattened.
export SYNTH_KEEP_MODULES = tmc_cleaner$$tmc_slice.u_cleaner \
  tmc_result_buffer$$tmc_slice.u_result_buffer

# Map at the slow corner, so that ABC sizes for the corner we sign off at
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 998

# The stock adder map (FAx1, HAxp5) gives slow carry chains on ASAP7
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
