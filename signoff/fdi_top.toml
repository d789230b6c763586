# Surat-FDI top level: sign-off configuration

include = ["signoff/fdi_top.limits.toml", "signoff/fdi_top_power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/fdi_top/results/asap7/fdi_top/base/1_2_yosys.v"
odb   = "build/fdi_top/results/asap7/fdi_top/base/6_final.odb"
gds   = "build/fdi_top/results/asap7/fdi_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/sdc/fdi_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/fdi_top_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fdi_lane"
lef  = "build/fdi_lane/views/fdi_lane.lef"
gds  = "build/fdi_lane/results/asap7/fdi_lane/base/6_final.gds"
lib  = { slow = "build/fdi_lane/views/fdi_lane_slow.lib", typical = "build/fdi_lane/views/fdi_lane_typical.lib", fast = "build/fdi_lane/views/fdi_lane_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# Chain ends in functional mode, on the clock of their chain
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Shift mode: chains and the held functional ports against scan_clk
[[timing.port]]
name      = ["scan_in*", "scan_out*", "rx_*", "core_rst_n", "hresetn", "ahb_*", "fec0_*", "fec1_*", "pm_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

