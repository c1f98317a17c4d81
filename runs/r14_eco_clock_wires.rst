r14: why the ECO cost shift hold at the ports, and a trial that keeps the clock wires (not adopted)
====================================================================================================

Release 1.0 (r13) signs off the top with +9.2 ps of hold in scan shift at the fast corner, against +15.5 ps in function, and the record of r12 put the loss on the ECO's routing. This run finds where the loss comes from, tries one change at that cause on r13's own databases, and reads the result with sign-off and with our checks. Sign-off read it better; the flat check read it worse, and the change was reverted. The scripts on main are release 1.0's.

Where the loss comes from
-------------------------

We read every register input under 30 ps of hold in shift, at the fast corner, as the ECO's hold step and sign-off read it (clock gate arcs without their ``when`` condition, the fast corner alone), on r13's base database before the ECO and on its final database after it (probe sessions of our own, not committed). The port inputs that the ECO left alone lost 4.2 to 5.9 ps, and those it buffered gained only 4.3 to 8.5 ps, where one BUFx2 gives about 11. The worst after the ECO, ``in_ref[20]`` at 9.23 ps, had no ECO buffer; it stood at 13.53 ps before.

Its two paths side by side: the data arrival is the same within 1 ps, and so is the clock of the reference register that the shift budgets take at the mean arrival. The capture register's clock came 5.1 ps later (283.4 to 288.5 ps), all of it in one stage of the ``clk_os`` trunk, from ``clkbuf_0_clk_os`` through ``clkbuf_1_1_0_clk_os`` (41.8 to 45.7 ps). The ECO destroys every signal wire and routes all of them again on the base flow's guides, the clock nets among them. The routed wiring of 312 of the 612 clock nets differs between the two databases (a DEF written from each and compared net by net), the trunk's and the partitions' clock nets among them.

Trial: the clock nets keep their wires
---------------------------------------

``eco.tcl`` was changed to keep the wires of every net of signal type clock, except the nets of clock buffers that it moves (none moved in r13), and to route every other net again as before (commit ``a713f5e``). The ECO ran in r13's clone, on r13's unchanged base database and at its pinned 12 threads (17 minutes), so its result is what a clean run of that change gives:

.. code-block:: text

   [INFO FLW-0316] Register inputs fed from a port with less than 13 ps of hold in shift: 88.
   [INFO FLW-0304] Nets unwired for detailed routing: 24549; clock nets that keep their wires: 612.
   [INFO DRT-0199]   Number of violations = 0.                (after 5 passes; r13: 7)
   worst slack min 10.11                                     (shift, FF, after the ECO's routing; r13: 7.36)
   [INFO FLW-0306] Register inputs under the margin: 3, 3 of them fed from a port; buffers swapped: 3.
   worst slack min 11.46                                     (r13: 9.23, after 18 swaps)

The detailed router still rewired 73 of the 612 clock nets where it needed their room, ``clknet_0_clk_os`` among them, and ``in_ref[20]``'s capture clock came 3.6 ps later than before the ECO. The partitions' clock nets kept their wiring.

``signoff run signoff/gomphrena_ec.toml -j 12 --record`` on the trial's database gave SIGNOFF PASS (30 checks), and ``make checks`` in the same clone passed. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - base flow, before the ECO (probe)
     - r13 (release 1.0)
     - r14 trial
   * - sign-off setup WNS, func, SS (ps), ``u_line3/scan_out[2]`` to ``scan_out[14]``
     - +36.0
     - +42.4
     - +34.7
   * - sign-off hold WNS, func, FF (ps)
     - not read
     - +15.5
     - +14.1
   * - sign-off hold WNS, shift, FF (ps)
     - +2.75 (the ECO's buffers mend it)
     - +9.2 (``in_ref[20]``)
     - +11.5 (``in_ref[23]``)
   * - sign-off port skew, ``clk_os``, func, SS (ps)
     - not read
     - 19.9
     - 17.4
   * - flat setup WNS, SS (ps), ``check-flat``
     - not read
     - +31.1
     - +23.2
   * - flat hold WNS, shift, FF (ps), ``scan_in[0]`` to ``u_line0/u_coefficient_bank/active[43]_reg/SI``
     - not read
     - +9.1
     - +3.8
   * - the same path read at the top through the partition's fast view (probe)
     - not read
     - +18.8
     - +15.7

Release 1.0's ECO had rewired the partitions' clock nets and brought the partitions' clock about 5 ps earlier (``clkbuf_partitions_west`` 68.8 to 64.4 ps in the flat run). That gave the partitions' scan outputs their +42.4 ps of setup, and the top's ports into the partitions their flat hold. With the clock wires kept, the partitions' clock is the base flow's again, and both figures fall back: the flat shift hold from ``scan_in[0]`` into line 0's first chain flop went from +9.1 to +3.8 ps. The trial trades 2.3 ps of sign-off's smallest margin for 5.3 ps of the flat one, so it was reverted (commit ``e2c7f04``), together with the figures it had recorded. A clean release run of the trial's commit had been started beside the checks; it was stopped during the partition's flow once the flat figures were read, and nothing of it is reported.

What the trial showed besides
-----------------------------

* The ECO's routing moves the top's clock latencies by several ps either way, through the clock nets that it routes again. Release 1.0 gained on the partitions' clock and lost on the port registers'. Neither is controlled.
* The top's reading of hold into a partition, through the partition's Liberty view, is about 10 to 12 ps better than the flat reading of the same path (+18.8 against +9.1 ps in r13, +15.7 against +3.8 in the trial). The views are written from constraints without on-chip variation, and the flat run derates the partition's own clock latency of about 180 ps from its pin (late, 5%) and its internal data path of about 60 ps (early, 5%), which comes to about 12 ps and accounts for the difference. We did not check how sign-off derates a view's arcs. Sign-off's top run therefore does not show the worst hold into the partitions; ``make check-flat`` does, and it holds it to no negative slack.

What this leaves
----------------

The shift hold margin stays that of release 1.0: +9.2 ps at the top's ports in sign-off, +9.1 ps in the flat run. An ECO that moves no clock latency would route only the nets it changed, or hold the clock nets' wires as special wires in a scratch session from the DEF and splice the changed nets' wiring back in, as the sign-off command's notes on closing (section ECOs) describe. Neither was tried, since either needs its own trial, a read of the flat figures, and a new release run.
