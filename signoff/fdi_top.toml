# Surat-FDI top level: sign-off configuration

include = ["signoff/fdi_top.limits.toml", "signoff/fdi_top_power.toml"]
design  = "design.json"
patience = 4

# The routed top. -D layout=... judges another copy, such as the ECO
# variant in build/fdi_top/results/asap7/fdi_top/eco.
[vars]
synth  = "build/fdi_top/results/asap7/fdi_top/base"
layout = "build/fdi_top/results/asap7/fdi_top/base"

[files]
synth = "$synth/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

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

# AHB-Lite inputs that the register slave does not read. Every register is
# 32 bits wide with at most 17 written bits (Surat-FDI interface, section 5),
# and the slave tells NONSEQ and SEQ apart from IDLE and BUSY by HTRANS[1].
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
          "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "no register holds write data above bit 16, and HTRANS[0] tells only SEQ from NONSEQ, which the slave treats alike"

# Clock-domain crossings of the register slave and the raw resets
# (Surat-FDI specification, section 8, crossing table)

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.request_toggle", "u_ahb_regs.reg_ack", "u_ahb_regs.reg_flush", "u_ahb_regs.reg_ready_delay[1]"]
reason = "request toggle into core_clk; acknowledge toggle, handshake flush and core-ready level back into hclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.request_address", "u_ahb_regs.request_write", "u_ahb_regs.request_data"]
to     = ["u_ahb_regs.access_address", "u_ahb_regs.access_write", "u_ahb_regs.access_data"]
reason = "request fields are held from before the toggle until the acknowledge, and loaded on core_clk only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.reg_rdata"]
to     = ["u_ahb_regs.ahb_hrdata"]
reason = "read data change only in the cycle the acknowledge toggles, and hclk loads them only once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_regs.u_bus_reset.stage1", "u_ahb_regs.u_bus_reset.stage2", "u_ahb_regs.u_reg_bus_reset.stage1", "u_ahb_regs.u_reg_bus_reset.stage2"]
reason = "raw AHB reset, asserted asynchronously and released through a synchronizer on hclk and on core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_ahb_regs.u_bus_core_reset.stage1", "u_ahb_regs.u_bus_core_reset.stage2", "u_ahb_regs.u_reg_reset.stage1", "u_ahb_regs.u_reg_reset.stage2"]
reason = "raw core reset, asserted asynchronously and released through a synchronizer on hclk and on core_clk"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_regs.ahb_hreadyout", "u_ahb_regs.ahb_hresp", "u_ahb_regs.bus_pending"]
reason = "synchronous reset of the address-phase capture: the AMBA fabric releases HRESETn on an HCLK edge, and these registers are timed from the port on hclk"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n*", "core_rst_n"]
to     = ["u_lane*.rx_rst_n", "u_lane*.core_rst_n"]
reason = "raw resets into the partition, which releases each through its own synchronizers, listed and signed off at its level"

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

