include = "signoff/sao.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sao/synth/sao_top.v"
odb = "build/sao/final/sao_top.odb"
gds = "build/sao/final/sao_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sao_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sao_shift.sdc"]

# Kit LEF and Liberty; the kit's Verilog models OR their writes and lack pins
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# The main bench also runs on the netlists, where the stitched chains drive
# scan_out. This bench is for the RTL alone, which has no chains: it checks
# that scan_out is 0 in every cycle while scan_in changes at random.
[[extra_bench]]
top = "scan_tie_tb"
files = ["tests/scan_tie_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after global placement"

# The specification budgets the streams in func and the scan ports in shift.
# Every port must still carry a delay in every mode, so these add the
# functional budgets to the other mode; the locked entries come first and bind.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.470]
