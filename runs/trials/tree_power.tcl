# Trial script (closure, fifth pass): vectorless power of a partition at the
# tree stage, to compare clock-gating rules. Run through the flow's "run"
# target so that the platform's variables are set:
#   make -C REPO -f $FLOW_HOME/Makefile DESIGN_CONFIG=REPO/flow/ocu_bank/config.mk \
#     WORK_HOME=BUILD/ocu_bank run RUN_SCRIPT=REPO/runs/trials/tree_power.tcl \
#     TRIAL_DB=.../4_cts.odb
# Typical corner, the func constraints, placement-estimated wires, the
# default activities of OpenSTA (inputs 0.1, clock two transitions a cycle).
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set gates 0
set free 0
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  }
}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  set gatedby 0
  # walk up the clock buffers to the first gate or the root
  set n [sta::sta_to_db_net $net]
  for {set i 0} {$i < 20} {incr i} {
    set drv ""
    foreach it [$n getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} break
    set m [[[$drv getInst] getMaster] getName]
    if {[string match ICG* $m]} { set gatedby 1; break }
    set a [[$drv getInst] findITerm A]
    if {$a eq "NULL"} break
    set n [$a getNet]
  }
  if {$gatedby} { incr gated } else { incr free }
}
puts "TRIAL gates $gates, register clock pins gated $gated, free-running $free"
report_power
