# Trial script (closure, fifth pass): lift the latest sink groups of a
# partition's tree before the leaf balance, so that the balance target falls
# instead of every other group being padded up to the latest one.
#
# It runs as POST_CTS_TCL of the flow's tree step (do-4_1_cts) on a copy of
# a placed database. It builds a copy of flow/clock_tree_post.tcl in
# TRIAL_DIR with this file's lift sourced just ahead of the leaf balance, and
# sources that copy; flow/ itself is not changed.
#
# The lift: each group (a clock gate, or an ungated leaf buffer) whose mean
# arrival at SS is more than CLOCK_BALANCE_PS over the TRIAL_LIFT_PCT
# percentile of the group means has its clock input moved from its net to
# the net above that net's buffer, one group at a time from the latest
# (TRIAL_LIFT_TRIES tries, three levels a group at most). A lift is kept
# only if that group's mean falls by 0.5 ps or more and the latest group mean
# does not rise.
set flow_dir [file normalize [file join [file dirname $::env(CLOCK_TREE_SDC)] .. flow]]
if {![info exists ::trial_lift_running]} {
  set ::trial_lift_running 1
  set text [read [set stream [open $flow_dir/clock_tree_post.tcl]]]
  close $stream
  set text [string map [list {[file dirname [info script]]} "{$flow_dir}"] $text]
  set marker "# LEAF BALANCE\n"
  if {[string first $marker $text] < 0} {
    utl::error FLW 999 "trial: no leaf balance marker in clock_tree_post.tcl"
  }
  set text [string map [list $marker "source {[file normalize [info script]]}\n$marker"] $text]
  file mkdir $::env(TRIAL_DIR)
  set copy $::env(TRIAL_DIR)/clock_tree_post_lift.tcl
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  source $copy
  return
}

# The procedures of the leaf balance (everything ahead of its first
# statement that measures).
set text [read [set stream [open $flow_dir/clock_balance.tcl]]]
close $stream
set cut [string first "set group_times \{\}" $text]
if {$cut < 0} {
  utl::error FLW 999 "trial: clock_balance.tcl changed; no group_times statement"
}
eval [string range $text 0 [expr {$cut - 1}]]

proc ::trial_group_means {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[set time [::slow_latency $pin]] eq ""} {
      continue
    }
    set group [::group_of $iterm]
    if {$group ne ""} {
      dict lappend found [$group getName] $time
    }
  }
  set means {}
  dict for {name times} $found {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}
proc ::trial_max {means} {
  return [tcl::mathfunc::max {*}[dict values $means]]
}

set block [ord::get_db_block]
set tolerance [expr {$::env(CLOCK_BALANCE_PS) * 1e-12}]
set means [::trial_group_means]
set sorted [lsort -real [dict values $means]]
set percentile [lindex $sorted [expr {int([llength $sorted] * $::env(TRIAL_LIFT_PCT) / 100.0)}]]
utl::info FLW 998 [format "trial lift: %d groups, latest %.1f ps, percentile %s at %.1f ps" \
  [dict size $means] [expr {[::trial_max $means] * 1e12}] $::env(TRIAL_LIFT_PCT) [expr {$percentile * 1e12}]]
set lifted_total 0
set tried {}
for {set attempt 0} {$attempt < $::env(TRIAL_LIFT_TRIES)} {incr attempt} {
  # the latest group not yet tried
  set name ""
  set latest 0
  dict for {candidate mean} $means {
    if {(![dict exists $tried $candidate] || [dict get $tried $candidate] < 3) && $mean > $latest} {
      set name $candidate
      set latest $mean
    }
  }
  if {$name eq "" || $latest <= $percentile + $tolerance} {
    break
  }
  dict incr tried $name
  set inst [$block findInst $name]
  set input [::clock_input $inst]
  set net [$input getNet]
  set driver [::net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [string match clkbal_* [$buffer getName]]} {
    continue
  }
  set above [[$buffer findITerm A] getNet]
  if {[::net_driver $above] eq ""} {
    continue
  }
  $input disconnect
  $input connect $above
  estimate_parasitics -placement
  set new [::trial_group_means]
  if {[dict get $new $name] >= [dict get $means $name] - 0.5e-12 || [::trial_max $new] > [::trial_max $means]} {
    dict set tried $name 3
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    utl::info FLW 997 [format "trial lift %s: %.1f to %.1f ps, latest would be %.1f ps, not kept" $name \
      [expr {[dict get $means $name] * 1e12}] [expr {[dict get $new $name] * 1e12}] [expr {[::trial_max $new] * 1e12}]]
    continue
  }
  utl::info FLW 997 [format "trial lift %s: %.1f to %.1f ps, kept, latest %.1f ps" $name \
    [expr {[dict get $means $name] * 1e12}] [expr {[dict get $new $name] * 1e12}] [expr {[::trial_max $new] * 1e12}]]
  set means $new
  incr lifted_total
}
utl::info FLW 996 "trial lift: $lifted_total lifts kept"
