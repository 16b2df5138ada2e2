# Pianola-GSE wide-macro derivative sign-off configuration

include = "signoff/pianola_gse_w.limits.toml"
design = "designs/pianola_gse_w.json"

# Build products, set on the command line (-D) where a run puts them elsewhere
[vars]
synth_netlist = "build/w/synth/pianola_gse.v"
layout_def = "build/w/flow/pianola_gse.def"
layout_gds = "build/w/flow/pianola_gse.gds"
# The die, rows, pins and other macros of release 1.2's start, written without its 256x128 by the Makefile
frozen_start = "build/w/layout/pianola_gse_1.1_die_pins.def"

[files]
synth = "$synth_netlist"
def = "$layout_def"
gds = "$layout_gds"

# Die, core and pins that release 1.2 was built from (layout/pianola_gse_1.1_die_pins.def, written from the routed
# layout of release 1.1 by scripts/die_pins_def.py), read without its eight 256x128
[frozen]
start = "$frozen_start"
keep = ["pins", "pin_order", "outline"]
reason = "the derivative takes the slot of release 1.2 in the tile column, so its pins, pin order and outline stay as the top has closed against them"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pianola_gse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pianola_gse_shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement, and scan_out is tied low in the RTL until then"

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["idx_tdata[48]", "idx_tdata[49]", "idx_tdata[50]", "idx_tdata[51]", "idx_tdata[52]", "idx_tdata[53]",
         "idx_tdata[54]", "idx_tdata[55]", "idx_tdata[56]", "idx_tdata[57]", "idx_tdata[58]", "idx_tdata[59]",
         "idx_tdata[60]", "idx_tdata[61]", "idx_tdata[62]", "idx_tdata[63]"]
reason = "idx_tdata[63:48] is reserved and ignored (interface specification, Index stream)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
         "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
         "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field in bits [7:6] or [31:11]; REPLAY holds [5:0] and [10:8], and a write to a counter clears it whatever the data (interface specification, Register port)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane*.write_gray"]
to = ["u_rx_lane*.u_pair_sync.stage*"]
stages = 3
modes = ["func"]
reason = "Gray-coded pair pointer of each elastic buffer, from the lane clock into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n*"]
to = ["u_rx_lane*.u_rx_reset_sync.stage*"]
stages = 2
modes = ["func"]
reason = "each lane reset pin reaches the core side of its lane through two core_clk stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through the reset synchronizers of each domain"

# Registers clocked apart from the core_clk tree
[[timing.offset]]
name = ["u_rx_lane*.capture_rise*", "u_rx_lane*.capture_fall*"]
reason = "receive capture registers on a short local tree from each lane clock mux, matched to their pins"
