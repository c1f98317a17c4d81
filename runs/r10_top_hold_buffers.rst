r10: hold buffers on the top's port inputs for scan shift
=========================================================

This run follows r08 and r09, whose top passed sign-off with +1.8 ps of hold in scan shift at the fast corner, the thinnest margin of either level. The aim was to widen that margin in the scripted ECO, without touching the RTL, the base flow or the partition.

Cause
-----

The paths at the limit run from the ``clk_os`` input ports (``in_ref``, ``in_adc``, ``in_strobe``, ``div_sync``) into the top's input registers in ``u_inputs`` and ``u_reset``. In shift mode the port budgets refer to the mean arrival of every ``clk_os`` register, the bypassed dividers' registers included, which is later than in function, and the flow repairs hold in function only. In r08's sign-off report, the worst path (``in_ref[18]`` to ``u_inputs/reference[18]_reg/D``) already had six BUFx2 in regular Vt, each adding about 11 ps at the fast corner, so the r08 stage, which only swaps existing buffers to their regular-Vt twins, had nothing left to swap. A probe session on r08's final database and parasitics (shift constraints, slow and fast corners) read 59 register inputs with under 12 ps of hold, all of them input registers in ``u_inputs`` and ``u_reset``, and over 5 ns of setup slack in shift on the same paths (function has over 250 ps on them).

Change
------

The ECO's first session (``flow/gomphrena_ec/eco.tcl``) now also puts one regular-Vt BUFx2 in front of every register input that a port drives through buffers alone and that reads less than ``ECO_HOLD_BUFFER`` = 12 ps of hold in shift, on the base flow's parasitics. Each buffer is created beside its register inside the incremental global routing that already held the clock leaf moves; every other cell is locked while the detailed placer makes the new ones legal, and the rest of the stage is unchanged: every signal net routed again in detail on its guides, extraction in a session of its own, and the Vt swap of ``eco_hold.tcl`` for anything still under 8 ps.

ECO run
-------

``make gomphrena_ec-eco`` (12 threads, 40 minutes) on the base flow's final database, the same one r08 and r09 used:

.. code-block:: text

   [INFO FLW-0316] Register inputs fed from a port with less than 12 ps of hold in shift: 57.
   [INFO FLW-0303] Leaf buffers moved: 3; hold buffers added: 57.
   max displacement            3.8 u
   [INFO DRT-0199]   Number of violations = 7114.   (first pass; 0 after the seventh)
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0313] Worst slew at a flip-flop's clock pin after the ECO's routing: 56.0 ps (u_engine/g_mac[4].u_mac/product[20]_reg/CLK).
   worst slack min 12.44
   [INFO FLW-0306] Register inputs under the margin: 0; buffers swapped: 0.

The 57 inputs were 37 ``in_ref`` and 15 ``in_adc`` bits, three ``in_strobe`` bits, ``div_sync``, and ``scan_in[16]`` into ``u_inputs/adc[2]_reg/SI``, the head of a top chain. With the buffers in, no register input was left under 8 ps in the hold session, so no buffer was swapped to regular Vt in this run; the 30 swaps of r08 are replaced by the 57 buffers. The top has 26,289 cells after the ECO (26,232 in r08) and stays at 72.5% utilization.

Sign-off
--------

``signoff run signoff/gomphrena_ec.toml -j 12 --record`` on the new database, against the partition's run of r07 (unchanged), 29 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 114 s
   PASS  clocks       19 of 19 items passed, 465 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  drc          3 of 3 items passed, 1590 s
   figures: ... cell_area_um2=3163.2 wire_length_um=1.872e+05 power_mw=105.5 period_ns=0.94354 setup_slack_ns=0.063284 hold_slack_ns=0.009721 ...
   SIGNOFF PASS gomphrena_ec: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r08
     - r10
   * - setup WNS, func, SS (ps)
     - +64.9
     - +63.3
   * - hold WNS, shift, FF (ps)
     - +1.8 (``in_ref[18]``)
     - +9.7 (``in_adc[6]``, a port input that read over 12 ps in the first session and got no buffer)
   * - hold WNS, func, FF (ps)
     - +10.6
     - +11.3
   * - clock slew at a flop, TT (ps)
     - 55.4
     - 56.0
   * - clock skew, port skew (ps)
     - 73.1, 34.2
     - 73.8, 34.3
   * - static IR drop (% of VDD)
     - 1.02
     - 1.02
   * - power, workload, TT (mW)
     - 105.5
     - 105.5
   * - wire length (um)
     - 187,126
     - 187,202

The figures were written to ``runs/signoff.csv`` (``--record``); ``signoff/pending`` stays empty.

Our checks on the new database: flat timing through the four partitions (``make check-flat``) passes with setup +49.1 ps (SS, func), hold +10.2 ps (FF, func) and +10.1 ps (FF, shift), insertion 487.0 ps (501.4 ps through a divider) and skew 73.8 ps across the hierarchy and 33.3 ps within a partition at the slow corner; scan shift passes through all 19 chains (14,260 flops), the added buffer on the scan input included; SLVT is 0.4% of the top's cells. The divider, four-state, latency and partition checks were run again and pass. The hand-off views were written again from the new database (``make handoff``); the top's netlist among them holds the 57 buffers.

Release bars
------------

``make release`` was then run on the working build at the commit that adds this record's layout picture; every flow stage and the ECO were up to date, so it ran both whole sign-off runs with ``--release`` and our checks (68 minutes):

.. code-block:: text

   SIGNOFF PASS ec_line: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gomphrena_ec: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true``, the top's figures equal those above, and every one of our checks passed again. This was not a clean checkout: r09's clean rebuild predates the hold buffers, and this run's ECO was made on the same base database that r09 rebuilt from committed files.

.. image:: gomphrena_ec_routed_r10.png
   :width: 420

The top's final database of this run (``scripts/layout_picture.tcl``, cells and signal nets without the supply grid).

What is left
------------

* The worst shift hold now sits on the port inputs that read just over the 12 ps threshold in the first session and got no buffer; sign-off reads them 2 to 3 ps lower than that session, which uses the base flow's parasitics. A higher threshold would add buffers on those inputs too, if a wider margin is wanted (not tried).
