# ------------------------------------------------------------------------
# dir_top.toml  Top-level sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/dir_top.limits.toml"
design  = "designs/dir_top.json"

[files]
synth = "build/dir_top/synth.v"
odb   = "build/dir_top/6_final.odb"
gds   = "build/dir_top/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dir_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dir_top_shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# scan ports at the north edge, in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# clocks and the core reset, from the hub's clock and reset buffers
[[timing.port]]
name    = "core_clk"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "fabric_clk"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "core_rst_n"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

# the platform's models have other ports than the LEF
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# hardened partitions, from their own databases
[[macro]]
name = "dir_bank"
lef  = "build/dir_top/dir_bank.route.lef"
gds  = "build/dir_bank/final.gds"
lib  = { slow = "build/dir_bank/dir_bank_SS.lib", typical = "build/dir_bank/dir_bank_TT.lib", fast = "build/dir_bank/dir_bank_FF.lib" }

[[macro]]
name = "dir_switch"
lef  = "build/dir_top/dir_switch.route.lef"
gds  = "build/dir_switch/final.gds"
lib  = { slow = "build/dir_switch/dir_switch_SS.lib", typical = "build/dir_switch/dir_switch_TT.lib", fast = "build/dir_switch/dir_switch_FF.lib" }

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# the sustained workload's steady window
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ------------------------------------------------------------------------
# Structure, scan and crossings
# ------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "ag0_gnt_hdr[60]",
  "ag0_gnt_hdr[61]",
  "ag0_gnt_hdr[62]",
  "ag0_gnt_hdr[63]",
  "ag0_gnt_hdr[64]",
  "ag0_gnt_hdr[65]",
  "ag0_gnt_hdr[66]",
  "ag0_gnt_hdr[67]",
  "ag0_gnt_hdr[68]",
  "ag0_gnt_hdr[69]",
  "ag0_gnt_hdr[70]",
  "ag0_gnt_hdr[71]",
  "ag0_gnt_hdr[72]",
  "ag0_gnt_hdr[73]",
  "ag0_gnt_hdr[74]",
  "ag0_gnt_hdr[75]",
  "ag0_gnt_hdr[76]",
  "ag0_gnt_hdr[77]",
  "ag0_gnt_hdr[78]",
  "ag0_gnt_hdr[79]",
  "ag1_gnt_hdr[60]",
  "ag1_gnt_hdr[61]",
  "ag1_gnt_hdr[62]",
  "ag1_gnt_hdr[63]",
  "ag1_gnt_hdr[64]",
  "ag1_gnt_hdr[65]",
  "ag1_gnt_hdr[66]",
  "ag1_gnt_hdr[67]",
  "ag1_gnt_hdr[68]",
  "ag1_gnt_hdr[69]",
  "ag1_gnt_hdr[70]",
  "ag1_gnt_hdr[71]",
  "ag1_gnt_hdr[72]",
  "ag1_gnt_hdr[73]",
  "ag1_gnt_hdr[74]",
  "ag1_gnt_hdr[75]",
  "ag1_gnt_hdr[76]",
  "ag1_gnt_hdr[77]",
  "ag1_gnt_hdr[78]",
  "ag1_gnt_hdr[79]",
  "ag2_gnt_hdr[60]",
  "ag2_gnt_hdr[61]",
  "ag2_gnt_hdr[62]",
  "ag2_gnt_hdr[63]",
  "ag2_gnt_hdr[64]",
  "ag2_gnt_hdr[65]",
  "ag2_gnt_hdr[66]",
  "ag2_gnt_hdr[67]",
  "ag2_gnt_hdr[68]",
  "ag2_gnt_hdr[69]",
  "ag2_gnt_hdr[70]",
  "ag2_gnt_hdr[71]",
  "ag2_gnt_hdr[72]",
  "ag2_gnt_hdr[73]",
  "ag2_gnt_hdr[74]",
  "ag2_gnt_hdr[75]",
  "ag2_gnt_hdr[76]",
  "ag2_gnt_hdr[77]",
  "ag2_gnt_hdr[78]",
  "ag2_gnt_hdr[79]",
  "ag3_gnt_hdr[60]",
  "ag3_gnt_hdr[61]",
  "ag3_gnt_hdr[62]",
  "ag3_gnt_hdr[63]",
  "ag3_gnt_hdr[64]",
  "ag3_gnt_hdr[65]",
  "ag3_gnt_hdr[66]",
  "ag3_gnt_hdr[67]",
  "ag3_gnt_hdr[68]",
  "ag3_gnt_hdr[69]",
  "ag3_gnt_hdr[70]",
  "ag3_gnt_hdr[71]",
  "ag3_gnt_hdr[72]",
  "ag3_gnt_hdr[73]",
  "ag3_gnt_hdr[74]",
  "ag3_gnt_hdr[75]",
  "ag3_gnt_hdr[76]",
  "ag3_gnt_hdr[77]",
  "ag3_gnt_hdr[78]",
  "ag3_gnt_hdr[79]",
]
reason = "reserved grant header bits are zero by specification"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite responses are OKAY (0) or SLVERR (2) by the interface specification, so their low bit is zero"


[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# asserted asynchronously, released through a synchronizer in their own domain
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports with a synchronizer and two plain stages"

# scan_mode bypasses the synchronizers while shifting
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "held inactive by scan_mode during shift"
