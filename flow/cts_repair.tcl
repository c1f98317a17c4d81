# Clock balance and timing repair on the built tree
#
# The tree builder balances each clock alone. Below the divider the registers
# belong to the generated clocks clk_h and clk_q, so the builder takes each
# divider gate for a register and delays it to the clk_os registers' latency:
# the divided registers then come a whole tree later than clk_os's. Here the
# builder's delay buffers come out, the divider gates and bypass inputs are
# fed straight from the clock port, and every group of registers below one
# root (the port, a clock gate or a divider mux) is delayed towards the latest
# group by a chain of clock buffers ahead of the group's own tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]

proc is_buffer { inst } {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The instance that drives a net, or NULL for a port
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Buffers between a clock pin and its root, nearest first, and the root: the
# first driver that is no buffer, or the net's port
proc clock_path { iterm } {
  set buffers {}
  set net [$iterm getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer $driver] } {
      return [list $buffers [expr { $driver == "NULL" ? [$net getName] : [$driver getName] }]]
    }
    lappend buffers $driver
    set net [[input_iterm $driver] getNet]
  }
}

# Takes a buffer out: its loads move to its input net
proc bypass_buffer { buffer } {
  set input_net [[input_iterm $buffer] getNet]
  set output_net [[output_iterm $buffer] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Every buffer above a clock pin, through clock gates (CLK) and the
# divider's muxes (A1), up to the port
proc clock_ancestors { iterm } {
  set buffers {}
  set net [$iterm getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return $buffers
    }
    if { [is_buffer $driver] } {
      lappend buffers $driver
      set input [input_iterm $driver]
    } elseif { [$driver findITerm CLK] != "NULL" && [$driver findITerm GCLK] != "NULL" } {
      set input [$driver findITerm CLK]
    } elseif { [lsearch -exact $::divider_muxes $driver] >= 0 } {
      set input [$driver findITerm A1]
    } else {
      return $buffers
    }
    set net [$input getNet]
  }
}

# Removes the buffers left without a load above a net
proc remove_unloaded { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [net_driver $net]
    if { $loads > 0 || $driver == "NULL" || ![is_buffer $driver] } {
      return
    }
    set next [[input_iterm $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A clock buffer that takes the given loads of a net
proc insert_clock_buffer { loads net name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::clock_buffer $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The builder's delay buffers
set delay_buffers {}
foreach inst [$block getInsts] {
  if { [string match "*delaybuf_*" [$inst getName]] && [is_buffer $inst] } {
    lappend delay_buffers $inst
  }
}
foreach buffer $delay_buffers {
  bypass_buffer $buffer
}

set ::divider_muxes [lmap pair $::divider_pairs { lindex $pair 1 }]

# Divider gates and bypass inputs on the clock port (bypass cut in
# flow/cts_setup.tcl)
foreach pair $::divider_pairs {
  lassign $pair gate mux
  set clock_input [$gate findITerm CLK]
  set old_net [$clock_input getNet]
  lassign [clock_path $clock_input] buffers root
  set port_net [$block findNet $root]
  if { $port_net == "NULL" || [llength [$port_net getBTerms]] == 0 } {
    utl::error FLW 191 "[$gate getName] is not fed from a clock port."
  }
  $clock_input disconnect
  $clock_input connect $port_net
  [$mux findITerm B1] connect $port_net
  remove_unloaded $old_net
}

# Clock port buffer
# One buffer beside the pin takes every load of the port, so that the
# outside driver sees one input and the same port delay reaches both the
# divided clocks and clk_os.
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    lappend clock_ports {*}[get_property $clock sources]
  }
}
foreach port $clock_ports {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$box xMin], [$core xMax] - 2000)) }]
  set y [expr { max([$core yMin], min([$box yMin], [$core yMax] - 2000)) }]
  insert_clock_buffer $loads $net [$bterm getName]_buffer $x $y
  incr port_buffers
}

# Bypass inputs through a clock buffer
# In shift the divided registers take clk_os through each mux's bypass input.
# A clock buffer there stands in for the gate that the functional clock
# passes, so that the divided registers are not earlier than clk_os's in
# shift, where hold missed by 3 ps on the coefficient copy without it.
foreach pair $::divider_pairs {
  lassign $pair gate mux
  set bypass [$mux findITerm B1]
  lassign [$gate getLocation] x y
  insert_clock_buffer [list $bypass] [$bypass getNet] "[$gate getName]_bypass" $x $y
}

utl::info FLW 192 "Clock balance: [llength $delay_buffers] delay buffers of the tree builder removed, [llength $::divider_pairs] divider gates and $port_buffers clock port buffers on the clock ports."

# Register groups by clock root, and the buffers that feed one group alone
# The generated clocks are deleted while the groups are measured, so that
# clk_os reaches every register through the divider's gates and all groups
# are timed alike. Each early group is delayed to lead ps below the latest
# one, in steps of one buffer: the skew limit leaves room for that, and the
# insertion limit leaves none for delaying every group to the latest.
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    delete_generated_clock $clock
  }
}
set_propagated_clock [all_clocks]
set chain_step 22.0
set lead 35.0
set chains 0
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set groups [dict create]
  set feeds [dict create]
  set paths {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_path $iterm] buffers root
    dict lappend groups $root [get_property $pin arrival_max_rise]
    foreach buffer [clock_ancestors $iterm] {
      dict set feeds $buffer $root 1
    }
    lappend paths [list $root $iterm $buffers]
  }

  # Latest group at the slow corner
  set means [dict create]
  dict for {root times} $groups {
    dict set means $root [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  if { $pass == 1 } {
    set target [expr { [tcl::mathfunc::max {*}[dict values $means]] - $lead }]
  }

  # The highest element of each path that feeds its group alone
  set heads [dict create]
  foreach path $paths {
    lassign $path root iterm buffers
    set head $iterm
    foreach buffer $buffers {
      if { [dict size [dict get $feeds $buffer]] == 1 } {
        set head [input_iterm $buffer]
      } else {
        break
      }
    }
    dict set heads $root $head 1
  }

  # Chains ahead of each head of a group that is early
  set added 0
  dict for {root mean} $means {
    set count [expr { int(round(($target - $mean) / $chain_step)) }]
    if { $count <= 0 || $pass == 4 } {
      continue
    }
    foreach head [dict keys [dict get $heads $root]] {
      lassign [[$head getInst] getLocation] x y
      for {set link 0} {$link < $count} {incr link} {
        insert_clock_buffer [list $head] [$head getNet] clkdelay_[incr chains] $x $y
        incr added
      }
    }
    utl::info FLW 193 [format "Clock balance pass %d: %s at %.1f ps, %d buffers ahead of each of %d heads." \
      $pass $root $mean $count [dict size [dict get $heads $root]]]
  }
  if { $added == 0 } {
    break
  }
}
dict for {root mean} $means {
  utl::info FLW 194 [format "Clock balance: %s at %.1f ps (slow corner, late, through the divider), %d registers." \
    $root $mean [llength [dict get $groups $root]]]
}
global_connect

# Constraints on the built tree
# The divided clocks' latency and the port budgets follow the tree only
# once it is built. The flow has unset SDC_FILE by now, so the path comes in
# PROJECT_SDC_FILE.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Setup, then hold with HOLD_SLACK_MARGIN
repair_timing_helper

# Legal placement of the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
