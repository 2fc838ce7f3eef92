include = "signoff/ege_slice.limits.toml"
design = "designs/ege_slice.json"

[files]
synth = "build/flow/ege_slice/results/1_2_yosys.v"
odb = "build/flow/ege_slice/results/6_final.odb"
gds = "build/flow/ege_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ege_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ege_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Slice port budgets, derived from the bus plan: a slice input is driven from
# a station register in the top or from the neighbouring slice, and each lane
# is a buffered wire with no register.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_in_*", "crd_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["req_out_*", "crd_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["axi_arready", "axi_rvalid", "axi_rid*", "axi_rdata*", "axi_rresp*", "axi_rlast", "tile_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["axi_arvalid", "axi_arid*", "axi_araddr*", "axi_arlen*", "axi_rready", "tile_valid", "tile_data*", "tile_scale*", "tile_poison", "tile_last"]
modes = ["func", "shift"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["thru_e_in*", "thru_w_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["thru_e_out*", "thru_w_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# fetch addresses and IDs
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every read starts on a 16-byte beat, so the low four address bits are zero"

[[allow]]
what = "constant_output"
names = ["axi_arid[4]"]
reason = "lookup reads use IDs 0 to 15 (OUTSTANDING = 16) and fills 32 to 35, so bit 4 is never set"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "only rresp[1] tells an error response from OKAY or EXOKAY, and the slice treats SLVERR and DECERR alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops at the floorplan and are stitched into eight chains after global placement, with a buffer at each scan port; the RTL leaves scan_in unread and ties scan_out low"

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

# ring node: the four-phase write handshake and the invalidate status
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
reason = "write request, ring to core, into u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack"]
reason = "write acknowledge, core to ring, into u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*inv_pending"]
reason = "invalidate pending, a core-domain level read as ring status bit 2 through u_flag_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_addr", "u_ring_node.held_data"]
reason = "held stable in the ring domain from the request until the acknowledge, and loaded into the core only when the synchronized request is seen"
