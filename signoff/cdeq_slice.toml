include = "signoff/cdeq_slice.limits.toml"
design = "designs/cdeq_slice.json"

[vars]
build = "build/cdeq_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdeq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "rst_reg_n"]
reason = "each reset pin enters only cdeq_reset_sync chains, which synchronize both edges in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_reg"]
reason = "register request flop into clk through cdeq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack_compute_reg"]
reason = "acknowledge into clk_reg through cdeq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we_reg", "u_regport.hold_addr[*]_reg", "u_regport.hold_wdata[*]_reg"]
reason = "captured on the rising request and held until the acknowledge falls, so clk samples them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data[*]_reg"]
reason = "loaded on the clk edge that raises the acknowledge and held until the next access, so reg_rdata takes it only behind the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Ports that the specification's port budgets leave out
[[timing.port]]
name = ["clk", "clk_reg", "rst_n", "rst_reg_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
