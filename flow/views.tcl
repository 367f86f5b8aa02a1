source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# LIBRARIES OF ONE CORNER
# The SRAMs have only their typical view, which serves every corner.
set corner $::env(VIEW_CORNER)
set cell_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($cell_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
set design [$block getName]

# PARASITICS
# They are read first, so that the port budgets count from the mean arrival
# of the tree with its wires.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model counts the clock port's driving cell into every arc, so
# the partition's own constraints are read with set_driving_cell left out.
# Once the tree is built, the port budgets count from its mean arrival.
set ::clock_tree_built $::env(VIEW_TREE)
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$::env(VIEW_TREE)} {
  set_propagated_clock [all_clocks]
}

# TIED OUTPUTS
# An output that a tie cell drives, through port buffers or not, gets no arc
# in the timing model, so the top would take it for an unconstrained
# endpoint. Its value goes into the view as the pin's function.
proc ::view_tie_value {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      return 0
    }
    if {[string match TIEHI* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set tied {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    set value [::view_tie_value [$bterm getNet]]
    if {$value ne ""} {
      dict set tied [$bterm getName] $value
    }
  }
}

# VIEWS
# The model holds the partition's own tree from its clock pin on. Before the
# tree is built the clocks stay ideal.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_OUT)
set lib_file $::env(VIEW_OUT)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file
set stream [open $lib_file]
set text [read $stream]
close $stream
dict for {name value} $tied {
  set text [string map [list "pin(\"$name\") \{" "pin(\"$name\") \{\n      function : \"$value\";"] $text]
}
# SLEW LIMIT AT THE INPUTS
# write_timing_model gives the pins no max_transition, so the top's repair
# and sign-off judged no slew at a partition's inputs. In the make signoff run
# of 856089b the top's register nets to every partition (table_limit,
# enable, rst_n) reached the banks' pins at up to 568 ps at SS; the ECO's
# slew round, which sets the limit on the whole design, then counted them and
# was not taken. Each input takes the limit of the cells behind it, the
# strictest default_max_transition of the corner's cell libraries.
set input_limit ""
foreach lib $::env($cell_libs) {
  set stream [open $lib rb]
  set data [read $stream]
  close $stream
  if {[string match *.gz $lib]} {
    set data [zlib gunzip $data]
  }
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $data -> value]} {
    error "views: $lib gives no default_max_transition"
  }
  if {![regexp {time_unit\s*:\s*"1ps"} $data]} {
    error "views: $lib does not count time in ps"
  }
  set input_limit [expr {$input_limit eq "" ? $value : min($input_limit, $value)}]
}
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "views: $lib_file does not count time in ps"
}
set limited [regsub -all {direction : input;} $text "direction : input;\n      max_transition : $input_limit;" text]
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
utl::info FLW 921 "$design: [dict size $tied] tied outputs marked in the $corner view, $limited inputs limited to $input_limit ps of slew"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
utl::info FLW 920 "$design: $corner view written from $::env(VIEW_SOURCE)"
