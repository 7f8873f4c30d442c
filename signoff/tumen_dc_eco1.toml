# Revision 1.1: release 1.0's routed database with a metal-only change through the spare
# cells (eco/). The same modes, corners, constraints and crossings as release 1.0
# (signoff/tumen_dc.toml); the design is the patched copy of the RTL, model and bench that
# make eco1-src writes, and equivalence is proved against the patched RTL's synthesis.
include = "signoff/tumen_dc_eco1.limits.toml"
design = "$design"

# the revision's build folder and design description; make eco1-bench-release10 passes the
# description of release 1.0's RTL with the revision's bench
[vars]
flow = "build/eco1/flow"
design = "build/eco1/design.json"

[files]
synth = "$flow/synth/tumen_dc.v"
odb = "$flow/final/tumen_dc.odb"
gds = "$flow/final/tumen_dc.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco1/src/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/eco1/src/tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan port budgets, the specification's (interface, Test modes)
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["test_trigger"]
to = ["u_occ_core.u_trigger_sync.stage_a", "u_occ_link.u_trigger_sync.stage_a"]
reason = "outside pin, synchronized in each fast domain by its clock controller"

[[crossing]]
scheme = "synchroniser"
from = ["core_bank_ack", "core_bank_ready", "core_bank_request", "link_bank_ack", "link_bank_ready", "link_bank_request"]
reason = "four-phase levels of the register port channels"

[[crossing]]
scheme = "synchroniser"
from = ["link[*].u_ingest.u_fifo.rd_publish[*].gray_copy", "link[*].u_ingest.u_fifo.wr_publish[*].gray_copy", "u_fast_cmd.u_queue.rd_publish[*].gray_copy", "u_fast_cmd.u_queue.wr_publish[*].gray_copy", "uplink[*].u_uplink.u_fifo.rd_publish[*].gray_copy", "uplink[*].u_uplink.u_fifo.wr_publish[*].gray_copy"]
reason = "Gray-coded FIFO pointers, one bit changing per step, three copies each voted after its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["reset_copy[*].u_reset_link.stage_a", "reset_copy[*].u_reset_link.stage_b"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through its own synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["reset_copy[*].u_reset_core.stage_a", "reset_copy[*].u_reset_core.stage_b"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through its own synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["reset_copy[*].u_reset_cfg.stage_a", "reset_copy[*].u_reset_cfg.stage_b"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through its own synchronizers"

[[crossing]]
scheme = "reset"
from = ["reset_copy[*].u_reset_core.stage_b", "reset_copy[*].u_reset_link.stage_b"]
modes = ["func"]
reason = "a domain's synchronized reset, synchronized again on both edges into the other domain as a clear"

[[crossing]]
scheme = "other"
from = ["rst_link_n", "rst_core_n", "rst_cfg_n"]
modes = ["capture"]
reason = "test modes bypass the reset synchronizers, so the tester drives every reset directly and holds it static while clocks pulse"

[[crossing]]
scheme = "qualified"
from = ["link[*].u_ingest.u_fifo.storage", "u_fast_cmd.u_queue.storage", "uplink[*].u_uplink.u_fifo.storage"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["access_index", "access_write", "access_wdata", "u_regs_core.threshold_page"]
reason = "address, write flag and data held in clk_cfg while the synchronized request is raised"

[[crossing]]
scheme = "qualified"
from = ["core_bank_rdata", "link_bank_rdata", "core_bank_error", "link_bank_error"]
reason = "read data and error flag held in the bank until the synchronized acknowledge is withdrawn"

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "twelve scan chains are swapped in and stitched after synthesis; functional mode holds scan_en low"

# power from the sustained traffic of the workload run, after the thresholds are loaded
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Over 10,000 cells the kit's extra rules run on one core for hours, and a release leaves
# them out at this size too.
[decks]
extra_rules = false

# What a metal-only change keeps of release 1.0's final database. The netlist and its
# logic change by design (spare gates take new inputs), so they are not frozen; equivalence
# against the patched RTL's synthesis judges the function.
[frozen]
start = "build/flow/final/tumen_dc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision 1.1 is made with spare cells and new metal only: no cell is added, removed, moved or resized, the clock tree keeps its cells, places and sinks, and the ports, pins and outline stay as released"

# the revision's own targets: a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
