include = ["signoff/gavle_lmcs_p4.limits.toml", "$sources"]
design = "design_p4.json"

# Feed points
# One point for each bump gives the second IR figure: -D sources=signoff/gavle_lmcs_p4.bump_sources.toml
[vars]
sources = "signoff/gavle_lmcs_p4.sources.toml"

[files]
synth = "build/flow/results/asap7/gavle_lmcs/p4/1_2_yosys.v"
odb = "build/flow/results/asap7/gavle_lmcs/p4/6_final.odb"
gds = "build/flow/results/asap7/gavle_lmcs/p4/6_final.gds"

# Corners
# Extract with the cut platform's rules. Read against this seven-layer stack, the kit's ten-layer rules make
# OpenRCX look up its over-under tables at the wrong index, which loses about 4% of the wire capacitance.
[[corner]]
name = "SS"
rcx = "build/flow/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/flow/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/flow/platform/asap7/rcx_patterns.rules"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/gavle_lmcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gavle_lmcs_shift.sdc"]

# SRAM macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after floorplan and stitches the chains after global placement"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, so the tester drives the core reset on clk"

# AHB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_reg_file.acknowledge", "u_reg_file.core_ready"]
reason = "the four-phase request, its acknowledge and the core's ready each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_address", "u_ahb_slave.request_data"]
reason = "held while the request is high; the register file uses them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "held while the acknowledge is high; the slave's read data gate opens only on the synchronized acknowledge"

# Unread bus bits
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_htrans[0]",
  "ahb_hwdata[4]",
  "ahb_hwdata[5]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[12]",
  "ahb_hwdata[13]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]",
]
reason = "The registers are word-addressed, so the byte address is not decoded. htrans[0] only tells SEQ from NONSEQ, which the slave accepts alike. At four pipes the write-data bits listed fall on no register field."

# Power
[power]
mode = "func"
