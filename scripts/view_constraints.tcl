# A mode's port constraints for the wrapper of the top's timing view

# The SDC runs statement by statement in an interpreter of its own. A
# statement that names an object inside the block is dropped with its reason,
# and so is a statement that uses a variable set by a dropped one. Any other
# error stops the session.
proc read_block_constraints { sdc references } {
  set ::block_references $references
  set reader [interp create]
  foreach command {get_ports all_inputs all_outputs all_clocks create_clock set_case_analysis \
      set_clock_uncertainty set_timing_derate set_driving_cell set_load set_max_delay set_false_path} {
    interp alias $reader $command {} $command
  }
  interp alias $reader get_clocks {} block_get_clocks
  foreach command {get_cells get_pins get_nets get_lib_cells create_generated_clock set_disable_timing} {
    interp alias $reader $command {} block_inside $command
  }
  interp alias $reader source {} block_source
  interp alias $reader at_mean_arrival {} block_mean_arrival
  interp alias $reader set_input_delay {} block_port_delay set_input_delay
  interp alias $reader set_output_delay {} block_port_delay set_output_delay

  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set statement ""
  set dropped {}
  foreach line $lines {
    append statement $line "\n"
    if { [regexp {\\$} $line] || ![info complete $statement] } {
      continue
    }
    set body [string trim $statement]
    set statement ""
    if { $body eq "" || [string index $body 0] eq "#" } {
      continue
    }
    if { ![catch { $reader eval $body } message] } {
      continue
    }
    set first [lindex [split $body "\n"] 0]
    if { [regexp {^views drop: (.*)$} $message -> reason] } {
    } elseif { [regexp {^can't read "([^"]+)": no such variable} $message -> name] && $name in $dropped } {
      set reason "uses $name, which was dropped"
    } else {
      interp delete $reader
      error "$sdc: $message, in: $first"
    }
    if { [regexp {^set\s+(\S+)} $body -> name] } {
      lappend dropped $name
    }
    puts "views dropped $reason: $first"
  }
  interp delete $reader
}

proc block_inside { command args } {
  error "views drop: $command names an object inside the block, which the view hides"
}

proc block_get_clocks { names } {
  set clocks {}
  foreach name $names {
    set clock [get_clocks -quiet $name]
    if { ![llength $clock] } {
      error "views drop: clock $name is generated inside the block, and the view carries clk_os and clk_cfg alone"
    }
    lappend clocks {*}$clock
  }
  return $clocks
}

# The signoff helper's at_mean_arrival is replaced below.
proc block_source { file } {
  if { [file tail $file] ne "sdc.tcl" } {
    error "the SDC sources $file, which the wrapper does not read"
  }
}

# Port budgets on clk_h and clk_q go on clk_os, as the view times those ports,
# with the reference arrival of the divided clock's own register.
proc block_mean_arrival { clock } {
  if { ![dict exists $::block_references $clock] } {
    error "the flat run gave no reference arrival for $clock"
  }
  set timed $clock
  if { $clock in {clk_h clk_q} } {
    set timed clk_os
  }
  return [list -clock $timed -reference_pin @mean:$clock]
}

proc block_port_delay { command args } {
  set index [lsearch -exact $args -reference_pin]
  if { $index >= 0 } {
    set mark [lindex $args [expr { $index + 1 }]]
    set args [lreplace $args $index [expr { $index + 1 }]]
    if { ![regexp {^@mean:(.+)$} $mark -> clock] } {
      error "$command has a reference pin of its own ($mark)"
    }
    lassign [dict get $::block_references $clock] late early
    if { "-max" in $args } {
      set offset $late
    } elseif { "-min" in $args } {
      set offset $early
    } else {
      error "$command on $clock gives neither -max nor -min"
    }
    set value [lindex $args end-1]
    if { ![string is double -strict $value] } {
      error "$command has no delay before its ports"
    }
    # An input delay counts from the reference arrival, while an output delay
    # is subtracted from it.
    if { $command eq "set_output_delay" } {
      set offset [expr { -$offset }]
    }
    set args [lreplace $args end-1 end-1 [expr { $value + $offset }]]
  }
  $command {*}$args
}
