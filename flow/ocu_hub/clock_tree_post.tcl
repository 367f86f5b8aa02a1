source [file join [file dirname [info script]] clock_views.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::hub_tree_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set_propagated_clock [all_clocks]

proc ::hub_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc ::hub_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::hub_tree_buffer $name]
  $inst setLocation [expr {round($x - [$::hub_tree_buffer getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A pad buffer goes in front of the given loads, beside their driver. It
# comes out again, its loads back on its input, when it does not bring the
# measure nearer its target.
proc ::hub_pad {name loads x y} {
  set input [[lindex $loads 0] getNet]
  set net [::hub_net clknet_$name]
  set pad [::hub_buffer clkbuf_$name $x $y]
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $pad
}
proc ::hub_unpad {pad} {
  set input [[$pad findITerm A] getNet]
  set net [[$pad findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# LEAF BALANCE OF THE FLOPS' TREE
# The partition clock pins are off the clock net until the trunk is built, so
# only the top's own flops are balanced here.
source [file join [file dirname [info script]] .. clock_balance.tcl]

# ROOT BUFFER UNDER THE CLOCK PIN
# It drives the root of the flops' tree and the trunk, so the pin and this
# buffer are all that every pair of sinks shares.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set flop_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend flop_roots $iterm
  }
}
set root_net [::hub_net clknet_hub_root]
set root [::hub_buffer clkbuf_hub_root $root_x $root_y]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
foreach iterm $flop_roots {
  $iterm disconnect
  $iterm connect $root_net
}

# TRUNK TO THE PARTITION CLOCK PINS
# Each pin gets a chain of the same number of buffers, run up from the root
# buffer to a row just below the partition row and along it to the pin. The
# longest run, to an outer bank, sets the count from the buffer spacing.
set spacing [expr {$::env(HUB_TRUNK_SPACING) * $dbu}]
set rise [expr {$::env(HUB_TRUNK_ROW_BELOW) * $dbu}]
set runs {}
set longest 0
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set row_y [expr {$pin_y - $rise}]
  set length [expr {abs($pin_x - $root_x) + ($row_y - $root_y)}]
  set longest [expr {max($longest, $length)}]
  lappend runs [list $inst_name $iterm $pin_x $row_y $length]
}
set stages [expr {max(1, int(ceil(double($longest) / $spacing)))}]
set last_buffers {}
foreach run $runs {
  lassign $run inst_name iterm pin_x row_y length
  set rise_length [expr {$row_y - $root_y}]
  set driver_net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= $rise_length} {
      set x $root_x
      set y [expr {$root_y + $distance}]
    } else {
      set direction [expr {$pin_x >= $root_x ? 1 : -1}]
      set x [expr {$root_x + $direction * ($distance - $rise_length)}]
      set y $row_y
    }
    set buffer [::hub_buffer clkbuf_trunk_${inst_name}_$stage $x $y]
    set net [::hub_net clknet_trunk_${inst_name}_$stage]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    set driver_net $net
  }
  $iterm connect $driver_net
  dict set last_buffers $inst_name $buffer
  utl::info FLW 971 [format "%s: trunk of %d buffers over %.1f um" $inst_name $stages [expr {$length / $dbu}]]
}
estimate_parasitics -placement

# VIEW LATENCIES
foreach pin [::hub_partition_clock_pins] {
  set master [[[$pin instance] cell] name]
  lassign [::hub_view_tree_latency $master] latency early late first_launch
  dict set ::hub_tree_latency $master $latency
  utl::info FLW 973 [format "%s: view tree %.1f to %.1f ps, first clock-to-output %.1f ps, latency taken %.1f ps" \
    [get_full_name $pin] [expr {$early * 1e12}] [expr {$late * 1e12}] [expr {$first_launch * 1e12}] [expr {$latency * 1e12}]]
}

# TRUNK BALANCE
# The earlier partitions get pad buffers beside their last trunk buffer, one
# at a time while that brings their sinks (the pin's arrival plus the tree
# that the view holds) nearer the latest partition's.
proc ::hub_sink_arrival {pin} {
  set master [[[$pin instance] cell] name]
  return [expr {[::hub_slow_arrival $pin] + [dict get $::hub_tree_latency $master]}]
}
set arrivals {}
foreach pin [::hub_partition_clock_pins] {
  lappend arrivals [::hub_sink_arrival $pin]
}
set latest [tcl::mathfunc::max {*}$arrivals]
foreach pin [::hub_partition_clock_pins] {
  set inst_name [get_name [$pin instance]]
  set last [dict get $last_buffers $inst_name]
  set box [$last getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set arrival [::hub_sink_arrival $pin]
  set pads 0
  while {$pads < $::env(HUB_CLOCK_PADS_MAX)} {
    set pad [::hub_pad trunk_${inst_name}_pad$pads [list [$last findITerm A]] $x $y]
    estimate_parasitics -placement
    set padded [::hub_sink_arrival $pin]
    if {abs($latest - $padded) >= abs($latest - $arrival)} {
      ::hub_unpad $pad
      estimate_parasitics -placement
      break
    }
    set arrival $padded
    set last $pad
    incr pads
  }
  if {$pads == $::env(HUB_CLOCK_PADS_MAX)} {
    utl::warn FLW 980 "$inst_name/clk: trunk balance stopped at $pads pad buffers"
  }
  utl::info FLW 972 [format "%s/clk: %d pad buffers, sinks at %.1f ps against the latest partition's %.1f ps" \
    $inst_name $pads [expr {$arrival * 1e12}] [expr {$latest * 1e12}]]
}

# FLOPS AGAINST THE PARTITION SINKS
# The target is the mean arrival at the partitions' sinks: the arrival at
# each clock pin plus the tree that its view holds. The flops' tree gets pad
# buffers at the root while it is early, or the trunk gets them at its start,
# one pad for all five chains, while the flops are late. Pads go in one
# direction only, so that the flops and the trunk are not both delayed.
proc ::hub_offset {} {
  estimate_parasitics -placement
  set times [::hub_flop_arrivals]
  set target 0.0
  set pins [::hub_partition_clock_pins]
  foreach pin $pins {
    set target [expr {$target + [::hub_slow_arrival $pin] + [dict get $::hub_tree_latency [[[$pin instance] cell] name]]}]
  }
  set target [expr {$target / [llength $pins]}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
}
proc ::hub_tuning_pad {index} {
  upvar #0 hub_tuning tuning
  if {[dict get $tuning late]} {
    set loads {}
    foreach chain [dict get $tuning chains] {
      set input [[[ord::get_db_block] findInst $chain] findITerm A]
      while {[[[$input getNet] getFirstOutput] getInst] ne [dict get $tuning root]} {
        set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
      }
      lappend loads $input
    }
    set name hub_trunk_pad$index
  } else {
    set loads [dict get $tuning flop_roots]
    set name hub_flops_pad$index
  }
  return [::hub_pad $name [lsort -unique $loads] [dict get $tuning x] [dict get $tuning y]]
}

# The first pad gives the step. The rest of the count goes in at once and is
# then corrected a pad at a time.
set chains {}
foreach run $runs {
  lappend chains clkbuf_trunk_[lindex $run 0]_1
}
set offset [::hub_offset]
set ::hub_tuning [dict create late [expr {$offset > 0}] chains $chains root $root \
  flop_roots $flop_roots x $root_x y $root_y]
set pads {}
lappend pads [::hub_tuning_pad 0]
set padded [::hub_offset]
if {abs($padded) >= abs($offset)} {
  ::hub_unpad [lindex $pads end]
  set pads {}
} else {
  set step [expr {abs($padded - $offset)}]
  set more [expr {min(int(round(abs($padded) / $step)), $::env(HUB_CLOCK_PADS_MAX) - 1)}]
  for {set index 0} {$index < $more} {incr index} {
    lappend pads [::hub_tuning_pad [llength $pads]]
  }
  set offset [::hub_offset]
  while {[llength $pads] < $::env(HUB_CLOCK_PADS_MAX)} {
    if {($offset > 0) == [dict get $::hub_tuning late]} {
      lappend pads [::hub_tuning_pad [llength $pads]]
      set padded [::hub_offset]
      if {abs($padded) >= abs($offset)} {
        ::hub_unpad [lindex $pads end]
        set pads [lrange $pads 0 end-1]
        break
      }
    } elseif {[llength $pads] > 1} {
      ::hub_unpad [lindex $pads end]
      set padded [::hub_offset]
      if {abs($padded) >= abs($offset)} {
        set pads [lreplace $pads end end [::hub_tuning_pad [llength $pads]]]
        break
      }
      set pads [lrange $pads 0 end-1]
    } else {
      break
    }
    set offset $padded
  }
}
if {[llength $pads] == $::env(HUB_CLOCK_PADS_MAX)} {
  utl::warn FLW 981 "flops against the partition sinks: stopped at [llength $pads] pad buffers"
}
utl::info FLW 974 [format "%d pad buffers on the %s, flops %.1f ps from the partition sinks' mean" \
  [llength $pads] [expr {[dict get $::hub_tuning late] ? "trunk" : "flops' tree"}] [expr {[::hub_offset] * 1e12}]]

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE BUILT
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set ::stage_report_name 4_1_cts_built
source [file join [file dirname [info script]] .. stage_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, with both loaded, and the
# kit's LVT delay cells freed for the hold pass as in the partitions. The RVT
# libraries are loaded too, for the port drivers, and stay barred.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set ::stage_report_name 4_cts
source [file join [file dirname [info script]] .. stage_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
