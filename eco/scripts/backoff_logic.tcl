# Mapping of the backoff logic to the kit's cells at the slow corner
yosys -import
read_liberty -lib $::env(ECO_LIBERTY)
set sources [file dirname [file normalize [info script]]]
read_slang --keep-hierarchy $sources/backoff_ctrl.sv $sources/backoff_add.sv $sources/backoff_sums.sv $sources/backoff_select.sv $sources/backoff_logic.sv
synth -top backoff_logic

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
abc -liberty $::env(ECO_LIBERTY) -D $::env(ECO_ABC_DELAY_PS) {*}$dont_use
flatten
opt_clean -purge
check -assert
tee -o $::env(ECO_LOGIC_NETLIST).stat stat -liberty $::env(ECO_LIBERTY)
write_verilog -noattr -noexpr $::env(ECO_LOGIC_NETLIST)
