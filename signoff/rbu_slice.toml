include = "signoff/rbu_slice.limits.toml"
design = "designs/rbu_slice.json"

[files]
synth = "build/flow/rbu_slice/results/asap7/rbu_slice/base/1_2_yosys.v"
odb = "build/flow/rbu_slice/results/asap7/rbu_slice/base/6_final.odb"
gds = "build/flow/rbu_slice/results/asap7/rbu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbu_slice.shift.sdc"]

# Every port crosses the spine to or from a top flop, and the top keeps
# 250 ps of each period for that in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan flops replace the plain ones after synthesis, and the inferred clock
# gates get their test enable then too
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added to the placed design"

[[macro]]
name = "fakeram_256x64"
