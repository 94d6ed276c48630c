# Seaboard-MTR top, with four mtr_slice blocks

include = "signoff/mtr_top.limits.toml"
design = "design.json"

[files]
synth = "build/mtr_top/results/asap7/mtr_top/base/1_synth.v"
odb = "build/mtr_top/results/asap7/mtr_top/base/6_final.odb"
gds = "build/mtr_top/results/asap7/mtr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mtr_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan ports of the core chains, 40% of the core period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and static test inputs
[[timing.port]]
name = "c*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "c*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Shift mode keeps the functional port delays under a 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mtr_slice"
lef = "build/mtr_slice/views/mtr_slice.lef"
gds = "build/mtr_slice/results/asap7/mtr_slice/base/6_final.gds"
lib = { slow = "build/mtr_slice/views/mtr_slice_SS.lib", typical = "build/mtr_slice/views/mtr_slice_TT.lib", fast = "build/mtr_slice/views/mtr_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top chain segments are stitched after placement; the RTL passes the slice chains straight through"
