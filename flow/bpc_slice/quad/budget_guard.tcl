# Guard of the engines' port budgets for the quad slice's layout stages, sourced by flow/bpc_slice/quad/layout.sdc
#
# The engine meets its port budgets from its mean register clock (engine constraints). In the top, the flat paths
# through the engine's ports keep more slack than the budgets leave the top, because the engine uses less of the
# cycle than its budget allows, so the repair leaves alone paths that miss their budget in context (make
# check-context). The guard gives each func-mode link port a maximum delay, and each link output a minimum delay,
# that hold the top's share to the budget with a margin, from the times of the engine's timing views in this
# session:
#   output, setup: the top's share is period + mean - uncertainty - required at the pin, which a maximum delay
#           through the pin of budget - margin + uncertainty + (late arrival at the pin - late clock pin arrival)
#           - late internal latency holds;
#   output, hold: the top's share is mean + hold uncertainty - hold requirement at the pin, which a minimum delay
#           through the pin of margin + (early arrival at the pin - early clock pin arrival) - early internal
#           latency - hold uncertainty holds;
#   input, setup: the top's share is arrival at the pin - mean, which a maximum delay to the pin of
#           late internal latency + budget - margin + period + late clock pin arrival - required at the pin holds.
# Path delay limits count clock latency, uncertainty and reconvergence pessimism as the period does, so each limit
# differs from the period by the budget's own terms. The internal latency is the engine's mean register clock after
# its clock pin, from the context check's clock table: 156.4 ps after the late arrival at SS, 109.5 ps after the
# early arrival at FF. In a session with both corners the late times are the slow corner's and the early times the
# fast corner's. The margin is 10 ps on setup and 5 ps on hold, on top of the repair's own margins. The scan ports
# are left out: with them, a path from a north engine's scan output through the channel to the slice's scan port
# could not be repaired (-133 ps at global route); their pins stand at the channel's mouth instead. The check
# itself stays make check-context on the finished layout.

set ::budget_guard_late_latency 156.4
set ::budget_guard_early_latency 109.5
set ::budget_guard_margin 10.0
set ::budget_guard_hold_margin 5.0

# Return a timing property of a pin, empty where the timer has none
proc budget_guard_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Set the guard on every engine copy: port patterns with their budgets
proc budget_guard {period setup_uncertainty hold_uncertainty} {
  set outputs {in_ready 850 out_valid 850 out_data* 850 out_last 850}
  set inputs {rst_n 625 in_valid 625 in_data* 625 in_first 625 in_last 625 out_ready 625}
  set count 0
  set skipped {}
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set clock_pin [get_pins $engine/clk]
    set clock_late [budget_guard_time $clock_pin arrival_max_rise]
    set clock_early [budget_guard_time $clock_pin arrival_min_rise]
    if {$clock_late eq "" || $clock_early eq ""} {
      error "budget guard: no clk arrival at $engine/clk"
    }
    foreach {pattern budget} $outputs {
      foreach pin [get_pins $engine/$pattern] {
        set late [budget_guard_time $pin arrival_max]
        set early [budget_guard_time $pin arrival_min]
        if {$late eq "" || $early eq ""} {
          lappend skipped [get_full_name $pin]
          continue
        }
        set_max_delay [expr {$budget - $::budget_guard_margin + $setup_uncertainty + $late - $clock_late -
          $::budget_guard_late_latency}] -through $pin
        set_min_delay [expr {$::budget_guard_hold_margin + $early - $clock_early - $::budget_guard_early_latency -
          $hold_uncertainty}] -through $pin
        incr count
      }
    }
    foreach {pattern budget} $inputs {
      foreach pin [get_pins $engine/$pattern] {
        set required [budget_guard_time $pin required_max]
        if {$required eq ""} {
          lappend skipped [get_full_name $pin]
          continue
        }
        set_max_delay [expr {$::budget_guard_late_latency + $budget - $::budget_guard_margin + $period + $clock_late -
          $required}] -to $pin
        incr count
      }
    }
  }
  puts "budget guard: $count engine ports held to their budgets; [llength $skipped] without a clk time left out:\
    [join $skipped {, }]"
}
