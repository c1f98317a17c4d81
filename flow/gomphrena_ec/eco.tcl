# ECO on the top's routed database: make gomphrena_ec-eco
#
# First of three sessions. Reads the finished database of the base flow
# (ECO_SOURCE) and writes 6_0_eco_route.odb of its own variant; the second
# session extracts it (eco_extract.tcl), and the third mends hold and writes
# 6_1_fill.odb (eco_hold.tcl), from which the flow's final report and GDS
# merge make 6_final. Two kinds of miss are mended, each found by sign-off on
# the base flow's final database:
#
# 1. Clock slew at the flops. A few leaf nets of the tree were routed mostly
#    on M2 and M3 (the global router keeps the clock layers, M4 to M7, for
#    nets that drive no register), and their flops read 61 to 74 ps of slew
#    at the typical corner against a limit of 60: a leaf buffer left 23 um
#    from its 15 flops, and two whose flops spread 44 and 62 um from it.
#    Every buffer whose flops' clock pins read more than ECO_CLOCK_SLEW ps at
#    the fast corner, which the hold step below needs alone, moves to the
#    centre of those flops, with the tree's balance loads on its net.
# 2. Hold in scan shift at the fast corner. Shift's port budgets refer to the
#    mean arrival of every clk_os register, bypassed dividers included, which
#    is later than function's, and the flow repairs function only. Every
#    register input that a port drives through buffers alone and that has
#    less than ECO_HOLD_BUFFER ps of hold in shift, read as sign-off reads
#    it at the fast corner, gets regular-Vt BUFx2 cells of its own in front
#    of it, placed beside the register, as many as bring it to that figure;
#    one adds about 11 ps at the fast corner. Those inputs have over 250 ps
#    of setup slack in function and over 5 ns in shift. Last, in
#    eco_hold.tcl and on the new routing's extracted parasitics, every buffer
#    on a port's path into a register input still under ECO_HOLD_MARGIN ps
#    takes its regular-Vt twin, which has the same layout and is slower.
#
# Routing: the nets of the moved and the new buffers get new guides from the
# global router, every other net keeps its guides from the base flow's global
# routing, and all signal wires are routed again in detail from those guides. Two earlier
# forms failed. Routing only the changed nets around the others' wires left
# 235 violations: in a session that reads a routed database the global
# router counts no wire already there, and it led the changed nets through
# full channels. Routing every net again from a new global routing moved
# clock nets, and hold in function then missed by 25 ps at the fast corner.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Libraries
# The kit's clock gates give one CLK to GCLK arc a when condition, and with
# scan_en held high in shift OpenSTA then passes no rising edge through them.
# Every gated register went unclocked, and the mean arrival that the shift
# port budgets refer to moved by several ps. The sequential libraries are
# read from copies without that condition, as sign-off reads them.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if { [string match "*_SEQ_*" [file tail $lib]] } {
      set copy $::env(OBJECTS_DIR)/[file tail $lib]
      set in [open $lib]
      set text [read $in]
      close $in
      if { [regsub -all {(combinational_fall;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0 } {
        utl::error FLW 320 "ECO: no clock gate arc condition found in $lib."
      }
      set out [open $copy w]
      puts -nonewline $out $text
      close $out
      set lib $copy
    }
    read_liberty -corner $corner $lib
  }
}

# Parasitics
# The base flow's SPEF is the extraction that sign-off makes again: OpenRCX
# with the kit's rules, and the cut resistances that the database holds.
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# Constraints
# The port budgets follow the built tree's mean arrival (at_mean_arrival),
# which takes the register nearest the mean at every loaded corner. The ECO
# therefore loads the fast corner alone (CORNERS in flow/flow.mk), as
# sign-off's hold session does, or its reference is another register.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

report_worst_slack -min -digits 2

# 1. Leaf buffers to their flops
# Found before the edit, on the base flow's extracted parasitics
set moves {}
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
  # The tree's balance loads (clkload*) go with their buffer; any other
  # load stays where it is
  set followers {}
  foreach iterm $others {
    if { [string match "clkload*" [[$iterm getInst] getName]] } {
      lappend followers [$iterm getInst]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $flops {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  lappend moves [list $driver [expr { round($sum_x / [llength $flops]) }] [expr { round($sum_y / [llength $flops]) }] \
    [llength $flops] $followers [expr { [llength $others] - [llength $followers] }] $worst]
}
# 2. Register inputs that a port drives through buffers alone, short of
# ECO_HOLD_BUFFER ps of hold in shift; found before the edit
proc port_fed { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return 1
      }
    }
    set driver "NULL"
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set hold_pins {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || $slack >= $::env(ECO_HOLD_BUFFER) } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [port_fed $iterm] } {
    lappend hold_pins [list $iterm $slack]
  }
}
utl::info FLW 316 [format "Register inputs fed from a port with less than %s ps of hold in shift: %d." \
  $::env(ECO_HOLD_BUFFER) [llength $hold_pins]]

# With no pin over the threshold and no hold buffer to add, the base flow's
# routing is kept as it is
if { [llength $moves] == 0 && [llength $hold_pins] == 0 } {
  utl::info FLW 308 "ECO: no flip-flop clock pin over $::env(ECO_CLOCK_SLEW) ps and no port input short of hold; the routing is kept."
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
  utl::info FLW 314 "ECO routed: $::env(RESULTS_DIR)/6_0_eco_route.odb."
  exit 0
}

# Edit inside an incremental global routing, so that the changed nets alone
# get new guides; the fillers go first, and every cell that is not moved is
# locked while the detailed placer makes the moved ones legal.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set moved_cells {}
foreach move $moves {
  lassign $move driver x y flops followers others worst
  lassign [$driver getLocation] old_x old_y
  foreach inst [list $driver {*}$followers] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved_cells $inst
  }
  utl::info FLW 302 [format "%s moved %.1f um to its %d flops with %d balance loads, %d other loads stay (%.1f ps at the clock pins)." \
    [$driver getName] [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }] $flops [llength $followers] $others $worst]
}
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
# An input more than one buffer's 11 ps short of ECO_HOLD_BUFFER gets a chain
# of them, each new one between the last and the register.
set hold_buffers {}
set added 0
foreach entry $hold_pins {
  lassign $entry iterm slack
  set count [expr { int(ceil(($::env(ECO_HOLD_BUFFER) - $slack) / 11.0)) }]
  for { set i 0 } { $i < $count } { incr i } {
    set name "eco_hold_$added"
    set buffer [odb::dbInst_create $block $hold_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    if { $buffer eq "NULL" || $net eq "NULL" } {
      utl::error FLW 317 "ECO: $name or its net exists already."
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $net
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved_cells $buffer
    lappend hold_buffers [list $buffer $iterm]
    incr added
    utl::info FLW 318 [format "%s (BUFx2_ASAP7_75t_R) in front of %s/%s (%.1f ps)." \
      $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $moved_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED" } {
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
utl::info FLW 303 "Leaf buffers moved: [llength $moves]; hold buffers added: $added."
foreach entry $hold_buffers {
  lassign $entry buffer iterm
  lassign [$buffer getLocation] bx by
  lassign [$iterm getAvgXY] ok x y
  if { abs($bx - $x) + abs($by - $y) > 10 * $dbu } {
    utl::warn FLW 319 [format "%s stands %.1f um from its register." [$buffer getName] \
      [expr { (abs($bx - $x) + abs($by - $y)) / double($dbu) }]]
  }
}

# Every signal wire goes; the guides stay
set unwired 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 310 "ECO: net [$net getName] has no route guide."
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 304 "Nets unwired for detailed routing: $unwired."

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
  utl::error FLW 311 "ECO: the design has unrouted nets."
}
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 312 "ECO: detailed routing left $violations violations."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The routed database is written before any extraction: extract_parasitics
# rewrites the wires of the database it runs in, and a database written after
# it read back with over 40,000 shorts and spacing errors in the router's own
# check (seen on the base flow's database too). Extraction and the hold step
# run in sessions of their own (eco_extract.tcl, eco_hold.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
utl::info FLW 314 "ECO routed: $::env(RESULTS_DIR)/6_0_eco_route.odb."
