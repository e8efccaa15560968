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
  "place1765", "place1826", "place1835", "place1837", "_15634_", "_19456_", "_19458_", "_19479_",
  "_19480_", "_19481_", "_19495_", "_19496_", "_19504_", "_19509_", "_19517_", "_19518_",
  "_19521_", "_19522_", "_19523_", "_19524_", "_19525_", "_19530_", "_19531_", "_19532_",
  "_19533_", "_19534_", "_19537_", "_19538_", "_19539_", "_19540_", "_19542_", "_19543_",
  "_19544_", "_19545_", "_19546_", "_19547_", "_19548_", "_19550_", "_19551_", "_19552_",
  "_19553_", "_19554_", "_19555_", "_19556_", "_19560_", "_19561_", "_19564_", "_19565_",
  "_19566_", "_19567_", "_19568_", "_19570_", "_19571_", "_19572_", "_19573_", "_19574_",
  "_19576_", "_19577_", "_19578_", "_19580_", "_19581_", "_19583_", "_19584_", "_19585_",
  "_19586_", "_19587_", "_19588_", "_19589_", "_19590_", "_19591_", "_19592_", "_19596_",
  "_19597_", "_19598_", "_19599_", "_19600_", "_19601_", "_19602_", "_19603_", "_19604_",
  "_19606_", "_19607_", "_19608_", "_19609_", "_19610_", "_19612_", "_19613_", "_19614_",
  "_19615_", "_19616_", "_19619_", "_19620_", "_19621_", "_19622_", "_19625_", "_19626_",
  "_19627_", "_19628_", "_19629_", "_19631_", "_19632_", "_19633_", "_19634_", "_19638_",
  "_19639_", "_19640_", "_19641_", "_19642_", "_19643_", "_19644_", "_19645_", "_19647_",
  "_19648_", "_19649_", "_19650_", "_19652_", "_19653_", "_19654_", "_19655_", "_19656_",
  "_19657_", "_19658_", "_19659_", "_19660_", "_19661_", "_19662_", "_19664_", "_19665_",
  "_19666_", "_19667_", "_19668_", "_19677_", "_19678_", "_19687_", "_19688_", "_19697_",
  "_19698_", "_19705_", "_19706_", "_19707_", "_19711_", "_19712_", "_19715_", "_19716_",
  "_19719_", "_19720_", "_19723_", "_19724_", "_19725_", "_19730_", "_19731_", "_19735_",
  "_19736_", "_19740_", "_19741_", "_19744_", "_19745_", "_19746_", "_19747_", "_19753_",
  "_19757_", "_19758_", "_19765_", "_19766_", "_19767_", "_19768_", "_19769_", "_19778_",
  "_19782_", "_19783_", "_19784_", "_19787_", "_19793_", "_19794_", "_19797_", "_19798_",
  "_19799_", "_19803_", "_19804_", "_19808_", "_19813_", "_19814_", "_19815_", "_19816_",
  "_22539_", "_22545_", "_22546_", "_22553_", "_22554_", "_22556_", "_22557_", "_22558_",
  "_28593_", "_28594_", "_28601_", "_28875_", "_28876_"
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
