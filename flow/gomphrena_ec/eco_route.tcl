# ECO, second session: routes the edited nets alone (make gomphrena_ec-eco)
#
# A scratch session from 6_0_eco_held.def, the first session's DEF in which
# every net but the edited ones is a special net with its wiring as special
# wires (eco_def.py hold). The global router takes those wires as blockages
# and the detailed router as fixed shapes, so it routes the edited nets
# around them and rips up none of them. It starts from the DEF because nets
# made special in a session from the database crash the router (the sign-off
# command's notes on closing, under ECOs). Writes 6_0_eco_scratch.def, whose
# edited nets eco_splice.tcl takes into the database.

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_held.def
set block [ord::get_db_block]

set edited {}
set in [open $::env(RESULTS_DIR)/eco_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    utl::error FLW 321 "ECO: edited net $name is missing or special in the scratch design."
  }
  lappend edited $net
}
close $in
set routable 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    incr routable
  }
}
if { $routable != [llength $edited] } {
  utl::error FLW 322 "ECO: $routable nets to route in the scratch design, [llength $edited] edited."
}
utl::info FLW 323 "Scratch design: [llength $edited] edited nets to route, every other net held as special wires."

set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}

# Global and detailed routing on the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose

# A violation that the first passes leave is a pin the held wiring blocks,
# which more passes do not mend (see below), so the passes are few.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# Antennas
# Only the edited nets can be repaired here: a held net's wiring is fixed,
# so a violation on one of them stops the ECO.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  check_antennas -report_violating_nets -report_file $::env(REPORTS_DIR)/eco_antennas_$antenna_rounds.log
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { [check_antennas] } {
  utl::error FLW 324 "ECO: antenna violations remain after $antenna_rounds rounds of repair (reports/eco_antennas.log)."
}

# Violations
# The router's pin access does not see held wiring, and put the via onto a
# new buffer's pin under a held wire. Each buffer on a net with a violation
# is listed with its site in eco_avoid.txt, and the make rule places it
# elsewhere (eco_def.py hold --avoid) and routes again.
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  set in [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set report [read $in]
  close $in
  set avoid [open $::env(RESULTS_DIR)/eco_avoid.txt a]
  set listed {}
  foreach { match name } [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match "eco_hold_*" [$inst getName]] && [lsearch -exact $listed [$inst getName]] < 0 } {
        lassign [$inst getLocation] x y
        puts $avoid "[$inst getName] $x $y"
        lappend listed [$inst getName]
      }
    }
  }
  close $avoid
  utl::error FLW 312 "ECO: detailed routing left $violations violations (reports/eco_route_drc.rpt); buffers to place again: [llength $listed]."
}
foreach net $edited {
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 311 "ECO: edited net [$net getName] has no wiring."
  }
}

# Cells that antenna repair added go into the database with the wiring
set out [open $::env(RESULTS_DIR)/eco_diodes.txt w]
foreach inst [$block getInsts] {
  if { [dict exists $instances [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $pins]
}
close $out

write_def $::env(RESULTS_DIR)/6_0_eco_scratch.def
utl::info FLW 325 "ECO nets routed with $violations violations: $::env(RESULTS_DIR)/6_0_eco_scratch.def."
