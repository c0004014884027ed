include = "signoff/rbu_top.limits.toml"
design = "designs/rbu_top.json"
# The top reads eight slices flat, about 230,000 cells: every tool gets
# four times its time-out
patience = 4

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

# Bumps at 50 um pitch for each rail, one source point each on the M9 strap
# under it. The VSS bumps sit 25 um east of the VDD ones.
[power]
sources.VDD = [
  ["M9", 8.2, 12.5], ["M9", 58.2, 12.5], ["M9", 108.2, 12.5], ["M9", 158.2, 12.5], ["M9", 208.2, 12.5], ["M9", 258.2, 12.5], ["M9", 308.2, 12.5], ["M9", 358.2, 12.5], ["M9", 408.2, 12.5], ["M9", 458.2, 12.5], ["M9", 508.2, 12.5],
  ["M9", 8.2, 62.5], ["M9", 58.2, 62.5], ["M9", 108.2, 62.5], ["M9", 158.2, 62.5], ["M9", 208.2, 62.5], ["M9", 258.2, 62.5], ["M9", 308.2, 62.5], ["M9", 358.2, 62.5], ["M9", 408.2, 62.5], ["M9", 458.2, 62.5], ["M9", 508.2, 62.5],
  ["M9", 8.2, 112.5], ["M9", 58.2, 112.5], ["M9", 108.2, 112.5], ["M9", 158.2, 112.5], ["M9", 208.2, 112.5], ["M9", 258.2, 112.5], ["M9", 308.2, 112.5], ["M9", 358.2, 112.5], ["M9", 408.2, 112.5], ["M9", 458.2, 112.5], ["M9", 508.2, 112.5],
  ["M9", 8.2, 162.5], ["M9", 58.2, 162.5], ["M9", 108.2, 162.5], ["M9", 158.2, 162.5], ["M9", 208.2, 162.5], ["M9", 258.2, 162.5], ["M9", 308.2, 162.5], ["M9", 358.2, 162.5], ["M9", 408.2, 162.5], ["M9", 458.2, 162.5], ["M9", 508.2, 162.5],
  ["M9", 8.2, 212.5], ["M9", 58.2, 212.5], ["M9", 108.2, 212.5], ["M9", 158.2, 212.5], ["M9", 208.2, 212.5], ["M9", 258.2, 212.5], ["M9", 308.2, 212.5], ["M9", 358.2, 212.5], ["M9", 408.2, 212.5], ["M9", 458.2, 212.5], ["M9", 508.2, 212.5],
  ["M9", 8.2, 262.5], ["M9", 58.2, 262.5], ["M9", 108.2, 262.5], ["M9", 158.2, 262.5], ["M9", 208.2, 262.5], ["M9", 258.2, 262.5], ["M9", 308.2, 262.5], ["M9", 358.2, 262.5], ["M9", 408.2, 262.5], ["M9", 458.2, 262.5], ["M9", 508.2, 262.5],
]
sources.VSS = [
  ["M9", 30.0, 12.5], ["M9", 80.0, 12.5], ["M9", 130.0, 12.5], ["M9", 180.0, 12.5], ["M9", 230.0, 12.5], ["M9", 280.0, 12.5], ["M9", 330.0, 12.5], ["M9", 380.0, 12.5], ["M9", 430.0, 12.5], ["M9", 480.0, 12.5], ["M9", 530.0, 12.5],
  ["M9", 30.0, 62.5], ["M9", 80.0, 62.5], ["M9", 130.0, 62.5], ["M9", 180.0, 62.5], ["M9", 230.0, 62.5], ["M9", 280.0, 62.5], ["M9", 330.0, 62.5], ["M9", 380.0, 62.5], ["M9", 430.0, 62.5], ["M9", 480.0, 62.5], ["M9", 530.0, 62.5],
  ["M9", 30.0, 112.5], ["M9", 80.0, 112.5], ["M9", 130.0, 112.5], ["M9", 180.0, 112.5], ["M9", 230.0, 112.5], ["M9", 280.0, 112.5], ["M9", 330.0, 112.5], ["M9", 380.0, 112.5], ["M9", 430.0, 112.5], ["M9", 480.0, 112.5], ["M9", 530.0, 112.5],
  ["M9", 30.0, 162.5], ["M9", 80.0, 162.5], ["M9", 130.0, 162.5], ["M9", 180.0, 162.5], ["M9", 230.0, 162.5], ["M9", 280.0, 162.5], ["M9", 330.0, 162.5], ["M9", 380.0, 162.5], ["M9", 430.0, 162.5], ["M9", 480.0, 162.5], ["M9", 530.0, 162.5],
  ["M9", 30.0, 212.5], ["M9", 80.0, 212.5], ["M9", 130.0, 212.5], ["M9", 180.0, 212.5], ["M9", 230.0, 212.5], ["M9", 280.0, 212.5], ["M9", 330.0, 212.5], ["M9", 380.0, 212.5], ["M9", 430.0, 212.5], ["M9", 480.0, 212.5], ["M9", 530.0, 212.5],
  ["M9", 30.0, 262.5], ["M9", 80.0, 262.5], ["M9", 130.0, 262.5], ["M9", 180.0, 262.5], ["M9", 230.0, 262.5], ["M9", 280.0, 262.5], ["M9", 330.0, 262.5], ["M9", 380.0, 262.5], ["M9", 430.0, 262.5], ["M9", 480.0, 262.5], ["M9", 530.0, 262.5],
]
