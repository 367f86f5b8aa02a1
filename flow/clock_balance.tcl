# CLOCK ARRIVALS
# Midway between the early and the late arrival of clk at the slow corner, as
# the port budgets count it.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
proc ::slow_latency {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [dict get $found clk slow]
}
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# LEAF BALANCE
# The tree builder balances the clock gates' inputs among themselves and apart
# from the register tree, so the bank's sinks arrived 273 to 348 ps at SS, the
# ungated registers early and most gated subtrees late (runs/closure.rst).
# Every group of sinks, behind a clock gate or on an ungated leaf buffer (an
# SRAM's own buffer among them), gets a chain of small buffers at that cell's
# clock input, so that its mean comes within CLOCK_BALANCE_PS of the latest
# group's. The chains are sized from an assumed step, and twice more from
# their measured delay.
set block [ord::get_db_block]
proc ::group_of {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {1} {
    set driver [::net_driver $net]
    if {$driver eq ""} {
      return $leaf
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master] || [string match clkbal_* [$inst getName]]} {
      return $leaf
    }
    if {$leaf eq ""} {
      set leaf $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc ::clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}
proc ::pin_latency {iterm} {
  return [::slow_latency [get_pins [$iterm getName]]]
}
proc ::chain_length {inst} {
  set length 0
  set net [[::clock_input $inst] getNet]
  while {[set driver [::net_driver $net]] ne "" && [string match clkbal_* [[$driver getInst] getName]]} {
    incr length
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $length
}
proc ::set_chain {inst length} {
  # The chain hangs between the cell's clock input and the net that fed it.
  set input [::clock_input $inst]
  set net [$input getNet]
  while {[set driver [::net_driver $net]] ne "" && [string match clkbal_* [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $input connect $net
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $length} {incr index} {
    regsub -all {[^A-Za-z0-9_]} [$inst getName]_$index _ name
    set buffer [odb::dbInst_create $block $master clkbal_$name]
    set buffered [odb::dbNet_create $block clkbal_net_$name]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    $input connect $buffered
    set net $buffered
  }
}
# WIRE ESTIMATE OF THE BALANCE
# The tree is estimated on M5. On run 6's bank, routing left the subtree under
# the CTS delay buffers 10.3 ps earlier (median) than the main subtree, and
# the platform's clock estimate (51 ohm/um) read that difference (11.5 ps) on
# the built tree where M5 did not (runs/closure_7.rst). With
# CLOCK_BALANCE_WIRE_RC=platform the groups are measured on the platform's
# clock estimate, and the tree stage goes on with M5 afterwards. Unset, the
# balance measures on M5. Tried on copies of run 6's placed partitions to
# global route, both trees spread wider and the subtrees stayed apart, so it
# is off.
set balance_platform_rc [expr {[info exists ::env(CLOCK_BALANCE_WIRE_RC)] && $::env(CLOCK_BALANCE_WIRE_RC) eq "platform"}]
if {[info exists ::env(CLOCK_BALANCE_WIRE_RC)] && $::env(CLOCK_BALANCE_WIRE_RC) ni {"" platform}} {
  utl::error FLW 945 "CLOCK_BALANCE_WIRE_RC is $::env(CLOCK_BALANCE_WIRE_RC), neither empty nor platform"
}
if {$balance_platform_rc} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  utl::info FLW 946 "the balance measures on the platform's clock wire estimate"
}
set group_times {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[set time [::slow_latency $pin]] eq ""} {
    continue
  }
  set group [::group_of $iterm]
  if {$group ne ""} {
    dict lappend group_times [$group getName] $time
  }
}
set offsets {}
set starts {}
dict for {name times} $group_times {
  dict set offsets $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set starts $name [::pin_latency [::clock_input [$block findInst $name]]]
}
set target [tcl::mathfunc::max {*}[dict values $offsets]]
dict for {name mean} $offsets {
  dict set offsets $name [expr {$mean - $target}]
}
set tolerance [expr {$::env(CLOCK_BALANCE_PS) * 1e-12}]
set step [expr {$::env(CLOCK_BALANCE_STEP_PS) * 1e-12}]
foreach pass {1 2 3} {
  set changed 0
  set buffers 0
  set delays {}
  set current {}
  dict for {name offset} $offsets {
    set inst [$block findInst $name]
    set length [::chain_length $inst]
    set shift [expr {[::pin_latency [::clock_input $inst]] - [dict get $starts $name]}]
    dict set current $name [list $length [expr {$offset + $shift}]]
    if {$length} {
      lappend delays [expr {$shift / $length}]
    }
  }
  if {[llength $delays]} {
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  dict for {name entry} $current {
    lassign $entry length offset
    if {abs($offset) > $tolerance} {
      set wanted [expr {max(0, $length + round(-$offset / $step))}]
      if {$wanted != $length} {
        ::set_chain [$block findInst $name] $wanted
        set length $wanted
        incr changed
      }
    }
    incr buffers $length
  }
  estimate_parasitics -placement
  utl::info FLW 944 [format "pass %d: %d of %d sink groups changed, %d buffers, step %.1f ps, latest group mean %.1f ps" \
    $pass $changed [dict size $group_times] $buffers [expr {$step * 1e12}] [expr {$target * 1e12}]]
}
detailed_placement
if {$balance_platform_rc} {
  # Back on M5, the SRAMs' level is set against the latest group's mean as M5
  # reads it, as without the option.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set means {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[set time [::slow_latency $pin]] eq "" || [set group [::group_of $iterm]] eq ""} {
      continue
    }
    dict lappend means [$group getName] $time
  }
  set target [tcl::mathfunc::max {*}[lmap times [dict values $means] {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]]
  utl::info FLW 947 [format "back on M5: latest group mean %.1f ps" [expr {$target * 1e12}]]
}
estimate_parasitics -placement
