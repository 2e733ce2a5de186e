# ECO 2 too-short check on spare cells

# Sourced by the engine's ECO stage on the released final layout, in metal mode, for either floorplan. Cells and
# nets are found by query from the ring node's packet registers, and a query that finds no cell or more than one
# stops the stage.
#
# The released netlist forms the ring node's end-of-packet errors in one gate tree:
#   taken_n   = OR4(!byte_valid, byte_count == 0, refused, !target)         not (packet end and taken)
#   table_n   = INV(table command and partial word)
#   end_clear = AO331(table_n & command == 3, table_n & byte_count == 3, taken_n)
# so that end_clear is low for the too-short error and for the partial table word. The change takes refused out of
# taken_n, which turns the too-short check into one on the target, and puts it back into the table term alone:
#   taken_n   = OR4(!byte_valid, byte_count == 0, 0, !target)
#   table_n   = NAND2(table command and partial word, !refused)             on a spare

# Return the net on an instance's pin, or stop
proc eco2_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_stop "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Return the input pins of an instance, and its output pin
proc eco2_inputs {inst} {
  return [lmap iterm [eco_signal_pins $inst] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc eco2_output {inst} {
  foreach iterm [eco_signal_pins $inst] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_stop "[$inst getName] has no output"
}

# Return the loads of a net, as input pins
proc eco2_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc eco2_single {found what} {
  if {[llength $found] != 1} {
    eco_stop "the query for $what found [llength $found] matches, not one"
  }
  return [lindex $found 0]
}

# Return whether a master is an inverter, and whether it is an OR of all its inputs
proc eco2_is_inverter {master} {
  lassign [eco_function $master] inputs outputs
  return [expr {[llength $inputs] == 1 && [string match "*=!$inputs" [lindex $outputs 0]]}]
}

proc eco2_is_or {master} {
  lassign [eco_function $master] inputs outputs
  set function [string map {( "" ) "" " " ""} [lindex [split [lindex $outputs 0] =] 1]]
  return [expr {[llength $outputs] == 1 && $function eq [join $inputs +]}]
}

# Find the packet registers' inverted outputs
set refused_n [eco2_pin_net [eco_instance "u_ring_node.packet_refused\$_DFFE_PP_"] QN]
set target_n [eco2_pin_net [eco_instance "u_ring_node.packet_target\$_DFFE_PP_"] QN]

# Find refused itself: the outputs of the inverters on refused_n
set refused_nets {}
foreach iterm [eco2_loads $refused_n] {
  set inst [$iterm getInst]
  if {[eco2_is_inverter [$inst getMaster]]} {
    lappend refused_nets [[eco2_output $inst] getNet]
  }
}

# Find taken_n: the OR of four inputs with one on target_n and one on refused
set candidates {}
foreach iterm [eco2_loads $target_n] {
  set inst [$iterm getInst]
  set pins [eco2_inputs $inst]
  if {[llength $pins] != 4 || ![eco2_is_or [$inst getMaster]]} {
    continue
  }
  foreach pin $pins {
    if {[lsearch -exact $refused_nets [$pin getNet]] >= 0} {
      lappend candidates $pin
    }
  }
}
set refused_pin [eco2_single $candidates "the packet-taken OR of target_n and refused"]
set taken_gate [$refused_pin getInst]
set taken_net [[eco2_output $taken_gate] getNet]

# Find end_clear, the single load of taken_n, and table_n, the inverter that drives two of its pins
set end_pin [eco2_single [eco2_loads $taken_net] "the load of [$taken_net getName]"]
set end_gate [$end_pin getInst]
set candidates {}
foreach iterm [eco2_inputs $end_gate] {
  set net [$iterm getNet]
  set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
  if {[llength $drivers] != 1 || [llength [eco2_loads $net]] != 2} {
    continue
  }
  set driver [[lindex $drivers 0] getInst]
  if {[eco2_is_inverter [$driver getMaster]] && [lsearch -exact $candidates $driver] < 0} {
    lappend candidates $driver
  }
}
set table_inverter [eco2_single $candidates "the inverter that drives two pins of [$end_gate getName]"]
set table_n [[eco2_output $table_inverter] getNet]
set table_net [[lindex [eco2_inputs $table_inverter] 0] getNet]
set moved_pins [lmap iterm [eco2_loads $table_n] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
puts "eco: ECO 2 packet-taken gate [$taken_gate getName] ([[$taken_gate getMaster] getName]) pin\
  [[$refused_pin getMTerm] getName] on [[$refused_pin getNet] getName], end gate [$end_gate getName],\
  table inverter [$table_inverter getName] on [$table_net getName]"

# Take the nearest free NAND2 spare to the end gate, with the tie net that holds its inputs
set spare ""
set spare_distance 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![eco_is_spare $inst] || ![string match *_nand2 [$inst getName]]} {
    continue
  }
  set free [expr {[[eco2_output $inst] getNet] eq "NULL"}]
  foreach iterm [eco2_inputs $inst] {
    set free [expr {$free && [eco_is_tie_net [$iterm getNet]]}]
  }
  set distance [eco_distance $inst $end_gate]
  if {$free && ($spare eq "" || $distance < $spare_distance)} {
    set spare $inst
    set spare_distance $distance
  }
}
if {$spare eq ""} {
  eco_stop "no free NAND2 spare is left"
}
set tie_net [[lindex [eco2_inputs $spare] 0] getNet]
puts [format "eco: ECO 2 takes %s, %.1f um from the end gate, and the tie net %s" [$spare getName] $spare_distance \
  [$tie_net getName]]

# Form table_n on the spare from the table term and refused_n
eco_connect_spare [$spare getName] [list A [$table_net getName] B [$refused_n getName] Y eco2_table_partial_n]
foreach pin $moved_pins {
  eco_move_pin $pin eco2_table_partial_n
}

# Leave the old table inverter with its input tied and its output open
set inverter_input [lindex [eco2_inputs $table_inverter] 0]
eco_wire $inverter_input $tie_net
eco_wire [eco2_output $table_inverter] NULL
puts "eco: tied [$table_inverter getName] to [$tie_net getName] and left its output open"

# Take refused out of the packet-taken OR
eco_move_pin "[$taken_gate getName]/[[$refused_pin getMTerm] getName]" [$tie_net getName]
