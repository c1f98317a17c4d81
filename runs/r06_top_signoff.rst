r06: the top's whole sign-off runs
===================================

The top was rebuilt on the signed-off partition's views (r05), written one corner a session from the views' own SDC without driving cells. Two builds and two whole sign-off runs were made.

First build and run
-------------------

The first build took the functional constraints as they stood after r04, with ``scan_in`` held low by case analysis. That removed the r04 setup misses (-92.4 ps on ``scan_in`` into the far partitions), and the placed design met its timing target: ``clk_os`` +72.5 ps at the slow corner with ideal clocks (``make gomphrena_ec-timing TIMING_STAGE=3_place``). Detailed routing ended with 0 violations. The whole run (``signoff run signoff/gomphrena_ec.toml -j 8 --record``) passed DRC, LVS, equivalence, crossings, routing, grid, IR drop, power and the bench, with setup at +75.1 ps. It failed these:

.. code-block:: text

   fail synth/test=workload: fails from ones: BENCH FAIL workload: 1 errors, after: ERROR clk_cfg cycle 3:
        cfg_ack high with cfg_req low for two cycles
   fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   fail hold/shift/SS: -0.048172 ns (at least 0), scan_in[17] to u_inputs/reference[22]_reg/SI
   fail hold/shift/FF: -0.039623 ns (at least 0), scan_in[16] to u_inputs/adc[2]_reg/SI; 28 of 5888 endpoints miss
   fail slew/func/SS: 36 pins over; worst u_outputs/out_data[62]_reg/SE 0.3401 ns (at most 0.32)
   fail slew/func/TT: 72.741 ps (at most 60), u_reset/line_divider_load_reg/CLK; 9 of 2236 pins over
   fail ec_line: no run of its own has judged this GDS

Causes and fixes, in order:

* The bench checked the register port at the first ``clk_cfg`` edge after ``rst_cfg_n`` was released, while the netlist's ``cfg_ack`` still held its power-up value behind the reset's two-flop synchronizer. The bench now checks from the second edge, and the interface states the synchronizer and a two-cycle minimum width. The top's gate-level simulation then passed 20 of 20.
* With ``scan_in`` under case analysis, the flow's ``buffer_ports`` and hold repair left it alone. The top's flow now builds against ``constraints/gomphrena_ec.flow.sdc``, the functional constraints with ``scan_in`` free and no outside delay. Sign-off keeps the case analysis.
* One leaf buffer of the tree stood beside the clock pin, 40 um south of its registers. Leaf buffers whose nearest load is over 25 um away now move to their loads (4 moved). Moving every leaf buffer that stood over 15 um from its loads' centre (55) spread the leaves over 59 ps, and that version was stopped.
* ``scan_en`` and ``test_mode`` get a repair at 30% slew margin and 16 pins a net on global-route parasitics.
* The partition's run was made again after the bench change, so that the levels check finds it on the same RTL and bench.
* In ``shift`` the port budgets refer to another register's mean arrival than in ``func``, and the converter inputs missed hold by 5 ps at the fast corner. Repairing their hold against an input 50 ps earlier was tried and stopped after 4,800 hold buffers, with 36 ps still missing on ``scan_in[16]``, so it was left out.

Second build and run
--------------------

The second build (``make gomphrena_ec-finish``, 6 threads, about 85 minutes from synthesis, 46 of them in detailed routing) ended with 0 routing violations. Global routing had no overflow. The clock step moved 4 leaf buffers, and timing repair after the tree put 5,286 hold buffers in, most of them on the SRAM inputs, as the first build did. The whole run passed 28 checks (IR drop 1.02% on each rail against 1.2%), among them DRC, LVS, equivalence, crossings, electrical (port buffers and slew), gate-level simulation, IR drop and power, and failed two:

.. code-block:: text

   fail hold/shift/FF: -0.001065 ns (at least 0), in_strobe[0] to u_inputs/strobe[0]_reg/D; 3 of 5888 endpoints miss
   fail slew/func/TT: 73.351 ps (at most 60), u_engine/update_count[49]_reg/CLK; 28 of 2236 pins over
   figures: synth_cells=19104 power_mw=105.49 setup_slack_ns=0.063141 hold_slack_ns=-0.001065

Both are listed in ``signoff/pending``. The third whole run, with that list, found both open as listed but failed two more checks:

.. code-block:: text

   fail ec_line: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 59.752, recorded as 105.49 (within 2.11)

Between the second and third runs, ``make handoff`` made the partition's ``finish`` target again, and the flow merged the partition's GDS anew (the same layout in a new file, so a new checksum). The partition's PASS run no longer matches that file, and without it the top counts none of the four partitions' power (4 x 11.4 mW). Both rows stand in ``signoff/pending`` until the partition's run and then the top's are made again; the cause in our flow (the partition's GDS merged again with nothing changed) is not yet fixed. The slew miss is one leaf of the engine's ``clk_h`` registers whose buffer stands 23 um west of its 16 registers, inside the 25 um that the clock step leaves in place. The hold miss is the shift-mode reference described above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless stated)
     - first build
     - second build
   * - setup WNS, func, SS (ps)
     - +75.1
     - +63.1
   * - hold WNS, worst (ps)
     - -48.2 (shift, SS, ``scan_in``)
     - -1.1 (shift, FF, ``in_strobe``)
   * - ports without a buffer
     - 19
     - 0
   * - data slew over the limit
     - 36 SE pins (340 ps)
     - 0
   * - clock pins over 60 ps at TT
     - 9 (72.7 ps)
     - 28 (73.4 ps)
   * - gate-level runs passing
     - 0 of 20
     - 20 of 20
   * - placed cells, utilization
     - 25,427, 72.4%
     - 26,232, 72.5%

Our own checks on the second build: flat timing through the four partitions (``make check-flat``) passes at both corners in both modes, with setup +49.1 ps (SS, func), hold +9.0 ps (FF, func) and +2.1 ps (FF, shift), insertion 488 ps (502.8 ps through a divider) and skew 74.7 ps across the hierarchy and 33.3 ps within a partition. Flat shift hold reads 3 ps better than sign-off's because the flat check takes the top's port budgets from the top's own registers and holds the scan enable on the scan flops' SE pins. SLVT is 0.4% of the top's cells. The hand-off views were written (``make handoff``).

.. image:: gomphrena_ec_routed.png
   :width: 420

What we would try next
----------------------

* Shift hold at the inputs: a hold ECO on the routed database (``insert_buffer`` on the three ports' nets with a delay cell, then incremental routing), as a scripted stage with its own run. In the flow, a hold margin for the converter inputs alone that also covers shift's reference.
* Clock slew: move every leaf buffer whose nearest register is over 15 um away, and rebalance. Moving 55 buffers at once upset the balance, so this wants the balance to run again after the move, which it does, and a look at why the spread grew.
* Size: the top is at 19,104 synthesized cells against its 14,000 estimate. The hold buffers on the SRAM inputs come on top, and hanging the SRAMs' clocks later on the tree would cut them.
