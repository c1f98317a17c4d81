# Partition outline from the scan-swapped netlist
#
# The core holds the cells at PARTITION_UTILIZATION once they have grown by
# PARTITION_GROWTH (clock tree, repair and hold buffers). The die is
# PARTITION_ASPECT times as tall as it is wide, with a margin of four rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    utl::error FLW 111 "The partition holds no macro, but [$inst getName] is one."
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr cells
}

set utilization $::env(PARTITION_UTILIZATION)
set growth $::env(PARTITION_GROWTH)
set aspect $::env(PARTITION_ASPECT)
set core_target [expr { $cell_area * (1.0 + $growth) / $utilization }]

# Width from (w - 2m)(aspect w - 2m) = core area
set margin 1.08
set a $aspect
set b [expr { -2.0 * $margin * (1.0 + $aspect) }]
set c [expr { 4.0 * $margin * $margin - $core_target }]
set width [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]

# Width and height go to the nearest point of the grid, so that the core
# lands as close to its target as the grid allows in either direction
# (rounding up added up to 1.3 points of utilization at this size).
proc snap_nearest { value step } {
  return [expr { round($value / $step) * $step }]
}
set width [snap_nearest $width 0.432]
set height [snap_nearest [expr { $aspect * $width }] 0.54]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
set core_area [expr { ($width - 2 * $margin) * ($height - 2 * $margin) }]

utl::info FLW 112 [format "Partition sizing: %d cells, %.1f um2 after the scan swap." $cells $cell_area]
utl::info FLW 113 [format "Partition sizing: core %.1f um2 for %.0f%% with %.0f%% growth, die %.3f x %.3f um." \
  $core_area [expr { 100 * $utilization }] [expr { 100 * $growth }] $width $height]
utl::info FLW 114 [format "Partition sizing: %.1f%% now, %.1f%% after the allowed growth." \
  [expr { 100 * $cell_area / $core_area }] [expr { 100 * $cell_area * (1 + $growth) / $core_area }]]
