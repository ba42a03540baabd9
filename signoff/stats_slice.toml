# Statistics slice
include = "signoff/stats_slice.limits.toml"
design = "designs/stats_slice.json"
# Equivalence and gate simulation need longer than the default time-outs
patience = 2

[files]
synth = "build/stats_slice/1_synth.v"
odb = "build/stats_slice/6_final.odb"
gds = "build/stats_slice/6_final.gds"

# Modes, mission mode first
[[mode]]
name = "func"
sdc = ["flow/sdc/stats_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stats_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/stats_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/stats_slice_bist.sdc"]

# Port budgets: 60% of the period for the top, see the ports' constraints.
# Scan outputs leave through the chain's lockup latch in the low half of the
# cycle, so the top gets that half less 200 ps.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.2717]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["rd_valid", "rd_data*", "ready", "frame_done", "frame_abort", "bist_fail*", "bist_done"]
output_ns = [0.0, 0.566]

# Memories, typical views only, with the clock-pin energy taken out of the
# Liberty so that each counts its power estimate alone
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

# Peak window of the workload, all slices streaming with the correlator busy
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, added by the stitching after placement"

# Unused input bits
[[allow]]
what = "unread_input"
names = ["pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]"]
reason = "pixels are 12-bit Bayer raw in the low bits of the 16-bit stream"

[[allow]]
what = "unread_input"
names = ["cfg_zone_width[8]", "cfg_zone_height[10]"]
reason = "the zone counters compare against ZONE_WIDTH - 1 in 8 bits and ZONE_HEIGHT - 1 in 10 bits, which the top bit never changes within the allowed range (4 to 256 and 1 to 1,024)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and the chains are stitched after placement"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the top's synchronized core reset, synchronized again by the slice's own reset synchronizer"
