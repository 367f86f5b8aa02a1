source [file join [file dirname [info script]] clock_views.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::hub_tree_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set_propagated_clock [all_clocks]

proc ::hub_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock tree: a net named $name is already in the block"
  }
  $net setSigType CLOCK
  return $net
}
proc ::hub_buffer {name x y {master ""}} {
  if {$master eq ""} {
    set master $::hub_tree_buffer
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "clock tree: an instance named $name is already in the block"
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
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

# TRIM
# A pad of the tree's buffer moves a measure by about 21 ps at SS, so a
# balance that stops at the nearer pad count can stay up to half of that from
# its target: in the make signoff run of b498020 the flops' tree stopped at
# -10.6 ps and u_fetch's trunk at -8.4 ps. The trim tries a pad that drives a
# single pad or trunk buffer at each slower buffer size, then one more pad,
# alone and with such a pad at each size, and keeps whichever brings the
# measure nearest its target. A pad that drives several loads keeps the
# tree's buffer. error_command gives the signed distance from the target,
# add_command adds a pad and returns it, and after_add gives the pad to try
# at each size once that pad is in ("" for none).
set ::hub_trim_masters {}
foreach size {24 16f 12 10 8 6f 5 4f 4 3 2} {
  set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
  if {$master ne "NULL"} {
    lappend ::hub_trim_masters $master
  }
}
proc ::hub_trim {pad error_command add_command after_add} {
  set best [expr {abs([{*}$error_command])}]
  set choice ""
  if {$pad ne ""} {
    set original [$pad getMaster]
    foreach master $::hub_trim_masters {
      $pad swapMaster $master
      set error [expr {abs([{*}$error_command])}]
      if {$error < $best} {
        set best $error
        set choice [list swap $pad $master]
      }
    }
    $pad swapMaster $original
  }
  set extra [{*}$add_command]
  set error [expr {abs([{*}$error_command])}]
  if {$error < $best} {
    set best $error
    set choice [list add "" ""]
  }
  set after [{*}$after_add $extra]
  if {$after ne ""} {
    set original [$after getMaster]
    foreach master $::hub_trim_masters {
      $after swapMaster $master
      set error [expr {abs([{*}$error_command])}]
      if {$error < $best} {
        set best $error
        set choice [list add $after $master]
      }
    }
    $after swapMaster $original
  }
  lassign $choice kind target master
  if {$kind ne "add"} {
    ::hub_unpad $extra
    set extra ""
  }
  if {$master ne ""} {
    $target swapMaster $master
  }
  estimate_parasitics -placement
  return [list $extra [expr {$master eq "" ? ($kind eq "add" ? "one more pad" : "") : "[$target getName] as [$master getName]"}]]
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
# A stem buffer stands under the partition row above the root buffer, and
# each pin gets a chain along the row from it, with as many buffers of
# HUB_TRUNK_CELL as its distance needs at HUB_TRUNK_SPACING. The derates
# cancel on the shared part, so the skew across the hierarchy grows with the
# partitions' own branches, which the far banks set: at 45 um a BUFx12 the
# outer banks' chains took 146 ps on the estimate (runs/closure_4.rst).
set trunk_master [[ord::get_db] findMaster $::env(HUB_TRUNK_CELL)]
set spacing [expr {$::env(HUB_TRUNK_SPACING) * $dbu}]
set rise [expr {$::env(HUB_TRUNK_ROW_BELOW) * $dbu}]
set row_y ""
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
  set row_y [expr {$row_y eq "" ? $pin_y - $rise : min($row_y, $pin_y - $rise)}]
}
set stem [::hub_buffer clkbuf_trunk_stem $root_x $row_y $trunk_master]
set stem_net [::hub_net clknet_trunk_stem]
[$stem findITerm A] connect $root_net
[$stem findITerm Y] connect $stem_net
set runs {}
set last_buffers {}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set length [expr {abs($pin_x - $root_x)}]
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set driver_net $stem_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($pin_x - $root_x) * $stage / $stages}]
    set buffer [::hub_buffer clkbuf_trunk_${inst_name}_$stage $x $row_y $trunk_master]
    set net [::hub_net clknet_trunk_${inst_name}_$stage]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    set driver_net $net
  }
  $iterm connect $driver_net
  dict set last_buffers $inst_name $buffer
  lappend runs [list $inst_name $iterm $pin_x $row_y $length]
  utl::info FLW 971 [format "%s: stem and %d buffers over %.1f um" $inst_name $stages [expr {($length + $row_y - $root_y) / $dbu}]]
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
proc ::hub_trunk_error {pin latest} {
  estimate_parasitics -placement
  return [expr {$latest - [::hub_sink_arrival $pin]}]
}
# The trim's extra pad goes in front of the last one, as in the balance.
proc ::hub_trunk_pad {inst_name last x y} {
  return [::hub_pad trunk_${inst_name}_trim [list [$last findITerm A]] $x $y]
}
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
  lassign [::hub_trim [expr {$pads ? $last : ""}] [list ::hub_trunk_error $pin $latest] \
    [list ::hub_trunk_pad $inst_name $last $x $y] {apply {{extra} {return $extra}}}] extra trim
  if {$extra ne ""} {
    incr pads
  }
  set arrival [::hub_sink_arrival $pin]
  utl::info FLW 972 [format "%s/clk: %d pad buffers%s, sinks at %.1f ps against the latest partition's %.1f ps" \
    $inst_name $pads [expr {$trim eq "" ? "" : ", trimmed with $trim"}] [expr {$arrival * 1e12}] [expr {$latest * 1e12}]]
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
    set stem hub_trunk_pad
  } else {
    set loads [dict get $tuning flop_roots]
    set stem hub_flops_pad
  }
  # A pad taken out and put back in the balance below gets the count's index
  # while an older pad may hold it: in the make signoff run of 856089b the
  # trim's pad then found its name taken and the tree stage stopped. The pad
  # takes the next free index.
  set block [ord::get_db_block]
  while {[$block findInst clkbuf_$stem$index] ne "NULL" || [$block findNet clknet_$stem$index] ne "NULL"} {
    incr index
  }
  set name $stem$index
  return [::hub_pad $name [lsort -unique $loads] [dict get $tuning x] [dict get $tuning y]]
}

# The flops are set HUB_CLOCK_FLOP_SHIFT_PS after the partition sinks' mean
# on the placement estimate, by what the estimate and the routed hub differed
# in the make signoff run of b498020: the partition sinks' mean read 463.5 ps
# after the tree and 469.3 ps in make flat-timing (+5.8), the flops' mean
# 454.5 and 447.5 ps (-7.0), so the flops ended 12.8 ps earlier against the
# partitions than the estimate had them (runs/closure_3.rst).
proc ::hub_flop_error {} {
  return [expr {[::hub_offset] - $::env(HUB_CLOCK_FLOP_SHIFT_PS) * 1e-12}]
}
# The first pad gives the step. The rest of the count goes in at once and is
# then corrected a pad at a time.
set chains {}
foreach run $runs {
  lappend chains clkbuf_trunk_[lindex $run 0]_1
}
set offset [::hub_flop_error]
set ::hub_tuning [dict create late [expr {$offset > 0}] chains $chains root $root \
  flop_roots $flop_roots x $root_x y $root_y]
set pads {}
lappend pads [::hub_tuning_pad 0]
set padded [::hub_flop_error]
if {abs($padded) >= abs($offset)} {
  ::hub_unpad [lindex $pads end]
  set pads {}
} else {
  set step [expr {abs($padded - $offset)}]
  set more [expr {min(int(round(abs($padded) / $step)), $::env(HUB_CLOCK_PADS_MAX) - 1)}]
  for {set index 0} {$index < $more} {incr index} {
    lappend pads [::hub_tuning_pad [llength $pads]]
  }
  set offset [::hub_flop_error]
  while {[llength $pads] < $::env(HUB_CLOCK_PADS_MAX)} {
    if {($offset > 0) == [dict get $::hub_tuning late]} {
      lappend pads [::hub_tuning_pad [llength $pads]]
      set padded [::hub_flop_error]
      if {abs($padded) >= abs($offset)} {
        ::hub_unpad [lindex $pads end]
        set pads [lrange $pads 0 end-1]
        break
      }
    } elseif {[llength $pads] > 1} {
      ::hub_unpad [lindex $pads end]
      set padded [::hub_flop_error]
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
# Of the flops' tree's pads the first drives the next one; of the trunk's the
# newest drives the one before it.
if {[dict get $::hub_tuning late]} {
  set single [expr {[llength $pads] > 1 ? [lindex $pads end] : ""}]
  set after_add [list apply {{had extra} {expr {$had ? $extra : ""}}} [llength $pads]]
} else {
  set single [expr {[llength $pads] > 1 ? [lindex $pads 0] : ""}]
  set after_add [list apply {{first extra} {return $first}} [lindex $pads 0]]
}
lassign [::hub_trim $single ::hub_flop_error [list ::hub_tuning_pad [llength $pads]] $after_add] extra trim
if {$extra ne ""} {
  lappend pads $extra
}
utl::info FLW 974 [format "%d pad buffers on the %s%s, flops %.1f ps from the partition sinks' mean, %.1f ps from the target %.1f ps after it" \
  [llength $pads] [expr {[dict get $::hub_tuning late] ? "trunk" : "flops' tree"}] \
  [expr {$trim eq "" ? "" : ", trimmed with $trim"}] [expr {[::hub_offset] * 1e12}] \
  [expr {[::hub_flop_error] * 1e12}] [expr {$::env(HUB_CLOCK_FLOP_SHIFT_PS)}]]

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
