set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1

# ROWS
# Rows that reach into the box are cut back to its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keep_x0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# PLACEMENT AND ROUTING
create_blockage -region $keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keep_x0 $keep_y0 $keep_x1 $keep_y1
}
