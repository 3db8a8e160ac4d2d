# Spare cells for metal-only changes, placed after global placement in clusters on an even grid. Every input of a
# cluster hangs on the cluster's own tie-low cell, outputs stay open, and dont_touch keeps repair and the tree
# builder off them. The flops are plain ones, so no scan chain takes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters [[odb::dbIntProperty_find $block spare_clusters] getValue]

# Region of the grid: the core, or for the top the south band below the partitions and their halo
lassign [rect_um [$block getCoreArea]] region_x0 region_y0 region_x1 region_y1
if {$floorplan_kind eq "top"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macro_names} continue
    set region_y1 [expr {min($region_y1, double([[$inst getBBox] yMin]) / $dbu - $floorplan_macro_halo)}]
  }
}
set region_width [expr {$region_x1 - $region_x0}]
set region_height [expr {$region_y1 - $region_y0}]
set grid_rows [expr {max(1, int(round(sqrt($clusters * $region_height / $region_width))))}]

# Row segments long enough for a whole cluster; rows are already cut around macros and the keep-out
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set masters [list $tie_master]
foreach name $floorplan_spare_mix { lappend masters [[ord::get_db] findMaster ${name}_ASAP7_75t_R] }
set cluster_width 0
foreach master $masters { incr cluster_width [$master getWidth] }
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 2 * $cluster_width} continue
  if {[$box yMin] < $region_y0 * $dbu || [$box yMax] > $region_y1 * $dbu} continue
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
if {![llength $segments]} { error "spare cells: no row in the region holds a cluster" }

# Grid points row by row, the clusters shared out evenly; each takes the nearest row segment that holds it
set points {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  set count [expr {($clusters * ($grid_row + 1)) / $grid_rows - ($clusters * $grid_row) / $grid_rows}]
  for {set column 0} {$column < $count} {incr column} {
    lappend points [expr {$region_x0 + $region_width * ($column + 0.5) / $count}] \
      [expr {$region_y0 + $region_height * ($grid_row + 0.5) / $grid_rows}]
  }
}
set placed 0
set index 0
foreach {x y} $points {
  set x [expr {int($x * $dbu)}]
  set y [expr {int($y * $dbu)}]
  set best {}
  set best_distance inf
  foreach segment $segments {
    lassign $segment sx0 sy sx1 orient site
    set start [expr {min(max($x - $cluster_width / 2, $sx0), $sx1 - $cluster_width)}]
    set start [expr {$sx0 + (($start - $sx0) / $site) * $site}]
    set distance [expr {abs($start + $cluster_width / 2 - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $start $sy $orient]
    }
  }
  lassign $best cx cy orient

  set tie_net [odb::dbNet_create $block spare_tie_$index]
  set cell 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master spare_${index}_$cell]
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set cx [expr {$cx + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$cell == 0 && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
      if {$cell > 0 && [$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
    }
    set_dont_touch [get_cells [$inst getName]]
    incr cell
  }
  set_dont_touch [get_nets [$tie_net getName]]
  incr placed
  incr index
}
puts [format "Spare cells: %d clusters of %d cells and a tie in %d rows of the grid over %.1f x %.1f um, %.1f um2" \
        $placed [llength $floorplan_spare_mix] $grid_rows $region_width $region_height \
        [expr {$placed * double($cluster_width) * [$tie_master getHeight] / $dbu / $dbu}]]
