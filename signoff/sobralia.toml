# ----------------------------------------------------------------
# sobralia.toml: sign-off configuration of the sobralia block
# ----------------------------------------------------------------

include = "signoff/sobralia.limits.toml"
design  = "design.json"

# The flow's work folder and the variant whose final results are judged:
# eco (the repaired database) or base (as routed).
[vars]
flow    = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/sobralia/base/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/sobralia/$variant/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/sobralia/$variant/6_final.gds"

# ================================================================
# Modes
# ================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sobralia_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sobralia_shift.sdc"]

# ================================================================
# Port budgets beyond the locked ones
# ================================================================

# The link phase reference and the scan ports in the mission, and every
# functional port while scan shifts, keep budgets of their own.
[[timing.port]]
name     = "lane_sysref"
modes    = ["func", "shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name     = "lane*_data*"
modes    = ["shift"]
input_ns = [2.0, 22.0]

[[timing.port]]
name     = "res_*"
modes    = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = "canc_*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "dac_*"
modes     = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "acan_*"
modes     = ["shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

# ================================================================
# Macros
# ================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ================================================================
# Scan
# ================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan and are stitched after placement; scan_out is tied low in the RTL"

# ================================================================
# Crossings
# ================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers in every domain that they clear"

# Elastic buffer pointers
[[crossing]]
scheme = "synchroniser"
from   = ["lane_rx0.wr_gray", "lane_rx1.wr_gray", "lane_rx2.wr_gray", "lane_rx3.wr_gray"]
to     = ["link_align.ebuf_read0.wr_gray_sync.stage1", "link_align.ebuf_read1.wr_gray_sync.stage1",
          "link_align.ebuf_read2.wr_gray_sync.stage1", "link_align.ebuf_read3.wr_gray_sync.stage1"]
reason = "Gray-coded write pointer, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from   = ["link_align.ebuf_read0.rd_gray", "link_align.ebuf_read1.rd_gray",
          "link_align.ebuf_read2.rd_gray", "link_align.ebuf_read3.rd_gray"]
to     = ["lane_rx0.rd_gray_sync.stage1", "lane_rx1.rd_gray_sync.stage1",
          "lane_rx2.rd_gray_sync.stage1", "lane_rx3.rd_gray_sync.stage1"]
reason = "Gray-coded read pointer, one bit changes per word"

# Lane status
[[crossing]]
scheme = "synchroniser"
from   = ["lane_rx*.active", "lane_rx*.overflow_toggle", "lane_rx*.error_gray"]
reason = "lane active level, overflow toggle and Gray-coded error count"

# The top bit of a Gray count equals the binary count's top bit, and
# synthesis keeps one flip-flop for both under the binary name.
[[crossing]]
scheme = "synchroniser"
from   = ["lane_rx*.error_step"]
reason = "top bit of the Gray-coded error count, merged with the binary count's equal bit"

[[crossing]]
scheme = "qualified"
from   = ["lane_rx*.storage*"]
reason = "elastic buffer words, read only once the synchronized write pointer shows them written"

# Register ring
[[crossing]]
scheme = "synchroniser"
from   = ["ring_node.req", "ring_node.ring_overrun_toggle"]
reason = "four-phase request level and overrun toggle"

[[crossing]]
scheme = "qualified"
from   = ["ring_node.header", "ring_node.addr", "ring_node.wdata"]
reason = "request payload, held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["regfile.ack"]
reason = "four-phase acknowledge level"

[[crossing]]
scheme = "qualified"
from   = ["regfile.rdata"]
reason = "read data, held from before the acknowledge rises until the request falls"

# ================================================================
# Hand-off views
# ================================================================

# The committed abstract and timing models, against the ones that
# make views has just built
[[rebuilt]]
committed = "views/sobralia.lef"
built     = "$flow/views/sobralia.lef"

[[rebuilt]]
committed = "views/sobralia_func_slow.lib"
built     = "$flow/views/sobralia_func_slow.lib"

[[rebuilt]]
committed = "views/sobralia_func_fast.lib"
built     = "$flow/views/sobralia_func_fast.lib"

[[rebuilt]]
committed = "views/sobralia_shift_slow.lib"
built     = "$flow/views/sobralia_shift_slow.lib"

[[rebuilt]]
committed = "views/sobralia_shift_fast.lib"
built     = "$flow/views/sobralia_shift_fast.lib"
