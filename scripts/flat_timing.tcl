# Flat timing and clock latency at one corner and mode, through the partitions

# Line buffering keeps every line printed before a crash.
fconfigure stdout -buffering line
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set constraints $::env(FLAT_CONSTRAINTS)
set line_results $::env(FLAT_LINE_RESULTS)
set report $::env(FLAT_REPORT)
puts "flat design $level corner $corner mode $mode"

# Libraries
# The kit's own views warn of timing groups on output pins, as in the flow.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$sram.lib
}

# Netlists and parasitics
# The partition's netlist defines module ec_line, so the top's four instances
# link to its cells and not to its abstract.
read_verilog $line_results/6_final.v
if { $level eq "ec_line" } {
  set partitions {}
  link_design -no_black_boxes ec_line
  read_spef $line_results/6_final.spef
} else {
  set top_results $::env(FLAT_TOP_RESULTS)
  set partitions {u_line0 u_line1 u_line2 u_line3}
  read_verilog $top_results/6_final.v
  link_design -no_black_boxes gomphrena_ec
  read_spef $top_results/6_final.spef
  foreach instance $partitions {
    read_spef -path $instance $line_results/6_final.spef
  }
}

# Partition constraints under an instance
# Only the partition's clocks, case analyses, disables and clock uncertainties
# apply flat. Its port budgets, drivers, loads and derates stand in for the
# top, which is now there. Any other command stops the run, because it would
# need a rule of its own here.
proc apply_partition_constraints { sdc instance } {
  set reader [interp create]
  foreach command {get_ports get_pins get_cells get_clocks create_clock create_generated_clock \
      set_case_analysis set_disable_timing set_clock_uncertainty} {
    interp alias $reader $command {} partition_$command $instance
  }
  foreach command {source at_mean_arrival all_inputs all_outputs set_input_delay set_output_delay \
      set_driving_cell set_load set_timing_derate} {
    interp alias $reader $command {} partition_skip
  }
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  $reader eval $text
  interp delete $reader
}

proc partition_skip { args } {
  return {}
}

proc partition_get_ports { instance patterns } {
  return [get_pins [lmap pattern $patterns { string cat $instance/$pattern }]]
}

proc partition_get_pins { instance patterns } {
  return [get_pins [lmap pattern $patterns { string cat $instance/$pattern }]]
}

proc partition_get_cells { instance patterns } {
  return [get_cells [lmap pattern $patterns { string cat $instance/$pattern }]]
}

proc partition_get_clocks { instance names } {
  return [lmap name $names { dict get $::partition_clocks $instance $name }]
}

# A partition clock on its clock port is the top's clock of the same name,
# which reaches that port through the top's tree.
proc partition_create_clock { instance args } {
  set name [lindex $args [expr { [lsearch -exact $args -name] + 1 }]]
  set period [lindex $args [expr { [lsearch -exact $args -period] + 1 }]]
  set clock [get_clocks -quiet $name]
  if { [llength $clock] != 1 || abs([get_property $clock period] - $period) > 0.01 } {
    error "$instance: the top has no clock $name of period $period for the partition's clock"
  }
  dict set ::partition_clocks $instance $name $name
  foreach pin [lindex $args end] {
    dict set ::port_clocks [get_full_name $pin] $name
  }
}

proc partition_create_generated_clock { instance args } {
  set options {}
  foreach {option value} [lrange $args 0 end-1] {
    switch -- $option {
      -name {
        set name $value
        set value $instance/$value
      }
      -source {
        lappend options -master_clock [dict get $::port_clocks [get_full_name $value]]
      }
    }
    lappend options $option $value
  }
  create_generated_clock {*}$options [lindex $args end]
  dict set ::partition_clocks $instance $name $instance/$name
  lappend ::divided_clocks $instance/$name
}

proc partition_set_case_analysis { instance value pins } {
  set_case_analysis $value $pins
}

proc partition_set_disable_timing { instance args } {
  set_disable_timing {*}$args
}

# The top's own clocks keep the top's uncertainty.
proc partition_set_clock_uncertainty { instance args } {
  set own {}
  foreach name [lindex $args end] {
    if { $name in $::divided_clocks } {
      lappend own $name
    }
  }
  if { [llength $own] } {
    set_clock_uncertainty {*}[lrange $args 0 end-1] [get_clocks $own]
  }
}

# Constraints
# The top's port budgets take the mean arrival of the top's own registers, as
# at the top's sign-off, where the partitions are abstracts. The partitions'
# clock pins are therefore held at 0 while the top's constraints go in, so that
# clk_os reaches none of the partitions' registers. Their own clocks come after.
set divided_clocks {}
set partition_clocks {}
set port_clocks {}
set ::clock_tree_built 1
if { $level eq "ec_line" } {
  source $constraints/ec_line.$mode.sdc
} else {
  set partition_clock_pins [get_pins [lmap instance $partitions { string cat $instance/clk_os }]]
  set_case_analysis 0 $partition_clock_pins
  source $constraints/gomphrena_ec.$mode.sdc
  unset_case_analysis $partition_clock_pins
  foreach instance $partitions {
    apply_partition_constraints $constraints/ec_line.$mode.sdc $instance
  }
}

# Scan enable in shift
# With its SE held at 1, sta takes an ICG's conditional arc, which passes only
# the falling edge, and 4,330 registers behind the gates went unchecked. The
# value goes on the scan flops' SE pins instead. The gates' SE pins stay free,
# and a gate passes the rising edge with either enable value.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  if { $level ne "ec_line" } {
    unset_case_analysis [get_pins [lmap instance $partitions { string cat $instance/scan_en }]]
  }
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_full_name $cell]/SE
  }
  set_case_analysis 1 [get_pins $scan_enables]
}
set_propagated_clock [all_clocks]

# Parasitics annotated
# A driver that reaches no load, such as a dummy load of the tree or an unused
# SRAM output or input port, has nothing to annotate.
proc reaches_load { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [llength [get_ports -quiet $name]] == 1 } {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if { $net in {{} NULL} } {
    return 0
  }
  set others [lsearch -all -inline -not -exact [get_pins -quiet -of_objects $net] $pin]
  return [llength $others]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing 0
set dangling 0
set partial 0
set section ""
foreach line [split $text "\n"] {
  if { [regexp {^Found \d+ unannotated} $line] } {
    set section unannotated
  } elseif { [regexp {^Found \d+ partially} $line] } {
    set section partial
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    if { $section eq "partial" } {
      incr partial
    } elseif { [reaches_load $name] } {
      incr missing
    } else {
      incr dangling
    }
  } elseif { [string trim $line] ne "" } {
    error "unexpected line in the parasitic annotation report: $line"
  }
}
puts "flat annotation missing $missing partial $partial dangling $dangling"

# Setup checks
foreach check {no_clock multiple_clock loops generated_clocks} {
  sta::redirect_string_begin
  check_setup -$check
  set text [sta::redirect_string_end]
  set count 0
  foreach {match found} [regexp -all -inline {There (?:are|is) (\d+)} $text] {
    incr count $found
  }
  puts "flat check $check $count"
}

# Slack by path group
# A path group is named by its capture clock, or "path delay" for the
# set_max_delay bounds.
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach {side delay} {setup max hold min} {
  foreach group $groups {
    set label [string map {" " _} $group]
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack -group_path_count 1]
    if { ![llength $worst] } {
      puts "flat slack $side $label none"
      continue
    }
    # A search frees the paths of the one before.
    set worst_slack [get_property [lindex $worst 0] slack]
    set total 0.0
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      set total [expr { $total + [get_property $path slack] }]
    }
    puts [format "flat slack %s %s %.2f %.2f %d" $side $label $worst_slack $total [llength $failing]]
  }
}

# Worst paths, over all groups and through each partition's boundary
proc worst_paths { side delay count scope args } {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1 {*}$args]
  foreach path [lrange $paths 0 [expr { $count - 1 }]] {
    puts [format "flat path %s %s %.2f %s %s" $side $scope [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

foreach {side delay} {setup max hold min} {
  worst_paths $side $delay 5 all
  foreach instance $partitions {
    worst_paths $side $delay 1 $instance -through [get_pins $instance/*]
  }
}

# Latency at register clock pins
# A pin's latency is the mean of its early and late arrival, counted from the
# clk_os port and through the divider for a divided clock. Insertion is the
# latest late arrival. Clock gates are no registers to all_registers. The SRAMs
# are left out of the figures, as at sign-off, and their range is given apart.
set srams {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28}
set sram_means {}
set by_clock {}
set registers 0
set unclocked 0
set multiple 0
set unrisen 0
foreach pin [all_registers -clock_pins] {
  incr registers
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    incr unclocked
    continue
  }
  if { [llength $clocks] > 1 } {
    incr multiple
    continue
  }
  # A register that no rising edge reaches has no setup or hold check at all.
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || abs($late) > 1e9 || abs($early) > 1e9 } {
    incr unrisen
    continue
  }
  set mean [expr { ($early + $late) / 2.0 }]
  if { [get_property [get_cells -of_objects $pin] ref_name] in $srams } {
    lappend sram_means $mean
    continue
  }
  set full_name [get_full_name $pin]
  set scope $level
  if { [regexp {^(u_line\d+)/} $full_name -> instance] } {
    set scope $instance
  } elseif { $level ne "ec_line" } {
    set scope top
  }
  set clock [lindex $clocks 0]
  dict lappend by_clock [get_name $clock] [list $mean $late $scope [get_property $clock is_generated] $full_name]
}
set falling [llength [all_registers -clock_pins -fall_clock [all_clocks]]]
puts "flat registers $registers unclocked $unclocked multiple $multiple falling $falling unrisen $unrisen"
if { [llength $sram_means] } {
  puts [format "flat srams %d %.2f %.2f" [llength $sram_means] [tcl::mathfunc::min {*}$sram_means] \
    [tcl::mathfunc::max {*}$sram_means]]
}

set family {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![dict exists $by_clock $name] } {
    puts "flat clock $name 0"
    continue
  }
  set entries [dict get $by_clock $name]
  set means [lmap entry $entries { lindex $entry 0 }]
  puts [format "flat clock %s %d %.2f %.2f %.2f %.2f" $name [llength $entries] \
    [tcl::mathfunc::min {*}$means] [expr { [tcl::mathop::+ {*}$means] / [llength $means] }] \
    [tcl::mathfunc::max {*}$means] [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]]
  if { $name ne "clk_cfg" } {
    lappend family {*}$entries
  }
}

# The clk_os family by scope
# Insertion is given apart for registers on clk_os itself and on divided clocks.
proc family_summary { scope entries } {
  set means [lmap entry $entries { lindex $entry 0 }]
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  set line [format "flat family %s %d %.2f %.2f %.2f" $scope [llength $entries] $low $high [expr { $high - $low }]]
  foreach divided {0 1} {
    set late [lmap entry [lsearch -all -inline -exact -index 3 $entries $divided] { lindex $entry 1 }]
    if { [llength $late] } {
      append line [format " %.2f" [tcl::mathfunc::max {*}$late]]
    } else {
      append line " none"
    }
  }
  puts $line
  set sorted [lsort -real -index 0 $entries]
  foreach {label entry} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    puts [format "flat extreme %s %s %.2f %s" $scope $label [lindex $entry 0] [lindex $entry 4]]
  }
}

if { ![llength $family] } {
  error "no register on the clk_os family"
}
family_summary all $family
foreach scope [lsort -unique [lmap entry $family { lindex $entry 2 }]] {
  if { $scope ne $level } {
    family_summary $scope [lsearch -all -inline -exact -index 2 $family $scope]
  }
}

# Path reports
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
foreach instance $partitions {
  report_checks -path_delay min_max -through [get_pins $instance/*] -format full_clock_expanded -digits 1 >> $report
}
report_checks -path_delay max -format end -group_path_count 30 >> $report
report_checks -path_delay min -format end -group_path_count 30 >> $report
sta::redirect_file_append_begin $report
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
puts "flat report $report"
puts "flat done"
