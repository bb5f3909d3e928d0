foreach name {ECO_DATABASE ECO_RESULTS FLOW_SDC_FILE SHIFT_SDC_FILE RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "metal eco: $name is not set"
  }
}
file mkdir $::env(ECO_RESULTS)
set results $::env(ECO_RESULTS)

# header-name ECO database and both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]

source [file dirname [info script]]/common.tcl
extracted_timing start
write_lines $results/start_cells.txt [cell_record]

# signals of the change, found from register names and structure
proc instance { name } {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  error "metal eco: no instance $name"
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "metal eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc register_output { name } {
  set inst [instance $name]
  if { ![[$inst getMaster] isSequential] } {
    error "metal eco: $name is no register"
  }
  return [pin_net $inst QN]
}

proc signal_pin { iterm } {
  return [expr { [$iterm getSigType] ni {POWER GROUND} }]
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [signal_pin $iterm] && [$iterm isInputSignal] } {
      if { [$iterm getNet] == "NULL" } {
        return {}
      }
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

proc output_iterm { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [signal_pin $iterm] && [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $outputs] != 1 } {
    error "metal eco: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend result $iterm
    }
  }
  return $result
}

# the one gate of a master pattern whose inputs are exactly these nets
proc gate_output { master_pattern nets } {
  set names [lsort [lmap net $nets { $net getName }]]
  set found {}
  foreach iterm [loads [lindex $nets 0]] {
    set inst [$iterm getInst]
    if { [input_nets $inst] == $names && $inst ni $found } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "metal eco: [llength $found] gates with inputs exactly $names"
  }
  set gate [lindex $found 0]
  if { ![string match $master_pattern [[$gate getMaster] getName]] } {
    error "metal eco: [$gate getName] on $names is [[$gate getMaster] getName], not $master_pattern"
  }
  set net [[output_iterm $gate] getNet]
  if { $net == "NULL" } {
    error "metal eco: [$gate getName] drives no net"
  }
  puts "metal eco: [$gate getName] [[$gate getMaster] getName] on $names drives [$net getName]"
  return $net
}

# the net on a register's D pin, which must feed nothing else
proc single_load_input { name } {
  set net [pin_net [instance $name] D]
  if { [llength [loads $net]] != 1 } {
    error "metal eco: [$net getName] on $name/D has [llength [loads $net]] loads"
  }
  return $net
}

set found [dict create]
for { set bit 0 } { $bit < 10 } { incr bit } {
  dict set found addr_n$bit [register_output "u_registers.request_addr\[$bit\]\$_DFF_P_"]
}
dict set found reset_n [register_output {u_registers.reset$_DFF_P_}]
dict set found request_n [register_output {u_registers.request$_DFF_P_}]
dict set found write_n [register_output {u_registers.request_write$_DFF_P_}]
dict set found upper_zero_hi [gate_output AND4* [lmap bit {6 7 8 9} { dict get $found addr_n$bit }]]
dict set found low_not_seven [gate_output OR3* [lmap bit {0 1 2} { dict get $found addr_n$bit }]]
dict set found error_next_old [single_load_input {u_registers.cfg_rsp_error$_DFFE_PP_}]
dict set found rdata0_next_old [single_load_input {u_registers.cfg_rsp_rdata[0]$_DFFE_PP_}]

set port [$::block findBTerm {cfg_req_wdata[0]}]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  error "metal eco: no net on port cfg_req_wdata\[0\]"
}
if { [llength [[$port getNet] getITerms]] != 0 } {
  error "metal eco: cfg_req_wdata\[0\] has a load already"
}
dict set found wdata_port [$port getNet]

# each line flag, inverted, at its register's output and at its buffer's
foreach flag {head tail next} {
  set buffer [instance eco_fold_buffer_${flag}_flag_n]
  set net [[output_iterm $buffer] getNet]
  if { $net == "NULL" || [llength [loads $net]] == 0 } {
    error "metal eco: buffer [$buffer getName] drives no fold load"
  }
  dict set found ${flag}_flag_n $net
  set register_net [pin_net $buffer A]
  set drivers {}
  foreach iterm [$register_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  if { [llength $drivers] != 1 || ![[[lindex $drivers 0] getMaster] isSequential] } {
    error "metal eco: buffer [$buffer getName] is not driven by a register"
  }
  puts "metal eco: [$buffer getName] buffers [[lindex $drivers 0] getName]"
  dict set found ${flag}_register_n $register_net
}
dict for {role net} $found {
  puts "metal eco signal $role: [$net getName], [llength [loads $net]] loads"
}

# The gate plan (Metal-only ECO, section The change). Each spare takes the
# nets of the pins named; a net that is none of the signals found above is
# new. Pins left out stay as they are, so the spare flip-flops keep their
# clock and their tied SE and SI.
#
# EXACT_CASE sits in group 2 beside the fold's gates, and its output reaches
# group 1 through a buffer, so that the register drives no long wire on the
# fold's path. Write data enters the mux straight from the port, a cycle
# after the request: a register for it in group 1 missed setup at the top by
# 36.1 ps on the frozen route to lane 1, and no spare group lies nearer the
# port. A buffer drives bit 0 of the read data back to the register unit,
# about 90 um.
set plan {
  spare_1_INVx1_3   {A wdata_port Y wdata_n}
  spare_1_NAND2x1_0 {A upper_zero_hi B addr_n3 Y upper_high_n}
  spare_1_NAND2x1_1 {A addr_n5 B addr_n4 Y upper_low_n}
  spare_1_OR2x2_0   {A upper_high_n B upper_low_n Y upper_nonzero}
  spare_1_NOR2x1_0  {A upper_nonzero B low_not_seven Y control_select}
  spare_1_INVx1_0   {A control_select Y control_select_n}
  spare_1_OR2x2_1   {A request_n B write_n Y no_write_request}
  spare_1_NOR2x1_1  {A no_write_request B control_select_n Y control_write}
  spare_1_INVx1_1   {A control_write Y control_write_n}
  spare_1_AOI22x1_0 {A1 control_write A2 wdata_n B1 control_write_n B2 exact_n_buffered Y exact_hold}
  spare_1_AND2x2_0  {A exact_hold B reset_n Y exact_next}
  spare_2_SDFHx1_0  {D exact_next QN exact_n}
  spare_2_INVx1_0   {A exact_n Y exact}
  spare_2_BUFx2_0   {A exact_n Y exact_n_buffered}
  spare_1_INVx1_2   {A exact_n_buffered Y exact_buffered}
  spare_1_AND2x2_1  {A error_next_old B control_select_n Y error_next}
  spare_1_NAND2x1_2 {A reset_n B write_n Y read_blocked}
  spare_1_NOR2x1_2  {A read_blocked B control_select_n Y control_read}
  spare_1_AO21x1_0  {A1 control_read A2 exact_buffered B rdata0_next_old Y rdata0_merged}
  spare_1_BUFx2_0   {A rdata0_merged Y rdata0_next}
  spare_2_AO21x1_0  {A1 head_register_n A2 exact_n B exact Y head_flag_gated_n}
  spare_2_OR2x2_0   {A tail_register_n B exact Y tail_flag_gated_n}
  spare_2_OR2x2_1   {A next_register_n B exact Y next_flag_gated_n}
}

# Each flag's gate sits between the flag register and its buffer, which
# drives the fold's loads as before. Behind the buffer, the next flag's path
# missed setup at SS by 9.9 ps in a trial of this stage. The response
# registers take their new inputs.
set pin_moves {
  eco_fold_buffer_head_flag_n A head_flag_gated_n
  eco_fold_buffer_tail_flag_n A tail_flag_gated_n
  eco_fold_buffer_next_flag_n A next_flag_gated_n
  {u_registers.cfg_rsp_error$_DFFE_PP_} D error_next
  {u_registers.cfg_rsp_rdata[0]$_DFFE_PP_} D rdata0_next
}

# spare cells as spares.tcl left them: signal inputs on their group's tie
# net and outputs open
proc free_spare { inst } {
  if { ![regexp {^spare_([0-9]+)_} [$inst getName] match group] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { ![signal_pin $iterm] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && ($net == "NULL" || [$net getName] != "spare_${group}_low") } {
      return 0
    }
  }
  return 1
}

set used {}
foreach {cell pins} $plan {
  if { ![free_spare [instance $cell]] || $cell in $used } {
    error "metal eco: $cell is not a free spare"
  }
  lappend used $cell
}

# edits
set plain [expr { ![info exists ::env(ECO_ROUTING_TOP)] || $::env(ECO_ROUTING_TOP) == "" }]
if { $plain } {
  global_route -start_incremental
}
set ::touched [dict create]
set ::new_nets {}

proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

proc plan_net { role } {
  if { [dict exists $::found $role] } {
    return [dict get $::found $role]
  }
  set net [$::block findNet $role]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $role]
    lappend ::new_nets $role
  } elseif { $role ni $::new_nets } {
    error "metal eco: net $role exists already"
  }
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "metal eco: no pin [$inst getName]/$pin"
  }
  if { [$iterm getNet] != "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

foreach {cell pins} $plan {
  foreach {pin role} $pins {
    connect [instance $cell] $pin [plan_net $role]
  }
}
foreach {cell pin role} $pin_moves {
  connect [instance $cell] $pin [plan_net $role]
}

# every new net has one driver and a load
foreach name $::new_nets {
  set net [$::block findNet $name]
  set drivers [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
  if { $drivers != 1 || [llength [loads $net]] == 0 } {
    error "metal eco: net $name has $drivers drivers and [llength [loads $net]] loads"
  }
}
if { [cell_record] != [read_lines $results/start_cells.txt] } {
  error "metal eco: the edits changed cells"
}
set changed_nets [lsort [dict keys $::touched]]
write_lines $results/changed_nets.txt $changed_nets
write_lines $results/used_spares.txt $used
puts "metal eco edits: [llength $used] spares used, [llength $::new_nets] new nets, [llength $changed_nets] nets with changed pins"
puts "metal eco nets with changed pins: [join $changed_nets]"

# wires of the nets whose pins changed
foreach name $changed_nets {
  set net [$::block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# A route on a routed block can stop with DRT-1231 on nets that were not
# touched; their wires are destroyed too and the route runs again.
proc route_changed { arguments } {
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    if { ![catch { detailed_route {*}$arguments -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt } message] } {
      return
    }
    puts "metal eco route attempt $attempt: $message"
    set nets [regexp -all -inline {net ([^ ,]+)} $message]
    if { ![string match *DRT-1231* $message] || [llength $nets] == 0 } {
      error $message
    }
    foreach {match name} $nets {
      set net [$::block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "metal eco: detailed routing failed three times"
}

# With a top layer for the changed nets, they are routed in a session of
# their own (route_held.tcl) with every other wire held, and finish.tcl
# takes the result; here the edited lane is only written. The plain
# incremental route may move other nets' wires.
if { $plain } {
  global_route -end_incremental
  route_changed [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
  source [file dirname [info script]]/finish.tcl
} else {
  write_def $results/edited.def
}
