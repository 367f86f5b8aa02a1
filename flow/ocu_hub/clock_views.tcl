if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

# ARRIVALS AT THE SLOW CORNER
# Midway between the early and the late arrival of the rising edge of clk, in
# seconds, as the port budgets count it.
proc ::hub_slow_arrival {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [dict get $found clk slow]
}

proc ::hub_flop_arrivals {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  if {[dict exists $latencies clk]} {
    dict for {pin corners} [dict get $latencies clk] {
      if {[dict exists $corners slow]} {
        lappend times [dict get $corners slow]
      }
    }
  }
  return $times
}

proc ::hub_partition_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# TREE INSIDE A PARTITION VIEW
# The slow view gives the partition's tree from its clock pin as the min and
# max clock tree path of that pin, and the tree builder and the timer read
# them from there. Its clock-to-output arcs hold the same tree only when the
# view was written with propagated clocks. A view written with ideal clocks,
# as from a placed partition, has arcs that start at the clock pin, so the
# earliest of them comes before the earliest tree path, or that path is 0.
# The partition's sinks then sit at its clock pin, and the latency is 0.
# Returns the latency, the earliest and latest tree path and the earliest
# clock-to-output arc, in seconds.
proc ::hub_view_tree_latency {master} {
  set file ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] eq "${master}_SS.lib"} {
      set file $lib
    }
  }
  if {$file eq ""} {
    utl::error FLW 975 "no slow view of $master in SLOW_LIB_FILES"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 976 "$file does not count time in ps"
  }
  set number {([-0-9.eE+]+)}
  foreach {side name} {early min_clock_tree_path late max_clock_tree_path} {
    if {![regexp "timing_type : $name;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"$number\"\\)" $text -> value]} {
      utl::error FLW 977 "$file has no $name arc on its clock pin"
    }
    set $side [expr {$value * 1e-12}]
  }
  set launches {}
  foreach {match value} [regexp -all -inline "timing_type : rising_edge;\\s*cell_rise\\(\\w+\\) \\x7b\\s*index_1\\(\"\[^\"\]*\"\\);\\s*values\\(\"$number" $text] {
    lappend launches [expr {$value * 1e-12}]
  }
  if {![llength $launches]} {
    utl::error FLW 978 "$file has no clock-to-output arc"
  }
  set first_launch [tcl::mathfunc::min {*}$launches]
  set latency [expr {($early + $late) / 2}]
  if {$early <= 0 || $first_launch < $early} {
    set latency 0.0
  }
  return [list $latency $early $late $first_launch]
}
