# ECO 1 hop decode on spare cells

# The change list of a floorplan sets eco1_group to the spare group that takes the decode, then sources this file
# inside the ECO stage. Cells and nets are found by query from the header registers, so that the same list serves
# any layout of the released netlist, and a query that finds no cell or more than one stops the stage.

# Return the QN net of a header register bit
proc eco1_header_net {bit} {
  set inst [eco_instance "u_ring.ring_data\\\[$bit\\\]\$_DFF_P_"]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_stop "header register bit $bit has no QN net"
  }
  return [$iterm getNet]
}

# Return a net and every net that buffers repeat from it
proc eco1_buffered_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_is_spare $inst] || ![eco_is_buffer [$inst getMaster]]} {
      continue
    }
    foreach output [eco_signal_pins $inst] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[eco1_buffered_nets [$output getNet]]
      }
    }
  }
  return $found
}

# Return the input pins and the output net of an instance
proc eco1_inputs {inst} {
  return [lmap iterm [eco_signal_pins $inst] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc eco1_output_net {inst} {
  foreach iterm [eco_signal_pins $inst] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the single element of a list, or stop with the query's name
proc eco1_single {found what} {
  if {[llength $found] != 1} {
    eco_stop "the query for $what found [llength $found] matches, not one"
  }
  return [lindex $found 0]
}

# Find the target decode: the gate whose five inputs are header bits 0 to 4, one each, after buffers
for {set bit 0} {$bit <= 6} {incr bit} {
  set header_nets($bit) [eco1_buffered_nets [eco1_header_net $bit]]
}
set candidates {}
foreach net $header_nets(0) {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pins [eco1_inputs $inst]
    if {![$iterm isInputSignal] || [llength $pins] != 5 || [lsearch -exact $candidates $inst] >= 0} {
      continue
    }
    set bits {}
    foreach pin $pins {
      for {set bit 0} {$bit <= 4} {incr bit} {
        if {[lsearch -exact $header_nets($bit) [$pin getNet]] >= 0} {
          lappend bits $bit
        }
      }
    }
    if {[lsort -integer $bits] eq {0 1 2 3 4}} {
      lappend candidates $inst
    }
  }
}
set target_gate [eco1_single $candidates "the target decode of header bits 0 to 4"]
set target_net [eco1_output_net $target_gate]
foreach pin [eco1_inputs $target_gate] {
  for {set bit 0} {$bit <= 4} {incr bit} {
    if {[lsearch -exact $header_nets($bit) [$pin getNet]] >= 0} {
      set header_bit($bit) [[$pin getNet] getName]
    }
  }
}

# Find the engine write decode: the two-input gate that joins the target decode with command bit 0, an inverter
# of header bit 6 after buffers
set candidates {}
foreach iterm [$target_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [llength [eco1_inputs $inst]] != 2} {
    continue
  }
  foreach pin [eco1_inputs $inst] {
    if {$pin eq $iterm} {
      continue
    }
    foreach driver [[$pin getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source $driver
      while {[eco_is_buffer [[$source getInst] getMaster]]} {
        set previous [lindex [eco1_inputs [$source getInst]] 0]
        set source [lindex [lmap other [[$previous getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      }
      set inverter [$source getInst]
      lassign [eco_function [$inverter getMaster]] inputs outputs
      if {[llength $inputs] == 1 && [string match "*=!$inputs" [lindex $outputs 0]]} {
        set input_net [[lindex [eco1_inputs $inverter] 0] getNet]
        if {[lsearch -exact $header_nets(6) $input_net] >= 0} {
          lappend candidates $iterm
        }
      }
    }
  }
}
set moved_pin [eco1_single $candidates "the engine write decode of the target decode and command bit 0"]
set moved_name "[[$moved_pin getInst] getName]/[[$moved_pin getMTerm] getName]"
puts "eco: ECO 1 target decode [$target_gate getName] ([[$target_gate getMaster] getName]) on [$target_net getName],\
  engine write decode pin $moved_name, header bits [lmap bit {0 1 2 3 4} {set header_bit($bit)}]"

# Decode hop 1 to 4 and broadcast into the new not-own-engine net
#   low_any  = hop[1] | hop[0]              NAND2 of the inverted bits
#   low_none = !low_any                     INVx1
#   hop2     = hop[2]                       INVx2
#   range    = hop2 ^ low_any               AO22 as a 2:1 mux, hop 1 to 4 while hop[3] is low
#   broadcast                               NOR2 with both inputs on the inverted bit
#   not_own  = !((!hop[3] & range) | broadcast)   AOI21
eco_connect_spare ${eco1_group}_nand2 [list A $header_bit(0) B $header_bit(1) Y eco1_hop_low_any]
eco_connect_spare ${eco1_group}_inv1 {A eco1_hop_low_any Y eco1_hop_low_none}
eco_connect_spare ${eco1_group}_inv2 [list A $header_bit(2) Y eco1_hop_bit2]
eco_connect_spare ${eco1_group}_mux [list A1 eco1_hop_bit2 A2 eco1_hop_low_none B1 $header_bit(2) B2 eco1_hop_low_any \
  Y eco1_hop_engine_range]
eco_connect_spare ${eco1_group}_nor2 [list A $header_bit(4) B $header_bit(4) Y eco1_broadcast]
eco_connect_spare ${eco1_group}_aoi21 [list A1 $header_bit(3) A2 eco1_hop_engine_range B eco1_broadcast \
  Y eco1_not_own_engine]

# Take the engine write decode from the new net in place of the target decode
eco_move_pin $moved_name eco1_not_own_engine
