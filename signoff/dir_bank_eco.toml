# ------------------------------------------------------------------------
# dir_bank_eco.toml  Bank ECO revision sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/dir_bank.limits.toml"
name    = "dir_bank-eco"
design  = "build/dir_bank_eco/dir_bank.json"

# The revision's netlist is the patched RTL's synthesis, against which the
# final netlist is proved; the rtl check proves it against the patched RTL.
[files]
synth = "build/dir_bank_eco/synth.v"
odb   = "build/dir_bank_eco/6_final.odb"
gds   = "build/dir_bank_eco/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dir_bank_shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# registered on both sides of every partition connection
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# The hold side of the switch connections (specification, section 10.3): the
# switch's data may change 20 ps before this partition's mean clock arrival,
# and the bank keeps its own 30 ps after it.
[[timing.port]]
name      = "req_*"
modes     = ["func", "shift"]
input_ns  = [-0.02, 0.65]

[[timing.port]]
name      = "rsp_*"
modes     = ["func", "shift"]
output_ns = [-0.03, 0.65]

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

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# the sustained workload's steady window
[power]
workload = "test=workload,revision=eco"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ------------------------------------------------------------------------
# Structure and scan
# ------------------------------------------------------------------------

# response opcodes are 8 to A and status codes below 8; the top ties these bits
[[allow]]
what   = "constant_output"
names  = ["rsp_opcode[2]", "rsp_opcode[3]", "rsp_status[3]"]
reason = "bits that are constant by specification; the top does not connect them"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------

# The ECO starts from the base's signed-off database and may change only
# the logic and the signal wiring round it. No placed cell may move, macros
# included; the exceptions are the gates of the old decision logic that the
# patch leaves without loads, which the ECO removes (build/dir_bank_eco/
# reports/eco_patch.txt lists them).
[frozen]
start  = "build/dir_bank/6_final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the frozen bank keeps outline, pins, macros and clock tree; the exceptions are old decision gates that the patch leaves without loads"
except = [
  "_28594_", "_28595_", "_28875_", "_28876_"
]

# ------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------

# the specification's bounds on the ECO
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 300
