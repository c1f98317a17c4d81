include = "signoff/ec_line.limits.toml"
design = "designs/ec_line.json"

[files]
synth = "build/flow/results/asap7/ec_line/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ec_line/base/6_final.odb"
gds = "build/flow/results/asap7/ec_line/base/6_final.gds"

# Scan flops are swapped in and stitched after synthesis, so the synthesized
# netlist has no chains and its scan ports are tied off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the synthesized database and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/ec_line.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_line.shift.sdc"]

# Port budgets: the partition side takes 40% of each period, the top 60%
[[timing.port]]
name = "clk_os"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 1.132]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 2.264]
load_ff = 3

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.566]
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_L"

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# The partition is tested where it stands, by the top's testbench, which needs the top's macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Our own checks, each seen to fail on a planted fault
[[fault]]
name = "scan_enable_cut"
build = "openroad -exit -no_init tests/checks/scan_enable_cut.tcl"
command = "make check-scan-ec_line"
says = "SCAN FAIL on 1 of 4 chains"
needs = ["build/flow/results/asap7/ec_line/base/6_final.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -exit -no_init tests/checks/slvt_swap.tcl"
command = "make check-slvt-ec_line"
says = "above the specification's limit of 35%"
needs = ["build/flow/results/asap7/ec_line/base/3_place.odb"]
