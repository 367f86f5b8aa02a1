# ROWS EAST OF THE TRACKER
# The tracker stands between the park SRAMs, so the rows east of it are closed
# in by the stack on three sides and by the core edge. They are removed with
# their end caps and taps, so that no cell is placed there.
set block [ord::get_db_block]
set tracker ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set tracker $inst
  }
}
set box [$tracker getBBox]
set pocket_x [$box xMax]
set pocket_bottom [expr {[$box yMin] - 2 * [$block getDbUnitsPerMicron] * 2}]
set pocket_top [expr {[$box yMax] + 2 * [$block getDbUnitsPerMicron] * 2}]
set removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] >= $pocket_x && [$row_box yMin] >= $pocket_bottom && [$row_box yMax] <= $pocket_top} {
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] >= [$row_box xMin] && [$inst_box xMax] <= [$row_box xMax] &&
          [$inst_box yMin] == [$row_box yMin]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 950 "$removed rows east of the tracker removed"
