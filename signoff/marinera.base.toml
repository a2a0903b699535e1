# ============================================================================
# marinera.base.toml    Modes, budgets and crossings of every layout
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Port budgets beside the specification's
# ============================================================================

# Scan ports, against the mean arrival of each chain's clock
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Functional ports keep their functional budgets during shift
[[timing.port]]
name      = ["xreq_*", "xrsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["creq*"]
modes     = ["shift"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

# The tester drives the lanes in shift, so their budget counts from the
# mean arrival there
[[timing.port]]
name     = ["rx_data*", "rx_side*"]
modes    = ["shift"]
input_ns = [0.300, 0.589]

[[timing.port]]
name      = ["h*"]
modes     = ["shift"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

# Every port, clocks included, is driven by a kit buffer and loads 4 fF
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

# The kit's model of the lane buffer has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["g_channel*.u_lane_rx.wptr_gray*", "g_channel*.u_lane_rx.overflow_gray*"]
reason = "Gray write pointer and overflow count of each lane into the drain"

[[crossing]]
scheme = "synchroniser"
from   = ["g_channel*.u_lane_drain.rptr_gray*"]
reason = "Gray read pointer of each drain into its lane"

[[crossing]]
scheme = "qualified"
from   = ["g_channel*.u_lane_rx.g_side_group*"]
reason = "sideband words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_regs.ahb_ack"]
reason = "four-phase request and acknowledge between the AHB front end and the registers"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_addr*", "u_ahb.req_write", "u_ahb.req_wdata*", "u_regs.ahb_rdata*"]
reason = "address, direction and data held stable while the request or acknowledge is up"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "outside reset into the reset synchronizers of the core and of each lane"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_regs.u_ahb_reset_sync*"]
reason = "hresetn into the reset synchronizer of the core side of the handshake"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.*"]
reason = "AHB releases hresetn on an hclk edge, so the front end takes it directly as a synchronous input with the AHB budget"

# In test mode the reset pins bypass the synchronizers
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "hresetn"]
reason = "scan_mode selects the raw reset pins in every domain during shift"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["hresp"]
reason = "hresp is always OKAY, so the port is tied low"

[[allow]]
what   = "unread_input"
names  = ["xreq_addr[0]", "xreq_addr[1]", "xreq_addr[2]", "xreq_addr[3]", "xreq_addr[4]", "xreq_addr[5]"]
reason = "requests are granule aligned, so address bits 5:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]",
          "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]",
          "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
          "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are whole words, a transfer needs only htrans[1], and no writable field lies above bit 6"

# ============================================================================
# Power
# ============================================================================

# Bumps for each rail on a grid of 43.2 um across and 50 um up, staggered
# between the rails, each a 16 um pad on one M9 strap. A pad feeds its strap
# over its whole width, so each bump is five feed points 4 um apart along
# the strap. The grid keeps its place from the die's south-west corner as
# in release 1.1, so the north row of VDD pads reaches 2.6 um past the
# smaller die and only four of its points fall on the straps.
[power]
sources.VDD = [
  ["M9",  30.28,  17.0], ["M9",  30.28,  21.0], ["M9",  30.28,  25.0], ["M9",  30.28,  29.0], ["M9",  30.28,  33.0],
  ["M9",  73.48,  17.0], ["M9",  73.48,  21.0], ["M9",  73.48,  25.0], ["M9",  73.48,  29.0], ["M9",  73.48,  33.0],
  ["M9", 116.68,  17.0], ["M9", 116.68,  21.0], ["M9", 116.68,  25.0], ["M9", 116.68,  29.0], ["M9", 116.68,  33.0],
  ["M9", 159.88,  17.0], ["M9", 159.88,  21.0], ["M9", 159.88,  25.0], ["M9", 159.88,  29.0], ["M9", 159.88,  33.0],
  ["M9", 203.08,  17.0], ["M9", 203.08,  21.0], ["M9", 203.08,  25.0], ["M9", 203.08,  29.0], ["M9", 203.08,  33.0],
  ["M9",  30.28,  67.0], ["M9",  30.28,  71.0], ["M9",  30.28,  75.0], ["M9",  30.28,  79.0], ["M9",  30.28,  83.0],
  ["M9",  73.48,  67.0], ["M9",  73.48,  71.0], ["M9",  73.48,  75.0], ["M9",  73.48,  79.0], ["M9",  73.48,  83.0],
  ["M9", 116.68,  67.0], ["M9", 116.68,  71.0], ["M9", 116.68,  75.0], ["M9", 116.68,  79.0], ["M9", 116.68,  83.0],
  ["M9", 159.88,  67.0], ["M9", 159.88,  71.0], ["M9", 159.88,  75.0], ["M9", 159.88,  79.0], ["M9", 159.88,  83.0],
  ["M9", 203.08,  67.0], ["M9", 203.08,  71.0], ["M9", 203.08,  75.0], ["M9", 203.08,  79.0], ["M9", 203.08,  83.0],
  ["M9",  30.28, 117.0], ["M9",  30.28, 121.0], ["M9",  30.28, 125.0], ["M9",  30.28, 129.0], ["M9",  30.28, 133.0],
  ["M9",  73.48, 117.0], ["M9",  73.48, 121.0], ["M9",  73.48, 125.0], ["M9",  73.48, 129.0], ["M9",  73.48, 133.0],
  ["M9", 116.68, 117.0], ["M9", 116.68, 121.0], ["M9", 116.68, 125.0], ["M9", 116.68, 129.0], ["M9", 116.68, 133.0],
  ["M9", 159.88, 117.0], ["M9", 159.88, 121.0], ["M9", 159.88, 125.0], ["M9", 159.88, 129.0], ["M9", 159.88, 133.0],
  ["M9", 203.08, 117.0], ["M9", 203.08, 121.0], ["M9", 203.08, 125.0], ["M9", 203.08, 129.0], ["M9", 203.08, 133.0],
  ["M9",  30.28, 167.0], ["M9",  30.28, 171.0], ["M9",  30.28, 175.0], ["M9",  30.28, 179.0],
  ["M9",  73.48, 167.0], ["M9",  73.48, 171.0], ["M9",  73.48, 175.0], ["M9",  73.48, 179.0],
  ["M9", 116.68, 167.0], ["M9", 116.68, 171.0], ["M9", 116.68, 175.0], ["M9", 116.68, 179.0],
  ["M9", 159.88, 167.0], ["M9", 159.88, 171.0], ["M9", 159.88, 175.0], ["M9", 159.88, 179.0],
  ["M9", 203.08, 167.0], ["M9", 203.08, 171.0], ["M9", 203.08, 175.0], ["M9", 203.08, 179.0],
]
sources.VSS = [
  ["M9",  48.28,  42.0], ["M9",  48.28,  46.0], ["M9",  48.28,  50.0], ["M9",  48.28,  54.0], ["M9",  48.28,  58.0],
  ["M9",  91.48,  42.0], ["M9",  91.48,  46.0], ["M9",  91.48,  50.0], ["M9",  91.48,  54.0], ["M9",  91.48,  58.0],
  ["M9", 134.68,  42.0], ["M9", 134.68,  46.0], ["M9", 134.68,  50.0], ["M9", 134.68,  54.0], ["M9", 134.68,  58.0],
  ["M9", 177.88,  42.0], ["M9", 177.88,  46.0], ["M9", 177.88,  50.0], ["M9", 177.88,  54.0], ["M9", 177.88,  58.0],
  ["M9", 221.08,  42.0], ["M9", 221.08,  46.0], ["M9", 221.08,  50.0], ["M9", 221.08,  54.0], ["M9", 221.08,  58.0],
  ["M9",  48.28,  92.0], ["M9",  48.28,  96.0], ["M9",  48.28, 100.0], ["M9",  48.28, 104.0], ["M9",  48.28, 108.0],
  ["M9",  91.48,  92.0], ["M9",  91.48,  96.0], ["M9",  91.48, 100.0], ["M9",  91.48, 104.0], ["M9",  91.48, 108.0],
  ["M9", 134.68,  92.0], ["M9", 134.68,  96.0], ["M9", 134.68, 100.0], ["M9", 134.68, 104.0], ["M9", 134.68, 108.0],
  ["M9", 177.88,  92.0], ["M9", 177.88,  96.0], ["M9", 177.88, 100.0], ["M9", 177.88, 104.0], ["M9", 177.88, 108.0],
  ["M9", 221.08,  92.0], ["M9", 221.08,  96.0], ["M9", 221.08, 100.0], ["M9", 221.08, 104.0], ["M9", 221.08, 108.0],
  ["M9",  48.28, 142.0], ["M9",  48.28, 146.0], ["M9",  48.28, 150.0], ["M9",  48.28, 154.0], ["M9",  48.28, 158.0],
  ["M9",  91.48, 142.0], ["M9",  91.48, 146.0], ["M9",  91.48, 150.0], ["M9",  91.48, 154.0], ["M9",  91.48, 158.0],
  ["M9", 134.68, 142.0], ["M9", 134.68, 146.0], ["M9", 134.68, 150.0], ["M9", 134.68, 154.0], ["M9", 134.68, 158.0],
  ["M9", 177.88, 142.0], ["M9", 177.88, 146.0], ["M9", 177.88, 150.0], ["M9", 177.88, 154.0], ["M9", 177.88, 158.0],
  ["M9", 221.08, 142.0], ["M9", 221.08, 146.0], ["M9", 221.08, 150.0], ["M9", 221.08, 154.0], ["M9", 221.08, 158.0],
]
