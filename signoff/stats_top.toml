# Statistics and autofocus top, with the four slices as a hardened block
include = "signoff/stats_top.limits.toml"
design = "designs/stats_top.json"
# Equivalence and gate simulation need longer than the default time-outs
patience = 3

[files]
synth = "build/stats_top/1_synth.v"
odb = "build/stats_top/6_final.odb"
gds = "build/stats_top/6_final.gds"

# Modes, mission mode first
[[mode]]
name = "func"
sdc = ["flow/sdc/stats_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stats_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/stats_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/stats_top_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/sdc/stats_top_tap.sdc"]

# Drivers and loads of every port, and the budgets that the specification
# leaves to us: test pins at 40% of the core period, TAP pins at 40% of TCK
# Each chain ends on the top's own lockup latch at its scan_out port, so the
# scan outputs leave in the low half of the cycle and the tester gets that
# half less 350 ps.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.1217]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["pix*_tready", "pd_tready", "st_tdata*", "st_tvalid", "st_tuser", "st_tlast", "ring_out_*", "tdo"]
output_ns = [0.0, 0.377]

# Memories, typical views only, with the clock-pin energy taken out of the
# Liberty so that each counts its power estimate alone
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/mem_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/views/fakeram7_256x32.lib" }
model = ["tb/models/mem_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/mem_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/views/fakeram7_64x256.lib" }
model = ["tb/models/mem_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

# The slice, one view a corner
[[macro]]
name = "stats_slice"
lef = "build/stats_slice/stats_slice.lef"
gds = "build/stats_slice/6_final.gds"
lib = { slow = "build/stats_slice/stats_slice_slow.lib", fast = "build/stats_slice/stats_slice_fast.lib", typical = "build/stats_slice/stats_slice_typical.lib" }

# Peak window of the workload, all slices streaming with the correlator busy
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Bumps: each rail's pads sit 50 um apart where its M8 and M9 straps cross,
# VSS a quarter pitch off VDD in both axes. A pad is 16 um wide, so each
# one feeds the M9 strap at three points along it.
sources.VDD = [
  ["M9", 19.58, 13.58], ["M9", 19.58, 19.58], ["M9", 19.58, 25.58], ["M9", 19.58, 63.58],
  ["M9", 19.58, 69.58], ["M9", 19.58, 75.58], ["M9", 19.58, 113.58], ["M9", 19.58, 119.58],
  ["M9", 19.58, 125.58], ["M9", 19.58, 163.58], ["M9", 19.58, 169.58], ["M9", 19.58, 175.58],
  ["M9", 19.58, 213.58], ["M9", 19.58, 219.58], ["M9", 19.58, 225.58], ["M9", 69.58, 13.58],
  ["M9", 69.58, 19.58], ["M9", 69.58, 25.58], ["M9", 69.58, 63.58], ["M9", 69.58, 69.58],
  ["M9", 69.58, 75.58], ["M9", 69.58, 113.58], ["M9", 69.58, 119.58], ["M9", 69.58, 125.58],
  ["M9", 69.58, 163.58], ["M9", 69.58, 169.58], ["M9", 69.58, 175.58], ["M9", 69.58, 213.58],
  ["M9", 69.58, 219.58], ["M9", 69.58, 225.58], ["M9", 119.58, 13.58], ["M9", 119.58, 19.58],
  ["M9", 119.58, 25.58], ["M9", 119.58, 63.58], ["M9", 119.58, 69.58], ["M9", 119.58, 75.58],
  ["M9", 119.58, 113.58], ["M9", 119.58, 119.58], ["M9", 119.58, 125.58], ["M9", 119.58, 163.58],
  ["M9", 119.58, 169.58], ["M9", 119.58, 175.58], ["M9", 119.58, 213.58], ["M9", 119.58, 219.58],
  ["M9", 119.58, 225.58], ["M9", 169.58, 13.58], ["M9", 169.58, 19.58], ["M9", 169.58, 25.58],
  ["M9", 169.58, 63.58], ["M9", 169.58, 69.58], ["M9", 169.58, 75.58], ["M9", 169.58, 113.58],
  ["M9", 169.58, 119.58], ["M9", 169.58, 125.58], ["M9", 169.58, 163.58], ["M9", 169.58, 169.58],
  ["M9", 169.58, 175.58], ["M9", 169.58, 213.58], ["M9", 169.58, 219.58], ["M9", 169.58, 225.58],
  ["M9", 219.58, 13.58], ["M9", 219.58, 19.58], ["M9", 219.58, 25.58], ["M9", 219.58, 63.58],
  ["M9", 219.58, 69.58], ["M9", 219.58, 75.58], ["M9", 219.58, 113.58], ["M9", 219.58, 119.58],
  ["M9", 219.58, 125.58], ["M9", 219.58, 163.58], ["M9", 219.58, 169.58], ["M9", 219.58, 175.58],
  ["M9", 219.58, 213.58], ["M9", 219.58, 219.58], ["M9", 219.58, 225.58], ["M9", 269.58, 13.58],
  ["M9", 269.58, 19.58], ["M9", 269.58, 25.58], ["M9", 269.58, 63.58], ["M9", 269.58, 69.58],
  ["M9", 269.58, 75.58], ["M9", 269.58, 113.58], ["M9", 269.58, 119.58], ["M9", 269.58, 125.58],
  ["M9", 269.58, 163.58], ["M9", 269.58, 169.58], ["M9", 269.58, 175.58], ["M9", 269.58, 213.58],
  ["M9", 269.58, 219.58], ["M9", 269.58, 225.58], ["M9", 319.58, 13.58], ["M9", 319.58, 19.58],
  ["M9", 319.58, 25.58], ["M9", 319.58, 63.58], ["M9", 319.58, 69.58], ["M9", 319.58, 75.58],
  ["M9", 319.58, 113.58], ["M9", 319.58, 119.58], ["M9", 319.58, 125.58], ["M9", 319.58, 163.58],
  ["M9", 319.58, 169.58], ["M9", 319.58, 175.58], ["M9", 319.58, 213.58], ["M9", 319.58, 219.58],
  ["M9", 319.58, 225.58], ["M9", 369.58, 13.58], ["M9", 369.58, 19.58], ["M9", 369.58, 25.58],
  ["M9", 369.58, 63.58], ["M9", 369.58, 69.58], ["M9", 369.58, 75.58], ["M9", 369.58, 113.58],
  ["M9", 369.58, 119.58], ["M9", 369.58, 125.58], ["M9", 369.58, 163.58], ["M9", 369.58, 169.58],
  ["M9", 369.58, 175.58], ["M9", 369.58, 213.58], ["M9", 369.58, 219.58], ["M9", 369.58, 225.58],
]
sources.VSS = [
  ["M9", 32.08, 26.08], ["M9", 32.08, 32.08], ["M9", 32.08, 38.08], ["M9", 32.08, 76.08],
  ["M9", 32.08, 82.08], ["M9", 32.08, 88.08], ["M9", 32.08, 126.08], ["M9", 32.08, 132.08],
  ["M9", 32.08, 138.08], ["M9", 32.08, 176.08], ["M9", 32.08, 182.08], ["M9", 32.08, 188.08],
  ["M9", 32.08, 226.08], ["M9", 32.08, 232.08], ["M9", 82.08, 26.08], ["M9", 82.08, 32.08],
  ["M9", 82.08, 38.08], ["M9", 82.08, 76.08], ["M9", 82.08, 82.08], ["M9", 82.08, 88.08],
  ["M9", 82.08, 126.08], ["M9", 82.08, 132.08], ["M9", 82.08, 138.08], ["M9", 82.08, 176.08],
  ["M9", 82.08, 182.08], ["M9", 82.08, 188.08], ["M9", 82.08, 226.08], ["M9", 82.08, 232.08],
  ["M9", 132.08, 26.08], ["M9", 132.08, 32.08], ["M9", 132.08, 38.08], ["M9", 132.08, 76.08],
  ["M9", 132.08, 82.08], ["M9", 132.08, 88.08], ["M9", 132.08, 126.08], ["M9", 132.08, 132.08],
  ["M9", 132.08, 138.08], ["M9", 132.08, 176.08], ["M9", 132.08, 182.08], ["M9", 132.08, 188.08],
  ["M9", 132.08, 226.08], ["M9", 132.08, 232.08], ["M9", 182.08, 26.08], ["M9", 182.08, 32.08],
  ["M9", 182.08, 38.08], ["M9", 182.08, 76.08], ["M9", 182.08, 82.08], ["M9", 182.08, 88.08],
  ["M9", 182.08, 126.08], ["M9", 182.08, 132.08], ["M9", 182.08, 138.08], ["M9", 182.08, 176.08],
  ["M9", 182.08, 182.08], ["M9", 182.08, 188.08], ["M9", 182.08, 226.08], ["M9", 182.08, 232.08],
  ["M9", 232.08, 26.08], ["M9", 232.08, 32.08], ["M9", 232.08, 38.08], ["M9", 232.08, 76.08],
  ["M9", 232.08, 82.08], ["M9", 232.08, 88.08], ["M9", 232.08, 126.08], ["M9", 232.08, 132.08],
  ["M9", 232.08, 138.08], ["M9", 232.08, 176.08], ["M9", 232.08, 182.08], ["M9", 232.08, 188.08],
  ["M9", 232.08, 226.08], ["M9", 232.08, 232.08], ["M9", 282.08, 26.08], ["M9", 282.08, 32.08],
  ["M9", 282.08, 38.08], ["M9", 282.08, 76.08], ["M9", 282.08, 82.08], ["M9", 282.08, 88.08],
  ["M9", 282.08, 126.08], ["M9", 282.08, 132.08], ["M9", 282.08, 138.08], ["M9", 282.08, 176.08],
  ["M9", 282.08, 182.08], ["M9", 282.08, 188.08], ["M9", 282.08, 226.08], ["M9", 282.08, 232.08],
  ["M9", 332.08, 26.08], ["M9", 332.08, 32.08], ["M9", 332.08, 38.08], ["M9", 332.08, 76.08],
  ["M9", 332.08, 82.08], ["M9", 332.08, 88.08], ["M9", 332.08, 126.08], ["M9", 332.08, 132.08],
  ["M9", 332.08, 138.08], ["M9", 332.08, 176.08], ["M9", 332.08, 182.08], ["M9", 332.08, 188.08],
  ["M9", 332.08, 226.08], ["M9", 332.08, 232.08],
]

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each chain's end and where a chain changes clock, added by the stitching after placement"

# Unused input bits
[[allow]]
what = "unread_input"
names = ["pix0_tdata[12]", "pix0_tdata[13]", "pix0_tdata[14]", "pix0_tdata[15]",
         "pix1_tdata[12]", "pix1_tdata[13]", "pix1_tdata[14]", "pix1_tdata[15]",
         "pix2_tdata[12]", "pix2_tdata[13]", "pix2_tdata[14]", "pix2_tdata[15]",
         "pix3_tdata[12]", "pix3_tdata[13]", "pix3_tdata[14]", "pix3_tdata[15]"]
reason = "pixels are 12-bit Bayer raw in the low bits of each 16-bit stream"

[[allow]]
what = "unread_input"
names = ["pd_tdata[12]", "pd_tdata[13]", "pd_tdata[14]", "pd_tdata[15]",
         "pd_tdata[28]", "pd_tdata[29]", "pd_tdata[30]", "pd_tdata[31]"]
reason = "the phase-detect samples are 12 bits, left in bits 11:0 and right in bits 27:16"

[[allow]]
what = "unread_input"
names = ["pd_tlast"]
reason = "a row pair is counted by beats, 1,024 to a window, so the stream's end marker carries nothing new"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan, and the top's own flops are stitched after placement between slice 3's chain ends and scan_out, which the RTL ties low"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the asynchronous TAP reset of IEEE 1149.1, wired to the TAP's flops without a synchronizer so that the controller follows tms from the first tck edge; tms is 1 while trst_n changes, so an edge near the release leaves the controller in Test-Logic-Reset, and the status synchronizers' first stages settle as synchronizers do"

# Core and ring resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each released through a two-stage reset synchronizer of its domain; the core reset also through one in the ring node"

# Ring request to the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req$_DFF_PN0_"]
reason = "four-phase request, taken through the register block's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write*", "u_ring_node.req_addr*", "u_ring_node.req_wdata*"]
reason = "held from before the request rises until the acknowledge is seen, and read only after the synchronized request"

# Acknowledge back to the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.ack$_DFFE_PN0P_"]
reason = "four-phase acknowledge, taken through the ring node's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.ack_status*", "u_reg_block.ack_rdata*"]
reason = "held with the acknowledge until the request falls, and read only after the synchronized acknowledge"

# BIST start from the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle*"]
reason = "start request, high for one TCK period, taken through the controller's two-flop synchronizer"

# BIST status to the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_mode$_DFFE_PN0P_", "u_mbist.bist_done*"]
reason = "running and done flags, each taken through a two-flop synchronizer in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail*"]
reason = "fail bits are stable while done is high, and the TAP captures them only while its synchronized done is 1"
