# ECO, last session: hold in scan shift at the fast corner (make gomphrena_ec-eco)
#
# Reads the spliced database (eco_splice.tcl) with the parasitics of
# eco_extract.tcl, at the fast corner alone and with the first session's
# libraries, as sign-off reads shift hold. Every buffer on a port's path into
# a register input or a partition input pin with less than ECO_HOLD_MARGIN ps
# of hold in shift takes its regular-Vt twin, which has the same layout and
# pins and is slower, so no wire changes and nothing is routed again. Those
# inputs have over 250 ps of setup slack in function. Writes 6_1_fill.odb,
# from which the flow's final report and GDS merge make 6_final, and the
# table of clock latencies before and after the ECO (eco_latency.rpt).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Libraries
# The sequential libraries come from copies without the clock gates' when
# condition, as in eco.tcl, so that gated registers keep their clock in shift.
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

read_db $::env(RESULTS_DIR)/6_0_eco_route.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
# The port budgets follow the built tree's mean arrival (at_mean_arrival)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# The worst slew at a flip-flop's clock pin after the ECO
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if { [$master isBlock] || [string match "ICG*" [$master getName]] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
utl::info FLW 313 [format "Worst slew at a flip-flop's clock pin after the ECO's routing: %.1f ps (%s)." $worst $worst_pin]

# Register inputs and partition input pins short of the margin
report_worst_slack -min -digits 2
set candidates [all_registers -data_pins]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ec_line" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ne "CLOCK"
         && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      lappend candidates [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set short {}
foreach pin $candidates {
  set slack [get_property $pin slack_min]
  if { $slack ne "" && $slack < $::env(ECO_HOLD_MARGIN) } {
    lappend short [list [get_full_name $pin] $slack]
  }
}

# Buffers between each of them and its port
# A path from a register keeps its cells. With the clock gates open, gated
# registers are timed here too, and only the port paths are known to have
# setup to spare in function.
set swapped 0
set port_fed 0
foreach entry $short {
  lassign $entry name slack
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set buffers {}
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if { $driver ne "NULL" || [llength [$net getBTerms]] == 0 } {
    continue
  }
  incr port_fed
  foreach driver $buffers {
    set master [[$driver getMaster] getName]
    if { [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin] } {
      $driver swapMaster [$db findMaster $twin]
      incr swapped
      utl::info FLW 300 [format "%s: %s to %s, before %s (%.1f ps)." [$driver getName] $master $twin $name $slack]
    }
  }
}
utl::info FLW 306 "Inputs under the margin: [llength $short], $port_fed of them fed from a port; buffers swapped: $swapped."
report_worst_slack -min -digits 2

# Clock latencies after the ECO against those before the edit (eco.tcl)
source $::env(ECO_DIR)/eco_latency.tcl
write_clock_latencies $::env(RESULTS_DIR)/eco_latency_eco.txt
lassign [report_clock_latencies $::env(RESULTS_DIR)/eco_latency_base.txt $::env(RESULTS_DIR)/eco_latency_eco.txt \
  $::env(REPORTS_DIR)/eco_latency.rpt] missing compared changed largest
utl::info FLW 331 [format "Clock latencies: %d register clock pins compared, %d changed by more than 0.05 ps (largest %.2f ps); figures missing: %d (reports/eco_latency.rpt)." \
  $compared $changed $largest $missing]
if { $missing > 0 } {
  utl::error FLW 332 "ECO: clock latency figures missing before or after the ECO (reports/eco_latency.rpt)."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 305 "ECO written: $::env(RESULTS_DIR)/6_1_fill.odb."
