# ECO on the top's routed database: make gomphrena_ec-eco
#
# First session: the edit. Reads the finished database of the base flow
# (ECO_SOURCE) and writes 6_0_eco_edit.odb of its own variant, with the
# edited nets unwired, and the same design as DEF for the routing. Hold in
# scan shift at the fast corner is mended here: shift's port budgets refer to
# the mean arrival of every clk_os register, bypassed dividers included,
# which is later than function's, and the flow repairs function only. Every
# register input, and every input pin of a partition, that a port drives
# through buffers alone and that has less than ECO_HOLD_BUFFER ps of hold in
# shift, read as sign-off reads it at the fast corner, gets regular-Vt BUFx2
# cells of its own in front of it, placed beside it, as many as bring it to
# that figure; one adds about 11 ps at the fast corner. Those inputs have over
# 250 ps of setup slack in function and over 5 ns in shift. The partition's
# Liberty view carries a hold check at each of its input pins, so slack_min
# there is the partition's own hold.
#
# Routing (eco_held_wires.py, eco_route.tcl, eco_splice.tcl): only the nets
# edited here are routed again, in a scratch session from the DEF where every
# other net is a special net, so that the detailed router keeps them exactly.
# On the routed database itself the router rewired clock trunks and
# neighbours whatever their wire type, and its global router counted no wire
# already there, which led new nets through full channels (235 violations).
#
# The clock tree is the clock step's. The ECO moves no clock cell and stops
# when a flip-flop reads more than ECO_CLOCK_SLEW ps of clock slew.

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

# Wiring before the edit, for eco_compare.py
write_def $::env(RESULTS_DIR)/6_0_eco_base.def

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

report_worst_slack -min -digits 2

# Clock latencies before the edit
source $::env(ECO_DIR)/eco_latency.tcl
write_clock_latencies $::env(RESULTS_DIR)/eco_latency_base.txt

# Clock slew at the flip-flops
# Clock gates and macros are no sinks of the tree
set over 0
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
  if { $slew > $::env(ECO_CLOCK_SLEW) } {
    incr over
  }
}
utl::info FLW 313 [format "Worst slew at a flip-flop's clock pin: %.1f ps (%s)." $worst $worst_pin]
if { $over > 0 } {
  utl::error FLW 302 [format "ECO: %d flip-flop clock pins read more than %s ps of slew (worst %.1f ps at %s). The clock step must meet clock slew; the ECO moves no clock cell." \
    $over $::env(ECO_CLOCK_SLEW) $worst $worst_pin]
}

# Inputs that a port drives through buffers alone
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

# Register inputs and partition input pins short of ECO_HOLD_BUFFER
set candidates [all_registers -data_pins]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ec_line" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"
         || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      continue
    }
    lappend candidates [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
set hold_pins {}
set partition_pins 0
foreach pin $candidates {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || $slack >= $::env(ECO_HOLD_BUFFER) } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [port_fed $iterm] } {
    lappend hold_pins [list $iterm $slack]
    if { [[$iterm getInst] isBlock] } {
      incr partition_pins
    }
  }
}
utl::info FLW 316 [format "Inputs fed from a port with less than %s ps of hold in shift: %d, %d of them at partition pins." \
  $::env(ECO_HOLD_BUFFER) [llength $hold_pins] $partition_pins]

# Hold buffers
# The fillers go first. An input more than one buffer's 11 ps short of
# ECO_HOLD_BUFFER gets a chain of them, each new one between the last and
# the input.
remove_fillers
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_buffers {}
set edited {}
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
    lappend hold_buffers [list $buffer $iterm]
    lappend edited [$old_net getName] [$net getName]
    incr added
    utl::info FLW 318 [format "%s (BUFx2_ASAP7_75t_R) in front of %s/%s (%.1f ps)." \
      $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  }
}
set edited [lsort -unique $edited]
utl::info FLW 303 "Hold buffers added: $added; nets edited: [llength $edited]."

# Only the new buffers move while the detailed placer makes them legal
set locked {}
foreach inst [$block getInsts] {
  if { [string match "eco_hold_*" [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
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
foreach entry $hold_buffers {
  lassign $entry buffer iterm
  lassign [$buffer getLocation] bx by
  lassign [$iterm getAvgXY] ok x y
  if { abs($bx - $x) + abs($by - $y) > 10 * $dbu } {
    utl::warn FLW 319 [format "%s stands %.1f um from its input." [$buffer getName] \
      [expr { (abs($bx - $x) + abs($by - $y)) / double($dbu) }]]
  }
}

# The edited nets lose their wires and guides; every other net keeps both
foreach name $edited {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
set out [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $out [join $edited "\n"]
close $out
set out [open $::env(RESULTS_DIR)/eco_lefs.txt w]
puts $out [join [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] "\n"]
close $out

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
write_def $::env(RESULTS_DIR)/6_0_eco_edit.def
utl::info FLW 314 "ECO edited: $::env(RESULTS_DIR)/6_0_eco_edit.odb."
