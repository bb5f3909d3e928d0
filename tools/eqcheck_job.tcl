# usage: tclsh eqcheck_job.tcl TOP HINTS FINDINGS LIBERTY.. > job.yaml (HINTS - for none)
# the reference, its boxes and the netlist are inputs/reference.v, inputs/reference.v.boxes and inputs/netlist.v
lassign $argv top hints findings
set libraries [lrange $argv 3 end]

proc lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  split $text "\n"
}

# an x that the rtl leaves open may take any value in the netlist
set golden_x free
foreach line [lines $findings] {
  if {[lindex $line 0] eq "x"} {
    set golden_x dont_care
  }
}

puts "input_paths:"
puts "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join $libraries {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "constants: {scan_en: 0}"
if {$hints ne "-"} {
  puts "hints: \['$hints'\]"
}
puts "threads: 3"
puts "budget_wall_s: 1200"
puts "report_json: report.json"

# keys that the synthesis hints ask for, such as clock_gates: as_enables; a
# netlist as the golden needs the same
if {$hints eq "-"} {
  puts "clock_gates: as_enables"
} else {
  foreach line [lines $hints/hints.lec] {
    if {[regexp {^# the job needs (\w+): (\S+)$} $line -> key value]} {
      puts "$key: $value"
    }
  }
}
