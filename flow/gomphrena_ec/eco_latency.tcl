# Clock latencies for the ECO's before-and-after table (eco.tcl, eco_hold.tcl)

# Late arrival of the rising clock edge at a pin, in ps, at the loaded corner
proc clock_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# One line a figure: the mean arrival and the reference register of each
# clock's port budgets, each partition's clock pin, then every register's
# clock pin. Written once before the edit and once after the hold step.
proc write_clock_latencies { file_name } {
  set out [open $file_name w]
  foreach clock { clk_os clk_cfg } {
    puts $out [list mean $clock [mean_clock_arrival $clock]]
    puts $out [list reference $clock [get_full_name [lindex [at_mean_arrival $clock] end]]]
  }
  foreach pin [get_pins u_line*/clk_os] {
    puts $out [list partition [get_full_name $pin] [clock_arrival $pin]]
  }
  foreach pin [all_registers -clock_pins] {
    puts $out [list register [get_full_name $pin] [clock_arrival $pin]]
  }
  close $out
}

proc read_clock_latencies { file_name } {
  set figures {}
  set in [open $file_name]
  foreach line [split [string trim [read $in]] "\n"] {
    lassign $line kind name value
    dict set figures $kind $name $value
  }
  close $in
  return $figures
}

# The table: port budget references and partition clock pins row by row,
# every register's clock pin as a count. A pin missing on either side, or a
# figure the timer did not give, fails.
proc report_clock_latencies { before_file after_file report_file } {
  set before [read_clock_latencies $before_file]
  set after [read_clock_latencies $after_file]
  set out [open $report_file w]
  puts $out "Clock latency at the fast corner in shift (late rising arrival, ps), before and after the ECO"
  puts $out [format "%-18s %-52s %9s %9s %7s" kind pin before after change]
  set failures 0
  set rows {}
  dict for { name value } [dict get $before mean] {
    lappend rows mean $name $value [dict get $after mean $name]
  }
  # A register nearest the mean before or after the ECO, each read on both sides
  dict for { clock pin } [dict get $before reference] {
    foreach name [lsort -unique [list $pin [dict get $after reference $clock]]] {
      set value [expr { [dict exists $before register $name] ? [dict get $before register $name] : "" }]
      set later [expr { [dict exists $after register $name] ? [dict get $after register $name] : "" }]
      lappend rows "reference $clock" $name $value $later
    }
  }
  dict for { name value } [dict get $before partition] {
    lappend rows partition $name $value [expr { [dict exists $after partition $name] ? [dict get $after partition $name] : "" }]
  }
  foreach { kind name value later } $rows {
    if { $value eq "" || $later eq "" } {
      puts $out [format "%-18s %-52s %9s %9s" $kind $name $value $later]
      incr failures
      continue
    }
    puts $out [format "%-18s %-52s %9.2f %9.2f %7.2f" $kind $name $value $later [expr { $later - $value }]]
  }
  set compared 0
  set changed 0
  set largest 0
  set largest_pin ""
  dict for { name value } [dict get $before register] {
    if { ![dict exists $after register $name] } {
      incr failures
      continue
    }
    set later [dict get $after register $name]
    if { $value eq "" && $later eq "" } {
      continue
    }
    if { $value eq "" || $later eq "" } {
      incr failures
      continue
    }
    incr compared
    set change [expr { abs($later - $value) }]
    if { $change > 0.05 } {
      incr changed
    }
    if { $change > $largest } {
      set largest $change
      set largest_pin $name
    }
  }
  puts $out [format "Register clock pins compared: %d; changed by more than 0.05 ps: %d; largest change %.2f ps %s" \
    $compared $changed $largest $largest_pin]
  puts $out "Figures missing: $failures"
  close $out
  return [list $failures $compared $changed $largest]
}
