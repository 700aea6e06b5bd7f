# TMC core top level
include = "signoff/tmc.limits.toml"
# The top holds about 50,000 cells and eight slice layouts, so every tool gets three times its time-out.
patience = 3
design = "design.json"

[files]
synth = "build/tmc/1_synth.v"
odb = "build/tmc/6_final.odb"
gds = "build/tmc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_shift.sdc"]

[[macro]]
name = "tmc_slice"
lef = "build/tmc_slice/tmc_slice.lef"
gds = "build/tmc_slice/6_final.gds"
lib = { slow = "build/tmc_slice/tmc_slice_SS.lib", typical = "build/tmc_slice/tmc_slice_TT.lib", fast = "build/tmc_slice/tmc_slice_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["views/fakeregfile_64x64_model.sv"]

[[macro]]
name = "tmc_pll"
lef = "views/tmc_pll.lef"
lib = { slow = "views/tmc_pll_ss.lib", typical = "views/tmc_pll_tt.lib", fast = "views/tmc_pll_ff.lib" }
model = ["views/tmc_pll_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 3
reason = "warm reset from outside, through its three-stage synchronizer"

# The PLL view carries reset_n on to lock, so the lock synchronizer's crossing starts at pll_rst_n.
[[crossing]]
scheme = "reset"
from = ["pll_rst_n"]
modes = ["func"]
stages = 3
reason = "PLL lock, which clears its synchronizer at once and is released by three stages"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held for the whole of each mode"

# Output bits that both beat formats fix at 0: bits 92:68 of a candidate and
# bits 100:56 of a trailer (interface, Candidate and Trailer)
[[allow]]
what = "constant_output"
names = ["cand_data[68]", "cand_data[69]", "cand_data[70]", "cand_data[71]", "cand_data[72]", "cand_data[73]", "cand_data[74]", "cand_data[75]", "cand_data[76]", "cand_data[77]", "cand_data[78]", "cand_data[79]", "cand_data[80]", "cand_data[81]", "cand_data[82]", "cand_data[83]", "cand_data[84]", "cand_data[85]", "cand_data[86]", "cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]", "cand_data[91]", "cand_data[92]"]
reason = "bits 92:68 are 0 in the candidate format and inside the trailer's zero field 100:56, so no beat drives them"
