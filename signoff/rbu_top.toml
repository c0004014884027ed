include = "signoff/rbu_top.limits.toml"
design = "designs/rbu_top.json"

[files]
synth = "build/flow/rbu_top/results/asap7/rbu_top/base/1_2_yosys.v"
odb = "build/flow/rbu_top/results/asap7/rbu_top/base/6_final.odb"
gds = "build/flow/rbu_top/results/asap7/rbu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbu_top.shift.sdc"]

# Scan ports in the functional mode carry no data and are held to half the
# clock period; in the shift mode the tester drives and strobes every port
# at 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan flops replace the plain ones after synthesis, and the inferred clock
# gates get their test enable then too
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added to the placed design"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rbu_slice"
lef = "build/flow/rbu_slice/results/asap7/rbu_slice/base/rbu_slice.lef"
gds = "build/flow/rbu_slice/results/asap7/rbu_slice/base/6_final.gds"
lib = { slow = "build/flow/rbu_slice/results/asap7/rbu_slice/base/rbu_slice_slow.lib", typical = "build/flow/rbu_slice/results/asap7/rbu_slice/base/rbu_slice_typical.lib", fast = "build/flow/rbu_slice/results/asap7/rbu_slice/base/rbu_slice_fast.lib" }
