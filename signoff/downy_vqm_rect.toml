# Release 2.0: release 1.4's function in the rectangular slot, a layout of its
# own from a fresh synthesis, with spare cells
include = "signoff/downy_vqm_rect.limits.toml"
design = "build/rect/design.json"

[files]
synth = "build/rect/synth/downy_vqm.v"
def = "build/rect/flow/final/downy_vqm.def"
gds = "build/rect/flow/final/downy_vqm.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports and enable
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement; the RTL leaves scan_in unread and ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_grant_fifo.rd_gray", "u_grant_fifo.wr_gray", "u_req_fifo.rd_gray", "u_req_fifo.wr_gray", "u_reset.core_flushed", "u_reset.core_ready", "u_reset.core_request_q", "u_reset.fab_held"]
reason = "Gray pointers of the grant and request FIFOs, and the reset handshake copies between the domains, each through a two-flop vqm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_grant_fifo.store", "u_req_fifo.store"]
reason = "FIFO entries, read through the read pointer only once the synchronized write pointer shows them written"

# Shift mode leaves scan_en free, so its paths are searched as well.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func", "shift"]
reason = "reset pins, asynchronous at the pin, each synchronized by a vqm_sync in its own domain"
