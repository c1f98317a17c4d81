r13: release 1.0, both levels rebuilt from a clean checkout with the release bars
==================================================================================

``make release`` (``make signoff`` with ``signoff run --release``) was run on a clean clone of commit ``c8982a9``, the commit that records r11 and r12, with ``build/`` an empty folder on a machine that held no earlier build of the project. Every stage of both levels, the partition's three timing views, the top's ECO, a whole sign-off run of each level and our own checks were made from committed files alone. ``make handoff`` then wrote the hand-off views in the same clone. This is release 1.0.

Stage times
-----------

Wall-clock time on this machine (15 cores; the flow at 8 threads for the partition, 10 for the top and 12 for the ECO, sign-off at ``-j 8``), read from the run's log and the times of its result files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``ec_line``, synthesis to GDS
     - 24.9
   * - ``ec_line`` timing views and abstract, one session per corner
     - 0.9
   * - ``ec_line`` sign-off run
     - 8.2
   * - ``gomphrena_ec``, synthesis to GDS
     - 35.6
   * - ``gomphrena_ec`` ECO, extraction and GDS
     - 18.7
   * - ``gomphrena_ec`` sign-off run
     - 18.8
   * - our checks (``make checks``)
     - 14.2
   * - total, ``make release``
     - 121.2
   * - ``make handoff``, afterwards
     - 1.0

Verdicts
--------

.. code-block:: text

   figures: bench_os_cycles_per_output=20 synth_cells=26477 die_area_um2=6802.4 core_area_um2=6429.2 cell_area_um2=3689.2 wire_length_um=88071 power_mw=11.46 period_ns=0.94354 setup_slack_ns=0.047603 hold_slack_ns=0.010146 timed_endpoints=12090 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS ec_line: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_os_cycles_per_output=20 synth_cells=19104 die_area_um2=45999 core_area_um2=45762 cell_area_um2=3030.4 wire_length_um=1.9e+05 power_mw=105.28 period_ns=0.94354 setup_slack_ns=0.042414 hold_slack_ns=0.009232 timed_endpoints=12093 exceptions=20 excepted_endpoints=292 max_delays_ns=12.831
   SIGNOFF PASS gomphrena_ec: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true`` and sign-off version 1.6d. With the release bars each run also judged ``record`` (15 figures of the partition and 16 of the top within 2% of ``runs/signoff.csv``), ``faults`` and ``goals``. The partition's drc ran on 36 of its 72 windows, as sign-off draws them.

Our checks
----------

.. code-block:: text

   check-divider PASS: all five dividers in phase and on their specified edges in 8 runs
   check-x PASS: control outputs known, and data outputs known when valid, after both resets
   check-latency PASS: coefficient loads within 3 of 26 clk_h cycles (278 loads), error captures within 2 of 5 clk_q cycles (56379 captures)
   check-scan ec_line PASS: 4 chains, 3006 flops shifted through
   check-scan gomphrena_ec PASS: 19 chains, 14260 flops shifted through
   check-slvt ec_line PASS: SLVT 0.4% of the cells, limit 35%
   check-slvt gomphrena_ec PASS: SLVT 0.4% of the cells, limit 35%
   check-flat PASS: gomphrena_ec flat in 4 sessions, no negative slack, insertion and skew within their limits
   VDD: ec_line 0.102 % + gomphrena_ec 1.020 % = 1.122 % (at most 2.0) pass
   VSS: ec_line 0.111 % + gomphrena_ec 1.073 % = 1.184 % (at most 2.0) pass
   [INFO FLW-0163] ec_line floorplan check passes on 6_final (4 of 4 chains stitched).
   [INFO FLW-0163] gomphrena_ec floorplan check passes on 6_final (3 of 3 chains stitched).

The divider simulation ran on the final netlists of both levels. The flat run gave setup +31.1 ps (SS, function), hold +12.1 ps in function and +9.1 ps in shift (FF), insertion 478.0 ps and 486.3 ps through a divider, and skew 67.9 ps across the hierarchy and 38.1 ps in a partition (slow corner, worst mode).

Against the closure runs
------------------------

The databases of r11 and r12 were not on this machine, so they could not be compared file for file. Every figure that was read agrees with them to its last printed digit: all figures of both sign-off reports (the ``figures`` lines above against r11's and r12's), every figure of our checks, and the flow's own counts along the way:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 / r12
     - r13
   * - ``ec_line`` global route, demand of resources and overflow
     - 146,596 of 819,053 (17.90%), 0
     - 146,596 of 819,053 (17.90%), 0
   * - top clock step: leaves moved, leaf balance, scan reorder
     - 78; 215 leaves, 422.7 to 448.4 ps; 1 hop buffer removed
     - the same
   * - top hold buffers from repair (after the tree, global route)
     - 3,814, 230, 27
     - 3,814, 230, 27
   * - top global route, demand of resources and overflow
     - 323,489 of 2,594,528 (12.47%), 0
     - 323,489 of 2,594,528 (12.47%), 0
   * - ECO: inputs buffered, hold after its routing, after the swaps (ps)
     - 88, 7.36, 9.23
     - 88, 7.36, 9.23
   * - ``ec_line`` setup, hold (ps)
     - +47.6, +10.1
     - +47.6, +10.1
   * - top setup, hold in shift (ps)
     - +42.4, +9.2
     - +42.4, +9.2
   * - top power (mW), IR drop, VSS
     - 105.3, 1.073%
     - 105.3, 1.073%
   * - flat setup SS, hold FF func and shift (ps)
     - +31.1, +12.1, +9.1
     - +31.1, +12.1, +9.1

The run repeats r11 and r12 at their thread counts. The layout pictures of r11 and r12 therefore stand for this run; none was drawn from it. For a later run to compare against, the SHA-256 of this run's final databases and hand-off views begin:

.. code-block:: text

   0a8aec1d977db244  ec_line 6_final.odb            660d2f7eb5c769e1  gomphrena_ec 6_final.odb (ECO variant)
   30cbb2912c634fe9  ec_line.gds                    3a476e34d270c322  gomphrena_ec.gds
   c5ae537c1cf4bddb  ec_line.lef                    032df69b37052b5e  gomphrena_ec.lef
   e4938ab7083e281d  ec_line_slow.lib               8f0b3d94ec5516bb  gomphrena_ec_slow.lib
   60005e04b624bb45  ec_line_typical.lib            ef3d38a8d0aa87c3  gomphrena_ec_typical.lib
   285410bbf294144d  ec_line_fast.lib               1c934056eca09c90  gomphrena_ec_fast.lib
   f765ef5b8823f613  ec_line.v                      1bec72375cf60ff8  gomphrena_ec.v
   e357ccdab785de0d  ec_line.spef                   d7c171c70f5cc5f9  gomphrena_ec.spef

Hand-off views
--------------

``make handoff`` wrote twelve files per level in ``build/handoff/LEVEL``: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, the ``func`` and ``shift`` SDC and the pin table. Each Liberty view was written in a session of its own with that corner alone loaded; the top's ``out_data[0]`` clock-to-output tables begin at 536.2, 404.2 and 331.1 ps at the slow, typical and fast corners, so the fast view does not carry a slower corner's delays. The views are build results and are not committed.

Not covered
-----------

The run signs off what r11 and r12 signed off, with their weaknesses: shift hold at the top's port inputs is +9.2 ps (+15.5 ps in function), and about 4,100 hold buffers remain in the top. ``make pictures`` was not part of the run.
