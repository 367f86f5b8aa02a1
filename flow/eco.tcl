source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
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
  file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  utl::warn FLW 968 "ECO: routing left $route_violations violations ($drc_report), so no ECO is made and 5_2_route.odb stays as routed"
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
::eco_extract $block $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
set before [::eco_figures]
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
proc ::eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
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
utl::info FLW 966 "ECO: [llength [lsort -unique $slew_resized]] drivers sized up for slew on extracted wires, [llength [::eco_slew_pins]] slew pins left"

global_route -start_incremental -allow_congestion
est::set_parasitics_src placement
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
if {[info exists ::env(ECO_SETUP_SLACK_MARGIN)] && $::env(ECO_SETUP_SLACK_MARGIN) ne ""} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
}

# Setup repair may take SLVT logic cells and hold repair the kit's delay
# cells, as after the clock tree.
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
set delay_cells [get_lib_cells */HB*xp67_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
rename design_is_routed {}
rename eco_design_is_routed design_is_routed
set repaired [::eco_figures]
utl::info FLW 965 [format "ECO repair, estimated: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow); %d slew and %d capacitance pins over the limit" \
  {*}[dict values $repaired]]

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
  file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  utl::info FLW 961 [format "ECO: nothing to fix, 5_2_route.odb left as routed (setup WNS %.1f ps, hold WNS %.1f ps, %d slew pins), %d s" \
    [dict get $before setup_wns] [dict get $before hold_wns] [dict get $before slew] [expr {[clock seconds] - $start_time}]]
  exit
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
utl::info FLW 962 "ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [dict size $placed] placed again; [dict size $reroute] nets to route again"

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
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt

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
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log]
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# RESULT
::eco_extract $block $::env(RESULTS_DIR)/5_2_route_eco.spef
set after [::eco_figures]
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
if {[llength $worse]} {
  file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  utl::warn FLW 967 "ECO not taken, it made the block worse: [join $worse {; }]. 5_2_route.odb stays as routed"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
utl::info FLW 964 [format "ECO: setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps (slow); hold WNS %.1f to %.1f ps (fast), %.1f to %.1f ps (slow); slew pins %d to %d; %d cells added, %d resized; %d nets routed again; %d DRC violations, %d antenna nets; %d s" \
  [dict get $before setup_wns] [dict get $after setup_wns] [dict get $before setup_tns] [dict get $after setup_tns] \
  [dict get $before hold_wns] [dict get $after hold_wns] [dict get $before hold_slow] [dict get $after hold_slow] [dict get $before slew] [dict get $after slew] \
  [llength $added] [llength $resized] [dict size $reroute] $violations $antenna_nets [expr {[clock seconds] - $start_time}]]
