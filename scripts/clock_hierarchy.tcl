# This runs inside a session of flat_timing.tcl, whose procedures and
# variables it uses, once timing is up to date.
set clock_name clk
set clock_report [file join $::env(FLAT_OUT) clock.rpt]
set clock_figures [file join $::env(FLAT_OUT) clock.figures]
file delete -force $clock_report $clock_figures [file join $::env(FLAT_OUT) clock_sinks.csv]

# SINKS
# Every register and SRAM clock pin that the rising edge of clk reaches is a
# sink. Clock gates are not.
set sinks {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] is_clock_gate]} {
    continue
  }
  set late [clock_arrival $pin max $clock_name rise]
  set early [clock_arrival $pin min $clock_name rise]
  if {$late ne "" && $early ne ""} {
    lappend sinks [list $pin $late $early]
    continue
  }
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      lappend unreached [get_full_name $pin]
    }
  }
}
if {![llength $sinks]} {
  fail "the rising edge of $clock_name reaches no register or SRAM clock pin"
}

# INSERTION AND SKEW
# Insertion is the latest late arrival, with the SDC's 5% late derate. Skew
# is the latest sink's late arrival less the earliest sink's early arrival,
# less the late and early difference at the last pin that their two clock
# paths share, as the specification defines it.
set by_late [lsort -real -decreasing -index 1 $sinks]
set by_early [lsort -real -increasing -index 2 $sinks]
lassign [lindex $by_late 0] latest latest_late
lassign [lindex $by_early 0] earliest - earliest_early
lassign [clock_arrival $latest max $clock_name rise 1] - latest_path
lassign [clock_arrival $earliest min $clock_name rise 1] - earliest_path
set common ""
foreach late_pin $latest_path early_pin $earliest_path {
  if {$late_pin eq "" || $late_pin ne $early_pin} {
    break
  }
  set common $late_pin
}
if {$common eq ""} {
  fail "the clock paths to [get_full_name $latest] and [get_full_name $earliest] share no pin"
}
set common_credit [expr {[clock_arrival $common max $clock_name] - [clock_arrival $common min $clock_name]}]
set skew [expr {$latest_late - $earliest_early - $common_credit}]

# The latency budgets, like the port budgets, count a sink midway between
# its early and late arrival.
set mids {}
foreach sink $sinks {
  lassign $sink pin late early
  lappend mids [expr {($late + $early) / 2}]
}
set clock_line [list clock $clock_name sinks [llength $sinks] unreached_sinks [llength $unreached] \
  insertion_late_max_ps [ps $latest_late] insertion_early_min_ps [ps $earliest_early] \
  insertion_mid_max_ps [ps [tcl::mathfunc::max {*}$mids]] insertion_mid_min_ps [ps [tcl::mathfunc::min {*}$mids]] \
  skew_ps [ps $skew] common_credit_ps [ps $common_credit] \
  latest_sink [get_full_name $latest] earliest_sink [get_full_name $earliest] common_pin [get_full_name $common]]

# PARTITION SEGMENTS
# A partition's segment starts at the first pin inside it on each sink's
# clock path, the input of its root buffer once its tree is built. The wire
# from the partition pin to that buffer counts to the top's segment.
set partition_lines {}
set top_mids {}
foreach sink $sinks mid $mids {
  set pin [lindex $sink 0]
  set inside ""
  foreach partition $partitions {
    if {[string match $partition/* [get_full_name $pin]]} {
      set inside $partition
    }
  }
  if {$inside eq ""} {
    lappend top_mids $mid
  } else {
    dict lappend inside_sinks $inside [list $pin $mid]
  }
}
foreach partition $partitions {
  if {![info exists inside_sinks] || ![dict exists $inside_sinks $partition]} {
    fail "no sink of $clock_name inside $partition"
  }
  set segment {}
  set entries {}
  set sink_entries {}
  foreach sink [dict get $inside_sinks $partition] {
    lassign $sink pin mid
    lassign [clock_arrival $pin max $clock_name rise 1] - path
    foreach entry $path {
      if {[string match $partition/* [get_full_name $entry]]} {
        break
      }
    }
    set entry_name [get_full_name $entry]
    lappend sink_entries $entry_name
    if {![dict exists $entries $entry_name]} {
      dict set entries $entry_name \
        [expr {([clock_arrival $entry max $clock_name] + [clock_arrival $entry min $clock_name]) / 2}]
    }
    lappend segment [expr {$mid - [dict get $entries $entry_name]}]
  }
  set entry_times [dict values $entries]
  foreach sink [dict get $inside_sinks $partition] value $segment entry_name $sink_entries {
    dict set sink_rows [get_full_name [lindex $sink 0]] [list $entry_name [ps [dict get $entries $entry_name]]]
  }
  set low [tcl::mathfunc::min {*}$segment]
  set high [tcl::mathfunc::max {*}$segment]
  lappend clock_line sinks_$partition [llength $segment] entry_pins_$partition [dict size $entries] \
    pin_min_ps_$partition [ps [tcl::mathfunc::min {*}$entry_times]] \
    pin_max_ps_$partition [ps [tcl::mathfunc::max {*}$entry_times]] \
    segment_min_ps_$partition [ps $low] segment_max_ps_$partition [ps $high] \
    segment_mean_ps_$partition [ps [expr {[tcl::mathop::+ {*}$segment] / [llength $segment]}]]
  lappend partition_lines [format "  %-8s %6d sinks, %5d entry pins at %s to %s ps, segment %s to %s ps" \
    $partition [llength $segment] [dict size $entries] [ps [tcl::mathfunc::min {*}$entry_times]] \
    [ps [tcl::mathfunc::max {*}$entry_times]] [ps $low] [ps $high]]
}

# TOP SINKS
lappend clock_line sinks_top [llength $top_mids]
if {[llength $top_mids]} {
  lappend clock_line top_min_ps [ps [tcl::mathfunc::min {*}$top_mids]] top_max_ps [ps [tcl::mathfunc::max {*}$top_mids]]
}

# REPORT
set stream [open $clock_report w]
puts $stream "Clock $clock_name at every flop and SRAM clock pin, corner $corner, mode $mode"
if {$warning ne ""} {
  puts $stream $warning
}
puts $stream ""
puts $stream "[llength $sinks] sinks, [llength $unreached] clock pins of $clock_name without a rising arrival"
puts $stream "latest late arrival    [ps $latest_late] ps at [get_full_name $latest]"
puts $stream "earliest early arrival [ps $earliest_early] ps at [get_full_name $earliest]"
puts $stream "last common pin [get_full_name $common], late less early [ps $common_credit] ps"
puts $stream "skew [ps $skew] ps"
puts $stream ""
puts $stream "Partition segments, midway arrivals"
puts $stream [join $partition_lines "\n"]
puts $stream ""
puts $stream "Path to the latest sink"
foreach pin $latest_path {
  puts $stream "  [get_full_name $pin]"
}
puts $stream "Path to the earliest sink"
foreach pin $earliest_path {
  puts $stream "  [get_full_name $pin]"
}
puts $stream ""
puts $stream "Latest ten sinks, late and early ps"
foreach sink [lrange $by_late 0 9] {
  puts $stream [format "  %8s %8s  %s" [ps [lindex $sink 1]] [ps [lindex $sink 2]] [get_full_name [lindex $sink 0]]]
}
puts $stream "Earliest ten sinks, late and early ps"
foreach sink [lrange $by_early 0 9] {
  puts $stream [format "  %8s %8s  %s" [ps [lindex $sink 1]] [ps [lindex $sink 2]] [get_full_name [lindex $sink 0]]]
}
foreach name [lrange $unreached 0 19] {
  puts $stream "no rising arrival at $name"
}
close $stream

# EVERY SINK
# One line a sink, for reading the tree: its late, early and midway arrival,
# the net that drives its clock pin, and inside a partition the entry pin of
# its segment with that pin's midway arrival.
set stream [open [file join $::env(FLAT_OUT) clock_sinks.csv] w]
puts $stream "sink,late_ps,early_ps,mid_ps,clock_net,entry_pin,entry_mid_ps"
foreach sink $sinks mid $mids {
  lassign $sink pin late early
  set name [get_full_name $pin]
  set entry [expr {[info exists sink_rows] && [dict exists $sink_rows $name] ? [dict get $sink_rows $name] : {{} {}}}]
  puts $stream [join [list $name [ps $late] [ps $early] [ps $mid] [get_full_name [$pin net]] {*}$entry] ","]
}
close $stream

# SINK MEANS
# The latency budget centres on the mean of the partition sinks.
foreach partition $partitions {
  set copy_mids {}
  foreach sink [dict get $inside_sinks $partition] {
    lappend copy_mids [lindex $sink 1]
  }
  lappend clock_line sink_mean_ps_$partition [ps [expr {[tcl::mathop::+ {*}$copy_mids] / [llength $copy_mids]}]]
}
if {[llength $top_mids]} {
  lappend clock_line top_mean_ps [ps [expr {[tcl::mathop::+ {*}$top_mids] / [llength $top_mids]}]]
}
set common_mid [expr {([clock_arrival $common max $clock_name] + [clock_arrival $common min $clock_name]) / 2}]
lappend clock_line common_mid_ps [ps $common_mid]
lappend clock_line complete 1
set stream [open $clock_figures w]
puts $stream [join $clock_line " "]
close $stream
puts "FLAT-CLOCK [join $clock_line " "]"
