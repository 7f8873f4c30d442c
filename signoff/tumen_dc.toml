include = "signoff/tumen_dc.limits.toml"
design = "design.json"

# the flow's build folder; signoff run ... -D flow=build/OTHER judges another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/tumen_dc.v"
odb = "$flow/final/tumen_dc.odb"
gds = "$flow/final/tumen_dc.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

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
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["reset_copy[*].u_reset_core_edge.stage_a"]
modes = ["func"]
reason = "asynchronous reset pin taken as data by the core reset copy that asserts at a clk_core edge, two stages with no reset of their own"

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
