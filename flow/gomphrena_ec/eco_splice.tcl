# ECO, third session: the edited nets' new wiring into the database (make gomphrena_ec-eco)
#
# Reads the first session's 6_0_eco_edit.odb, in which the edited nets have
# no wires, the buffers' sites from eco_def.py hold, and eco_patch.def, the
# edited nets' routed statements from the scratch session (eco_def.py patch). read_def -incremental builds the
# wiring of the nets it names and leaves every other net as it is. Writes
# 6_0_eco_route.odb with the fillers placed again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

read_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
set block [ord::get_db_block]
set db [ord::get_db]

set edited {}
set in [open $::env(RESULTS_DIR)/eco_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] ne "NULL" } {
    utl::error FLW 326 "ECO: edited net $name is missing or already wired."
  }
  dict set edited $name [llength [$net getITerms]]
}
close $in

# Hold buffers that eco_def.py placed clear of held wiring
set in [open $::env(RESULTS_DIR)/eco_moves.txt]
foreach line [split [string trim [read $in]] "\n"] {
  if { $line eq "" } {
    continue
  }
  lassign $line name x y orient
  set inst [$block findInst $name]
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
  $inst setLocation $x $y
  utl::info FLW 333 "$name placed at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) $orient."
}
close $in

# Cells from antenna repair
set in [open $::env(RESULTS_DIR)/eco_diodes.txt]
foreach line [split [string trim [read $in]] "\n"] {
  if { $line eq "" } {
    continue
  }
  lassign $line name master x y orient pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach { pin net_name } $pins {
    if { ![dict exists $edited $net_name] } {
      utl::error FLW 327 "ECO: antenna cell $name is on $net_name, which the ECO did not edit."
    }
    [$inst findITerm $pin] connect [$block findNet $net_name]
    dict incr edited $net_name
  }
  utl::info FLW 328 "Antenna cell $name ($master) on $pins."
}
close $in

# Wiring of the edited nets
set tech [$db getTech]
set in [open $::env(RESULTS_DIR)/eco_patch.def]
set text [read $in]
close $in
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if { $start < 0 || $end < 0 } {
  utl::error FLW 334 "ECO: no NETS section in eco_patch.def."
}
set statements [split [string range $text [string first ";" $text $start]+1 $end] ";"]
set encoded 0
set area ""
set encoder [odb::new_dbWireEncoder]
foreach statement $statements {
  set tokens [regexp -all -inline {\S+} $statement]
  if { [llength $tokens] == 0 } {
    continue
  }
  set name [lindex $tokens 1]
  if { ![dict exists $edited $name] } {
    utl::error FLW 335 "ECO: eco_patch.def holds $name, which the ECO did not edit."
  }
  set net [$block findNet $name]
  set at [lsearch -exact $tokens ROUTED]
  if { $at < 0 || [lsearch -exact $tokens NONDEFAULTRULE] >= 0 } {
    utl::error FLW 336 "ECO: $name in eco_patch.def is not routed or has a non-default rule."
  }
  $encoder begin [odb::dbWire_create $net]
  set layer ""
  set x 0
  set y 0
  set count [llength $tokens]
  incr at
  while { $at < $count } {
    set token [lindex $tokens $at]
    if { $token eq "NEW" } {
      set layer ""
      incr at
    } elseif { $layer eq "" } {
      set layer [$tech findLayer $token]
      $encoder newPath $layer ROUTED
      incr at
    } elseif { $token eq "(" } {
      set close [lsearch -exact -start $at $tokens ")"]
      set values [lrange $tokens $at+1 $close-1]
      if { [lindex $values 0] ne "*" } {
        set x [lindex $values 0]
      }
      if { [lindex $values 1] ne "*" } {
        set y [lindex $values 1]
      }
      $encoder addPoint $x $y {*}[lrange $values 2 end]
      if { $area eq "" } {
        set area [list $x $y $x $y]
      }
      lassign $area ax1 ay1 ax2 ay2
      set area [list [expr { min($ax1, $x) }] [expr { min($ay1, $y) }] [expr { max($ax2, $x) }] [expr { max($ay2, $y) }]]
      set at [expr { $close + 1 }]
    } elseif { $token eq "RECT" } {
      $encoder addRect {*}[lrange $tokens $at+2 $at+5]
      incr at 7
    } elseif { $token eq "+" } {
      break
    } elseif { [$tech findVia $token] ne "NULL" } {
      set via [$tech findVia $token]
      $encoder addTechVia $via
      set layer [expr { [$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer] }]
      incr at
    } elseif { [$block findVia $token] ne "NULL" } {
      set via [$block findVia $token]
      $encoder addVia $via
      set layer [expr { [$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer] }]
      incr at
    } else {
      utl::error FLW 337 "ECO: '$token' in the wiring of $name is not handled."
    }
  }
  $encoder end
  incr encoded
}
if { $encoded != [dict size $edited] } {
  utl::error FLW 338 "ECO: eco_patch.def gives the wiring of $encoded nets, the ECO edited [dict size $edited]."
}

dict for { name pins } $edited {
  set net [$block findNet $name]
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 311 "ECO: edited net $name has no wiring after the splice."
  }
  if { [llength [$net getITerms]] != $pins } {
    utl::error FLW 329 "ECO: the splice changed the connections of $name."
  }
}
utl::info FLW 330 "Wiring of [dict size $edited] edited nets spliced into the database."

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  utl::error FLW 311 "ECO: the design has unrouted nets."
}

# The routed database is written before any extraction: extract_parasitics
# rewrites the wires of the database it runs in, and a database written after
# it read back with over 40,000 shorts and spacing errors in the router's own
# check (seen on the base flow's database too). Extraction and the hold step
# run in sessions of their own (eco_extract.tcl, eco_hold.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb

# Router's check with every net as it will be signed off
# In the scratch session the router does not check corner spacing against
# special wiring, so the spliced database is checked again over the edited
# nets' area. A violation that touches an edited net lists the buffers on it
# in eco_avoid.txt, as eco_route.tcl does, for the make rule to place them
# elsewhere, and its spot, which the next scratch design blocks on that
# layer. Violations among held nets alone are the base flow's and are
# counted only.
set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
lassign $area ax1 ay1 ax2 ay2
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_check_drc.rpt \
  -box [list [expr { $ax1 - $margin }] [expr { $ay1 - $margin }] [expr { $ax2 + $margin }] [expr { $ay2 + $margin }]]
set in [open $::env(REPORTS_DIR)/eco_check_drc.rpt]
set report [read $in]
close $in
set total 0
set at_edited 0
set avoid [open $::env(RESULTS_DIR)/eco_avoid.txt a]
foreach violation [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
  incr total
  set touched 0
  set spot [regexp -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $violation]
  foreach { match name } [regexp -all -inline {net:(\S+)} $violation] {
    set name [string map {\\ ""} $name]
    if { ![dict exists $edited $name] } {
      continue
    }
    set touched 1
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if { [string match "eco_hold_*" [$inst getName]] } {
        lassign [$inst getLocation] x y
        puts $avoid "[$inst getName] $x $y"
      }
    }
  }
  incr at_edited $touched
  if { $touched && [llength $spot] == 6 } {
    lassign $spot match sx1 sy1 sx2 sy2 layer
    set dbu [$block getDbUnitsPerMicron]
    puts $avoid [list block $layer {*}[lmap value [list $sx1 $sy1 $sx2 $sy2] { expr { round($value * $dbu) } }]]
  }
}
close $avoid
utl::info FLW 339 "Router's check over the edited nets' area: $at_edited violations at edited nets, [expr { $total - $at_edited }] among held nets alone (reports/eco_check_drc.rpt)."
if { $at_edited > 0 } {
  utl::error FLW 340 "ECO: $at_edited violations at edited nets in the spliced database; their buffers go elsewhere."
}
utl::info FLW 314 "ECO routed: $::env(RESULTS_DIR)/6_0_eco_route.odb."
