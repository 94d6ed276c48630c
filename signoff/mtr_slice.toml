# Seaboard-MTR repair slice

include = "signoff/mtr_slice.limits.toml"
design = "designs/mtr_slice.json"

[files]
synth = "build/mtr_slice/results/asap7/mtr_slice/base/1_synth.v"
odb = "build/mtr_slice/results/asap7/mtr_slice/base/6_final.odb"
gds = "build/mtr_slice/results/asap7/mtr_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mtr_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Slice port budgets: the top's register, spine wire and crossbar take 60% of
# the period, and the slice registers every port next to its pins.
[[timing.port]]
name = "*"
input_ns = [0.020, 0.5334]
output_ns = [0.0, 0.5334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched after placement; the RTL ties scan_out low"
