# ------------------------------------------------------------------------
# dir_bank.toml  Bank partition sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/dir_bank.limits.toml"
design  = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/synth.v"
odb   = "build/dir_bank/6_final.odb"
gds   = "build/dir_bank/final.gds"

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
workload = "test=workload"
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
