# -----------------------------------------------------------------------------
# cpr_top.toml: sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/cpr_top.limits.toml"
design  = "designs/cpr_top.json"

[files]
synth = "build/cpr_top/1_synth.v"
odb   = "build/cpr_top/6_final.odb"
gds   = "build/cpr_top/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "cpr_lane"
lef  = "build/cpr_lane/final/cpr_lane.lef"
gds  = "build/cpr_lane/6_final.gds"
lib  = { slow = "build/cpr_lane/final/cpr_lane_slow.lib", typical = "build/cpr_lane/final/cpr_lane_typical.lib", fast = "build/cpr_lane/final/cpr_lane_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_mode = 0, scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The register port defines word transfers only and answers with no wait
# state and no error (Kemmerer-CPR interface description, section 3).
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "byte address, size and sequential type bits are not decoded, and no register holds write data bits 31 to 24"

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "the register port has no wait states (hreadyout 1) and no error response (hresp OKAY)"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# hclk and clk_dsp exchange the configuration and the status by two
# handshakes (Kemmerer-CPR carrier frequency and phase recovery, section 8.4).
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_dsp.config_acknowledge", "u_regs.u_dsp.status_request",
          "u_regs.u_host.config_request", "u_regs.u_host.status_acknowledge"]
reason = "request and acknowledge toggles, each into a two-stage cpr_sync"

[[crossing]]
scheme = "reset"
from   = ["u_regs.u_host.host_rst_n"]
reason = "the clk_dsp configuration copy and both handshakes reset from hresetn through a cpr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_host.config_hold"]
to     = ["u_regs.u_dsp.config_copy"]
reason = "the bundle is held while its request toggle crosses, and loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_dsp.status_hold"]
to     = ["u_regs.u_host.status"]
reason = "the snapshot is held until its acknowledge returns, and loaded on the synchronized request"

# The lane's view has no arc for a constant output, so its record bits 15 and
# 10, which are 0 at B = 16, read as asynchronous inputs of the window.
[[crossing]]
scheme = "static"
from   = ["u_lane_*.rec_data[15]", "u_lane_*.rec_data[10]"]
to     = ["u_window.record_data"]
reason = "record bits 15 and 10 of every lane are constant 0 at B = 16"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpr_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Budgets beside the locked ones (Kemmerer-CPR timing constraints, section 3)
[[timing.port]]
name      = "dsp_rst_n"                # registered at its port, like eq_*
modes     = ["func"]
input_ns  = [0.030, 0.355]

[[timing.port]]
name      = ["scan_in", "scan_out"]    # chains idle, timed on their flops' clock
modes     = ["func"]
input_ns  = [0.030, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "*"                        # scan shift at 100 MHz
modes     = ["shift"]
input_ns  = [0.030, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
