r11: the partition on its specified outline
===========================================

Until this run the partition was signed off on a 61.344 x 123.120 um outline (7,553 um2) at 52.4% routed utilization, where the specification asks for 2:1 tall at 58% and its limits now hold the die to 6,900 um2. This run rebuilds ``ec_line`` from its scan-swapped netlist on the outline that the measured growth gives, and signs it off.

Cause
-----

``flow/ec_line/size.tcl`` sized the core for 58% after 15% of growth, the plan's allowance for the tree and repair, and rounded width and height up to the grid. The routed partition of r05 held 3,751 um2 of cells against 3,545.9 um2 in the scan-swapped netlist, a growth of 5.8%, so the core came out 9% too large. Rounding up alone would also have missed the limit at this size (58.752 x 117.720 um, 6,916 um2).

Our floorplan check let r05 pass, because its floor was 0.9 x 58% / 1.15 = 45.4%. It now holds the routed partition to 58% within one point and a placed one to (58 - 1)% / 1.093 = 52.2% or more, 9.3% being the growth measured from global placement (3,430.8 um2) to the routed partition (3,749.5 um2) in r05. On r05's databases it fails at both stages:

.. code-block:: text

   CHECK FAIL: utilization 47.9% is below 52.2%: the outline is too large for 58% once routed
   [ERROR FLW-0162] ec_line floorplan check failed on 3_3_place_gp: 1 faults.
   CHECK FAIL: routed utilization 52.4% is not within one point of the target of 58%
   [ERROR FLW-0162] ec_line floorplan check failed on 6_final: 1 faults.

The routed check first stopped on its layer rule, which read wire shapes with a call that routed wires don't have; it now walks each wire with the database's wire decoder.

Change
------

``PARTITION_GROWTH`` is 0.058 and ``PARTITION_PLACED_GROWTH`` 0.093, both measured, and ``size.tcl`` rounds width and height to the nearest grid point. The derivation is in the specification's Outline section. The pins, the supply grid's pitch and the scan stitching follow the new outline by query, as before. Nothing else of the partition changed, and its synthesis was reused.

Flow
----

``make ec_line-grt`` and ``make ec_line-abstract`` (8 threads) from the floorplan on, with the placement and global route judged before detailed routing:

.. code-block:: text

   [INFO FLW-0113] Partition sizing: core 6429.2 um2 for 58% with 6% growth, die 58.320 x 116.640 um.
   CHECK: die 58.320 x 116.640 um, utilization 53.3%                      (3_3_place_gp, passes)
   clk_os   slow    64.583229        0.0                                  (3_place, ideal clocks)
   [INFO RSZ-0032] Inserted 2247 hold buffers.                            (clock tree stage)
   Total           819053        146596           17.90%             0 /  0 /  0   (global route)
   [INFO DRT-0199]   Number of violations = 0.                            (detailed route, 31 minutes)
   CHECK: die 58.320 x 116.640 um, utilization 58.0%                      (6_final, passes)

Global routing used 34.8% of M2 and 34.3% of M3, with no overflow on any layer. The views were written one corner per session as before.

Sign-off
--------

``signoff run signoff/ec_line.toml -j 4 --record`` (25 minutes):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 390 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_os_cycles_per_output=20 synth_cells=26477 die_area_um2=6802.4 core_area_um2=6429.2 cell_area_um2=3689.2 wire_length_um=88071 power_mw=11.46 period_ns=0.94354 setup_slack_ns=0.047603 hold_slack_ns=0.010146 timed_endpoints=12090 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS ec_line: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r11
   * - die (um)
     - 61.344 x 123.120 (7,552.7 um2)
     - 58.320 x 116.640 (6,802.4 um2, goal 6,900)
   * - routed utilization
     - 52.4%
     - 58.0%
   * - placed timing, ``clk_os``, SS, ideal clocks (ps)
     - +81.1 (r02)
     - +64.6
   * - global route overflow
     - 0
     - 0
   * - setup WNS, SS (ps)
     - +49.1
     - +47.6
   * - hold WNS (ps)
     - +10.5
     - +10.1 (shift, FF, ``u_coefficient_bank/shadow[439]_reg`` to ``active[439]_reg``)
   * - clock slew, TT (ps)
     - 23.4
     - 17.9
   * - static IR drop
     - 0.115%
     - 0.111% (VSS)
   * - power, workload, TT (mW)
     - 11.4
     - 11.46
   * - wire length (um)
     - 87,630
     - 88,071

Our scan shift check (``check-scan-ec_line``: 4 chains, 3,006 flops) and SLVT count (0.4%) pass on the new database. The flat checks, the divider simulation and the IR sum across the levels need the top and are in the top's run record (r12).

Not checked here
----------------

The placed-stage floor of 52.2% rests on one measured growth (r05's). A partition whose repair grows more than 9.3% after global placement would pass the placed check and then fail the routed one, which is the intent.

.. image:: ec_line_routed_r11.png
   :width: 300

The routed partition of this run (``scripts/layout_picture.tcl``): canceller green, coefficient bank yellow, reference line cyan, half-band stage 1 magenta, stage 2 blue, divider red (at the clock pin), the pair registers dark green and the port registers dark magenta; the pins are on the south edge, and the ruler is 10 um.
