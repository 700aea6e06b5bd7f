# TMC slice, hardened once and placed eight times
include = "signoff/tmc_slice.limits.toml"
# The slice holds about 67,000 cells, so every tool gets twice its time-out.
patience = 2
design = "designs/tmc_slice.json"

[files]
synth = "build/tmc_slice/1_synth.v"
odb = "build/tmc_slice/6_final.odb"
gds = "build/tmc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_slice_shift.sdc"]

# Port budgets, derived in the budgets section of the documents
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [-0.020, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.020, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["views/fakeregfile_64x64_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held for the whole of each mode"
