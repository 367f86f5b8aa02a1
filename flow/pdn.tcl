# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M5 straps across them and M6 straps on
# top. The M6 straps end on the partition edge as its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs block M1 to M4 and bring their supply out on M4 rails. M5 straps
# across each SRAM join those rails to the M6 straps that pass over it. An
# SRAM's current enters its rails at one point, so the strap pitch sets how
# close the nearest strap stands. SRAM_STRAP_PITCH_<master> sets it for one
# kind of SRAM alone, so that dense straps stay over the macro that needs them.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $srams] {
  set variable SRAM_STRAP_PITCH_$master
  set pitch [expr {[info exists ::env($variable)] ? $::env($variable) : 5.4}]
  define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master -halo {2 2 2 2}
  add_pdn_stripe -grid sram_$master -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [expr {$pitch / 2}]
  add_pdn_connect -grid sram_$master -layers {M4 M5}
  add_pdn_connect -grid sram_$master -layers {M5 M6}
}
