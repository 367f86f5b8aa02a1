# ROUTING CAPACITY
# Part of each layer is kept back from global routing for the detailed router.
foreach {layer reserve} $::env(GLOBAL_ROUTE_RESERVE) {
  set_global_routing_layer_adjustment $layer $reserve
}

# SLVT FOR SETUP REPAIR
# The flow bars DONT_USE_CELLS again after this hook, so the SLVT pattern
# leaves that list here, and only SLVT logic cells are freed.
if {[info exists ::env(SETUP_REPAIR_CELLS)]} {
  set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) $::env(SETUP_REPAIR_CELLS)]
  foreach cell [get_lib_cells $::env(SETUP_REPAIR_CELLS)] {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAPCELL)} [get_name $cell]]} {
      set_dont_use $cell
    }
  }
}
