include = ["signoff/nfe.limits.toml", "signoff/power_sources.toml", "signoff/coverage.toml"]
design = "$copy/design.json"

# about 112,000 instances and a 2.8 x 1.8 mm die: every tool gets three times
# its usual time-out
patience = 3

# the revision is a patch on the frozen RTL. make revb-copy applies it to a
# copy of the sources in $copy, whose design.json names the copy's files.
# The revision starts from the base's routed database, which -D build and
# -D final give as for nfe
[vars]
copy = "build/revb"
build = "build/nfe"
final = "6_final"

# written by the revision's stage on the base's routed database: the patched
# RTL synthesized with the flow's settings and without the buffers of ABC's
# area script, and the database and GDS after the patch
[files]
synth = "$copy/synth.v"
odb = "$copy/final.odb"
gds = "$copy/final.gds"

# ports, pins, outline, the top of the grid and the clock tree stay as they
# are in the base. No cell's place is held, since the patch may move some
# within the goals below, so the SRAMs keep theirs by the revision's stage
[frozen]
start = "$build/$final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["u_prp_walker.list_offset_bad*", "u_prp_walker.list_offset_err*", "u_cmd_exec.issue_note_status*"]
reason = "revision B adds three flops, each a new sink on a free-running clock leaf of at most six sinks: the offset flag of the list fetch and its error output in prp_walker (list_offset_bad, list_offset_err), and the bit of issue_note_status in cmd_exec that tells 13h apart from 02h and 04h (bits 0 and 4, which synthesis keeps as one flop); the other bits of issue_note_status are unchanged"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 2

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/nfe.sdc"]
vars = { NFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/nfe.sdc"]
vars = { NFE_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after global placement"

# scan ports in func, where chains 0 to 7 run at the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# interface budgets hold in shift too
[[timing.port]]
name = "pcie_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "be_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# clocks, resets and the mode strap, driven like every other input
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mode_nvme"
driver = "sg13g2_buf_2"

# the SD response status has two codes, 0 and 1 ("Interface", sd_resp_status);
# code 2 is never produced, so bits 7 to 1 are always 0
[[allow]]
what = "constant_output"
names = ["sd_resp_status[1]", "sd_resp_status[2]", "sd_resp_status[3]", "sd_resp_status[4]", "sd_resp_status[5]", "sd_resp_status[6]", "sd_resp_status[7]"]
reason = "sd_resp_status carries only codes 0 and 1; its bits 7 to 1 are 0 by the interface's definition"

# a TLP's length comes from its header, so the dword enables of a receive beat
# carry nothing that the design needs
[[allow]]
what = "unread_input"
names = ["pcie_rx_keep[0]", "pcie_rx_keep[1]", "pcie_rx_keep[2]", "pcie_rx_keep[3]"]
reason = "pcie_rx takes a TLP's length from its header, so pcie_rx_keep is not read"

# clock-domain crossings ("Specification", clocking and resets); the three
# clocks are mutually asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["mode_nvme"]
to = ["u_mode_sync.stage1"]
reason = "the mode strap is stable from the assertion of rst_core_n until 4 clk_core cycles after its release; it is sampled by a two-flop synchronizer of clk_core that has no reset, so both stages hold the strap long before the mode is captured on the first clk_core edge after the core reset is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ring_ack", "u_ring_node.ring_req", "u_sd_front.sd_mode", "u_sd_front.u_cmd_fifo.rd_*[2]", "u_sd_front.u_cmd_fifo.wr_*[2]", "u_sd_front.u_resp_fifo.rd_*[2]", "u_sd_front.u_resp_fifo.wr_*[2]", "u_sd_front.u_rdata_fifo.rd_*[3]", "u_sd_front.u_rdata_fifo.wr_*[3]", "u_sd_front.u_wdata_fifo.rd_*[3]", "u_sd_front.u_wdata_fifo.wr_*[3]", "u_sd_front.u_cmd_fifo.rd_gray", "u_sd_front.u_cmd_fifo.wr_gray", "u_sd_front.u_rdata_fifo.rd_gray", "u_sd_front.u_rdata_fifo.wr_gray", "u_sd_front.u_resp_fifo.rd_gray", "u_sd_front.u_resp_fifo.wr_gray", "u_sd_front.u_wdata_fifo.rd_gray", "u_sd_front.u_wdata_fifo.wr_gray"]
reason = "ring request and acknowledge levels of the two-phase toggle handshake, the SD mode level, and the Gray pointers of the four SD FIFOs, each into a two-flop synchronizer of the receiving clock; the top bit of a Gray pointer equals the binary pointer's top bit, so the top bits are named by a pattern that takes both registers"

[[crossing]]
scheme = "reset"
from = ["rst_sd_n"]
to = ["u_reset_sync_sd.stage1", "u_reset_sync_sd.stage2"]
modes = ["func"]
reason = "rst_sd_n is asserted asynchronously and released through the two-flop reset synchronizer of clk_sd"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_sync_ring.stage1", "u_reset_sync_ring.stage2"]
modes = ["func"]
reason = "rst_ring_n is asserted asynchronously and released through the two-flop reset synchronizer of clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through the two-flop reset synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stage2", "u_reset_sync_ring.stage2", "u_reset_sync_sd.stage2"]
modes = ["func"]
reason = "a synchronized reset reaches another domain only to clear its crossing structures, through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_sd_front.u_resp_fifo.word[*].value", "u_sd_front.u_wdata_fifo.word[*].value", "u_sd_front.u_cmd_fifo.word[*].value", "u_sd_front.u_rdata_fifo.word[*].value"]
reason = "words of the asynchronous SD FIFOs, read only once the synchronized Gray write pointer shows them written; the words have no reset, so a reset of the writer, which reaches the reader only as its synchronized clear, never changes a word that the reader may still take"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ring_rdata", "u_ring_node.ring_index", "u_ring_node.ring_wdata", "u_ring_node.ring_write"]
reason = "ring request fields and read data of the two-phase toggle handshake: the ring node loads the request fields when it toggles the request and changes them only with its next request, which waits for the acknowledge; the register file loads the read data when it toggles the acknowledge and changes it only for the next request. Each is taken only after the synchronized toggle, and none has a reset, so a reset of either side never changes a value that the other side is taking"
