# ----------------------------------------------------------------------------
# data_valid_equiv.tcl  Bank data valid held high, proved port-equivalent
# ----------------------------------------------------------------------------

yosys -import

set harness  [expr {[info exists ::env(HARNESS)] ? $::env(HARNESS) : "formal/dir_release_path.sv"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/formal"}]
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Design, with the register files as pins
# ----------------------------------------------------------------------------

read_verilog -lib models/fakeregfile_128x64.v models/fakeregfile_64x64.v
read_slang --top dir_release_path \
  rtl/dir_pkg.sv rtl/dir_sram_128x64.sv rtl/dir_sram_64x64.sv rtl/dir_reset_sync.sv \
  rtl/dir_switch_arbiter.sv rtl/dir_switch_bank_request.sv \
  rtl/dir_bank_counter.sv rtl/dir_bank_handoff_list.sv rtl/dir_bank_lookup.sv \
  rtl/dir_bank_queue.sv rtl/dir_bank_response.sv rtl/dir_bank_waiter_list.sv rtl/dir_bank.sv \
  $harness
hierarchy -top dir_release_path
yosys proc
flatten
memory
async2sync
opt_clean

# Both copies then see the same read data, and every pin that a register
# file samples is compared.
expose -evert
yosys rename dir_release_path gold

# ----------------------------------------------------------------------------
# Mutant: release_granted stuck at 1 in 'release_granted | second_flit_q'
# ----------------------------------------------------------------------------

copy gold gate
tee -q -o $work_dir/mutant_cell.txt select -list gate/t:\$or gate/w:u_bank_request0.release_granted %co1 %i gate/w:u_bank_request0.req_data_valid %ci6 %i
set listing [open $work_dir/mutant_cell.txt]
set cells [split [string trim [read $listing]] "\n"]
close $listing
if {[llength $cells] != 1} {
  error "expected one OR cell before req_data_valid, found [llength $cells]"
}
set mutant_cell [lindex [split [lindex $cells 0] "/"] 1]
mutate -mode const1 -module gate -cell $mutant_cell -port A -portbit 0

# ----------------------------------------------------------------------------
# Points compared
# ----------------------------------------------------------------------------

# The data valid itself and its register in the bank differ by design, so
# they are not matched. Every other signal of the two copies is.
set blacklist [open $work_dir/blacklist.txt w]
puts $blacklist "req_data_valid\nu_bank_request0.req_data_valid\nu_bank0.req_data_valid\nu_bank0.i_data_valid"
close $blacklist

# ----------------------------------------------------------------------------
# Base case: the first ten cycles from a start of zeros
# ----------------------------------------------------------------------------

equiv_make -make_assert -blacklist $work_dir/blacklist.txt gold gate base
sat -seq 10 -set-init-zero -prove-asserts -verify base

# ----------------------------------------------------------------------------
# Induction step
# ----------------------------------------------------------------------------

# The step assumes ten equal cycles, which also flushes the synchronizer's
# free start state.
equiv_make -blacklist $work_dir/blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 6
equiv_induct -seq 10
equiv_status -assert
