# Abstract LEF and Liberty timing model of a hardened level at one corner
#
# make ec_line-abstract runs it in one session per corner: with several
# corners loaded, every model would get the slow corner's clock-to-output.
# The constraints are VIEWS_SDC_FILE, not the stage's own. VIEWS_MODE names
# the mode in the file name where a level has views for more than one.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# A level's shift views read its partitions' shift views
if { [env_var_exists_and_non_empty VIEWS_PARTITION_MODE] } {
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    if { [regsub -all {/ec_line_([a-z]+)\.lib} $::env($key) "/ec_line_$::env(VIEWS_PARTITION_MODE)_\\1.lib" libs] != 1 } {
      utl::error FLW 178 "Views: no single partition view among $key."
    }
    set ::env($key) $libs
  }
}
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

# Check arcs
# write_timing_model times the block with every set_timing_derate set aside
# and at an ideal input edge, and writes one scalar per check arc (on this
# tool a model written with and without the derates is the same file). Our
# arcs come from this session instead, with the views' derates on: for each
# input transition of the table, the worst slack of each pin at zero input
# delay on the arc's clock gives the setup (period less slack) or hold (less
# slack) constraint. The clock-to-output arcs stay the writer's, because the
# reader's own cell derate scales them.
set input_transitions {0 10 20 40 80 160}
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
proc check_constraint { port clock edge check } {
  global data_inputs launch_clock
  if { $clock ne $launch_clock } {
    set_input_delay 0 -clock $clock $data_inputs
    set launch_clock $clock
  }
  set min_max [expr { $check eq "setup" ? "max" : "min" }]
  set path_ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $min_max \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    utl::error FLW 174 "Views: [get_full_name $port] has a $check arc on [get_name $clock] but no $edge path to it."
  }
  set slack [get_property [lindex $path_ends 0] slack]
  if { $check eq "setup" } {
    return [expr { [get_property $clock period] - $slack }]
  }
  return [expr { -$slack }]
}

# Arcs of the writer's model
set in [open $nominal_lib]
set lines [split [read $in] "\n"]
close $in
set arcs {}
set pin ""
set check ""
set nominal {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    set check ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check edge] } {
    if { $edge ne "rising" } {
      utl::error FLW 172 "Views: $pin has a $check check on the falling edge of $related, which this step does not handle."
    }
    lappend arcs [list $pin $related $check]
  } elseif { $check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge] } {
  } elseif { $check ne "" && [regexp {^\s*values\("([-0-9.]+)"\);} $line -> value] } {
    dict set nominal $pin,$related,$check,$edge $value
  }
}
set arcs [lsort -index 1 [lsort -unique $arcs]]
foreach arc $arcs {
  lassign $arc pin related check
  if { ![dict exists $input_of $pin] || ![dict exists $clock_of_port $related] } {
    utl::error FLW 173 "Views: no data input $pin or no clock on $related."
  }
}

set tables {}
foreach transition $input_transitions {
  set_input_transition $transition $data_inputs
  foreach arc $arcs {
    lassign $arc pin related check
    foreach edge {rise fall} {
      dict lappend tables $pin,$related,$check,$edge \
        [check_constraint [dict get $input_of $pin] [dict get $clock_of_port $related] $edge $check]
    }
  }
}

set report [open $::env(REPORTS_DIR)/${view_name}_checks.rpt w]
puts $report "Check arcs with derates, by input transition (ps): [join $input_transitions {, }]"
puts $report [format "%-24s %-8s %-6s %-5s %9s  %s" pin clock check edge writer constraints]
foreach key [lsort [dict keys $tables]] {
  lassign [split $key ,] pin related check edge
  if { ![dict exists $nominal $key] } {
    utl::error FLW 176 "Views: no scalar $edge constraint of $check on $pin in the writer's model."
  }
  set values [dict get $tables $key]
  set first [lindex $values 0]
  if { $first < [dict get $nominal $key] - 0.01 } {
    utl::error FLW 175 [format "Views: the %s arc of %s reads %.2f ps, under the writer's nominal %.2f ps." \
      $check $pin $first [dict get $nominal $key]]
  }
  puts $report [format "%-24s %-8s %-6s %-5s %9.2f  %s" $pin $related $check $edge [dict get $nominal $key] \
    [join [lmap value $values { format %.2f $value }] " "]]
}
close $report

# Model with our check arcs
set out [open $::env(RESULTS_DIR)/${view_name}.lib w]
set pin ""
set check ""
set edge ""
set replaced 0
set index "index_1(\"[join [lmap value $input_transitions { format %.5f $value }] {, }]\");"
foreach line $lines {
  if { [regexp {^\s*lu_table_template\(template_1\)} $line] } {
    puts $out "  lu_table_template(check_transition) \{"
    puts $out "    variable_1 : constrained_pin_transition;"
    puts $out "    $index"
    puts $out "  \}"
  }
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    set check ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check] } {
  } elseif { [regexp {^\s*timing_type\s*:} $line] } {
    set check ""
  } elseif { $check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge] } {
    set line "${indent}${edge}_constraint(check_transition) \{\n${indent}  $index"
  } elseif { $check ne "" && $edge ne "" && [regexp {^(\s*)values\("[-0-9.]+"\);} $line -> indent] } {
    set values [lmap value [dict get $tables $pin,$related,$check,$edge] { format %.5f $value }]
    set line "${indent}values(\"[join $values {, }]\");"
    set edge ""
    incr replaced
  }
  puts $out $line
}
close $out
if { $replaced != 2 * [llength $arcs] } {
  utl::error FLW 177 "Views: $replaced check tables written for [llength $arcs] arcs."
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
utl::info FLW 171 "Views of $stage at $corner: ${view_name}.lib ($replaced check tables with derates), $::env(DESIGN_NAME).lef."
