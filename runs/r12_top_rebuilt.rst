r12: the top rebuilt on the new partition, with the clock step and the ECO fixed at their causes
================================================================================================

This run rebuilds ``gomphrena_ec`` from synthesis on the partition of r11, whose views changed with its outline, and takes three weaknesses of r10 to their causes: the hold buffers that timing repair put into the top after the tree, the three clock leaves that only the ECO moved, and the ECO's reading of hold in scan shift.

Outline
-------

The top's die, band and channels follow the partition's abstract by query (``flow/gomphrena_ec/size.tcl``, ``floorplan.tcl``), so no setting changed:

.. code-block:: text

   [INFO FLW-0172] Top sizing: partition 58.320 x 116.640 um, channels 8.0 um, band 48.0 um.
   [INFO FLW-0173] Top sizing: die 269.568 x 170.640 um.
   [INFO FLW-0182] Top floorplan: partitions at x = 6.00, 72.32, 138.64, 204.96 um, south pin pitch 1.344 um, west 0.576 um.

The die is 46,000 um2 against 49,888 um2 in r10 (281.664 x 177.120 um), the channels stay 8 um (at most 12), the south pins keep the modem core's function-grouped order and the register port stays on the west edge (our floorplan check on the final database: 162 south pins in order, 118 west pins).

Hold buffers after the tree
---------------------------

In r10, timing repair after the tree found 3,146 endpoints under its 25 ps hold margin and put in 5,286 hold buffers, and 439 more after global routing. We read those paths in a probe of the clock step on r10's placement, with the repair taken out (fast corner, placement parasitics, the flow's constraints). By endpoint, under the margin:

.. list-table::
   :header-rows: 1

   * - Class
     - Under 25 ps
     - Violating
     - Worst (ps)
   * - scan hops (``QN`` to the next ``SI``), mostly in the engine
     - 1,996
     - 490
     - -25.5
   * - register ``D`` inputs inside the top (engine, register block, server)
     - 672
     - 323
     - -50.6 (partition to capture)
   * - SRAM inputs
     - 478
     - 104
     - -23.9

The SRAM inputs were not the main class, although the cause given for them holds: the models ask 50 ps of hold (55 ps with the typical view's 10% derate) plus 10 ps of uncertainty, and their clock buffer hung one level above the nearest register leaf, with a long input wire, so an SRAM was clocked 24 ps after its launch registers. Those inputs had over 325 ps of setup slack. The scan hops were the larger class: the chains were stitched by location before the tree, and wherever the next flop's leaf came later than this one's, a hop with no logic on it failed by that skew.

The clock step (``flow/gomphrena_ec/cts_finish.tcl``) now hangs each SRAM's clock buffer three levels above the nearest register leaf (``SRAM_CLOCK_LEVELS``), and a new step (``flow/gomphrena_ec/scan_reorder.tcl``) stitches every top chain again once the tree is balanced. Each chain keeps its flops, its clock order and its closing flop, and visits the leaves from the latest to the earliest at the slow corner, so no hop runs into a later clock. The old hop buffers go through the resizer; destroyed in the database, they crashed the repair that follows (a first trial stopped with signal 11 in ``repair_design``).

A trial of the clock step on r10's placement gave 3,501 hold buffers, and the SRAM inputs' worst hold before repair went from -23.9 to +1.2 ps. The scan hops that are left under the margin are mostly hops inside one leaf, at 13 to 16 ps before repair, which the 25 ps margin still buffers once each. That margin was set after a scan path lost 21 ps between global and detailed routing, and it is kept.

Clock leaves
------------

The clock step moved a leaf buffer only when its nearest load was over 25 um away, and only on nets named ``clknet_leaf_*``. That missed all three leaves of r10's ECO: a gated tree's last level (``clknet_4_5_0_u_engine/u_master/_3134_``, 59.5 um from its flops), a leaf 23.4 um from its nearest flop, and one whose builder's balance load stood beside it and hid its flops 37 um away. The rule now takes every buffer whose flops' centre is more than ``CTS_LEAF_DISTANCE`` = 20 um away, counting flops only, and moves its balance loads with it. In the trial it moved 77 buffers, the three among them, and the leaf balance after it spread the leaves over 30 ps (26 ps in r10). In this run's ECO no leaf exceeded ``ECO_CLOCK_SLEW``:

.. code-block:: text

   [INFO FLW-0303] Leaf buffers moved: 0; hold buffers added: 88.
   [INFO FLW-0313] Worst slew at a flip-flop's clock pin after the ECO's routing: 39.2 ps (u_relay0/relay_adc[1]_reg/CLK).

Shift hold in the ECO
---------------------

The ECO's session read port-input hold in shift 2.7 ps better than sign-off. Parasitics and constraints were already the same. The difference came from the kit's clock gates, whose ``CLK`` to ``GCLK`` arc carries a ``when`` condition, so that with ``scan_en`` held high no rising edge passed them and every gated register went unclocked in the session, which moved the mean arrival that the shift budgets refer to, and from the second corner loaded, which changed the register nearest that mean. The ECO now reads the sequential libraries from copies without that condition (it stops if none is found) and loads the fast corner alone. On r10's final database it then read every endpoint under 30 ps within 0.01 ps of sign-off (``in_adc[6]``: 9.72 ps in both, 12.44 ps in the old reading). ``ECO_HOLD_BUFFER`` is 13 ps, an input gets as many BUFx2 as it needs to reach it, and the regular-Vt swaps after the routing (``ECO_HOLD_MARGIN`` = 11 ps) are made on port chains only.

Flow and ECO
------------

``make gomphrena_ec-grt``, judged there, then ``make gomphrena_ec-eco`` (base flow at 10 threads, now pinned in the top's settings, the ECO at 12):

.. code-block:: text

   [INFO FLW-0198] Leaf buffers moved to their loads: 78.                  (clock step)
   [INFO FLW-0197] clk_os leaf balance pass 2: 215 leaves from 422.7 to 448.4 ps, 0 buffers added.
   [INFO FLW-0206] Scan reorder: 3 chains, 1 hop buffers removed.
   [INFO RSZ-0032] Inserted 3814 hold buffers.                             (after the tree; 5,286 in r10)
   Total          2594528        323489           12.47%             0 /  0 /  0   (global route)
   clk_os   slow    21.632807        0.0  55.273285                          (global route, slow)
   [INFO RSZ-0032] Inserted 230 hold buffers. / Inserted 27 hold buffers.  (global route; 371 and 68 in r10)
   [INFO DRT-0199]   Number of violations = 0.                             (detailed route, 52 minutes)
   [INFO FLW-0316] Register inputs fed from a port with less than 13 ps of hold in shift: 88.
   [INFO DRT-0199]   Number of violations = 0.                             (ECO routing)
   worst slack min 7.36                                                    (shift, FF, after the ECO's routing)
   [INFO FLW-0306] Register inputs under the margin: 18, 18 of them fed from a port; buffers swapped: 18.
   worst slack min 9.23

At global route the worst ``clk_os`` path at the slow corner was ``u_line3/scan_out[3]`` to the ``scan_out[15]`` pin in function (+21.6 ps), a partition's scan output that crosses the band to the south pins, and no layer had overflow. The ECO buffered 88 port inputs with 88 BUFx2. Its routing then took up to 5.6 ps from them (13 to 7.4 ps), more than the 1.3 ps of r10, and the swaps to regular Vt brought the worst back to 9.23 ps, which is the figure sign-off reads.

Sign-off
--------

``signoff run signoff/gomphrena_ec.toml -j 12 --record`` against the partition's run of r11 (27 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       19 of 19 items passed, 347 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_os_cycles_per_output=20 synth_cells=19104 die_area_um2=45999 core_area_um2=45762 cell_area_um2=3030.4 wire_length_um=1.9e+05 power_mw=105.28 period_ns=0.94354 setup_slack_ns=0.042414 hold_slack_ns=0.009232 timed_endpoints=12093 exceptions=20 excepted_endpoints=292 max_delays_ns=12.831
   SIGNOFF PASS gomphrena_ec: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - die (um)
     - 281.664 x 177.120
     - 269.568 x 170.640
   * - utilization, final
     - 72.5%
     - 71.8%
   * - cells, final (hold buffers among them)
     - 26,289 (5,263)
     - 24,687 (3,661)
   * - hold buffers put in by the flow's repair
     - 5,725 (5,286 after the tree)
     - 4,071 (3,814 after the tree)
   * - SRAM inputs, worst hold, FF, final (ps)
     - +18.9
     - +27.0
   * - SRAM inputs, worst setup, SS, final (ps)
     - +282.6
     - +213.2
   * - SRAM outputs, worst hold, FF, final (ps)
     - +191.1
     - +169.6
   * - setup WNS, func, SS (ps)
     - +63.3
     - +42.4 (``u_line3/scan_out[2]`` to ``scan_out[14]``)
   * - hold WNS, func, FF (ps)
     - +11.3
     - +15.5
   * - hold WNS, shift, FF (ps)
     - +9.7 (``in_adc[6]``)
     - +9.2 (``in_ref[20]``)
   * - clock slew, TT (ps)
     - 56.0 (after the ECO's leaf moves)
     - 41.6 (no leaf move in the ECO)
   * - port skew, ``clk_os``, SS (ps)
     - 34.3
     - 19.9
   * - static IR drop, VSS
     - 1.02%
     - 1.07%
   * - power, workload, TT (mW)
     - 105.5
     - 105.3

The SRAM figures come from one session per corner on each final database with the functional constraints and its SPEF. Before this run's clock step, on r10's placement, the SRAM inputs' worst hold before repair was -23.9 ps and their worst setup +325 ps; in the trial of the new step on the same placement they read +1.2 and +207.8 ps.

Our checks
----------

``make checks`` on the final databases of r11 and r12, all passing:

.. code-block:: text

   check-divider PASS: all five dividers in phase and on their specified edges in 8 runs
     (top netlist eco/6_final.v: 24703 cells, partition netlist base/6_final.v: 27515 cells)
     div_sync sampled at edge 40: ... all five in phase from edge 44 (sample edge + 4)
   check-x PASS: control outputs known, and data outputs known when valid, after both resets
   check-latency PASS: coefficient loads within 3 of 26 clk_h cycles (278 loads), error captures within 2 of 5 clk_q cycles (56379 captures)
   check-scan gomphrena_ec PASS: 19 chains, 14260 flops shifted through
   check-slvt gomphrena_ec PASS: SLVT 0.4% of the cells, limit 35%
   check-flat PASS: gomphrena_ec flat in 4 sessions, no negative slack, insertion and skew within their limits
   check-ir PASS: both rails within 2.0 % with both levels added   (VDD 1.122%, VSS 1.184%)
   gomphrena_ec floorplan check passes on 6_final (3 of 3 chains stitched)   (ec_line: 58.0% routed)

Flat across the hierarchy: setup +31.1 ps (SS, func), hold +12.1 ps in function and +9.1 ps in shift (FF), insertion 478.0 ps and 486.3 ps through a divider (SS), skew 67.9 ps across the hierarchy and 38.1 ps in a partition (SS, shift, the worst mode).

Open after this run
-------------------

* Shift hold at the fast corner is +9.2 ps at the top's port inputs against +15.5 ps in function. The ECO now reads those paths as sign-off does, but its routing took more from them than in r10, and the regular-Vt swaps ran out. Adding buffers again after the ECO's routing, in a second pass, was not tried in this run.
* The scan hops inside one leaf still take one hold buffer each under the 25 ps margin.
* The top's worst setup path moved to a partition's scan output in function (+42.4 ps), which the smaller die made longer.

.. image:: gomphrena_ec_routed_r12.png
   :width: 600

The top's final database of this run (``scripts/layout_picture.tcl``): partitions green, SRAMs blue, engine yellow, captures cyan, relays magenta, register block dark magenta, port registers dark green, divider and reset red; the south and west pins, and a 50 um ruler.
