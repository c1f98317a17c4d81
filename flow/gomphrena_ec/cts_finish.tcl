# Top clock tree, once built: divider on the clock port, partition branch,
# SRAM clock pins, balance over the hierarchy, then timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer [$db findMaster $::env(CTS_BUF_LIST)]

proc is_buffer { inst } {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc loads_of { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# The instance that drives a net, or NULL for a port
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Buffers between a clock pin and its root, nearest first, and the root: the
# first driver that is no buffer, or the port
proc clock_path { iterm } {
  set buffers {}
  set net [$iterm getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![is_buffer $driver] } {
      return [list $buffers [expr { $driver == "NULL" ? [$net getName] : [$driver getName] }]]
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

# A clock buffer at (x, y) um between a net and some of its loads
proc clock_buffer { name net loads x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::clock_buffer $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return $output
}

proc centre_of { object } {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

set port_net [[$block findBTerm clk_os] getNet]
lassign [centre_of [$block findBTerm clk_os]] pin_x pin_y

# Divider on the clock port
# The builder took each gate for one more sink of the clk_os tree, so the
# divided registers would come a whole tree later than clk_os's. The gates
# and the bypass inputs cut before the tree take the port's net instead, and
# the buffers left without a load go.
foreach pair $::divider_pairs {
  lassign $pair gate mux
  set clock_input [$gate findITerm CLK]
  set old_net [$clock_input getNet]
  $clock_input disconnect
  $clock_input connect $port_net
  [$mux findITerm B1] connect $port_net
  while { $old_net != "NULL" && [llength [loads_of $old_net]] == 0 } {
    set driver [driver_of $old_net]
    if { $driver == "NULL" || ![is_buffer $driver] } {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
}
foreach inst $::divider_cells {
  $inst setPlacementStatus PLACED
}

# Partition branch
# An H of three buffers: one at the clock pin, and one under the middle of
# each pair of partitions, which feeds both of their clock pins.
set partition_pins {}
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  if { [[[$iterm getInst] getMaster] getName] eq "ec_line" } {
    lappend partition_pins [list [lindex [centre_of $iterm] 0] $iterm]
  }
}
set partition_pins [lmap entry [lsort -real -index 0 $partition_pins] { lindex $entry 1 }]
set branch_net [clock_buffer clkbuf_partitions $port_net {} $pin_x 1.0]
foreach { west east } $partition_pins side { west east } {
  lassign [centre_of $west] west_x west_y
  lassign [centre_of $east] east_x east_y
  set pair_net [clock_buffer clkbuf_partitions_$side $branch_net {} [expr { ($west_x + $east_x) / 2 }] [expr { $west_y - 4.0 }]]
  $west connect $pair_net
  $east connect $pair_net
}

# Register leaves below a clock net: nets reached through buffers that clock
# at least one flip-flop. Clock gates and muxes end the walk, so a leaf
# carries the net's own clock, ungated.
proc register_leaves { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flops 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        # dummy loads of the builder have no output net
        if { [[$inst findITerm Y] getNet] != "NULL" } {
          lappend pending [[$inst findITerm Y] getNet]
        }
      } elseif { [string match "SDF*" [[$inst getMaster] getName]] } {
        set clocks_flops 1
      }
    }
    if { $clocks_flops } {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clock pins
# Each pin gets a leaf buffer of its own beside it, fed from the tree
# SRAM_CLOCK_LEVELS buffers above the nearest register leaf of the tree that
# it was taken from. The SRAM models ask 50 ps of hold on every input (55 ps
# with the typical view's derate) against about 7 ps for a flop, so an SRAM
# clocked with the registers around it needed hold buffers on nearly every
# input, while those inputs have over 300 ps of setup slack. Taken higher up,
# the SRAM's clock comes early by those levels. Hung on a leaf itself, the
# four master RAMs of the centre column all took one leaf and slowed it by
# 150 ps.
set sram_leaves 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  if { [[[$iterm getInst] getMaster] getName] eq "ec_line" } {
    continue
  }
  lassign [centre_of $iterm] x y
  set nearest ""
  foreach leaf [register_leaves [$block findNet $root_name]] {
    lassign [centre_of [driver_of $leaf]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 192 "No register leaf below $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set above [[[driver_of $nearest] findITerm A] getNet]
  for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set driver [driver_of $above]
    if { $driver == "NULL" || ![is_buffer $driver] } {
      break
    }
    set above [[$driver findITerm A] getNet]
  }
  set sram_net [clock_buffer clkbuf_sram_[incr sram_leaves] $above {} $x $y]
  $iterm connect $sram_net
}
global_connect
detailed_placement

# Flops far from their leaf
# The builder put u_relay1/capture_slot[1]_reg on a leaf whose other flops
# stood 72 um away, among u_relay2's, and its clock pin read 139 ps of slew
# at the fast corner (r15). Moving the buffer to its flops' centre cannot
# mend a single stray, so each flop more than 35 um from the centre of its
# leaf's flops joins the leaf of the same tree whose centre is nearest, before
# the leaves move and the balance runs.
set stray_distance 35.0
set leaves {}
foreach net [$block getNets] {
  if { ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] } {
    continue
  }
  set flops [lmap load [loads_of $net] { expr { [string match "SDF*" [[[$load getInst] getMaster] getName]] ? $load : [continue] } }]
  if { [llength $flops] == 0 } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [centre_of [$flop getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  dict lappend leaves $tree [list $net [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }] $flops]
}
set strays 0
dict for {tree tree_leaves} $leaves {
  foreach leaf $tree_leaves {
    lassign $leaf net centre_x centre_y flops
    foreach flop $flops {
      lassign [centre_of [$flop getInst]] x y
      set nearest_distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
      if { $nearest_distance <= $stray_distance } {
        continue
      }
      set nearest $net
      foreach other $tree_leaves {
        lassign $other other_net other_x other_y
        set distance [expr { abs($x - $other_x) + abs($y - $other_y) }]
        if { $distance < $nearest_distance } {
          set nearest $other_net
          set nearest_distance $distance
        }
      }
      if { $nearest ne $net } {
        $flop disconnect
        $flop connect $nearest
        incr strays
        utl::info FLW 199 [format "%s moves from %s to %s, whose flops centre %.1f um away." \
          [[$flop getInst] getName] [$net getName] [$nearest getName] $nearest_distance]
      }
    }
  }
}
utl::info FLW 189 "Flops moved to a nearer leaf: $strays."

# Leaf buffers away from their registers
# The builder leaves some leaf buffers 25 to 60 um from their flops, at a
# branch point of its tree (the gated trees' last level among them), and the
# router takes a leaf net onto M2 and M3 like a signal net, so those flops
# broke the clock slew limit at the typical corner (61 to 74 ps against 60).
# Every buffer whose flops' centre is more than CTS_LEAF_DISTANCE um away
# moves to that centre, with the builder's balance loads (clkload*) on its
# net; the trunk above it runs on the clock layers. Distances count flops
# only, since a balance load beside the buffer hid one such leaf. This runs
# before the balance, which then evens out the latency that the moves shift.
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![is_buffer $driver] || [lsearch -exact $::divider_cells $driver] >= 0 } {
    continue
  }
  set flops {}
  set followers {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if { [string match "SDF*" [[$inst getMaster] getName]] } {
      lappend flops $inst
    } elseif { [string match "clkload*" [$inst getName]] } {
      lappend followers $inst
    }
  }
  if { [llength $flops] == 0 } {
    continue
  }
  lassign [centre_of $driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [centre_of $flop] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set x [expr { $sum_x / [llength $flops] }]
  set y [expr { $sum_y / [llength $flops] }]
  if { abs($x - $driver_x) + abs($y - $driver_y) > $::env(CTS_LEAF_DISTANCE) } {
    $driver setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    foreach follower $followers {
      $follower setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    }
    incr moved_leaves
  }
}
detailed_placement
utl::info FLW 198 "Leaf buffers moved to their loads: $moved_leaves."

# Balance over the hierarchy
# The registers of each clock fall into groups by the root of their clock
# path: the port, a divider mux or a clock gate. For clk_os the partitions
# form one more group, clocked at their pins plus the mean of their own tree,
# which their slow view gives as clock tree paths. Each group that is early
# gets a chain of clock buffers ahead of the highest point of its tree that
# feeds it alone, until every group's mean latency at the slow corner is
# within half a buffer of the latest group's at the start. Then each leaf
# buffer whose registers come early gets a chain of its own. Latency is the
# mean of the early and late arrival, as sign-off takes it, from its sdc.tcl,
# which the constraints source too.
proc partition_tree {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file tail $lib] ne "ec_line_slow.lib" } {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set clock_pin [string range $text [string first {pin("clk_os")} $text] end]
    set sum 0.0
    foreach type { min_clock_tree_path max_clock_tree_path } {
      set at [string first $type $clock_pin]
      if { $at < 0 || ![regexp -start $at {values\("([-0-9.]+)"\)[^v]*values\("([-0-9.]+)"\)} $clock_pin -> rise fall] } {
        utl::error FLW 193 "No $type on clk_os in $lib."
      }
      set sum [expr { $sum + $rise + $fall }]
    }
    return [expr { $sum / 4.0 }]
  }
  utl::error FLW 194 "No slow view of ec_line among SLOW_LIB_FILES."
}

proc slow_latency { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set corners [lindex [dict values $found] 0]
  if { ![dict exists $corners slow] } {
    utl::error FLW 195 "No slow clock arrival at [get_full_name $pin]."
  }
  return [expr { [dict get $corners slow] * 1e12 }]
}

# Register clock pins of one clock, top level only
proc clock_pins { clock_name } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock_name } {
      continue
    }
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# A chain of count clock buffers ahead of a head: {pin ITERM} for one input,
# or {net NET} for every register on a net
proc add_chain { head count } {
  set block [ord::get_db_block]
  lassign $head kind object
  if { $kind eq "pin" } {
    lassign [centre_of [$object getInst]] x y
  } else {
    lassign [centre_of [driver_of $object]] x y
  }
  for {set link 0} {$link < $count} {incr link} {
    set name clkdelay_[incr ::chains]
    if { $kind eq "pin" } {
      clock_buffer $name [$object getNet] [list $object] $x $y
    } else {
      set loads [lmap iterm [loads_of $object] { expr { [[$iterm getInst] findITerm GCLK] == "NULL" ? $iterm : [continue] } }]
      clock_buffer $name $object $loads $x $y
    }
  }
}

proc balance_groups { clock_name extra_groups } {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Groups, and the groups that each buffer feeds. A clock gate's own
    # clock input counts for its group too, so that a buffer that feeds both
    # a group and a gate below it is shared.
    set latencies [dict create]
    set feeds [dict create]
    set paths {}
    set gates {}
    foreach pin [clock_pins $clock_name] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [clock_path $iterm] buffers root
      dict lappend latencies $root [slow_latency $pin]
      lappend paths [list $root $iterm $buffers]
      foreach buffer $buffers {
        dict set feeds [$buffer getName] $root 1
      }
      set gate [$block findInst $root]
      if { $gate != "NULL" && [$gate findITerm CLK] != "NULL" && $root ni $gates } {
        lappend gates $root
        foreach buffer [lindex [clock_path [$gate findITerm CLK]] 0] {
          dict set feeds [$buffer getName] $root 1
        }
      }
    }

    # Heads: the input of the highest buffer of each path that feeds its
    # group alone, or, where there is none, the net that clocks the registers
    set heads [dict create]
    dict for {name group} $extra_groups {
      lassign $group pins delay head
      dict set latencies $name [lmap pin $pins { expr { [slow_latency $pin] + $delay } }]
      dict set heads $name [list $head]
    }
    foreach path $paths {
      lassign $path root iterm buffers
      if { [driver_of [$iterm getNet]] == "NULL" } {
        continue
      }
      set head [list net [$iterm getNet]]
      foreach buffer $buffers {
        if { [dict size [dict get $feeds [$buffer getName]]] > 1 } {
          break
        }
        set head [list pin [$buffer findITerm A]]
      }
      if { ![dict exists $heads $root] || [lsearch -exact [dict get $heads $root] $head] < 0 } {
        dict lappend heads $root $head
      }
    }

    set means [dict map {root values} $latencies { mean_of $values }]
    if { $pass == 1 } {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added 0
    dict for {root mean} $means {
      set count [expr { int(round(($target - $mean) / $::step)) }]
      if { $count <= 0 } {
        continue
      }
      foreach head [dict get $heads $root] {
        add_chain $head $count
        incr added $count
      }
    }
    utl::info FLW 196 [format "%s group balance pass %d: %d groups from %.1f to %.1f ps, %d buffers added." \
      $clock_name $pass [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $added]
    global_connect
    detailed_placement
    if { $added == 0 } {
      break
    }
  }
}

# Leaves: each leaf buffer whose registers come more than half a buffer
# before the latest leaf's, less a margin, gets a chain ahead of it. Inside a
# group the builder's leaves spread over 110 ps at the slow corner, more than
# the skew limit leaves once the partitions' own trees are counted.
proc balance_leaves { clock_name } {
  set margin 15.0
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set leaves [dict create]
    foreach pin [clock_pins $clock_name] {
      set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
      if { $leaf != "NULL" && [is_buffer $leaf] } {
        dict lappend leaves [$leaf getName] [slow_latency $pin]
      }
    }
    set means [dict map {leaf values} $leaves { mean_of $values }]
    if { $pass == 1 } {
      set target [expr { [tcl::mathfunc::max {*}[dict values $means]] - $margin }]
    }
    set added 0
    dict for {leaf mean} $means {
      set count [expr { int(round(($target - $mean) / $::step)) }]
      if { $count > 0 } {
        add_chain [list pin [[[ord::get_db_block] findInst $leaf] findITerm A]] $count
        incr added $count
      }
    }
    utl::info FLW 197 [format "%s leaf balance pass %d: %d leaves from %.1f to %.1f ps, %d buffers added." \
      $clock_name $pass [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $added]
    global_connect
    detailed_placement
    if { $added == 0 } {
      break
    }
  }
}

# Each clock gate gets a clock buffer beside it. An ICGx1 drives the wire to
# its subtree's root itself, which made one group 150 ps later than its
# neighbours, and the latest group sets every other group's target. The
# divider's gates keep their muxes.
set gate_buffers 0
foreach inst [$block getInsts] {
  set clock_output [$inst findITerm GCLK]
  if { $clock_output == "NULL" || [$clock_output getNet] == "NULL" || [lsearch -exact $::divider_cells $inst] >= 0 } {
    continue
  }
  set net [$clock_output getNet]
  lassign [centre_of $inst] x y
  clock_buffer clkbuf_gate_[incr gate_buffers] $net [loads_of $net] $x $y
}
global_connect
detailed_placement

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ::step 22.0
set ::chains 0
set partitions [list [get_pins u_line*/clk_os] [partition_tree] \
  [list pin [[$block findInst clkbuf_partitions] findITerm A]]]
balance_groups clk_os [dict create partitions $partitions]
balance_leaves clk_os
balance_groups clk_cfg {}
balance_leaves clk_cfg

# Constraints on the built tree
# The divided clocks and the port budgets follow the tree only once it is
# built. The flow has unset SDC_FILE by now, so the path comes in
# PROJECT_SDC_FILE.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains in leaf order
source $::env(SCAN_REORDER_TCL)
estimate_parasitics -placement

# Setup, then hold with HOLD_SLACK_MARGIN
repair_timing_helper
detailed_placement

check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
