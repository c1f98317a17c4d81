# Pin order of a level: every pin with its side, layer and centre (um), in order along each side

read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    utl::error FLW 301 "Pin [$bterm getName] has no shape."
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set side west
  set nearest [lindex $distances 1]
  foreach {name distance} $distances {
    if { $distance < $nearest } {
      set side $name
      set nearest $distance
    }
  }
  # Supply pins are the grid's straps, on no one side
  if { [$bterm getSigType] in {POWER GROUND} } {
    set side supply
  }
  set position [expr { $side in {west east} ? $y : $x }]
  lappend rows [list $side $position [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
}

# Sides in turn, each in order of position
set out [open $::env(PIN_TABLE_OUT) w]
puts $out "pin,direction,side,layer,x_um,y_um"
foreach side {west south east north supply} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side position name direction layer x y
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $name [string tolower $direction] $side $layer \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
close $out
utl::info FLW 302 "Pin table of [llength $rows] pins: $::env(PIN_TABLE_OUT)"
