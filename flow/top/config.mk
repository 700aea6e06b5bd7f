# ORFS synthesis settings of tmc (the Makefile passes VERILOG_FILES, SDC_FILE,
# ADDITIONAL_LEFS, ADDITIONAL_LIBS, ASAP7_USE_VT and DONT_USE_CELLS)
export PLATFORM = asap7
export DESIGN_NAME = tmc
export DESIGN_NICKNAME = tmc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HIERARCHICAL = 0

# The slice, the PLL and the SRAM come from their abstracts and stay black boxes
export SYNTH_BLACKBOXES = tmc_slice tmc_pll fakeregfile_64x64

# Map at the slow corner, so that ABC sizes for the corner we sign off at
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 998

# Kept apart so that placement and scan find the trunk stations and the
# synchronizer stages by their instance names. The slang front end names each
# module instance apart, after its path.
export SYNTH_KEEP_MODULES = tmc_sync$$tmc.u_clock_reset.u_sync_warm \
                            tmc_trunk$$tmc.u_trunk_south tmc_trunk$$tmc.u_trunk_north
