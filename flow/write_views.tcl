# Abstract LEF and Liberty timing model of a hardened level at one corner
#
# make ec_line-abstract runs it in one session per corner: with several
# corners loaded, every model would get the slow corner's clock-to-output.
# The constraints are VIEWS_SDC_FILE, not the stage's own. VIEWS_MODE names
# the mode in the file name where a level has views for more than one.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(VIEWS_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(VIEWS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted once routed, else estimated
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { [regexp {^[456]_} $stage] } {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts any source latency into the model
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set view_name $::env(DESIGN_NAME)
if { [env_var_exists_and_non_empty VIEWS_MODE] } {
  append view_name _$::env(VIEWS_MODE)
}
append view_name _$corner
set nominal_lib $::env(OBJECTS_DIR)/${view_name}.nominal.lib
write_timing_model -scene $corner $nominal_lib

# Check arcs with on-chip variation
# write_timing_model times the block with every set_timing_derate set aside,
# so its setup and hold arcs are nominal (on this tool a model written with
# and without the derates is the same file). Each check arc is moved here by
# the slack that its pin loses when the views' derates apply, read at zero
# input delay on the arc's clock. The clock-to-output arcs stay nominal,
# because the reader's own cell derate scales them.
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] $clock
  }
}
set data_inputs [all_inputs -no_clocks]
set input_of {}
foreach port $data_inputs {
  dict set input_of [get_full_name $port] $port
}

# The inputs are launched on the capture clock alone, since no common
# period of clk_os and clk_cfg exists.
set launch_clock ""
proc worst_check_slack { port clock edge min_max } {
  global data_inputs launch_clock
  if { $clock ne $launch_clock } {
    set_input_delay 0 -clock $clock $data_inputs
    set launch_clock $clock
  }
  set path_ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $min_max \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Arcs of the nominal model
set in [open $nominal_lib]
set lines [split [read $in] "\n"]
close $in
set arcs {}
set pin ""
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    continue
  }
  if { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    continue
  }
  if { [regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check edge] } {
    if { $edge ne "rising" } {
      utl::error FLW 172 "Views: $pin has a $check check on the falling edge of $related, which the derate step does not handle."
    }
    lappend arcs [list $pin $related $check]
  }
}

set arcs [lsort -index 1 [lsort -unique $arcs]]
set derated {}
foreach arc $arcs {
  lassign $arc pin related check
  if { ![dict exists $input_of $pin] || ![dict exists $clock_of_port $related] } {
    utl::error FLW 173 "Views: no data input $pin or no clock on $related."
  }
  set min_max [expr { $check eq "setup" ? "max" : "min" }]
  foreach edge {rise fall} {
    dict set derated $pin,$related,$check,$edge \
      [worst_check_slack [dict get $input_of $pin] [dict get $clock_of_port $related] $edge $min_max]
  }
}
unset_timing_derate
set shifts {}
set report [open $::env(REPORTS_DIR)/${view_name}_derate.rpt w]
puts $report [format "%-24s %-8s %-6s %-5s %10s %10s %8s" pin clock check edge nominal derated shift]
foreach key [dict keys $derated] {
  lassign [split $key ,] pin related check edge
  set min_max [expr { $check eq "setup" ? "max" : "min" }]
  set nominal [worst_check_slack [dict get $input_of $pin] [dict get $clock_of_port $related] $edge $min_max]
  set with_derate [dict get $derated $key]
  if { $nominal eq "" || $with_derate eq "" } {
    utl::error FLW 174 "Views: $pin has a $check arc on $related but no $edge path was found to it."
  }
  set shift [expr { $nominal - $with_derate }]
  if { $shift < 0 } {
    utl::error FLW 175 [format "Views: the derates improve the %s check of %s by %.2f ps." $check $pin [expr { -$shift }]]
  }
  dict set shifts $key $shift
  puts $report [format "%-24s %-8s %-6s %-5s %10.2f %10.2f %8.2f" $pin $related $check $edge $nominal $with_derate $shift]
}
close $report

# Derated model
set out [open $::env(RESULTS_DIR)/${view_name}.lib w]
set pin ""
set check ""
set edge ""
set moved 0
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    set check ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check] } {
  } elseif { [regexp {^\s*timing_type\s*:} $line] } {
    set check ""
  } elseif { $check ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge] } {
  } elseif { $check ne "" && $edge ne "" && [regexp {^\s*values\(} $line] } {
    set shift [dict get $shifts $pin,$related,$check,$edge]
    set values {}
    regexp {values\((.*)\);} $line -> values
    set moved_values {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
      set numbers {}
      foreach number [split [string trim $row {"}] ,] {
        lappend numbers [format %.5f [expr { [string trim $number] + $shift }]]
      }
      lappend moved_values "\"[join $numbers ,]\""
    }
    if { [llength $moved_values] == 0 } {
      utl::error FLW 176 "Views: unparsed values line of $pin: $line"
    }
    regsub {values\(.*\);} $line "values([join $moved_values {, }]);" line
    set edge ""
    incr moved
  }
  puts $out $line
}
close $out
if { $moved != 2 * [llength $arcs] } {
  utl::error FLW 177 "Views: $moved check tables moved for [llength $arcs] arcs."
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
utl::info FLW 171 "Views of $stage at $corner: ${view_name}.lib ($moved check tables derated), $::env(DESIGN_NAME).lef."
