# PASSES
# The repair pass starts from the routed database (5_2_route_pre_eco.odb).
# With ECO_CLOCK_SPREAD_PS set, make runs a clock pass after it, which starts
# from the repair pass's result (ECO_INPUT, 5_2_route_eco_repair.odb) and
# names its files by ECO_STEM. Each writes
# 5_2_route.odb: its own result when taken, or else its input unchanged, so
# that a clock pass that is not taken loses nothing of the repair pass.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route_pre_eco.odb"}]
set eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_2_route_eco"}]
load_design $eco_input 5_1_grt.sdc
proc ::eco_keep_input {} {
  if {$::eco_input ne "5_2_route.odb"} {
    file copy -force $::env(RESULTS_DIR)/$::eco_input $::env(RESULTS_DIR)/5_2_route.odb
  }
}
set_thread_count $::env(NUM_CORES)
# The flow's stages each set the cells to avoid; a session of its own must too.
# Without it, the top's first ECO on a copy of the release run buffered a
# 72-load net with an RVT cell, which the top reads only for port drivers.
set_dont_use $::env(DONT_USE_CELLS)
set start_time [clock seconds]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ROUTED INPUT
# The ECO needs a routing without violations. On a copy of the release run's
# fetch-and-commit, left with 60 violations by its 20 passes, the ECO's route
# started at 3,813 violations and stood at 434 after 16 more passes. With
# violations left by routing, the database goes on as routed and sign-off
# reports them.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "ECO: no routing report $drc_report"
}
set stream [open $drc_report]
set route_violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$route_violations > 0} {
  ::eco_keep_input
  utl::warn FLW 968 "ECO: routing left $route_violations violations ($drc_report), so no ECO is made and 5_2_route.odb stays as its input $eco_input"
  exit
}

# EXTRACTED PARASITICS
# Both corners read the one extraction, as the finishing stage does.
# Extraction encodes every wire again, and the detailed router then took the
# whole block for unrouted (888,593 violations in its first pass, then a
# crash). Each wire is copied before extraction and put back after it.
define_process_corner -ext_model_index 0 X
proc ::eco_extract {block spef} {
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend kept $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {net copy} $kept {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
proc ::eco_figures {} {
  return [dict create \
    setup_wns [expr {[sta::worst_slack_scene slow max] * 1e12}] \
    setup_tns [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}] \
    hold_wns [expr {[sta::worst_slack_scene fast min] * 1e12}] \
    hold_slow [expr {[sta::worst_slack_scene slow min] * 1e12}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    slew_slack [sta::max_slew_check_slack]]
}
::eco_extract $block $::env(RESULTS_DIR)/${eco_stem}_input.spef
set before [::eco_figures]

proc ::net_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK SINK ARRIVALS
# Midway at SS on the extracted wires, before the ECO and after it, so that
# what the ECO does to the tree stands in its log.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
proc ::eco_sink_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock_pins] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found clk slow]} {
      dict set times [get_full_name $pin] [dict get $found clk slow]
    }
  }
  return $times
}
set sinks_before [::eco_sink_arrivals]
utl::info FLW 960 [format "ECO input: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow); %d slew and %d capacitance pins over the limit" \
  {*}[dict values $before]]

# NETLIST BEFORE REPAIR
proc ::eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc ::eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set cells_before [::eco_cells $block]
set pins_before [::eco_net_pins $block]

# CLEARANCE OF CLOCK WIRES
# Blockages one spacing wide are put one spacing beside each straight run of
# a net's wires on M4 and above, so that a new wire keeps the double spacing
# of the clock nets' rule while that rule is off. Each run is cut back at its
# ends and around the net's own crossings and vias, which the blockages must
# not touch. They are returned for removal after the route.
proc ::eco_clearance {net} {
  set block [ord::get_db_block]
  set lowest [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set runs {}
  set vias {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend runs [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$last ne ""} {
        lappend vias $last
      }
      set layer [$decoder getLayer]
    }
  }
  set blockages {}
  foreach run $runs {
    lassign $run layer x1 y1 x2 y2
    if {[$layer getRoutingLevel] < $lowest} {
      continue
    }
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set pitch [$layer getPitch]
    set across [expr {$y1 == $y2 ? "y" : "x"}]
    if {$across eq "y"} {
      lassign [lsort -integer [list $x1 $x2]] low high
      set centre $y1
    } else {
      lassign [lsort -integer [list $y1 $y2]] low high
      set centre $x1
    }
    # Free stretches along the run
    set cuts [list [list [expr {$low - 2 * $pitch}] [expr {$low + 2 * $pitch}]] \
      [list [expr {$high - 2 * $pitch}] [expr {$high + 2 * $pitch}]]]
    foreach point $vias {
      lassign $point x y
      if {$across eq "y" && abs($y - $centre) <= 3 * $pitch} {
        lappend cuts [list [expr {$x - 2 * $pitch}] [expr {$x + 2 * $pitch}]]
      } elseif {$across eq "x" && abs($x - $centre) <= 3 * $pitch} {
        lappend cuts [list [expr {$y - 2 * $pitch}] [expr {$y + 2 * $pitch}]]
      }
    }
    foreach other $runs {
      lassign $other other_layer ox1 oy1 ox2 oy2
      if {$other_layer ne $layer || $other eq $run} {
        continue
      }
      if {$across eq "y" && $ox1 == $ox2 && [tcl::mathfunc::min $oy1 $oy2] <= $centre + 3 * $pitch
          && [tcl::mathfunc::max $oy1 $oy2] >= $centre - 3 * $pitch} {
        lappend cuts [list [expr {$ox1 - 2 * $pitch}] [expr {$ox1 + 2 * $pitch}]]
      } elseif {$across eq "x" && $oy1 == $oy2 && [tcl::mathfunc::min $ox1 $ox2] <= $centre + 3 * $pitch
          && [tcl::mathfunc::max $ox1 $ox2] >= $centre - 3 * $pitch} {
        lappend cuts [list [expr {$oy1 - 2 * $pitch}] [expr {$oy1 + 2 * $pitch}]]
      }
    }
    set stretches [list [list $low $high]]
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      set kept {}
      foreach stretch $stretches {
        lassign $stretch from to
        if {$cut_high <= $from || $cut_low >= $to} {
          lappend kept $stretch
          continue
        }
        if {$cut_low > $from} {
          lappend kept [list $from $cut_low]
        }
        if {$cut_high < $to} {
          lappend kept [list $cut_high $to]
        }
      }
      set stretches $kept
    }
    # Blockages on both sides
    set near [expr {$width / 2 + $spacing}]
    set far [expr {$width / 2 + 2 * $spacing}]
    foreach stretch $stretches {
      lassign $stretch from to
      if {$to - $from < $pitch} {
        continue
      }
      foreach side {1 -1} {
        set inner [expr {$centre + $side * $near}]
        set outer [expr {$centre + $side * $far}]
        lassign [lsort -integer [list $inner $outer]] side_low side_high
        if {$across eq "y"} {
          set blockage [odb::dbObstruction_create $block $layer $from $side_low $to $side_high]
        } else {
          set blockage [odb::dbObstruction_create $block $layer $side_low $from $side_high $to]
        }
        $blockage setMinSpacing 0
        $blockage setExceptPGNetsObstruction
        lappend blockages $blockage
      }
    }
  }
  return $blockages
}

# LEGALIZATION AND ROUTING OF A PASS
# The cells and net pins before the pass are given; the changes since are
# legalized and their nets routed again. stem names the pass's reports.
proc ::eco_route_changes {cells_before pins_before stem} {
  set block [ord::get_db_block]
  # CHANGES
  # Pin swaps change nets without changing a cell.
  set cells_after [::eco_cells $block]
  set added {}
  set resized {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added $name
    } elseif {[lindex $cell 0] ne [lindex [dict get $cells_before $name] 0]} {
      lappend resized $name
    }
  }
  set removed {}
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend removed $name
    }
  }
  set pins_after [::eco_net_pins $block]
  set changed_nets {}
  dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      lappend changed_nets $name
    }
  }
  if {![llength [concat $added $resized $removed $changed_nets]]} {
    return [dict create changes 0 added 0 resized 0 reroute 0 violations 0 antenna 0]
  }

  # LEGALIZATION
  # Every cell that the repair left alone is locked, so that only new and
  # resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF CHANGED NETS
  # A net is routed again when its pins changed or one of its cells is new,
  # moved or changed size.
  set cells_after [::eco_cells $block]
  set placed {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      dict set placed $name 1
    }
  }
  set reroute {}
  foreach name $changed_nets {
    dict set reroute $name 1
  }
  dict for {name names} $pins_after {
    foreach pin $names {
      if {[dict exists $placed [string range $pin 0 [string last / $pin]-1]]} {
        dict set reroute $name 1
        break
      }
    }
  }
  proc ::eco_unroute {block name} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name [dict keys $reroute] {
    ::eco_unroute $block $name
  }
  utl::info FLW 962 "ECO $stem: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [dict size $placed] placed again; [dict size $reroute] nets to route again"

  # ROUTING
  global_route -end_incremental -allow_congestion
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt

  # The clock nets' double-spacing rules are taken off for the route and put
  # back after it. Read back from the database, the clock wires broke those
  # rules against the rails in 881 places on a block routed clean, and the
  # router spent its passes ripping up the tree.
  set clock_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend clock_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  set blockages {}
  if {![info exists ::env(ECO_CLOCK_CLEARANCE)] || $::env(ECO_CLOCK_CLEARANCE)} {
    foreach {net rule} $clock_rules {
      if {[$net getWire] ne "NULL"} {
        lappend blockages {*}[::eco_clearance $net]
      }
    }
  }
  utl::info FLW 990 "ECO $stem: [llength $blockages] blockages keep new wires off [expr {[llength $clock_rules] / 2}] nets of the clock rule"

  # The router can stop on a pin without an access point (DRT-1231) of a net
  # that kept its wires. That net loses its wires too, and the route runs again.
  set attempts 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [[$iterm getNet] getName]
      }
    }
    incr attempts
    if {![llength $blocked] || $attempts > 3} {
      error "ECO routing failed: $message"
    }
    utl::warn FLW 963 "ECO: pins without access on [llength $blocked] nets ([join $blocked {, }]), their wires are routed again"
    foreach name $blocked {
      ::eco_unroute $block $name
      dict set reroute $name 1
    }
  }
  set violations [drt::detailed_route_num_drvs]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
  }
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  return [dict create changes [llength [concat $added $resized $removed $changed_nets]] \
    added [llength $added] resized [llength $resized] reroute [dict size $reroute] \
    violations $violations antenna $antenna_nets]
}

# The clock pass (CLOCK LEAVES below) routes its changes before repair, so
# that repair and hold judge the new clock arrivals on extracted wires.
set clock_leaves [expr {[info exists ::env(ECO_CLOCK_SPREAD_PS)] && $::env(ECO_CLOCK_SPREAD_PS) ne ""}]
set trunk_trim [expr {[info exists ::env(ECO_TRUNK_TRIM)] && $::env(ECO_TRUNK_TRIM)}]

# TRUNK TRIM
# The top's trunk is balanced on estimated wires, and routing moved the
# partition clock pins apart: in the make signoff run of 594b876 the outer
# banks' pins came 11 to 15 ps later than the tree stage had them, and
# fetch-and-commit's 2 ps earlier. On the extracted wires each partition's
# latest sink (its clock pin's arrival plus the latest tree path that its
# view holds, midway at SS) is brought up to the latest partition's by a
# slower size of one buffer of its trunk chain at a time, its pads or its
# last trunk buffer, while that brings it nearer without adding slew
# violations.
if {$trunk_trim} {
  source $::env(HUB_CLOCK_VIEWS_TCL)
  set trim_masters {}
  foreach size {24 16f 12 10 8 6f 5 4f 4 3 2} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    if {$master ne "NULL"} {
      lappend trim_masters $master
    }
  }
  proc ::eco_partition_late {pin} {
    set master [[[$pin instance] cell] name]
    lassign [::hub_view_tree_latency $master] latency early late first_launch
    return [expr {[::hub_slow_arrival $pin] + $late}]
  }
  set trim_pins [::hub_partition_clock_pins]
  set lates {}
  foreach pin $trim_pins {
    lappend lates [::eco_partition_late $pin]
  }
  set target [tcl::mathfunc::max {*}$lates]
  set slew_before [sta::max_slew_violation_count]
  set swaps {}
  foreach pin $trim_pins {
    set inst_name [get_name [$pin instance]]
    set chain {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_trunk_${inst_name}_* [$inst getName]]} {
        lappend chain $inst
      }
    }
    set trim_before [::eco_partition_late $pin]
    for {set round 0} {$round < 4} {incr round} {
      set error [expr {$target - [::eco_partition_late $pin]}]
      if {$error < 1e-12} {
        break
      }
      set best [list $error "" ""]
      foreach inst $chain {
        set original [$inst getMaster]
        set index [lsearch -exact $trim_masters $original]
        if {$index < 0} {
          continue
        }
        foreach master [lrange $trim_masters [expr {$index + 1}] end] {
          $inst swapMaster $master
          set left [expr {$target - [::eco_partition_late $pin]}]
          if {abs($left) < abs([lindex $best 0]) && $left > -1e-12
              && [sta::max_slew_violation_count] <= $slew_before} {
            set best [list $left $inst $master]
          }
        }
        $inst swapMaster $original
      }
      lassign $best left inst master
      if {$inst eq ""} {
        break
      }
      lappend swaps $inst [$inst getMaster] $master
      $inst swapMaster $master
    }
    utl::info FLW 987 [format "ECO trunk trim: %s latest sink %.1f ps, now %.1f ps against %.1f ps" \
      $inst_name [expr {$trim_before * 1e12}] [expr {[::eco_partition_late $pin] * 1e12}] [expr {$target * 1e12}]]
  }
  # The sizes are found first and set again once incremental routing watches.
  for {set index [expr {[llength $swaps] - 3}]} {$index >= 0} {incr index -3} {
    [lindex $swaps $index] swapMaster [lindex $swaps [expr {$index + 1}]]
  }
  if {[llength $swaps]} {
    global_route -start_incremental -allow_congestion
    foreach {inst original master} $swaps {
      $inst swapMaster $master
    }
    set trim_pass [::eco_route_changes $cells_before $pins_before ${eco_stem}_trunk]
    if {[dict get $trim_pass violations] > 0} {
      ::eco_keep_input
      utl::warn FLW 988 "ECO not taken: the trunk trim's routing left [dict get $trim_pass violations] violations. 5_2_route.odb stays as its input $eco_input"
      exit
    }
    ::eco_extract [ord::get_db_block] $::env(RESULTS_DIR)/${eco_stem}_trunk.spef
    foreach pin $trim_pins {
      utl::info FLW 989 [format "ECO trunk trim, extracted: %s latest sink %.1f ps" \
        [get_name [$pin instance]] [expr {[::eco_partition_late $pin] * 1e12}]]
    }
    set cells_before [::eco_cells $block]
    set pins_before [::eco_net_pins $block]
  }
}
if {$clock_leaves} {
  global_route -start_incremental -allow_congestion
}

# CLOCK SINKS FAR FROM THEIR LEAF
# The tree builder can hang an outlying register on a leaf buffer far away:
# in fetch-and-commit of the make signoff run of 18d49ec one leaf drove two
# flops 43 and 66 um from it, and sign-off read 64.2 ps of slew at the first
# (60 allowed at TT). A register clock pin further than ECO_CLOCK_SINK_UM from
# its leaf driver moves to the nearest leaf net of the same tree, behind the
# same clock gate or port and through the same number of inverters; timing
# repair below then sees its new arrival. Any leaf behind the port was not
# enough: in the bank of the make signoff run of 0fcc325 the ECO moved
# u_pipeline.pointer[1] from a register leaf to a leaf of the tree that feeds
# the clock gates' balance chains, 87 ps before the registers' mean, against
# 55.6 ps allowed.
proc ::eco_clock_root {iterm} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inverters
    } elseif {![string match BUF* $master]} {
      return [list [$inst getName] [expr {$inverters % 2}]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port:[$bterm getName] [expr {$inverters % 2}]]
      }
      return ""
    }
    set iterm $driver
  }
  return ""
}
set sink_limit [expr {[info exists ::env(ECO_CLOCK_SINK_UM)] ? $::env(ECO_CLOCK_SINK_UM) : 30.0}]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [::eco_clock_root $iterm]
      if {$root ne ""} {
        lassign [$iterm getAvgXY] found x y
        # The leaf's tree (clk_regs, clk or a gate's net) is the part of its
        # name after the index: leaves of one tree stand at one depth.
        regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree
        lappend leaves [list $net [list {*}$root $tree] $x $y]
      }
    }
  }
}
set clock_moves 0
foreach leaf $leaves {
  lassign $leaf net root x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
    if {$distance <= $sink_limit} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach other $leaves {
      lassign $other other_net other_root other_x other_y
      if {$other_net eq $net || $other_root ne $root} {
        continue
      }
      set other_distance [expr {(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / double($dbu)}]
      if {$other_distance < $best_distance} {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 969 [format "ECO: %s is %.1f um from its leaf driver and no leaf behind %s is nearer" \
        [$iterm getName] $distance [lindex $root 0]]
      continue
    }
    utl::info FLW 970 [format "ECO: %s moves from %s (%.1f um) to %s (%.1f um)" \
      [$iterm getName] [$net getName] $distance [$best getName] $best_distance]
    $iterm disconnect
    $iterm connect $best
    incr clock_moves
  }
}

proc ::eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# Weaker sizes of a master's own kind, strongest first, for the clock pass.
proc ::eco_weaker {master} {
  if {![regexp {^(.*x)([0-9]+(?:p[0-9]+)?)(f?)(_ASAP7_\w+)$} [$master getName] -> base drive fast suffix]} {
    return {}
  }
  set current [string map {p .} $drive]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $base](\[0-9\]+(?:p\[0-9\]+)?)f?$suffix\$" [$other getName] -> other_drive]} {
        continue
      }
      set value [string map {p .} $other_drive]
      if {$value < $current && ![::eco_dont_use [$other getName]]
          && [$other getWidth] <= [$master getWidth]} {
        lappend found [list $value $other]
      }
    }
  }
  set masters {}
  foreach pair [lsort -real -decreasing -index 0 $found] {
    lappend masters [lindex $pair 1]
  }
  return $masters
}
# CLOCK SUBTREES ON EXTRACTED WIRES
# Below a partition's clock pin the tree builder leaves two subtrees: the
# main one (clkbuf_0_clk) and one behind its delay buffers (delaybuf_*). No
# estimate that the tree stage has reads the offset that routing puts between
# them: in run 6 (release 1.1) the delay-buffer subtree's sinks came 10.3 ps
# (bank) and 6.2 ps (fetch-and-commit) earlier on the median once routed,
# against 6.6 and 2.9 ps at the tree stage (runs/closure_7.rst). With
# ECO_CLOCK_SUBTREES=1 each subtree is measured here on the extracted wires
# (midway at SS), and every subtree whose earliest sink comes before the
# other subtrees' latest earliest sink is slowed as a whole: one buffer of the
# single-fanout chain at its root at a time takes a weaker size of its own
# kind (no wider, so it needs no room), the swap that brings the subtree's
# earliest sink nearest that target, while its latest sink stays within
# ECO_CLOCK_OVER_PS of the partition's latest and no pin goes over the slew
# limit. Only the chain's nets are routed again, before repair, which then
# judges setup and hold on the new arrivals.
set clock_subtrees [expr {[info exists ::env(ECO_CLOCK_SUBTREES)] && $::env(ECO_CLOCK_SUBTREES) ne ""
  && $::env(ECO_CLOCK_SUBTREES)}]
if {$clock_subtrees && $clock_leaves} {
  error "ECO: the clock subtrees (ECO_CLOCK_SUBTREES) and the clock leaves (ECO_CLOCK_SPREAD_PS) are not run in one pass"
}
set subtree_report {}
if {$clock_subtrees} {
  proc ::eco_pin_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      return ""
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk slow]} {
      return ""
    }
    return [dict get $found clk slow]
  }
  proc ::eco_is_clock_cell {master} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]
  }
  # Every register and SRAM clock pin below a subtree's entry buffer, through
  # buffers, inverters and clock gates.
  proc ::eco_subtree_sinks {entry} {
    set sinks {}
    set nets {}
    foreach iterm [$entry getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[::eco_is_clock_cell $master]} {
          if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend sinks $iterm
        }
      }
    }
    return $sinks
  }
  # The single-fanout buffers from the entry down: a swap there moves the
  # whole subtree alike.
  proc ::eco_subtree_chain {entry} {
    set chain [list $entry]
    set inst $entry
    for {set depth 0} {$depth < 64} {incr depth} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
    }
    return $chain
  }
  proc ::eco_subtree_times {sinks} {
    set times {}
    foreach iterm $sinks {
      set time [::eco_pin_arrival $iterm]
      if {$time ne ""} {
        lappend times [list $time $iterm]
      }
    }
    return [lsort -real -index 0 $times]
  }
  proc ::eco_subtree_line {name times} {
    set count [llength $times]
    return [format "%s: %d sinks, %.1f / %.1f / %.1f ps (earliest / median / latest)" $name $count \
      [expr {[lindex $times 0 0] * 1e12}] [expr {[lindex $times [expr {$count / 2}] 0] * 1e12}] \
      [expr {[lindex $times end 0] * 1e12}]]
  }
  set clock_port [expr {[info exists ::env(ECO_CLOCK_PORT)] ? $::env(ECO_CLOCK_PORT) : "clk"}]
  set port_net [$block findNet $clock_port]
  if {$port_net eq "NULL"} {
    error "ECO clock subtrees: no net $clock_port"
  }
  set subtrees {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set entry [$iterm getInst]
    set sinks [::eco_subtree_sinks $entry]
    if {![llength $sinks]} {
      continue
    }
    dict set subtrees [$entry getName] [dict create chain [::eco_subtree_chain $entry] sinks $sinks \
      times [::eco_subtree_times $sinks]]
  }
  if {[dict size $subtrees] < 2} {
    error "ECO clock subtrees: [dict size $subtrees] subtree below $clock_port, no pair to balance"
  }
  set over [expr {([info exists ::env(ECO_CLOCK_OVER_PS)] ? $::env(ECO_CLOCK_OVER_PS) : 2.0) * 1e-12}]
  set target 0.0
  set latest 0.0
  set subtree_earliest 1.0
  dict for {name subtree} $subtrees {
    set times [dict get $subtree times]
    set target [expr {max($target, [lindex $times 0 0])}]
    set latest [expr {max($latest, [lindex $times end 0])}]
    set subtree_earliest [expr {min($subtree_earliest, [lindex $times 0 0])}]
    lappend subtree_report [::eco_subtree_line "before $name" $times]
    utl::info FLW 993 "ECO clock subtrees, [lindex $subtree_report end]; root chain [llength [dict get $subtree chain]] buffers"
  }
  set subtree_range_before [list $subtree_earliest $latest]
  set slew_before [sta::max_slew_violation_count]
  set swaps {}
  dict for {name subtree} $subtrees {
    lassign [lindex [dict get $subtree times] 0] low low_pin
    lassign [lindex [dict get $subtree times] end] high high_pin
    if {$low >= $target - 0.5e-12} {
      continue
    }
    # The chain's last buffer drives the subtree's first fanout, the longest
    # net of the chain. On a copy of run 6's fetch-and-commit the pass took
    # clkbuf_0_clk_regs there from BUFx12 to BUFx8; the repair's route then
    # added 3.4 fF (24%) to its net, and the subtree's sinks came 6 ps later
    # again, past the partition's latest, so that ECO was not taken. Only the
    # buffers ahead of it, on short nets, are sized, unless it is the only one.
    set candidates [dict get $subtree chain]
    if {[llength $candidates] > 1} {
      set candidates [lrange $candidates 0 end-1]
    }
    for {set round 0} {$round < 8} {incr round} {
      set now [::eco_pin_arrival $low_pin]
      set best [list [expr {abs($target - $now)}] "" "" $now]
      foreach inst $candidates {
        set original [$inst getMaster]
        foreach master [::eco_weaker $original] {
          $inst swapMaster $master
          set new_low [::eco_pin_arrival $low_pin]
          set new_high [::eco_pin_arrival $high_pin]
          if {$new_high <= $latest + $over && abs($target - $new_low) < [lindex $best 0] - 0.1e-12
              && [sta::max_slew_violation_count] <= $slew_before} {
            set best [list [expr {abs($target - $new_low)}] $inst $master $new_low]
          }
        }
        $inst swapMaster $original
      }
      lassign $best gap inst master new_low
      if {$inst eq ""} {
        break
      }
      utl::info FLW 994 [format "ECO clock subtrees: %s %s to %s, earliest sink %.1f to %.1f ps against %.1f ps" \
        [$inst getName] [[$inst getMaster] getName] [$master getName] [expr {$now * 1e12}] \
        [expr {$new_low * 1e12}] [expr {$target * 1e12}]]
      lappend swaps $inst [$inst getMaster] $master
      $inst swapMaster $master
    }
  }
  if {[llength $swaps]} {
    # The sizes are found first and set again once incremental routing watches.
    for {set index [expr {[llength $swaps] - 3}]} {$index >= 0} {incr index -3} {
      [lindex $swaps $index] swapMaster [lindex $swaps [expr {$index + 1}]]
    }
    global_route -start_incremental -allow_congestion
    foreach {inst original master} $swaps {
      $inst swapMaster $master
    }
    set subtree_pass [::eco_route_changes $cells_before $pins_before ${eco_stem}_subtrees]
    if {[dict get $subtree_pass violations] > 0} {
      ::eco_keep_input
      utl::warn FLW 995 "ECO not taken: the clock subtrees' routing left [dict get $subtree_pass violations] violations. 5_2_route.odb stays as its input $eco_input"
      exit
    }
    ::eco_extract [ord::get_db_block] $::env(RESULTS_DIR)/${eco_stem}_subtrees.spef
    utl::info FLW 996 [format "ECO after the clock subtrees: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow); %d slew and %d capacitance pins over the limit" \
      {*}[dict values [::eco_figures]]]
    set cells_before [::eco_cells $block]
    set pins_before [::eco_net_pins $block]
  }
  dict for {name subtree} $subtrees {
    lappend subtree_report [::eco_subtree_line "clock pass $name" [::eco_subtree_times [dict get $subtree sinks]]]
    utl::info FLW 997 "ECO clock subtrees, [lindex $subtree_report end]"
  }
}
# CLOCK LEAVES ON EXTRACTED WIRES
# The routed trees spread wider than the tree stage had them: in the make
# signoff run of b498020 fetch-and-commit's sinks arrived over 49.8 ps and
# each bank's over 33.6 ps, against 30 (make flat-timing). With
# ECO_CLOCK_SPREAD_PS set, a leaf buffer whose earliest sink arrives more than
# that before the level's latest sink (midway arrivals at SS, extracted wires)
# gets buffers of CLOCK_BALANCE_CELL in front of it, beside it, as many as
# bring its earliest sink nearest that floor without taking its latest past
# the level's latest, with ECO_CLOCK_STEP_PS taken for the delay of one. The
# tree stage's balance measured 19.6 to 21.0 ps for such a buffer in front of
# a clock gate or a buffer of its chain. The changes are routed and extracted
# before repair, which then sees the new arrivals.
if {[info exists ::env(ECO_CLOCK_SPREAD_PS)] && $::env(ECO_CLOCK_SPREAD_PS) ne ""} {
  if {[info commands ::clock_arrival::at_vertex] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  proc ::eco_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      return ""
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk slow]} {
      return ""
    }
    return [dict get $found clk slow]
  }
  proc ::eco_leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
    return $sinks
  }
  proc ::eco_leaf_times {leaf_nets} {
    set times {}
    foreach net $leaf_nets {
      set arrivals {}
      foreach iterm [::eco_leaf_sinks $net] {
        set time [::eco_arrival $iterm]
        if {$time ne ""} {
          lappend arrivals $time
        }
      }
      if {[llength $arrivals]} {
        dict set times $net [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      }
    }
    return $times
  }
  proc ::eco_leaf_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  proc ::eco_pad_count {leaf} {
    set count 0
    set net [[$leaf findITerm A] getNet]
    while {[set driver [::eco_leaf_driver $net]] ne "" && [string match eco_clkpad_* [$driver getName]]} {
      incr count
      set net [[$driver findITerm A] getNet]
    }
    return $count
  }
  proc ::eco_set_pads {leaf count} {
    set block [ord::get_db_block]
    set input [$leaf findITerm A]
    set net [$input getNet]
    while {[set driver [::eco_leaf_driver $net]] ne "" && [string match eco_clkpad_* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      set output [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
    $input connect $net
    set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
    lassign [$leaf getLocation] x y
    regsub -all {[^A-Za-z0-9_]} [$leaf getName] _ base
    for {set index 0} {$index < $count} {incr index} {
      set pad [odb::dbInst_create $block $master eco_clkpad_${base}_$index]
      set padded [odb::dbNet_create $block eco_clkpad_net_${base}_$index]
      $padded setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $padded
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      $input disconnect
      $input connect $padded
      set net $padded
    }
  }
  # Every clock net that a buffer or inverter drives to a register or SRAM
  # clock pin counts: the tree's leaves, the gated subtrees' last nets and
  # the SRAMs' own leaves. In fetch-and-commit of the make signoff run of
  # b498020 they were 223 nets of 2,408 sinks, spread 0.7 ps within a net at
  # the median and 4.2 ps at most, so the spread lies between the nets.
  set spread [expr {$::env(ECO_CLOCK_SPREAD_PS) * 1e-12}]
  set leaf_nets {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || ![llength [::eco_leaf_sinks $net]]} {
      continue
    }
    set driver [::eco_leaf_driver $net]
    if {$driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      lappend leaf_nets $net
    }
  }
  proc ::eco_leaf_range {times} {
    set latest 0.0
    set earliest 1.0
    dict for {net range} $times {
      set latest [expr {max($latest, [lindex $range 1])}]
      set earliest [expr {min($earliest, [lindex $range 0])}]
    }
    return [list $earliest $latest]
  }
  set times [::eco_leaf_times $leaf_nets]
  lassign [::eco_leaf_range $times] earliest latest
  set leaf_range_before [list $earliest $latest]
  set floor [expr {$latest - $spread}]
  utl::info FLW 976 [format "ECO clock leaves: %d leaves, sinks at %.1f to %.1f ps (SS, midway), floor %.1f ps" \
    [dict size $times] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$floor * 1e12}]]
  # The step is the delay of one buffer in front of a leaf buffer at SS.
  set step [expr {$::env(ECO_CLOCK_STEP_PS) * 1e-12}]
  set over [expr {([info exists ::env(ECO_CLOCK_OVER_PS)] ? $::env(ECO_CLOCK_OVER_PS) : 2.0) * 1e-12}]
  set changed 0
  set total 0
  set pad_leaves {}
  # LEAF DRIVERS SIZED DOWN
  # With ECO_CLOCK_LEAF_MODE=size an early leaf is slowed in place instead:
  # its driver takes the weaker size of its own kind that brings the leaf's
  # earliest sink nearest the floor, without its latest passing the level's
  # latest by more than ECO_CLOCK_OVER_PS and without any of its sinks'
  # clock slew at SS passing ECO_CLOCK_SLEW_PS (by default the worst clock
  # slew of the tree before the pass). A weaker cell is no wider, so it needs
  # no room: the pads found none in fetch-and-commit's full north strip.
  set leaf_mode [expr {[info exists ::env(ECO_CLOCK_LEAF_MODE)] ? $::env(ECO_CLOCK_LEAF_MODE) : "pad"}]
  if {$leaf_mode ni {pad size}} {
    error "ECO: ECO_CLOCK_LEAF_MODE is '$leaf_mode', not pad or size"
  }
  proc ::eco_leaf_slew {net} {
    set worst 0.0
    foreach iterm [::eco_leaf_sinks $net] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    return $worst
  }
  if {$leaf_mode eq "size"} {
    set slew_ceiling 0.0
    foreach net $leaf_nets {
      set slew_ceiling [expr {max($slew_ceiling, [::eco_leaf_slew $net])}]
    }
    if {[info exists ::env(ECO_CLOCK_SLEW_PS)] && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
      set slew_ceiling $::env(ECO_CLOCK_SLEW_PS)
    }
    dict for {net range} $times {
      lassign $range low high
      if {$low >= $floor} {
        continue
      }
      set driver [::eco_leaf_driver $net]
      set original [$driver getMaster]
      set best $original
      set best_gap [expr {$floor - $low}]
      set best_low $low
      foreach weaker [::eco_weaker $original] {
        $driver swapMaster $weaker
        set new [dict get [::eco_leaf_times [list $net]] $net]
        lassign $new new_low new_high
        if {$new_high > $latest + $over || [::eco_leaf_slew $net] > $slew_ceiling} {
          continue
        }
        if {abs($floor - $new_low) < $best_gap} {
          set best $weaker
          set best_gap [expr {abs($floor - $new_low)}]
          set best_low $new_low
        }
      }
      $driver swapMaster $best
      if {$best ne $original} {
        incr changed
        utl::info FLW 981 [format "ECO clock leaves: %s %s to %s, earliest sink %.1f to %.1f ps" \
          [$driver getName] [$original getName] [$best getName] [expr {$low * 1e12}] [expr {$best_low * 1e12}]]
      }
    }
    utl::info FLW 982 [format "ECO clock leaves: %d leaf drivers sized down, clock slew at SS kept under %.1f ps" \
      $changed $slew_ceiling]
  } else {
    dict for {net range} $times {
      lassign $range low high
      if {$low >= $floor} {
        continue
      }
      # As many buffers as take the earliest sink to the floor, fewer where the
      # latest would pass the level's latest by more than ECO_CLOCK_OVER_PS.
      set wanted [expr {int(ceil(($floor - $low) / $step - 0.05))}]
      while {$wanted > 0 && $high + $wanted * $step > $latest + $over} {
        incr wanted -1
      }
      if {$wanted} {
        dict set pad_leaves [::eco_leaf_driver $net] $wanted
      }
    }
    # PADS IN PLACE
    # A pad far from its leaf buffer drives a long wire: in fetch-and-commit's
    # full north strip, legalization put 49 of 110 pads more than 3 um from
    # their leaf and one 21 um, and that leaf's sinks went 40 ps later. The
    # pads are legalized among the locked cells, and a leaf whose pad moved
    # more than ECO_CLOCK_PAD_UM keeps no pad.
    set pad_limit [expr {([info exists ::env(ECO_CLOCK_PAD_UM)] ? $::env(ECO_CLOCK_PAD_UM) : 3.0) * $dbu}]
    set wanted_locations {}
    dict for {leaf count} $pad_leaves {
      ::eco_set_pads $leaf $count
      dict set wanted_locations $leaf [$leaf getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_clkpad_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set moved_away 0
    dict for {leaf count} $pad_leaves {
      lassign [dict get $wanted_locations $leaf] x y
      set far 0
      set net [[$leaf findITerm A] getNet]
      while {[set driver [::eco_leaf_driver $net]] ne "" && [string match eco_clkpad_* [$driver getName]]} {
        lassign [$driver getLocation] pad_x pad_y
        if {abs($pad_x - $x) + abs($pad_y - $y) > $pad_limit} {
          set far 1
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$far} {
        ::eco_set_pads $leaf 0
        dict unset pad_leaves $leaf
        incr moved_away
      } else {
        incr changed
        incr total $count
      }
    }
    utl::info FLW 977 [format "ECO clock leaves: %d leaves get %d buffers, step %.1f ps; %d leaves keep none, their pads would stand more than %.1f um away" \
      $changed $total [expr {$step * 1e12}] $moved_away [expr {$pad_limit / double($dbu)}]]
  }
  set leaf_changes $changed
  if {$changed} {
    set clock_pass [::eco_route_changes $cells_before $pins_before ${eco_stem}_leaves]
    if {[dict get $clock_pass violations] > 0} {
      ::eco_keep_input
      utl::warn FLW 967 "ECO not taken: the clock leaves' routing left [dict get $clock_pass violations] violations. 5_2_route.odb stays as its input $eco_input"
      exit
    }
    ::eco_extract [ord::get_db_block] $::env(RESULTS_DIR)/${eco_stem}_leaves.spef
    utl::info FLW 979 [format "ECO after the clock pass: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow); %d slew and %d capacitance pins over the limit" \
      {*}[dict values [::eco_figures]]]
    set cells_before [::eco_cells $block]
    set pins_before [::eco_net_pins $block]
  }
  lassign [::eco_leaf_range [::eco_leaf_times $leaf_nets]] earliest latest
  utl::info FLW 978 [format "ECO clock leaves: sinks at %.1f to %.1f ps (SS, midway, extracted)" \
    [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
}

# REPAIR
# The resizer keeps the extracted parasitics of every net it leaves alone and
# estimates the nets that it changes from placement. On a routed block
# repair_timing takes its estimates from global routes instead, which hold
# nothing for routed nets, and rebuffering stopped with RSZ-0074. So
# design_is_routed answers 0 while the repairs run.
# SLEW ON EXTRACTED WIRES
# repair_design judges every net on estimated wires, not only the nets it
# changes. On a copy of the release top, with no slew pin over the limit on
# extracted wires, it found 24 on the estimate and rebuffered a 72-load net
# that then read 343 ps against 320 once routed; on fetch-and-commit of the
# make signoff run of 3b6adcb it added 233 cells for 12 slew pins and left 30,
# with setup at -1.2 ps. So the ECO sizes up the drivers of the nets that miss
# on the extracted wires instead, one drive strength a round, and the wires
# stay as they are.
proc ::eco_slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
proc ::eco_stronger {master} {
  if {![regexp {^(.*x)([0-9]+(?:p[0-9]+)?)(f?)(_ASAP7_\w+)$} [$master getName] -> base drive fast suffix]} {
    return ""
  }
  set current [string map {p .} $drive]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $base](\[0-9\]+(?:p\[0-9\]+)?)f?$suffix\$" [$other getName] -> other_drive]} {
        continue
      }
      set value [string map {p .} $other_drive]
      if {$value > $current && ($best eq "" || $value < $best_drive) && ![::eco_dont_use [$other getName]]} {
        set best $other
        set best_drive $value
      }
    }
  }
  return $best
}
# The drivers are sized to ECO_SLEW_MARGIN_PCT under the library's limit
# (320 ps in every ASAP7 library), since the route can move their wires: with
# the clock wires kept clear, fetch-and-commit's rerouted read data nets came
# out 9.6 ps over a limit that they had met on the old wires.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN_PCT)] ? $::env(ECO_SLEW_MARGIN_PCT) : 5.0}]
set_max_transition [expr {320.0 * (1.0 - $slew_margin / 100.0)}] [current_design]
set slew_resized {}
for {set round 0} {$round < 4} {incr round} {
  set pins [::eco_slew_pins]
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] 1
      }
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set stronger [::eco_stronger [$inst getMaster]]
    if {$stronger eq ""} {
      utl::warn FLW 971 "ECO: [$inst getName] ([[$inst getMaster] getName]) drives a net over the slew limit and has no stronger size"
      continue
    }
    $inst swapMaster $stronger
    lappend slew_resized $name
    incr changed
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 966 "ECO: [llength [lsort -unique $slew_resized]] drivers sized up for slew on extracted wires, [llength [::eco_slew_pins]] slew pins left within $slew_margin% of the limit"
set_max_transition 320.0 [current_design]

# HOLD ON EXTRACTED WIRES
# The flow's hold repair judges estimated wires. On fetch-and-commit of the
# make signoff run of b498020 it found 173 endpoints under its 10 ps margin
# where the extraction had one endpoint under zero (-2.5 ps), added 150 delay
# cells in the full north strip, and three of them drove nets of 504 ps of
# slew once routed. The ECO reads the hold slack of each endpoint on the
# extracted wires instead (estimates only for the nets that setup repair
# changed), and puts one delay cell in front of each endpoint under
# ECO_HOLD_MARGIN_PS, at the endpoint's pin, so that the cell drives only
# that pin; an endpoint still under the margin gets a second one in the next
# round. An endpoint with less than ECO_HOLD_SETUP_ROOM_PS of setup slack at
# the slow corner gets none.
proc ::eco_hold_ends {margin} {
  set ends {}
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene \
        -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}
proc ::eco_setup_slack {pin} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay max -scenes slow -to $pin \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}
proc ::eco_hold_repair {} {
  set margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 5.0}]
  set room [expr {[info exists ::env(ECO_HOLD_SETUP_ROOM_PS)] ? $::env(ECO_HOLD_SETUP_ROOM_PS) : 40.0}]
  set vt [expr {[info exists ::env(PRIMARY_VT_TAG)] ? $::env(PRIMARY_VT_TAG) : "L"}]
  set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_$vt] 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set skipped {}
  for {set round 0} {$round < 3} {incr round} {
    set ends [::eco_hold_ends $margin]
    utl::info FLW 972 [format "ECO hold round %d: %d endpoints under %.1f ps on extracted wires" \
      $round [dict size $ends] $margin]
    set count 0
    dict for {pin slack} $ends {
      if {[lsearch -exact $skipped $pin] >= 0} {
        continue
      }
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        utl::warn FLW 973 [format "ECO: hold endpoint %s (%.1f ps) is not a cell pin, no delay cell" $name $slack]
        lappend skipped $pin
        continue
      }
      set setup [::eco_setup_slack $pin]
      if {$setup < $room} {
        utl::warn FLW 974 [format "ECO: hold endpoint %s (%.1f ps) has %.1f ps of setup slack, under %.1f, no delay cell" \
          $name $slack $setup $room]
        lappend skipped $pin
        continue
      }
      lassign [$iterm getAvgXY] found x y
      incr inserted
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      incr count
    }
    if {!$count} {
      break
    }
  }
  set left [::eco_hold_ends 0.0]
  utl::info FLW 975 [format "ECO: %d delay cells for hold on extracted wires, %d endpoints under 0 ps left" \
    $inserted [dict size $left]]
}

global_route -start_incremental -allow_congestion
est::set_parasitics_src placement
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
if {[info exists ::env(ECO_SETUP_SLACK_MARGIN)] && $::env(ECO_SETUP_SLACK_MARGIN) ne ""} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
}

# Setup repair may take SLVT logic cells, as after the clock tree; hold is
# repaired on the extracted wires with the kit's delay cell (above).
# A level without SETUP_REPAIR_CELLS (the top) repairs with its own cells.
set repair_vt_cells {}
set repair_vt_names [expr {[info exists ::env(SETUP_REPAIR_CELLS)] ? $::env(SETUP_REPAIR_CELLS) : {}}]
foreach cell [get_lib_cells -quiet $repair_vt_names] {
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAPCELL)} [get_name $cell]]} {
    lappend repair_vt_cells $cell
  }
}
if {[llength $repair_vt_cells]} {
  unset_dont_use $repair_vt_cells
}
repair_timing_helper -setup
if {[llength $repair_vt_cells]} {
  set_dont_use $repair_vt_cells
}
::eco_hold_repair
rename design_is_routed {}
rename eco_design_is_routed design_is_routed
set repaired [::eco_figures]
utl::info FLW 965 [format "ECO repair, estimated: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow); %d slew and %d capacitance pins over the limit" \
  {*}[dict values $repaired]]

set passes [list [::eco_route_changes $cells_before $pins_before $eco_stem]]
if {[info exists clock_pass]} {
  lappend passes $clock_pass
}
if {[info exists subtree_pass]} {
  lappend passes $subtree_pass
}
set totals [dict create changes 0 added 0 resized 0 reroute 0 violations 0 antenna 0]
foreach pass $passes {
  dict for {key value} $pass {
    dict incr totals $key $value
  }
}
if {![dict get $totals changes]} {
  ::eco_keep_input
  utl::info FLW 961 [format "ECO: nothing to fix, 5_2_route.odb left as its input (setup WNS %.1f ps, hold WNS %.1f ps, %d slew pins), %d s" \
    [dict get $before setup_wns] [dict get $before hold_wns] [dict get $before slew] [expr {[clock seconds] - $start_time}]]
  exit
}
set violations [dict get [lindex $passes 0] violations]

# RESULT
::eco_extract [ord::get_db_block] $::env(RESULTS_DIR)/${eco_stem}.spef
set after [::eco_figures]

# SLEW AFTER ROUTING
# A net routed again can come out longer than its old wires: in
# fetch-and-commit a delay cell at one load of a scan flop's 65 um net had the
# net routed again round the clock wires' blockages, and its far loads read
# 329 ps. Each net over the limit gets a stronger driver, or else a buffer
# beside a driver that has none, for the loads over the limit, and the changes
# are routed and extracted once more.
set slew_nets {}
foreach pin [::eco_slew_pins] {
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
    dict lappend slew_nets [[$iterm getNet] getName] $pin
  }
}
if {[dict size $slew_nets] && $violations == 0} {
  set cells_before [::eco_cells $block]
  set pins_before [::eco_net_pins $block]
  global_route -start_incremental -allow_congestion
  set dbu [$block getDbUnitsPerMicron]
  set slew_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$::env(PRIMARY_VT_TAG)] 0]
  set slew_count 0
  dict for {name pins} $slew_nets {
    set driver [::net_output [$block findNet $name]]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set stronger [::eco_stronger [$inst getMaster]]
    if {$stronger ne ""} {
      $inst swapMaster $stronger
      continue
    }
    lassign [$driver getAvgXY] found x y
    incr slew_count
    insert_buffer -buffer_cell $slew_buffer -net [get_nets $name] -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_$slew_count -net_name eco_slew_net_$slew_count
  }
  set slew_pass [::eco_route_changes $cells_before $pins_before ${eco_stem}_slew]
  foreach key {changes added resized reroute antenna} {
    dict incr totals $key [dict get $slew_pass $key]
  }
  set violations [expr {$violations + [dict get $slew_pass violations]}]
  ::eco_extract [ord::get_db_block] $::env(RESULTS_DIR)/${eco_stem}.spef
  set after [::eco_figures]
  utl::info FLW 992 [format "ECO: %d nets over the slew limit once routed, %d buffers; %d slew pins left" \
    [dict size $slew_nets] $slew_count [dict get $after slew]]

  # A sharper slew speeds the paths behind it: in fetch-and-commit's trial
  # hold fell from +4.1 to -13.8 ps at FF behind the new buffer. Hold is
  # repaired once more on the new extraction.
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 5.0}]
  if {[dict size [::eco_hold_ends $hold_margin]]} {
    set cells_before [::eco_cells $block]
    set pins_before [::eco_net_pins $block]
    global_route -start_incremental -allow_congestion
    est::set_parasitics_src placement
    rename design_is_routed eco_design_is_routed
    proc design_is_routed {args} {
      return 0
    }
    ::eco_hold_repair
    rename design_is_routed {}
    rename eco_design_is_routed design_is_routed
    set hold_pass [::eco_route_changes $cells_before $pins_before ${eco_stem}_hold]
    if {[dict get $hold_pass changes]} {
      foreach key {changes added resized reroute antenna} {
        dict incr totals $key [dict get $hold_pass $key]
      }
      set violations [expr {$violations + [dict get $hold_pass violations]}]
      ::eco_extract [ord::get_db_block] $::env(RESULTS_DIR)/${eco_stem}.spef
      set after [::eco_figures]
    }
  }
}
set sinks_after [::eco_sink_arrivals]
set shifts {}
set stream [open $::env(REPORTS_DIR)/${eco_stem}_clock_sinks.txt w]
puts $stream "# clock pin, arrival before and after the ECO (ps, SS, midway, extracted)"
dict for {name time} $sinks_before {
  if {[dict exists $sinks_after $name]} {
    set now [dict get $sinks_after $name]
    lappend shifts [expr {($now - $time) * 1e12}]
    puts $stream [format "%s %.1f %.1f" $name [expr {$time * 1e12}] [expr {$now * 1e12}]]
  }
}
close $stream
if {[llength $shifts]} {
  set shifts [lsort -real $shifts]
  set values_before [dict values $sinks_before]
  set values_after [dict values $sinks_after]
  utl::info FLW 991 [format "ECO clock sinks: %d moved %.1f to %.1f ps (median %.1f); spread %.1f ps before, %.1f ps after" \
    [llength $shifts] [lindex $shifts 0] [lindex $shifts end] [lindex $shifts [expr {[llength $shifts] / 2}]] \
    [expr {([tcl::mathfunc::max {*}$values_before] - [tcl::mathfunc::min {*}$values_before]) * 1e12}] \
    [expr {([tcl::mathfunc::max {*}$values_after] - [tcl::mathfunc::min {*}$values_after]) * 1e12}]]
}
# An ECO that leaves the block worse on its extracted wires is not taken: more
# slew pins, a setup or hold miss that grew, or routing violations. On
# fetch-and-commit of the make signoff run of 3b6adcb, repair on estimated
# wires in its full north strip gave 12 to 30 slew pins and setup +15.0 to
# -1.2 ps; with drivers sized instead, hold buffers still left nets at 504 ps
# of slew once routed. The routed database then goes on unchanged.
set worse {}
if {[dict get $after slew] > [dict get $before slew]} {
  lappend worse "slew pins [dict get $before slew] to [dict get $after slew]"
}
if {[dict get $after slew_slack] < 0 && [dict get $after slew_slack] < [dict get $before slew_slack] - 1.0} {
  lappend worse [format "worst slew slack %.1f to %.1f ps" [dict get $before slew_slack] [dict get $after slew_slack]]
}
foreach {key side} {setup_wns "setup (slow)" hold_wns "hold (fast)" hold_slow "hold (slow)"} {
  set was [dict get $before $key]
  set now [dict get $after $key]
  if {$now < 0 && $now < $was} {
    lappend worse [format "%s %.1f to %.1f ps" $side $was $now]
  }
}
if {$violations > 0} {
  lappend worse "$violations routing violations"
}
# A clock pass is taken only for a narrower spread, without its latest sink
# later by more than ECO_CLOCK_OVER_PS and 2 ps.
if {$clock_leaves && $leaf_changes} {
  lassign $leaf_range_before was_early was_late
  lassign [::eco_leaf_range [::eco_leaf_times $leaf_nets]] now_early now_late
  if {$now_late - $now_early > $was_late - $was_early - 1e-12} {
    lappend worse [format "clock sinks spread %.1f to %.1f ps" [expr {($was_late - $was_early) * 1e12}] \
      [expr {($now_late - $now_early) * 1e12}]]
  }
  if {$now_late > $was_late + $over + 2e-12} {
    lappend worse [format "latest clock sink %.1f to %.1f ps" [expr {$was_late * 1e12}] [expr {$now_late * 1e12}]]
  }
}
# The clock subtrees are taken only for a narrower range of the partition's
# sinks, without its latest later by more than ECO_CLOCK_OVER_PS and 2 ps.
# Every subtree's earliest, median and latest sink before, after the clock
# pass and after the whole ECO stand in ${eco_stem}_clock_subtrees.txt.
if {$clock_subtrees} {
  set now_early 1.0
  set now_late 0.0
  dict for {name subtree} $subtrees {
    set times [::eco_subtree_times [dict get $subtree sinks]]
    set now_early [expr {min($now_early, [lindex $times 0 0])}]
    set now_late [expr {max($now_late, [lindex $times end 0])}]
    lappend subtree_report [::eco_subtree_line "after the ECO $name" $times]
    utl::info FLW 998 "ECO clock subtrees, [lindex $subtree_report end]"
  }
  lassign $subtree_range_before was_early was_late
  lappend subtree_report [format "range of the partition's sinks %.1f to %.1f ps before, %.1f to %.1f ps after" \
    [expr {$was_early * 1e12}] [expr {$was_late * 1e12}] [expr {$now_early * 1e12}] [expr {$now_late * 1e12}]]
  set stream [open $::env(REPORTS_DIR)/${eco_stem}_clock_subtrees.txt w]
  puts $stream "# clock subtrees below the partition's clock pin, midway arrivals at SS on extracted wires (flow/eco.tcl)"
  puts $stream [join $subtree_report "\n"]
  close $stream
  if {[llength $swaps]} {
    if {$now_late - $now_early > $was_late - $was_early - 1e-12} {
      lappend worse [format "clock sinks range %.1f to %.1f ps" [expr {($was_late - $was_early) * 1e12}] \
        [expr {($now_late - $now_early) * 1e12}]]
    }
    if {$now_late > $was_late + $over + 2e-12} {
      lappend worse [format "latest clock sink %.1f to %.1f ps" [expr {$was_late * 1e12}] [expr {$now_late * 1e12}]]
    }
  }
}
if {[llength $worse]} {
  # The rejected database and its worst slew pins stay for the record.
  write_db $::env(RESULTS_DIR)/${eco_stem}_rejected.odb
  report_check_types -max_slew -violators -max_count 20
  ::eco_keep_input
  utl::warn FLW 967 "ECO not taken, it made the block worse: [join $worse {; }]. 5_2_route.odb stays as its input $eco_input, the ECO's database is ${eco_stem}_rejected.odb"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
utl::info FLW 964 [format "ECO: setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps (slow); hold WNS %.1f to %.1f ps (fast), %.1f to %.1f ps (slow); slew pins %d to %d; %d cells added, %d resized; %d nets routed again; %d DRC violations, %d antenna nets; %d s" \
  [dict get $before setup_wns] [dict get $after setup_wns] [dict get $before setup_tns] [dict get $after setup_tns] \
  [dict get $before hold_wns] [dict get $after hold_wns] [dict get $before hold_slow] [dict get $after hold_slow] [dict get $before slew] [dict get $after slew] \
  [dict get $totals added] [dict get $totals resized] [dict get $totals reroute] $violations [dict get $totals antenna] \
  [expr {[clock seconds] - $start_time}]]
