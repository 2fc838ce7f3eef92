include = "signoff/ege_top.limits.toml"
design = "design.json"
# The strip holds eight slices and about 58,000 cells of its own.
patience = 4

[files]
synth = "build/flow/ege_top/results/1_2_yosys.v"
odb = "build/flow/ege_top/results/6_final.odb"
gds = "build/flow/ege_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ege_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ege_top.sdc"]

# The slice, hardened once, with its views. Each copy counts with the power
# of the slice's own run.
[[macro]]
name = "ege_slice"
lef = "build/flow/ege_slice/results/ege_slice.lef"
gds = "build/flow/ege_slice/results/6_final.gds"
lib = { slow = "build/flow/ege_slice/results/ege_slice_slow.lib", typical = "build/flow/ege_slice/results/ege_slice_typical.lib", fast = "build/flow/ege_slice/results/ege_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# fixed AXI fields and the index stream's reserved bits
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "every read is an INCR burst of 16-byte beats, so the top drives AXI_SIZE_16B and AXI_BURST_INCR on every slice's port"

[[allow]]
what = "unread_input"
names = [
  "idx_data[37]", "idx_data[38]", "idx_data[39]", "idx_data[40]", "idx_data[41]", "idx_data[42]",
  "idx_data[43]", "idx_data[44]", "idx_data[45]", "idx_data[46]", "idx_data[47]", "idx_data[48]",
  "idx_data[49]", "idx_data[50]", "idx_data[51]", "idx_data[52]", "idx_data[53]", "idx_data[54]",
  "idx_data[55]", "idx_data[56]", "idx_data[57]", "idx_data[58]", "idx_data[59]", "idx_data[60]",
  "idx_data[61]", "idx_data[62]", "idx_data[63]", "idx_data[101]", "idx_data[102]", "idx_data[103]",
  "idx_data[104]", "idx_data[105]", "idx_data[106]", "idx_data[107]", "idx_data[108]", "idx_data[109]",
  "idx_data[110]", "idx_data[111]", "idx_data[112]", "idx_data[113]", "idx_data[114]", "idx_data[115]",
  "idx_data[116]", "idx_data[117]", "idx_data[118]", "idx_data[119]", "idx_data[120]", "idx_data[121]",
  "idx_data[122]", "idx_data[123]", "idx_data[124]", "idx_data[125]", "idx_data[126]", "idx_data[127]",
]
reason = "bits 63 to 37 of each 64-bit index lane are reserved and ignored (interface, index stream)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's functional flops at the floorplan; each chain runs from scan_in through the slices as the RTL connects them and then back west through the top's flops, stitched by area after global placement, to scan_out on the west edge, with a buffer at each scan port"

# Each slice synchronizes both resets inside, which its own level checks.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice_*.rst_n", "u_slice_*.ring_rst_n"]
modes = ["func"]
reason = "the raw resets go to every slice's reset pins, and each slice takes them into the reset synchronizers of its domains"

# The slice ties these outputs low, so its timing view has no arc for them.
[[crossing]]
scheme = "static"
from = ["u_slice_*.axi_araddr[0]", "u_slice_*.axi_araddr[1]", "u_slice_*.axi_araddr[2]",
        "u_slice_*.axi_araddr[3]", "u_slice_*.axi_arid[4]"]
reason = "axi_araddr[3:0] and axi_arid[4] of every slice are constant zero (16-byte beats, lookup IDs below 16 and fill IDs from 32)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each into the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

# ring master node: the four-phase write handshake (its status flag is tied low)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.req"]
reason = "write request, ring to core, into u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.ack"]
reason = "write acknowledge, core to ring, into u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.held_addr", "u_ring_master.held_data"]
reason = "held stable in the ring domain from the request until the acknowledge, and loaded into the core only when the synchronized request is seen"

# Bumps on a 50 um grid, VDD and VSS alternating, each on its own M9 strap
# of the pair that runs through the bump column.
[power]
sources.VDD = [
  ["M9", 24.2, 25.0], ["M9", 24.2, 125.0], ["M9", 74.2, 75.0], ["M9", 74.2, 175.0],
  ["M9", 124.2, 25.0], ["M9", 124.2, 125.0], ["M9", 174.2, 75.0], ["M9", 174.2, 175.0],
  ["M9", 224.2, 25.0], ["M9", 224.2, 125.0], ["M9", 274.2, 75.0], ["M9", 274.2, 175.0],
  ["M9", 324.2, 25.0], ["M9", 324.2, 125.0], ["M9", 374.2, 75.0], ["M9", 374.2, 175.0],
  ["M9", 424.2, 25.0], ["M9", 424.2, 125.0], ["M9", 474.2, 75.0], ["M9", 474.2, 175.0],
  ["M9", 524.2, 25.0], ["M9", 524.2, 125.0], ["M9", 574.2, 75.0], ["M9", 574.2, 175.0],
  ["M9", 624.2, 25.0], ["M9", 624.2, 125.0], ["M9", 674.2, 75.0], ["M9", 674.2, 175.0],
  ["M9", 724.2, 25.0], ["M9", 724.2, 125.0], ["M9", 774.2, 75.0], ["M9", 774.2, 175.0],
  ["M9", 824.2, 25.0], ["M9", 824.2, 125.0], ["M9", 874.2, 75.0], ["M9", 874.2, 175.0],
]
sources.VSS = [
  ["M9", 26.2, 75.0], ["M9", 26.2, 175.0], ["M9", 76.2, 25.0], ["M9", 76.2, 125.0],
  ["M9", 126.2, 75.0], ["M9", 126.2, 175.0], ["M9", 176.2, 25.0], ["M9", 176.2, 125.0],
  ["M9", 226.2, 75.0], ["M9", 226.2, 175.0], ["M9", 276.2, 25.0], ["M9", 276.2, 125.0],
  ["M9", 326.2, 75.0], ["M9", 326.2, 175.0], ["M9", 376.2, 25.0], ["M9", 376.2, 125.0],
  ["M9", 426.2, 75.0], ["M9", 426.2, 175.0], ["M9", 476.2, 25.0], ["M9", 476.2, 125.0],
  ["M9", 526.2, 75.0], ["M9", 526.2, 175.0], ["M9", 576.2, 25.0], ["M9", 576.2, 125.0],
  ["M9", 626.2, 75.0], ["M9", 626.2, 175.0], ["M9", 676.2, 25.0], ["M9", 676.2, 125.0],
  ["M9", 726.2, 75.0], ["M9", 726.2, 175.0], ["M9", 776.2, 25.0], ["M9", 776.2, 125.0],
  ["M9", 826.2, 75.0], ["M9", 826.2, 175.0], ["M9", 876.2, 25.0], ["M9", 876.2, 125.0],
]
