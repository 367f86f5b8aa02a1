source [file join [file dirname [info script]] .. route_setup.tcl]

# TRACKS THROUGH MIRRORED PARTITION PINS
# A mirrored bank can keep only its M5 pins on the top's tracks, and its M3
# pins lie 6 nm beside them, where the router finds no access point. Each
# such pin gets one track of its own through its centre.
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] eq "R0"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($centre - $origin) % $step != 0} {
          $grid addGridPatternX $centre 1 $step
          incr added
        }
      }
    }
  }
}
utl::info FLW 986 "$added tracks added through mirrored partition pins"
