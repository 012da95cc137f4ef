# Release 1.1: the read-and-clear ECO on release 1.0.1's routed database
include = "signoff/downy_vqm.limits.toml"
name = "downy_vqm-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/downy_vqm.v"
def = "build/eco/flow/final/downy_vqm.def"
gds = "build/eco/flow/final/downy_vqm.gds"

# The ECO keeps release 1.0.1's pins, outline, placement and clock tree.
[frozen]
start = "build/eco/start/downy_vqm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Cells added: twice the plan's estimate of 350 is over 1% of the release's
# 56,653 cells, so the 1% bound holds.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 566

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
