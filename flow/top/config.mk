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

# The stock adder map (FAx1, HAxp5) gives slow ripple carries, which sat on the
# merge stages' end-marker counts and the ingress error counts
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units that placement holds in a region of their own stay modules, so that
# every cell of theirs keeps the instance prefix and joins the region. Scan
# finds the synchronizer stages by name. The slang front end names each
# module instance apart, after its path. A merge stage stays a module also so
# that its output FIFO's read mux stays whole: flattened, its last level merged
# into the next stage's select, and the link between stages carried both
# entries, 188 wires in place of 96.
export SYNTH_KEEP_MODULES = tmc_sync$$tmc.u_clock_reset.u_sync_warm \
                            tmc_ingress$$tmc.u_ingress tmc_east$$tmc.u_east \
                            tmc_trunk$$tmc.u_trunk_south tmc_trunk$$tmc.u_trunk_north \
                            $(foreach stage,0 1 2 3 4 5 6 7,tmc_merge$$tmc.u_merge_$(stage))
