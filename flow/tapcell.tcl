# Taps and end caps

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Tap the short rows beside macros, which tapcell leaves bare.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    dict lappend tap_rows [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if { [dict exists $tap_rows [$box yMin]] } {
    foreach tap_x [dict get $tap_rows [$box yMin]] {
      if { $tap_x >= [$box xMin] && $tap_x < [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { $tapped } {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 - $tap_width / 2) / $site_width * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$bare_rows"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr bare_rows
}
utl::info FLW 910 "Added taps to $bare_rows short rows."
