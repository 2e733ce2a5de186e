# Flat design of both levels

source flow/common/platform.tcl

# Stop the run with a message that make shows
proc give_up {message} {
  puts "flat: FAIL, $message"
  exit 1
}

# Return a file name from the environment, or give up when it is not set or the file is missing
proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    give_up "$variable names $path, which does not exist"
  }
  return $path
}

# Return the pins of one direction on the net of a pin or port. A pin into or out of a hierarchical instance
# counts as a load, so that a net that crosses a boundary is never taken for a dangling one.
proc pins_on_net {name direction} {
  set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $nets]} {
    set nets [get_nets -quiet $name]
  }
  set found {}
  foreach other [get_pins -quiet -of_objects $nets] {
    set hierarchical [get_property $other is_hierarchical]
    if {$direction eq "input" && $hierarchical} {
      lappend found $other
    } elseif {!$hierarchical && [get_property $other direction] eq $direction} {
      lappend found $other
    }
  }
  return $found
}

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set label [expr {$estimate ? "estimate" : "extracted"}]
if {$top ni {bpc_slice bpc_engine}} {
  give_up "FLAT_TOP must be bpc_slice or bpc_engine, not $top"
}
if {$corner ni {SS FF}} {
  give_up "FLAT_CORNER must be SS or FF, not $corner"
}
puts "flat: $top, mode $mode, corner $corner, $label parasitics"

# Check every input before the long reads
set engine_netlist [required_file ENGINE_NETLIST]
set engine_spef [required_file ENGINE_SPEF]
if {$top eq "bpc_slice"} {
  set slice_netlist [required_file SLICE_NETLIST]
  set slice_spef [required_file SLICE_SPEF]
}
set sdc_file constraints/$top.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc_file [required_file FLAT_SDC]
}

# Read the cells and memories of the corner
set memory_libs {}
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_256x256} {
  lappend memory_libs $platform_dir/lib/NLDM/$memory.lib
}
read_timing_views $corner $memory_libs

# Link the engine netlist under the slice netlist
read_verilog $engine_netlist
if {$top eq "bpc_slice"} {
  read_verilog $slice_netlist
}
link_design $top

# Read the top's parasitics, then the engine's for each placed copy
set engines {}
if {$top eq "bpc_slice"} {
  read_spef $slice_spef
  foreach cell [get_cells -filter "ref_name == bpc_engine"] {
    lappend engines [get_full_name $cell]
  }
  if {![llength $engines]} {
    give_up "$slice_netlist has no instance of bpc_engine"
  }
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
} else {
  read_spef $engine_spef
}
puts "flat: engine copies [expr {$top eq "bpc_slice" ? [join $engines {, }] : "none, engine alone"}]"

# Read the constraints of the mode with the built trees
set ::env(BPC_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file

# Check the annotation
# A driver without parasitics fails only where its net has a load, because dangling outputs are never extracted.
# A partly annotated driver is accepted only on a net with a second driver, whose own wires reach the other loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
array set listed {unannotated 0 partial 0}
set missing {}
set partial {}
set accepted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line - number]} {
    set section unannotated
    set stated($section) $number
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line - number]} {
    set section partial
    set stated($section) $number
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line - pin]} {
    incr listed($section)
    if {$section eq "unannotated"} {
      if {[get_pins -quiet $pin] eq "" && [get_nets -quiet $pin] eq ""} {
        lappend missing $pin
      } elseif {[llength [pins_on_net $pin input]]} {
        lappend missing $pin
      } else {
        incr accepted
      }
    } elseif {[llength [pins_on_net $pin output]] > 1} {
      incr accepted
    } else {
      lappend partial $pin
    }
  } else {
    give_up "annotation report line not understood: $line"
  }
}
if {$section ne "partial" || $listed(unannotated) != $stated(unannotated) || $listed(partial) != $stated(partial)} {
  give_up "annotation report is incomplete"
}
puts "flat: annotation, [llength $missing] loaded nets without parasitics, [llength $partial] partly annotated, $accepted dangling or multiply driven accepted"
if {[llength $missing] || [llength $partial]} {
  foreach pin [lrange [concat $missing $partial] 0 9] {
    puts "flat:   $pin"
  }
  give_up "parasitics are missing on loaded nets"
}
