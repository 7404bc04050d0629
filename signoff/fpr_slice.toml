include = "signoff/fpr_slice.limits.toml"
design = "designs/fpr_slice.json"

[files]
synth = "build/fpr_slice/1_synth.v"
odb = "build/fpr_slice/6_final.odb"
gds = "build/fpr_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fpr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpr_slice.shift.sdc"]

# The slice's own budgets, derived in constraints/fpr_slice.func.sdc from the top's data flow
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and functional operation holds scan_en and test_mode low"

[[allow]]
what = "unread_input"
names = [
  "csr_addr[0]",
  "csr_addr[1]",
  "csr_wdata[16]",
  "csr_wdata[17]",
  "csr_wdata[18]",
  "csr_wdata[19]",
  "csr_wdata[20]",
  "csr_wdata[21]",
  "csr_wdata[22]",
  "csr_wdata[23]",
  "csr_wdata[24]",
  "csr_wdata[25]",
  "csr_wdata[26]",
  "csr_wdata[27]",
  "csr_wdata[28]",
  "csr_wdata[29]",
  "csr_wdata[30]",
  "csr_wdata[31]"
]
reason = "slice registers are word aligned and at most 16 bits wide, so the byte offset and the upper write data are ignored"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
