# Scan chains again in the order of the built tree
#
# The chains were stitched by location before the tree. A hop from one flop's
# QN to the next flop's SI has no logic on it, so wherever the next flop's
# leaf comes later than this one's, hold at the fast corner fails by that
# skew and timing repair puts a chain of hold buffers on the hop. Here each
# chain keeps its flops, its clock order (clk_os, clk_h, clk_q, since shift
# clocks the divided registers ahead of their functional arrival) and its
# closing flop, and within each clock it visits the leaves from the latest to
# the earliest at the slow corner, the flops of a leaf by rows. Every hop then
# runs from a later or equal clock to an earlier one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bin [expr { round(4.32 * $dbu) }]
set clock_rank {clk_os 0 clk_h 1 clk_q 2 clk_cfg 0}

proc chain_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Flops of a chain in stitch order, following SI back to QN through buffers
proc chain_flops { scan_in scan_out } {
  set block [ord::get_db_block]
  set flops {}
  set net [$scan_in getNet]
  while { 1 } {
    set next ""
    set queue [list $net]
    while { [llength $queue] > 0 && $next eq "" } {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          set next $inst
          break
        }
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if { $next eq "" } {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if { [llength $flops] > 100000 } {
      utl::error FLW 201 "Scan chain from [$scan_in getName] does not end."
    }
  }
  return $flops
}

set reordered 0
set unloaded {}
foreach chain $::env(SCAN_CHAINS) {
  set index [lindex $chain 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set flops [chain_flops $scan_in $scan_out]
  if { [llength $flops] < 2 } {
    utl::error FLW 202 "Scan chain $index holds [llength $flops] flops."
  }
  set closing [lindex $flops end]
  set head_net [[[lindex $flops 0] findITerm SI] getNet]

  # Leaf latency at the slow corner, as the balance reads it
  set keyed {}
  foreach inst [lrange $flops 0 end-1] {
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set clocks [get_property $clock_pin clocks]
    set clock_name [expr { [llength $clocks] ? [get_name [lindex $clocks 0]] : "" }]
    if { ![dict exists $clock_rank $clock_name] } {
      utl::error FLW 203 "Scan flop [$inst getName] is clocked by '$clock_name'."
    }
    set leaf [chain_net_driver [[$inst findITerm CLK] getNet]]
    set leaf_name [expr { $leaf == "NULL" ? "" : [$leaf getName] }]
    if { ![info exists leaf_latency($leaf_name)] } {
      set leaf_latency($leaf_name) [slow_latency $clock_pin]
    }
    lassign [$inst getLocation] x y
    set row [expr { $y / $row_bin }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list [dict get $clock_rank $clock_name] [expr { -round(10.0 * $leaf_latency($leaf_name)) }] \
      $leaf_name $row $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 \
    [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]]]]
  set ordered [concat [lmap item $ordered { lindex $item 5 }] [list $closing]]

  # Each SI on the QN net before it; buffers left without a load go
  set previous $head_net
  set freed {}
  foreach inst $ordered {
    set shift_in [$inst findITerm SI]
    set old_net [$shift_in getNet]
    if { $old_net != $previous } {
      $shift_in disconnect
      $shift_in connect $previous
      lappend freed $old_net
    }
    set previous [[$inst findITerm QN] getNet]
  }
  foreach net $freed {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    set driver [chain_net_driver $net]
    if { [llength $loads] == 0 && [llength [$net getBTerms]] == 0 && $driver != "NULL" &&
         [regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      lappend unloaded [$driver getName]
    }
  }
  if { [chain_flops $scan_in $scan_out] ne $ordered } {
    utl::error FLW 204 "Scan chain $index lost its order."
  }
  incr reordered
  utl::info FLW 205 "Scan chain $index: [llength $ordered] flops in leaf order."
}

# Buffers of the old hops go through the resizer, which keeps timing's view
# of the netlist; destroyed in the database they crashed the repair below
estimate_parasitics -placement
if { [llength $unloaded] > 0 } {
  remove_buffers [get_cells $unloaded]
  estimate_parasitics -placement
}
utl::info FLW 206 "Scan reorder: $reordered chains, [llength $unloaded] hop buffers removed."

# The new hops are wired as the placer's stitch was
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
