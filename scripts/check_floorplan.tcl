# Floorplan and scan check of a placed level against its flow settings
#
# make run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_STAGE=3_3_place_gp
# (from the flow's make, so that the level's settings are in the environment)

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures {}
set results {}

proc fail { message } {
  global failures
  lappend failures $message
}

proc note { message } {
  global results
  lappend results $message
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "flow setting $name is missing"
    return ""
  }
  return $::env($name)
}

# Level rules: top routing layer and where the pins go
switch $design {
  ec_line {
    set top_layer M6
  }
  gomphrena_ec {
    set top_layer M7
  }
  default {
    utl::error FLW 161 "No floorplan rules for $design."
  }
}

# Routing layers
if { [setting MIN_ROUTING_LAYER] ne "M2" } {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), not M2"
}
if { [setting MAX_ROUTING_LAYER] ne $top_layer } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
      fail "net [$net getName] is routed on [$layer getName], above $top_layer"
      break
    }
  }
}
note "routing layers M2 to $top_layer"

# Supply pins on the top layer
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    fail "no $name net"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if { $layers ne $top_layer } {
    fail "$name pins are on {$layers}, not on $top_layer alone"
  }
}
note "supply pins on $top_layer"

# Die, core and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER} || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]] } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    lappend std_cells $inst
  }
}
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
note [format "die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height [expr { 100 * $utilization }]]

if { $design eq "ec_line" } {
  # The routed partition is held to its target within one point. Before
  # the clock tree, the cells still have PARTITION_PLACED_GROWTH to grow
  # (measured from global placement to the routed partition), so a placed
  # partition must be at least as full as the lower end of that band gives.
  set target [setting PARTITION_UTILIZATION]
  set placed_growth [setting PARTITION_PLACED_GROWTH]
  set aspect [setting PARTITION_ASPECT]
  set band 0.01
  if { [string match {[56]_*} $::env(CHECK_STAGE)] } {
    if { abs($utilization - $target) > $band + 1e-9 } {
      fail [format "routed utilization %.1f%% is not within one point of the target of %.0f%%" \
        [expr { 100 * $utilization }] [expr { 100 * $target }]]
    }
  } else {
    set floor [expr { ($target - $band) / (1.0 + $placed_growth) }]
    if { $utilization > $target + $band } {
      fail [format "utilization %.1f%% is above the target of %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $target }]]
    }
    if { $utilization < $floor } {
      fail [format "utilization %.1f%% is below %.1f%%: the outline is too large for %.0f%% once routed" \
        [expr { 100 * $utilization }] [expr { 100 * $floor }] [expr { 100 * $target }]]
    }
  }
  if { abs($die_height / $die_width - $aspect) > 0.02 * $aspect } {
    fail [format "die is %.3f x %.3f um, not %.1f:1 tall" $die_width $die_height $aspect]
  }
}

# Pins
proc pin_side { bterm } {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" } {
    fail "pin [$bterm getName] is not placed"
    continue
  }
  lappend signal_pins $bterm
}

proc pin_x { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
proc pin_y { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

if { $design eq "ec_line" } {
  set south 0
  foreach bterm $signal_pins {
    if { [pin_side $bterm] ne "south" } {
      fail "pin [$bterm getName] is on the [pin_side $bterm] edge, not the south"
    } else {
      incr south
    }
  }
  set clock [$block findBTerm clk_os]
  set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  if { abs([pin_x $clock] - $centre) > 0.5 * $dbu } {
    fail [format "clk_os is %.3f um from the centre of the south edge" [um [expr { [pin_x $clock] - $centre }]]]
  }
  note "$south of [llength $signal_pins] pins on the south edge"
} else {
  # Top: south pins in the pin-order file's order, the rest on the west edge
  source $::env(PIN_ORDER_FILE)
  set south {}
  foreach bterm $signal_pins {
    if { [$bterm getName] in $south_pin_order } {
      if { [pin_side $bterm] ne "south" } {
        fail "pin [$bterm getName] is on the [pin_side $bterm] edge, not the south"
      }
      lappend south [list [pin_x $bterm] [$bterm getName]]
    } elseif { [pin_side $bterm] ne "west" } {
      fail "pin [$bterm getName] is on the [pin_side $bterm] edge, not the west"
    }
  }
  set placed_order [lmap pair [lsort -integer -index 0 $south] { lindex $pair 1 }]
  if { $placed_order ne $south_pin_order } {
    fail "south pins are not in the pin-order file's order"
  }
  set clock [$block findBTerm clk_os]
  set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  if { abs([pin_x $clock] - $centre) > 2.0 * $dbu } {
    fail [format "clk_os is %.3f um from the centre of the south edge" [um [expr { [pin_x $clock] - $centre }]]]
  }
  note "[llength $south] south pins in order, [expr { [llength $signal_pins] - [llength $south] }] west pins"
}

# Macros: orientation and keep-outs from the flow settings
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] > 0 } {
  set orientation_rules [setting MACRO_ORIENTATION]
  set halo [lindex [setting MACRO_HALO] 0]
  foreach macro $macros {
    set name [$macro getName]
    set expected ""
    foreach {pattern orientation} $orientation_rules {
      if { [string match $pattern $name] } {
        set expected $orientation
        break
      }
    }
    if { $expected eq "" } {
      fail "macro $name has no orientation rule"
    } elseif { [$macro getOrient] ne $expected } {
      fail "macro $name is [$macro getOrient], not $expected"
    }

    set box [$macro getBBox]
    set margin [expr { round($halo * $dbu) }]
    set keep_out [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
                       [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if { [$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1] &&
           [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3] } {
        set covered 1
      }
    }
    if { !$covered } {
      fail "macro $name has no placement keep-out of $halo um"
    }
  }
  note "[llength $macros] macros oriented and kept out as designed"
} elseif { $design eq "gomphrena_ec" } {
  fail "the top holds no macro"
}

# Scan chains: follow scan_in through SI and QN to scan_out, across the
# buffers and inverters that repair put on the way
proc chain_step { net scan_out } {
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [lsearch -exact [$net getBTerms] $scan_out] >= 0 } {
      return end
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return $inst
      }
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set chain_settings [setting SCAN_CHAINS]
set stitched 0
foreach chain $chain_settings {
  set index [lindex $chain 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    fail "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set step ""
  while { $length <= 100000 } {
    set step [chain_step $net $scan_out]
    if { $step eq "" || $step eq "end" } {
      break
    }
    incr length
    set net [[$step findITerm QN] getNet]
  }
  if { $step eq "end" && $length > 0 } {
    incr stitched
    note "chain $index: $length flops"
  } elseif { $length == 0 && ![string match {3_[3-9]*} $::env(CHECK_STAGE)] && ![string match {[4-6]_*} $::env(CHECK_STAGE)] } {
    note "chain $index: not stitched before global placement"
  } else {
    fail "chain $index is broken after $length flops"
  }
}

# Result
foreach line $results {
  puts "CHECK: $line"
}
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "CHECK FAIL: $failure"
  }
  utl::error FLW 162 "$design floorplan check failed on $::env(CHECK_STAGE): [llength $failures] faults."
}
utl::info FLW 163 "$design floorplan check passes on $::env(CHECK_STAGE) ($stitched of [llength $chain_settings] chains stitched)."
