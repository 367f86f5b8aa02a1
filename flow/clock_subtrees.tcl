# CLOCK SUBTREES
# A reading, not a check: every register and SRAM clock pin of a partition
# with its midway arrival at SS, the topmost buffer of its clock path (the
# subtree that it hangs on) and its leaf driver, at the tree stage (placement
# estimate), at global route (route guides) or on the routed database
# (extraction). make clock-subtrees-LEVEL writes one file a stage.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SUBTREES_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {$stage eq "4_cts"} {
  # As the tree stage estimates its clock wires (flow/clock_tree_pre.tcl),
  # unless SUBTREES_CLOCK_RC=platform asks for the platform's clock estimate.
  if {![info exists ::env(SUBTREES_CLOCK_RC)] || $::env(SUBTREES_CLOCK_RC) ne "platform"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
} else {
  utl::error FLW 990 "clock subtrees: stage $stage is none of 4_cts, 5_1_grt and 6_final"
}
set_propagated_clock [all_clocks]

# The arrival is taken as the tree stage takes it (flow/clock_balance.tcl,
# whose procedures are not sourced, since that file also runs the balance).
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
proc slow_latency {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [dict get $found clk slow]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set out [open $::env(SUBTREES_OUT) w]
puts $out "sink,mid_ps,subtree,depth,leaf"
set count 0
foreach pin [all_registers -clock_pins] {
  set time [slow_latency $pin]
  if {$time eq ""} {
    utl::error FLW 991 "clock subtrees: no arrival of clk at [get_full_name $pin]"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set top ""
  set leaf ""
  set depth 0
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    set top [$inst getName]
    incr depth
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      break
    }
  }
  puts $out "[get_full_name $pin],[format %.1f [expr {$time * 1e12}]],$top,$depth,$leaf"
  incr count
}
close $out
utl::info FLW 992 "clock subtrees: $count clock pins at $stage written to $::env(SUBTREES_OUT)"
