set block [ord::get_db_block]

# LEAF NETS OF THE REGISTER TREE
# A leaf net drives register clock pins. Only nets reached from the clock
# root through buffers count, so that no SRAM is clocked behind a clock gate
# or an inverter.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict set register_clock_pins [get_full_name $pin] 1
  }
}
proc ::ungated_leaf_nets {root registers} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[dict exists $registers "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        incr sinks
      }
    }
    if {$sinks && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a leaf buffer of its own beside it, driven from the
# net above the nearest leaf. Its pin load and wire, hung on a shared leaf,
# would make that leaf the latest of the tree.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [::ungated_leaf_nets [$block findNet $root_name] $register_clock_pins] {
    lassign $leaf net driver
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 941 "no leaf net of $root_name for $inst_name/$pin_name"
  }
  set leaf_buffer [$nearest getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "$inst_name/$pin_name on [$buffer getName], beside [$leaf_buffer getName] on [$parent getName]"
  incr index
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE BUILT
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# LEAF BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]

# SRAM CLOCK LEVEL
# An SRAM clock pin carries 25 fF, so even on a buffer of its own it trails
# the registers. Each SRAM buffer moves up the tree a level at a time while
# that brings its pin nearer the ungated registers' mean at the slow corner.
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sram_pins $pin
  }
}
set register_mean $target
foreach pin $sram_pins {
  set buffer [[::net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
  set input [$buffer findITerm A]
  set levels 0
  while {1} {
    set offset [expr {abs([::slow_latency $pin] - $register_mean)}]
    set net [$input getNet]
    set driver [::net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    if {abs([::slow_latency $pin] - $register_mean) >= $offset} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    incr levels
  }
  utl::info FLW 943 [format "%s: %d levels up, %.1f ps against the registers' mean of %.1f ps" \
    [get_full_name $pin] $levels [expr {[::slow_latency $pin] * 1e12}] [expr {$register_mean * 1e12}]]
}
set ::stage_report_name 4_1_cts_built
source [file join [file dirname [info script]] stage_report.tcl]

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, with both loaded. Hold
# repair may use the kit's delay cells, which the platform bars with the other
# fractional drives: HB4xp67 gives about 30 ps at the fast corner for 1.4
# times the area of BUFx2, which gives 11.
# Setup repair may also take SLVT logic cells (SETUP_REPAIR_CELLS). The
# other patterns that the flow bars stay barred.
set repair_vt_cells {}
foreach cell [get_lib_cells $::env(SETUP_REPAIR_CELLS)] {
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAPCELL)} [get_name $cell]]} {
    lappend repair_vt_cells $cell
  }
}
unset_dont_use $repair_vt_cells
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) $::env(SETUP_REPAIR_CELLS)]
repair_timing_helper -setup
set_dont_use $repair_vt_cells
set delay_cells [get_lib_cells */HB*xp67_*]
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
source [file join [file dirname [info script]] stage_report.tcl]
