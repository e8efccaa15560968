# ------------------------------------------------------------------------
# dir_switch.toml  Switch partition sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/dir_switch.limits.toml"
design  = "designs/dir_switch.json"

# The constraint audit times each port group at SS before and after the
# exceptions; on the R33 switch (62,656 cells, 11,630 port delays) it had not
# finished after 60 minutes, three times the tools' default time-out, in two
# runs. Eight times the default time-outs.
patience = 8

[files]
synth = "build/dir_switch/synth.v"
odb   = "build/dir_switch/6_final.odb"
gds   = "build/dir_switch/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dir_switch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dir_switch_shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# The reset comes straight from a top register, and every other connection
# is registered on both sides of its channel.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "ag*"
modes     = ["func"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "bk*"
modes     = ["func"]
input_ns  = [0.0, 0.65]

# The hold side of the bank connections (specification, section 10.3): the
# banks' data may change 20 ps before this partition's mean clock arrival,
# and the switch keeps its own 30 ps after it.
[[timing.port]]
name      = "bk*_rsp_*"
modes     = ["func", "shift"]
input_ns  = [-0.02, 0.65]

[[timing.port]]
name      = "bk*_req_*"
modes     = ["func", "shift"]
output_ns = [-0.03, 0.65]

[[timing.port]]
name      = "wb_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# the sustained workload's steady window
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

# the banks' register files, for the bench that runs the whole block
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------
# Structure and scan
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
reason = "reserved grant header bits are zero; the top ties its own ports"

[[allow]]
what   = "unread_input"
names  = [
  "ag0_req_hdr[50]",
  "ag0_req_hdr[51]",
  "ag0_req_hdr[56]",
  "ag0_req_hdr[57]",
  "ag0_req_hdr[58]",
  "ag0_req_hdr[59]",
  "ag0_req_hdr[60]",
  "ag0_req_hdr[61]",
  "ag0_req_hdr[62]",
  "ag0_req_hdr[63]",
  "ag0_req_hdr[64]",
  "ag0_req_hdr[65]",
  "ag0_req_hdr[66]",
  "ag0_req_hdr[67]",
  "ag0_req_hdr[68]",
  "ag0_req_hdr[69]",
  "ag0_req_hdr[70]",
  "ag0_req_hdr[71]",
  "ag0_req_hdr[72]",
  "ag0_req_hdr[73]",
  "ag0_req_hdr[74]",
  "ag0_req_hdr[75]",
  "ag0_req_hdr[76]",
  "ag0_req_hdr[77]",
  "ag0_req_hdr[78]",
  "ag0_req_hdr[79]",
  "ag1_req_hdr[50]",
  "ag1_req_hdr[51]",
  "ag1_req_hdr[56]",
  "ag1_req_hdr[57]",
  "ag1_req_hdr[58]",
  "ag1_req_hdr[59]",
  "ag1_req_hdr[60]",
  "ag1_req_hdr[61]",
  "ag1_req_hdr[62]",
  "ag1_req_hdr[63]",
  "ag1_req_hdr[64]",
  "ag1_req_hdr[65]",
  "ag1_req_hdr[66]",
  "ag1_req_hdr[67]",
  "ag1_req_hdr[68]",
  "ag1_req_hdr[69]",
  "ag1_req_hdr[70]",
  "ag1_req_hdr[71]",
  "ag1_req_hdr[72]",
  "ag1_req_hdr[73]",
  "ag1_req_hdr[74]",
  "ag1_req_hdr[75]",
  "ag1_req_hdr[76]",
  "ag1_req_hdr[77]",
  "ag1_req_hdr[78]",
  "ag1_req_hdr[79]",
  "ag2_req_hdr[50]",
  "ag2_req_hdr[51]",
  "ag2_req_hdr[56]",
  "ag2_req_hdr[57]",
  "ag2_req_hdr[58]",
  "ag2_req_hdr[59]",
  "ag2_req_hdr[60]",
  "ag2_req_hdr[61]",
  "ag2_req_hdr[62]",
  "ag2_req_hdr[63]",
  "ag2_req_hdr[64]",
  "ag2_req_hdr[65]",
  "ag2_req_hdr[66]",
  "ag2_req_hdr[67]",
  "ag2_req_hdr[68]",
  "ag2_req_hdr[69]",
  "ag2_req_hdr[70]",
  "ag2_req_hdr[71]",
  "ag2_req_hdr[72]",
  "ag2_req_hdr[73]",
  "ag2_req_hdr[74]",
  "ag2_req_hdr[75]",
  "ag2_req_hdr[76]",
  "ag2_req_hdr[77]",
  "ag2_req_hdr[78]",
  "ag2_req_hdr[79]",
  "ag3_req_hdr[50]",
  "ag3_req_hdr[51]",
  "ag3_req_hdr[56]",
  "ag3_req_hdr[57]",
  "ag3_req_hdr[58]",
  "ag3_req_hdr[59]",
  "ag3_req_hdr[60]",
  "ag3_req_hdr[61]",
  "ag3_req_hdr[62]",
  "ag3_req_hdr[63]",
  "ag3_req_hdr[64]",
  "ag3_req_hdr[65]",
  "ag3_req_hdr[66]",
  "ag3_req_hdr[67]",
  "ag3_req_hdr[68]",
  "ag3_req_hdr[69]",
  "ag3_req_hdr[70]",
  "ag3_req_hdr[71]",
  "ag3_req_hdr[72]",
  "ag3_req_hdr[73]",
  "ag3_req_hdr[74]",
  "ag3_req_hdr[75]",
  "ag3_req_hdr[76]",
  "ag3_req_hdr[77]",
  "ag3_req_hdr[78]",
  "ag3_req_hdr[79]",
]
reason = "the agent field is replaced by the port number, and status and reserved bits of a request are ignored"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
