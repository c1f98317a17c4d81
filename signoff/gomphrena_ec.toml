include = "signoff/gomphrena_ec.limits.toml"
design = "design.json"
patience = 4

[vars]
partition = "build/flow/results/asap7/ec_line/base"
synthesis = "build/flow/results/asap7/gomphrena_ec/base"
# The final database is the ECO's on the routed top (make gomphrena_ec-eco)
results = "build/flow/results/asap7/gomphrena_ec/eco"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gomphrena_ec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gomphrena_ec.shift.sdc"]

# Ports that the specification's limits leave open
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan: flops swapped after synthesis and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched into chains after placement"

# The write data's top byte has no register behind it: every register of the
# map is 24 bits wide or less
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the map is wider than 24 bits, so the port ignores bits 31 to 24 of a write"

# Clock-domain crossings
# The register block (clk_cfg) reaches the engine (clk_h) by a four-phase
# handshake: the request and the acknowledge each pass a two-flop
# synchronizer, and the access fields and read data are held by their sender
# for the whole handshake.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_reset_sync.first_stage_reg"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into clk_os and stretched before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_regs.u_reset_sync.first_stage_reg"]
modes = ["func"]
reason = "asynchronous reset pin of the register block, synchronized into clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_request_reg"]
reason = "handshake request from clk_cfg into clk_h"

[[crossing]]
scheme = "synchroniser"
from = ["u_server.cross_acknowledge_reg"]
reason = "handshake acknowledge from clk_h back into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_copy_reg", "u_regs.cross_status_reg", "u_regs.cross_write_reg", "u_regs.cross_line[*]_reg", "u_regs.cross_row[*]_reg", "u_regs.cross_write_data[*]_reg", "u_regs.control[*]_reg", "u_regs.step[*]_reg"]
reason = "access fields, CONTROL and STEP are held from the request until the acknowledge, and the engine takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_server.cross_read_data[*]_reg"]
reason = "read data is held with the acknowledge, and the register block takes it on the synchronized acknowledge"

# Macros: our own behavioural models, since the kit's have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# The line partition, hardened once and placed four times
[[macro]]
name = "ec_line"
lef = "$partition/ec_line.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/ec_line_slow.lib", typical = "$partition/ec_line_typical.lib", fast = "$partition/ec_line_fast.lib" }

# Our own checks, each seen to fail on a planted fault
[[fault]]
name = "divider_load_bypass"
build = "sh tests/checks/divider_load_bypass.sh"
command = "make check-divider"
says = "dividers out of phase or off their specified edges"
needs = ["build/flow/results/asap7/ec_line/base/6_final.v", "build/flow/results/asap7/gomphrena_ec/eco/6_final.v"]

[[fault]]
patch = "tests/checks/pair_toggle_reset.patch"
command = "make check-x"
says = "partition out_valid is xxxx"

[[fault]]
patch = "tests/checks/error_capture_delay.patch"
command = "make check-latency"
says = "error capture took 6 clk_q cycles, limit 5"
