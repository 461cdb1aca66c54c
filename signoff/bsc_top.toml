include = "signoff/bsc_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/bsc_top/tile"

[files]
synth = "build/bsc_top/synth.v"
odb = "build/bsc_top/final.odb"
gds = "build/bsc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bsc_tile"
lef = "$tile_views/bsc_tile.lef"
gds = "build/bsc_tile/final.gds"
lib = { slow = "$tile_views/bsc_tile_slow.lib", typical = "$tile_views/bsc_tile_typ.lib", fast = "$tile_views/bsc_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bsc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_top/shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains (hclk on bit 0, clk on bit 1) are stitched after synthesis; bits 9 to 2 pass through the tiles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle_reg", "u_core_regs.ack_toggle_reg", "u_core_reset.u_sync.q_reg"]
reason = "request and acknowledge toggles of the bus handshake, and the core reset seen by the bus slave, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr*", "u_ahb_slave.req_write_reg", "u_ahb_slave.req_wdata*", "u_core_regs.ack_rdata*", "u_core_regs.ack_error_reg"]
reason = "address, data and response are held from their toggle until the far side has seen it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile*"]
modes = ["func"]
reason = "each tile releases rst_n through a two-stage synchronizer of its own, which the tile's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through synchronizers in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset pins drive the flip-flops directly"

[[allow]]
what = "unread_input"
names = ["htrans"]
reason = "the slave takes NONSEQ and SEQ alike, so only htrans[1] is read"
