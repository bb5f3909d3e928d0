# A partition's port budgets in one mode, for the hand-off: the clocks, the
# input and output delays, loads, driving cells and input transitions that
# its constraints set, resolved to numbers (ps, fF), one command a line, read
# on its routed netlist. Set PORT_BUDGET_NETLIST, PORT_BUDGET_TOP,
# PORT_BUDGET_LIBERTY, PORT_BUDGET_SDC and PORT_BUDGET_FILE. It fails when
# the constraints time no port.
foreach name {PORT_BUDGET_NETLIST PORT_BUDGET_TOP PORT_BUDGET_LIBERTY PORT_BUDGET_SDC PORT_BUDGET_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "port budgets: $name is not set"
  }
}

foreach liberty $::env(PORT_BUDGET_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PORT_BUDGET_NETLIST)
link_design $::env(PORT_BUDGET_TOP)
read_sdc $::env(PORT_BUDGET_SDC)

set resolved $::env(PORT_BUDGET_FILE).resolved
write_sdc -no_timestamp $resolved

# write_sdc may continue a command over several lines
set commands {}
set command ""
set file [open $resolved]
while { [gets $file line] >= 0 } {
  if { [string match "#*" [string trim $line]] } {
    continue
  }
  append command " " [string trimright $line "\\ "]
  if { ![string match "*\\" $line] } {
    lappend commands [string trim $command]
    set command ""
  }
}
close $file
file delete $resolved

set kept {create_clock create_generated_clock set_input_delay set_output_delay set_load set_driving_cell set_input_transition}
set lines {}
set delays 0
foreach command $commands {
  set word [lindex [split $command] 0]
  if { [lsearch -exact $kept $word] >= 0 } {
    lappend lines $command
    if { $word == "set_input_delay" || $word == "set_output_delay" } {
      incr delays
    }
  }
}
if { $delays == 0 } {
  error "port budgets: $::env(PORT_BUDGET_SDC) sets no input or output delay on $::env(PORT_BUDGET_TOP)"
}

set out [open $::env(PORT_BUDGET_FILE) w]
puts $out "# Port budgets of $::env(PORT_BUDGET_TOP) from [file tail $::env(PORT_BUDGET_SDC)],"
puts $out "# resolved on its routed netlist; written by scripts/port_budgets.tcl."
puts $out "# Times in ps, capacitances in fF. $delays port delays."
foreach line $lines {
  puts $out $line
}
close $out
puts "port budgets: $delays port delays of $::env(PORT_BUDGET_TOP) in $::env(PORT_BUDGET_FILE)"
