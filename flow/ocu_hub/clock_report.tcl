source [file join [file dirname [info script]] clock_views.tcl]

# CLOCK AT THE PARTITIONS AND THE TOP'S FLOPS
# At SS, from the top clock pin: each partition clock pin, each partition's
# sinks as the pin plus the tree that its view holds, and the top's flops.
set pin_times {}
set sink_times {}
set named {}
foreach pin [::hub_partition_clock_pins] {
  set arrival [::hub_slow_arrival $pin]
  if {$arrival eq ""} {
    utl::error FLW 982 "no clock arrival at [get_full_name $pin]"
  }
  set latency [lindex [::hub_view_tree_latency [[[$pin instance] cell] name]] 0]
  lappend pin_times [expr {$arrival * 1e12}]
  lappend sink_times [expr {($arrival + $latency) * 1e12}]
  lappend named [format "%s %.1f" [get_name [$pin instance]] [expr {$arrival * 1e12}]]
}
set flop_times {}
foreach time [::hub_flop_arrivals] {
  lappend flop_times [expr {$time * 1e12}]
}
if {![llength $pin_times] || ![llength $flop_times]} {
  utl::error FLW 983 "$::stage_report_name: no partition clock pin or no flop on clk"
}
set figures [dict create \
  partition_pin_min_slow_ps [tcl::mathfunc::min {*}$pin_times] \
  partition_pin_max_slow_ps [tcl::mathfunc::max {*}$pin_times] \
  partition_sink_mean_slow_ps [expr {[tcl::mathop::+ {*}$sink_times] / [llength $sink_times]}] \
  flop_min_slow_ps [tcl::mathfunc::min {*}$flop_times] \
  flop_max_slow_ps [tcl::mathfunc::max {*}$flop_times] \
  flop_mean_slow_ps [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]]
set stream [open $::env(REPORTS_DIR)/$::stage_report_name.figures a]
dict for {key value} $figures {
  puts $stream [format "%s %.1f" $key $value]
}
close $stream
utl::info FLW 984 [format "%s: partition clock pins at SS %.1f to %.1f ps (%s), partition sinks' mean %.1f ps" \
  $::stage_report_name [dict get $figures partition_pin_min_slow_ps] [dict get $figures partition_pin_max_slow_ps] \
  [join $named ", "] [dict get $figures partition_sink_mean_slow_ps]]
utl::info FLW 985 [format "%s: top flops at SS %.1f to %.1f ps, mean %.1f ps over %d" \
  $::stage_report_name [dict get $figures flop_min_slow_ps] [dict get $figures flop_max_slow_ps] \
  [dict get $figures flop_mean_slow_ps] [llength $flop_times]]
