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

# Clock gates in shift
# The kit's clock gates give one CLK to GCLK arc a when condition, and with
# scan_en held high OpenSTA passes no rising edge through them, so every
# gated register went unclocked and its ports had no arcs (scan_in[1] and
# scan_in[3] of the partition). The shift views read the sequential
# libraries from copies without that condition, as sign-off reads them.
if { [env_var_exists_and_non_empty VIEWS_MODE] && $::env(VIEWS_MODE) eq "shift" } {
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    set libs {}
    foreach lib $::env($key) {
      if { [string match "*_SEQ_*" [file tail $lib]] } {
        set in [open $lib]
        set text [read $in]
        close $in
        if { [regsub -all {(combinational_fall;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0 } {
          utl::error FLW 179 "Views: no clock gate arc condition found in $lib."
        }
        set lib $::env(OBJECTS_DIR)/views_[file tail $lib]
        set out [open $lib w]
        puts -nonewline $out $text
        close $out
      }
      lappend libs $lib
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
proc read_parasitics { stage } {
  if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics $stage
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

# Clock-to-output arcs
# The writer makes each from the late arrival alone, which read hold from the
# partitions' outputs 8 to 11 ps optimistic, and some of the top's outputs
# came up to 50 ps earlier than this session's own arrival. Each table is
# moved here by its difference from this session's arrival at the load that
# the level's constraints put on its outputs, with the derates off, since the
# reader derates the arcs: the late arrival, and at the fast corner, where
# hold is checked, the early one. A reader looks a table up at its own load
# plus the pin's capacitance, which holds the wire inside the block, so the
# difference is taken there (the top's scan_out[14] has 26.7 fF of its own,
# worth 7 ps at the slow corner).
unset_timing_derate
set early [expr { $corner eq "fast" }]
set outputs {}
set pin_capacitance {}
set pin ""
set arc ""
set output_edge ""
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set arc ""
  } elseif { [regexp {^\s*capacitance\s*:\s*([-0-9.]+)\s*;} $line -> capacitance] } {
    dict set pin_capacitance $pin $capacitance
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    set arc ""
  } elseif { [regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line] } {
    set arc $related
  } elseif { [regexp {^\s*timing_type\s*:} $line] } {
    set arc ""
  } elseif { $arc ne "" && [regexp {^\s*cell_(rise|fall)\(template_[0-9]+\)} $line -> output_edge] } {
  } elseif { $output_edge ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index] } {
    dict set outputs $pin,$arc,$output_edge [lmap load [split $index ,] { string trim $load }]
    set output_edge ""
  }
}
if { [dict size $outputs] == 0 } {
  utl::error FLW 180 "Views: no clock-to-output arc in the writer's model."
}
set output_of {}
foreach port [all_outputs] {
  dict set output_of [get_full_name $port] $port
}
set output_load $::env(VIEWS_OUTPUT_LOAD)
set_load $output_load [all_outputs]

# A load set on a port after the first timing update is not seen by the nets
# that the parasitics give the port: the top's scan_out[14] came 37 ps early
# at the slow corner. The parasitics are read again, after the load.
read_parasitics $stage
set arrivals {}
foreach related [lsort -unique [lmap key [dict keys $outputs] { lindex [split $key ,] 1 }]] {
  set clock [dict get $clock_of_port $related]
  set_output_delay 0 -clock $clock [all_outputs]
  dict for {key arc_loads} $outputs {
    lassign [split $key ,] pin arc edge
    if { $arc ne $related } {
      continue
    }
    # A search frees the path ends of the one before it
    set slacks {}
    foreach min_max {max min} {
      set path_ends [find_timing_paths -from $clock -${edge}_to [dict get $output_of $pin] -path_delay $min_max \
        -group_path_count 1 -endpoint_path_count 1]
      if { [llength $path_ends] == 0 } {
        utl::error FLW 181 "Views: no $edge path from $related to $pin."
      }
      lappend slacks [get_property [lindex $path_ends 0] slack]
    }
    dict set arrivals $key [list [expr { [get_property $clock period] - [lindex $slacks 0] }] [lindex $slacks 1]]
  }
}

# The writer's delay at a load, straight between its points
proc table_at { loads values load } {
  set last [expr { [llength $loads] - 1 }]
  for {set at 0} {$at < $last - 1 && $load > [lindex $loads [expr { $at + 1 }]]} {incr at} {}
  lassign [lrange $loads $at [expr { $at + 1 }]] x0 x1
  lassign [lrange $values $at [expr { $at + 1 }]] y0 y1
  return [expr { $y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0) }]
}

# Model with our check arcs
set out [open $::env(RESULTS_DIR)/${view_name}.lib w]
set delay_report [open $::env(REPORTS_DIR)/${view_name}_outputs.rpt w]
puts $delay_report "Clock-to-output arcs without derates at $output_load fF (ps), the writer's at that load plus the pin's\
  capacitance, moved to the [expr { $early ? {early} : {late} }] arrival"
puts $delay_report [format "%-24s %-8s %-5s %9s %9s %9s %8s" pin clock edge writer late early shift]
set pin ""
set check ""
set edge ""
set delay_arc ""
set delay_edge ""
set replaced 0
set replaced_delays 0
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
    set delay_arc ""
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    set check ""
    set delay_arc ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check] } {
    set delay_arc ""
  } elseif { [regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line] } {
    set check ""
    set delay_arc $related
  } elseif { [regexp {^\s*timing_type\s*:} $line] } {
    set check ""
    set delay_arc ""
  } elseif { $delay_arc ne "" && [regexp {^\s*cell_(rise|fall)\(template_[0-9]+\)} $line -> delay_edge] } {
  } elseif { $delay_edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent writer_values] } {
    set key $pin,$delay_arc,$delay_edge
    set writer_values [lmap value [split $writer_values ,] { string trim $value }]
    if { ![dict exists $pin_capacitance $pin] } {
      utl::error FLW 183 "Views: no capacitance of $pin in the writer's model."
    }
    set writer [table_at [dict get $outputs $key] $writer_values \
      [expr { $output_load + [dict get $pin_capacitance $pin] }]]
    lassign [dict get $arrivals $key] late_arrival early_arrival
    set shift [expr { ($early ? $early_arrival : $late_arrival) - $writer }]
    puts $delay_report [format "%-24s %-8s %-5s %9.2f %9.2f %9.2f %8.2f" $pin $delay_arc $delay_edge \
      $writer $late_arrival $early_arrival $shift]
    set values [lmap value $writer_values { format %.5f [expr { $value + $shift }] }]
    set line "${indent}values(\"[join $values ,]\");"
    set delay_edge ""
    incr replaced_delays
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
close $delay_report
if { $replaced != 2 * [llength $arcs] } {
  utl::error FLW 177 "Views: $replaced check tables written for [llength $arcs] arcs."
}
if { $replaced_delays != [dict size $outputs] } {
  utl::error FLW 182 "Views: $replaced_delays clock-to-output tables written for [dict size $outputs] arcs."
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
utl::info FLW 171 "Views of $stage at $corner: ${view_name}.lib ($replaced check tables with derates,\
  $replaced_delays clock-to-output tables), $::env(DESIGN_NAME).lef."
