# Ponoka-BSC weight tile
include = "signoff/bsc_tile.limits.toml"
design = "designs/bsc_tile.json"

[files]
synth = "build/bsc_tile/synth.v"
odb = "build/bsc_tile/final.odb"
gds = "build/bsc_tile/final.gds"

# The bench runs the tile inside the top, whose element and beam tables are this kit macro
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bsc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_tile/shift.sdc"]

# Port budgets, derived in constraints/bsc_tile/func.sdc
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["bc_*", "stall"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["wt_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.76]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.76]

[[timing.port]]
name = ["rec_*", "bc_*", "stall", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["wt_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and the flow stitches two chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the tile's own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so rst_n drives every clear directly and is held high while shifting"

[[allow]]
what = "unread_input"
names = ["rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "record bits 63:58 are reserved and ignored by the tile, so the record keeps its 64-bit SRAM word"
