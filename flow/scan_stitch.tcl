# Scan chain stitching by location, after global placement
#
# SCAN_CHAINS lists the chains as {index clocks}, where clocks names the shift
# clock roots (ports) whose flops the chain takes, e.g. {0 clk_os} {1 clk_os}.
# Chains that share a root share its flops, split into vertical stripes from
# west to east. Each chain runs up the west half of its stripe and down the
# east half, so that both of its ends are near the south edge. Within a chain
# the flops of clk_os come first, then those of clk_h, then clk_q: in shift the
# divided registers are clocked ahead of their functional arrival, which only
# helps hold in that direction. One clk_os flop closes the chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set row_bin [expr { round(4.32 * $dbu) }]

# Functional clock of a register: walk back through buffers, inverters and
# clock gates to a divider's mux (clk_h, clk_q) or to a port.
proc clock_of { iterm } {
  set steps 0
  while { [incr steps] < 64 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [string match "*u_divider/u_mux_h/u_ao" $name] } {
      return clk_h
    }
    if { [string match "*u_divider/u_mux_q/u_ao" $name] } {
      return clk_q
    }
    set next ""
    foreach pin {CLK A A1} {
      set candidate [$inst findITerm $pin]
      if { $candidate != "NULL" } {
        set next $candidate
        break
      }
    }
    if { $next == "" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc root_of { clock } {
  return [expr { $clock in {clk_h clk_q} ? "clk_os" : $clock }]
}

# Scan flops by shift clock root
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_of [$inst findITerm CLK]]
  if { $clock == "" } {
    utl::error FLW 141 "No clock root found for [$inst getName]."
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_root [root_of $clock] [list $inst $clock $x $y]
}

# Chains of each root, stripe by stripe
set chains_by_root [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain index root
  dict lappend chains_by_root $root $index
}

set clock_rank {clk_os 0 clk_h 1 clk_q 2}
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]

dict for {root indices} $chains_by_root {
  if { ![dict exists $flops_by_root $root] } {
    utl::error FLW 142 "No scan flop is clocked from $root."
  }
  set flops [lsort -integer -index 2 [dict get $flops_by_root $root]]
  set count [llength $flops]
  set chain_count [llength $indices]
  dict unset flops_by_root $root

  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set index [lindex $indices $stripe]
    set first [expr { $stripe * $count / $chain_count }]
    set last [expr { ($stripe + 1) * $count / $chain_count - 1 }]
    set members [lrange $flops $first $last]
    set middle [lindex $members [expr { [llength $members] / 2 }] 2]

    # Order key: clock, then up the west half and down the east half in rows
    set keyed {}
    foreach flop $members {
      lassign $flop inst clock x y
      set row [expr { $y / $row_bin }]
      if { $x < $middle } {
        set leg 0
        set along [expr { $row % 2 ? -$x : $x }]
      } else {
        set leg 1
        set row [expr { -$row }]
        set along [expr { $row % 2 ? $x : -$x }]
      }
      set rank [expr { [dict exists $clock_rank $clock] ? [dict get $clock_rank $clock] : 0 }]
      lappend keyed [list $rank $leg $row $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 \
      [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]]
    set keyed_order [lmap item $ordered { lindex $item 0 }]

    # The chain closes on a clk_os flop where the stripe has one, so that the
    # scan ports are timed against the port clock in every view, and never on
    # a synchronizer's first stage (SCAN_NOT_LAST)
    set ordered [lmap item $ordered { lindex $item 4 }]
    set not_last [env_var_or_empty SCAN_NOT_LAST]
    set closing -1
    for {set position 0} {$position < [llength $ordered]} {incr position} {
      set name [[lindex $ordered $position] getName]
      if { $not_last ne "" && [string match $not_last $name] } {
        continue
      }
      if { [lindex $keyed_order $position] == 0 || $closing < 0 } {
        set closing $position
      }
    }
    set ordered [concat [lreplace $ordered $closing $closing] [list [lindex $ordered $closing]]]

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 143 "Chain $index has no scan_in\[$index\] or scan_out\[$index\] port."
    }
    set previous [$scan_in getNet]
    foreach inst $ordered {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $chain_report "$index [$inst getName]"
    }

    # The last flop reaches scan_out through a buffer of its own beside the
    # pin, as every other port has one
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_buffer_${index}_net"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin_box [$scan_out getBBox]
    set core [$block getCoreArea]
    $port_buffer setLocation [expr { max([$core xMin], min([$pin_box xMin], [$core xMax] - 2 * $dbu)) }] [$core yMin]
    $port_buffer setPlacementStatus PLACED
    # The port was tied low in the RTL, perhaps through a port buffer: remove
    # that driver cone once nothing else reads it
    while { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
      set loads [lmap iterm [$old_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $loads] > 0 } {
        break
      }
      set next_net "NULL"
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            set next_net [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    utl::info FLW 144 "Scan chain $index on $root: [llength $ordered] flops."
  }
}
close $chain_report

if { [dict size $flops_by_root] > 0 } {
  utl::error FLW 145 "Scan flops on [dict keys $flops_by_root] belong to no chain."
}

# Scan enable tree
# repair_design leaves a net under case analysis alone, so the scan_en net,
# with an SE pin on every flop, is repaired here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Supplies of the cells added since the grid was built
global_connect
