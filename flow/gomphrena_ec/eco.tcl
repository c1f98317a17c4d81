# ECO on the top's routed database: make gomphrena_ec-eco
#
# Reads the finished database of the base flow (ECO_SOURCE) and writes
# 6_1_fill.odb of its own variant, from which the flow's final report and GDS
# merge make 6_final. Two kinds of miss are mended here, each found by the
# sign-off run on the base flow's final database:
#
# 1. Clock slew at the flops. A few leaf buffers of the tree stayed 25 um or
#    more from their registers (the tree's balance put them near the south
#    band), and the clock pins there read 60 to 74 ps of slew at the typical
#    corner against a limit of 60. Every buffer that drives flops' clock pins
#    with more than ECO_CLOCK_SLEW ps at any loaded corner moves to the
#    centre of those flops; a balance load cell on its net moves with it.
# 2. Hold in scan shift at the fast corner. Shift's port budgets refer to the
#    mean arrival of every clk_os register, bypassed dividers included, which
#    is later than function's, and the flow repairs function only. Hold is
#    repaired here in the shift constraints with ECO_HOLD_MARGIN ps of margin.
#    Port paths have over 250 ps of setup slack in function.
#
# Then the fillers go, the new and moved cells get legal places with every
# other cell locked, and the design is routed again from global routing on.
# Fillers and supplies are put back.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
# The port budgets follow the built tree's mean arrival (at_mean_arrival)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each net's pins and their places, to find afterwards what an edit changed
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
proc cell_signature { inst } {
  return "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set nets_before [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_signature $inst]
}

# A flip-flop's clock pin: the tree's sinks, whose slew sign-off limits.
# Clock gates and macros are no sinks.
proc is_flop_clock { iterm } {
  set mterm [$iterm getMTerm]
  set master [$mterm getMaster]
  return [expr { [$master isSequential] && ![$master isBlock] && ![string match "ICG*" [$master getName]]
                 && [$mterm getSigType] eq "CLOCK" }]
}

proc pin_slew { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}

remove_fillers

# 2. Hold in shift, on the extracted parasitics, before anything moves: a
# delay buffer beside each register input with less than ECO_HOLD_MARGIN ps,
# one at a time, up to three on one input
report_worst_slack -min -digits 2
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
set hold_buffers 0
foreach round { 1 2 3 } {
  set short {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack >= $::env(ECO_HOLD_MARGIN) } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      utl::warn FLW 307 [format "%s: %.1f ps of hold at a macro pin, left to the flow." [get_full_name $pin] $slack]
      continue
    }
    lappend short [list $pin $slack]
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach entry $short {
    lassign $entry pin slack
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    incr hold_buffers
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    utl::info FLW 300 [format "Round %d: hold buffer eco_hold_%d before %s (%.1f ps)." $round $hold_buffers $name $slack]
  }
}
utl::info FLW 306 "Hold buffers: $hold_buffers."
report_worst_slack -min -digits 2

# 1. Leaf buffers to their flops
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver "NULL"
  set flops {}
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [is_flop_clock $iterm] } {
      lappend flops $iterm
    } else {
      lappend others $iterm
    }
  }
  if { $driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] || [llength $flops] == 0 } {
    continue
  }
  set worst 0
  foreach iterm $flops {
    set worst [expr { max($worst, [pin_slew $iterm]) }]
  }
  if { $worst <= $::env(ECO_CLOCK_SLEW) } {
    continue
  }
  # Only balance loads may go with the buffer: anything else on the net
  # stays where it is, and the buffer with it
  set followers {}
  foreach iterm $others {
    if { ![string match "clkload*" [[$iterm getInst] getName]] } {
      set followers "stay"
      break
    }
    lappend followers [$iterm getInst]
  }
  if { $followers eq "stay" } {
    utl::warn FLW 301 "[$driver getName] drives more than flops and balance loads: left in place ($worst ps)."
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $flops {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set x [expr { round($sum_x / [llength $flops]) }]
  set y [expr { round($sum_y / [llength $flops]) }]
  lassign [$driver getLocation] old_x old_y
  foreach inst [list $driver {*}$followers] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 302 [format "%s moved %.1f um to its %d flops (%.1f ps at the clock pins)." \
    [$driver getName] [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }] [llength $flops] $worst]
  incr moved
}
utl::info FLW 303 "Leaf buffers moved: $moved."

# Legal places for the new and moved cells only: every other cell is locked
# while the detailed placer runs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_signature $inst] } {
    continue
  }
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing again
# The global router skips every net that has wires, and so takes the
# channels for empty: routed incrementally, the changed nets went through
# full channels and detailed routing left 235 violations. So every signal
# net loses its wires, and the design is routed globally and in detail as
# the flow does it, on the same layers and adjustments.
set changed_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net] } {
    incr changed_nets
    utl::info FLW 309 "Net changed: $name."
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 304 "Nets changed: $changed_nets."

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 305 "ECO written: $::env(RESULTS_DIR)/6_1_fill.odb."
