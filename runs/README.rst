Gomphrena-EC runs
=================

One row for each run that decided something. Slack is the worst ``clk_os`` setup slack at the slow corner (SS, 0.63 V, 100 C, 5% OCV), in ps. Before the clock tree is built, clocks are ideal, so hold figures there are not meaningful.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - ``ec_line``, 10 MACs
     - placement
     - +54.6 (SLVT out of mapping), +118 (SLVT in mapping)
     - 0
     - not judged
     - not run
     - not run
     - 32,042 cells after synthesis
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - ``ec_line``, 8 MACs
     - placement
     - +81.1
     - 0
     - not judged
     - not run
     - not run
     - 27,066 cells, 61.344 x 123.120 um, 47.9% placed
     - `r02 <r02_partition_placement.rst>`_
   * - r03
     - ``gomphrena_ec``
     - placement
     - -442 (against an unbuilt partition tree)
     - -5,531
     - not judged
     - not run
     - not run
     - 18,972 cells, 281.664 x 177.120 um, 71.2% placed
     - `r03 <r03_top_placement.rst>`_
   * - r04
     - both levels
     - routed, GDS; ec_line sign-off run
     - ec_line +65.2 (sign-off); top -92.4
     - top -157
     - ec_line -3.2 (shift, FF); top +4.9
     - 0
     - 0
     - ec_line 52.5%, 27,845 cells
     - `r04 <r04_routed_levels.rst>`_
   * - r05
     - ``ec_line``, rebuilt
     - routed, GDS, sign-off PASS
     - +49.1 (sign-off)
     - 0
     - +10.5 (shift, FF)
     - 0
     - 0
     - 52.4%, 27,815 cells
     - `r05 <r05_partition_signoff.rst>`_
   * - r06
     - ``gomphrena_ec``, two builds
     - routed, GDS, sign-off FAIL (2 design misses listed, levels and record to redo)
     - +63.1 (sign-off)
     - 0
     - -1.1 (shift, FF)
     - 0
     - 0
     - 72.5%, 26,232 cells
     - `r06 <r06_top_signoff.rst>`_
   * - r07
     - both levels; ECO on the top
     - ec_line sign-off PASS (run again twice); top ECO, GDS, sign-off OPEN (clock slew listed)
     - +63.1 (sign-off)
     - 0
     - +1.0 (shift, FF)
     - 0
     - 0
     - 72.5%, 26,232 cells (31 buffers swapped to regular Vt)
     - `r07 <r07_top_eco.rst>`_
   * - r08
     - ``gomphrena_ec``, ECO on the routed top
     - three clock leaf buffers moved, routed again on the kept guides, GDS; sign-off PASS
     - +64.9 (sign-off)
     - 0
     - +1.8 (shift, FF)
     - 0
     - 0
     - 72.5%, 26,232 cells (30 buffers swapped to regular Vt)
     - `r08 <r08_top_clock_leaves.rst>`_
   * - r09
     - both levels, clean checkout
     - ``make release``: every stage, ECO, both sign-off runs with the release bars (PASS, PASS) and our checks
     - +64.9 (sign-off)
     - 0
     - +1.8 (shift, FF)
     - 0
     - 0
     - databases equal to r05 and r08
     - `r09 <r09_clean_release.rst>`_
   * - r10
     - ``gomphrena_ec``, ECO on the routed top
     - 57 hold buffers on port inputs added to the ECO, routed again on the kept guides, GDS; sign-off PASS
     - +63.3 (sign-off)
     - 0
     - +9.7 (shift, FF)
     - 0
     - 0
     - 72.5%, 26,289 cells
     - `r10 <r10_top_hold_buffers.rst>`_
   * - r11
     - ``ec_line`` on the specified outline
     - rebuilt from the floorplan at 58.320 x 116.640 um, routed, GDS, views; sign-off PASS with the die goal
     - +47.6 (sign-off)
     - 0
     - +10.1 (shift, FF)
     - 0
     - 0
     - 6,802.4 um2, 58.0% routed
     - `r11 <r11_partition_outline.rst>`_
   * - r12
     - ``gomphrena_ec`` on r11's partition
     - rebuilt from synthesis with the new clock step (leaf rule, SRAM clocks, scan reorder), ECO read as sign-off reads it, GDS; sign-off PASS
     - +42.4 (sign-off)
     - 0
     - +9.2 (shift, FF)
     - 0
     - 0
     - 269.568 x 170.640 um, 71.8%, 24,687 cells
     - `r12 <r12_top_rebuilt.rst>`_
   * - r13
     - both levels, release 1.0
     - ``make release`` on a clean clone of ``c8982a9``, then ``make handoff``; sign-off PASS at both levels with the release bars, our checks pass, every figure equal to r11's and r12's
     - ec_line +47.6; top +42.4 (sign-off)
     - 0
     - ec_line +10.1; top +9.2 (shift, FF)
     - 0
     - 0
     - as r11 and r12
     - `r13 <r13_release_1_0.rst>`_
   * - r14
     - ``gomphrena_ec`` ECO, trial on r13's databases
     - cause of the ECO's shift hold loss (clock nets routed again); trial with the clock wires kept: sign-off PASS, our checks pass, flat shift hold +3.8 ps; reverted
     - +34.7 (sign-off); flat +23.2
     - 0
     - +11.5 (shift, FF, sign-off); flat +3.8
     - 0
     - 0
     - as r12
     - `r14 <r14_eco_clock_wires.rst>`_
   * - r15
     - both levels' views, ``gomphrena_ec`` rebuilt
     - views with on-chip variation, input-transition tables and their own clock-to-output arcs; ``check-views``; top rebuilt through them; clock step moves stray flops; ECO routes only its 110 nets; sign-off PASS, ``check-views`` fails on the top's views (+30.4 ps)
     - +76.1 (sign-off); flat +47.6
     - 0
     - +12.5 (FF, sign-off); flat +10.2 (shift)
     - 0
     - 0
     - as r12, 24,810 placed cells
     - `r15 <r15_views_and_eco.rst>`_
   * - r16
     - both levels, release 1.1 run
     - ``make release`` on a clean clone of ``b02c04c`` moved to ``00d06d7`` (records only) before the top's ECO; sign-off PASS at both levels with the release bars, databases equal to r15's; our checks pass up to ``check-flat``, ``check-views`` fails (r15)
     - ec_line +47.6; top +76.1 (sign-off)
     - 0
     - ec_line +10.1; top +12.5 (FF)
     - 0
     - 0
     - as r15
     - `r16 <r16_release_1_1.rst>`_
   * - r17
     - ``gomphrena_ec``, ``ec_line``
     - ``make release`` on a clean clone of ``f53afb4`` on a new machine: SIGNOFF PASS at both levels with the release bars and the lock, our checks up to ``check-slvt``, then stopped by us in ``check-flat``; probes on its databases found why the views read ``scan_out`` 30 ps optimistic and the inputs 3.3 ps
     - ec_line +47.6; top +76.1 (sign-off)
     - 0
     - ec_line +10.1; top +12.5 (FF)
     - 0
     - 0
     - as r15
     - `r17 <r17_views_causes.rst>`_
   * - r18
     - ``gomphrena_ec``, ``ec_line``
     - ``make release`` of ``186b425`` (views mended), partition flow reused from r17, top rebuilt: SIGNOFF PASS at both levels with the release bars; checks pass up to ``check-flat``, ``check-views`` fails on 32 paths (top inputs +3.6 ps setup, outputs +2.4 ps hold)
     - ec_line +47.6; top +67.7 (sign-off)
     - 0
     - ec_line +10.1; top +6.4 (FF, shift)
     - 0
     - 0
     - top 25,138 placed cells
     - `r18 <r18_release_views.rst>`_
