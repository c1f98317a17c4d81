# Boundary paths of the flat run, read again through the Liberty views

fconfigure stdout -buffering line
set reading $::env(VIEWS_READING)
set check $::env(VIEWS_CHECK)
set delay [dict get {setup max hold min} $check]
set flat_script [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Sections of the flat check's script
# Every session is set up exactly as check-flat sets up its own, so the
# sections are run from that script between two of its headings.
proc flat_section { first last } {
  set stream [open $::flat_script]
  set lines [split [read $stream] "\n"]
  close $stream
  set start [expr { $first eq "" ? 0 : [lsearch -exact $lines "# $first"] }]
  set end [lsearch -exact $lines "# $last"]
  if { $start < 0 || $end <= $start } {
    error "$::flat_script has no section from '$first' to '$last'"
  }
  uplevel #0 [join [lrange $lines $start [expr { $end - 1 }]] "\n"]
}

# Pin or port by name
# Instance names that hold brackets are found with them escaped.
proc object { name } {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set port [get_ports -quiet $pattern]
    if { [llength $port] == 1 } {
      return $port
    }
    set pin [get_pins -quiet $pattern]
    if { [llength $pin] == 1 } {
      return $pin
    }
  }
  error "no pin or port $name"
}

proc clock_name { clock } {
  if { $clock in {{} NULL} } {
    return none
  }
  return [get_name $clock]
}

proc is_port { name } {
  return [expr { [string first / $name] < 0 && [llength [get_ports -quiet $name]] == 1 }]
}

proc partition_of { name } {
  if { [regexp {^(u_line\d+)/} $name -> instance] } {
    return $instance
  }
  return ""
}

# Worst path of a search, or none
proc worst { args } {
  set paths [find_timing_paths -path_delay $::delay -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1 {*}$args]
  if { ![llength $paths] } {
    return {}
  }
  set best [lindex $paths 0]
  foreach path $paths {
    if { [get_property $path slack] < [get_property $best slack] } {
      set best $path
    }
  }
  return $best
}

proc arrival_at { path name } {
  foreach point [get_property $path points] {
    if { [get_full_name [get_property $point pin]] eq $name } {
      return [get_property $point arrival]
    }
  }
  error "no point $name on the path from [get_full_name [get_property $path startpoint]]"
}

proc net_of { object } {
  set net [get_nets -quiet -of_objects $object]
  if { $net in {{} NULL} } {
    set net [get_nets -quiet [get_full_name $object]]
  }
  if { $net in {{} NULL} } {
    return ""
  }
  return [get_full_name $net]
}

# Boundary crossings of a flat path
# A partition port is found from the top's net on the outer side. Where that
# net reaches more than one port of the partition, the leaf pin inside decides,
# since it sits on the net of the port's own name.
proc crossings { path } {
  set found {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inside [partition_of $name]
    if { $previous ne "" && $inside ne [lindex $previous 1] } {
      if { $inside ne "" } {
        set direction entering
        set instance $inside
        set outer [lindex $previous 0]
        set inner $pin
        set arrival [get_property $point arrival]
      } else {
        set direction leaving
        set instance [lindex $previous 1]
        set outer $pin
        set inner [lindex $previous 0]
        set arrival [lindex $previous 2]
      }
      set candidates {}
      set outer_net [net_of $outer]
      if { [dict exists $::boundary $outer_net] } {
        set candidates [lsearch -all -inline -glob [dict get $::boundary $outer_net] $instance/*]
      }
      if { [llength $candidates] != 1 } {
        set inner_net [net_of $inner]
        if { $inner_net ni $candidates } {
          error "no single partition port on the crossing at $name"
        }
        set candidates [list $inner_net]
      }
      lappend found [list $direction [lindex $candidates 0] $arrival]
    }
    set previous [list $pin $inside [get_property $point arrival]]
  }
  return $found
}

# Worst flat path through the same crossing, which the view's arc stands for
proc print_crossing_worst { class index args } {
  set path [worst {*}$args]
  if { $path eq "" } {
    error "$class $index: no flat path through its own crossing"
  }
  puts [format "views crossing %s %d %.3f %s %s" $class $index [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set constraints $::env(FLAT_CONSTRAINTS)
set level gomphrena_ec
set partitions {u_line0 u_line1 u_line2 u_line3}

if { $reading eq "flat" } {
  # Flat design, as check-flat builds it
  flat_section "" "Slack by path group"

  # Partition ports
  set boundary {}
  set partition_inputs {}
  set partition_outputs {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      dict lappend boundary [net_of $pin] $name
      if { [get_property $pin direction] eq "output" } {
        lappend partition_outputs $pin
      } elseif { $name ne "$instance/clk_os" } {
        lappend partition_inputs $pin
      }
    }
  }
  set data_inputs [all_inputs -no_clocks]

  # Worst paths of each class, one per crossing
  # A search returns the worst path to each endpoint in each path group. Paths
  # that start and end on the same side of the boundary are left out. A search
  # frees the paths of the one before, so each is read out in full first.
  set count $::env(VIEWS_PATHS)
  set search $::env(VIEWS_SEARCH)
  foreach class {partition_in partition_out port_in port_out} {
    switch $class {
      partition_in { set where [list -through $partition_inputs] }
      partition_out { set where [list -through $partition_outputs] }
      port_in { set where [list -from $data_inputs] }
      port_out { set where [list -to [all_outputs]] }
    }
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $search \
      -endpoint_path_count 1 {*}$where]
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    set seen {}
    set selected {}
    foreach entry $ranked {
      if { [llength $selected] >= $count } {
        break
      }
      set path [lindex $entry 1]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set start_inside [partition_of $start]
      set end_inside [partition_of $end]
      switch $class {
        partition_in {
          if { $start_inside ne "" || $end_inside eq "" } continue
          set crossing [lindex [lsearch -all -inline -index 0 [crossings $path] entering] end]
          set pin [lindex $crossing 1]
          set key [list $start $pin]
        }
        partition_out {
          if { $start_inside eq "" || $end_inside ne "" } continue
          set crossing [lindex [lsearch -all -inline -index 0 [crossings $path] leaving] 0]
          set pin [lindex $crossing 1]
          set key [list $pin $end]
        }
        port_in {
          if { [is_port $end] } continue
          set pin $start
          set crossing [list port $start [arrival_at $path $start]]
          set key $start
        }
        port_out {
          if { [is_port $start] } continue
          set pin $end
          set crossing [list port $end [arrival_at $path $end]]
          set key $end
        }
      }
      if { [dict exists $seen $key] } continue
      dict set seen $key 1
      lappend selected [format "views path %s %d %.3f %.3f %s %s %s %s %s" $class [llength $selected] \
        [get_property $path slack] [lindex $crossing 2] $start $pin $end \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    }
    foreach line $selected {
      puts $line
      lassign [lrange $line 3 end] index slack arrival start pin end
      switch $class {
        partition_in { print_crossing_worst $class $index -from [object $start] -through [get_pins $pin] }
        partition_out { print_crossing_worst $class $index -through [get_pins $pin] -to [object $end] }
        port_in { print_crossing_worst $class $index -from [get_ports $start] }
        port_out { print_crossing_worst $class $index -to [get_ports $end] }
      }
      report_checks -path_delay $delay -from [object $start] -through [object $pin] -to [object $end] \
        -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
    }
    puts "views class $class [llength $selected]"
  }

  # Reference registers of the port budgets
  # The wrapper of the top's view has no register of its own, so it is given
  # the clock arrival at each budget's reference register: late for the max
  # delays and early for the min delays, as OpenSTA takes them.
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    if { [dict exists $references $clock] } continue
    set pin $::clock_arrival::chosen($key)
    dict set references $clock 1
    puts [format "views reference %s %.3f %.3f %s" $clock [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] $label]
  }
  puts "views done"
  exit
}

# Libraries
puts "views design $reading corner $corner mode $mode check $check"
flat_section Libraries "Netlists and parasitics"
read_liberty $::env(VIEWS_LIBERTY)

if { $reading eq "partition" } {
  # The top with the partition's views, as at the top's sign-off
  # OpenSTA finds no common period of clk_cfg and clk_h when it searches from a
  # top register here. Every path between them is bounded by set_max_delay, so
  # the warning is left out.
  suppress_msg 1010
  read_verilog $::env(VIEWS_TOP_NETLIST)
  link_design -no_black_boxes gomphrena_ec
  read_spef $::env(VIEWS_TOP_SPEF)
  set ::clock_tree_built 1
  set partition_clock_pins [get_pins [lmap instance $partitions { string cat $instance/clk_os }]]
  set_case_analysis 0 $partition_clock_pins
  source $constraints/gomphrena_ec.$mode.sdc
  unset_case_analysis $partition_clock_pins

  # The scan enable goes on the top's scan flops as in the flat run, so that
  # both runs clock the top's registers alike.
  flat_section "Scan enable in shift" "Parasitics annotated"
  flat_section "Parasitics annotated" "Slack by path group"
} else {
  # The top's view in a wrapper, its ports wired straight out
  read_verilog $::env(VIEWS_WRAPPER)
  link_design -no_black_boxes block_wrapper
  source [file join [file dirname $flat_script] view_constraints.tcl]
  read_block_constraints $constraints/gomphrena_ec.$mode.sdc $::env(VIEWS_REFERENCES)
  set_propagated_clock [all_clocks]
}

# Rows of the flat run
set stream [open $::env(VIEWS_ROWS)]
set rows [split [string trim [read $stream]] "\n"]
close $stream
foreach row $rows {
  lassign $row class index start pin end
  switch $class {
    partition_in {
      set where [list -from [object $start] -to [get_pins $pin]]
      set boundary_name $pin
    }
    partition_out {
      set where [list -through [get_pins $pin] -to [object $end]]
      set boundary_name $pin
    }
    port_in {
      set where [list -from [get_ports $start] -to [get_pins u_block/$start]]
      set boundary_name u_block/$start
    }
    port_out {
      set where [list -to [get_ports $end]]
      set boundary_name $end
    }
  }
  set path [worst {*}$where]
  if { $path eq "" } {
    puts "views reading $class $index none"
    continue
  }
  set line [format "views reading %s %d %.3f %.3f %s %s %s %s" $class $index [get_property $path slack] \
    [arrival_at $path $boundary_name] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]]]
  puts $line
  report_checks -path_delay $delay {*}$where -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
}
puts "views done"
