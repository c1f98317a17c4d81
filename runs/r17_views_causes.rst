r17: release run of the r16 design on a new machine, and the causes of the views' optimism
=========================================================================================

The machine was replaced, so every result was gone. ``make release`` was run on a clean clone of commit ``f53afb4`` with ``build/`` an empty folder and the specification's lock folder beside it. It rebuilt both levels and gave SIGNOFF PASS at both with the release bars, ``lock`` and ``record`` among the passed checks:

.. code-block:: text

   SIGNOFF PASS ec_line: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS gomphrena_ec: 31 passed; not applicable: frozen, antenna, rebuilt

Our checks then passed up to ``check-slvt`` (divider, four-state reset, latency, scan through 4 and 19 chains, SLVT 0.4% and 0.5%). The run was stopped by us during ``check-flat``, when the views fix below was ready and its rebuild needed the cores, so ``check-flat``, ``check-views``, ``check-ir``, the final floorplan check and the hand-off did not run in r17. Its sign-off figures equal r15's (setup +76.1 ps, hold +12.5 ps at the top; the ECO again added 55 buffers, rewired 110 nets and needed four routing attempts). A separate ``make check-views`` on its databases failed exactly as on r15: 36 of 160 paths more than 2 ps optimistic, the worst ``scan_out[14]`` at +30.4 ps.

The scan outputs: a load set after timing
-----------------------------------------

The clock-to-output tables of the views are moved to the view session's own arrival at the outputs' load. Small sessions on r17's top (the views' constraints, the same database and SPEF, derates off) timed the path from ``u_line3`` to ``scan_out[14]``:

.. code-block:: text

   output load set before any timing                  848.39 ps (rise)  851.05 ps (fall)
   output load set after one timing update            811.67 ps         814.56 ps
   the same after the parasitics are read again       848.39 ps         851.05 ps
   the view session as it was (outputs report)        811.67 ps         814.56 ps

With the load set late, the port's net kept its earlier reduction: the last wire to the port read 59 ps where it reads 95 ps (302 ps of slew into 36.7 fF). The view session sets that load after the check arcs have timed the block, so every output table was moved to an arrival that was short by the port net's load. The sign-off constraints set the load before any timing, which is why the top's sign-off session agreed with the flat run. The session now reads the parasitics again after setting the load. The model writer is not involved (the same difference appears without it).

The scan outputs: the load a reader looks up
--------------------------------------------

With the arrival right, ``make check-views`` on r17's databases (views written again from the same databases, not committed) read the scan outputs up to 30.1 ps pessimistic for setup and ``out_data[48]`` 11.4 ps optimistic for hold. The wrapper's path shows why:

.. code-block:: text

   view, scan_out[14], fall      903.0 ps   (table at 36.7 fF: 860.0 ps nominal, x 1.05)
   flat, same path               894.6 ps   (914.9 ps less the clock port's driving cell, 20.3 ps)

A reader looks an output arc up at its own load plus the output pin's capacitance, which holds the block's wire to the port (26.7 fF for ``scan_out[14]``). The tables had been moved to the session's arrival at the external load alone (10 fF). They are now moved at the load plus the pin's capacitance, where the same table reads 852.3 ps nominal and 894.9 ps derated. The partition's output pins hold 0.1 to 0.3 fF, so their views move by under 1 ps. Before the arrival was mended, the two errors had partly cancelled.

The inputs: an ideal edge through the port's wire
------------------------------------------------

Setup at the top's inputs was compared on ``in_ref[23]``, whose flat setup constraint (data path plus library setup less the capture clock's insertion) is -123.4 ps. The view gives -131.4 ps at an ideal input edge. A reader drives the view's ``clk_os`` pin into its capacitance (13.4 fF, the wire's included), and the driving cell's delay then stands for the whole net (19.1 ps in the check's session, 19.2 ps flat). The view session times the same net from an ideal edge at the port through its wire: 2.95 ps of wire and 55.5 ps of slew at the first clock buffer, against 0.00 ps and 44.1 ps behind the driving cell, which slows that buffer by 2 ps. The capture clock of every input check comes about 5 ps late, and the top's inputs read 3.3 ps optimistic for setup.

A first fix left the input ports' nets out of the view session's SPEF, so that each arc would start at the first cell. It moved ``in_ref[23]`` to -126.3 ps, but it also dropped the partition's own wire from each input pin to its first cell, which no reader adds back. ``make check-views`` on r17's databases with those views failed on 47 paths instead of 36: setup into ``u_line2``'s ``in_adc[8]`` read 12.1 ps optimistic (2.2 ps before), shift hold at the top's ``out_data[48]`` 6.9 ps. It was reverted. A fix that keeps the wire would time each check with the mode's driving cell on the port and take off what the reader's own driver adds at the pin; it is not made here (see the README's open items).

Clock latency after the ECO
---------------------------

The ECO again moved the fast-corner latency of ``clk_os`` by up to 2.80 ps (2,128 of 2,252 clock pins by more than 0.05 ps) with the clock wiring unchanged. Extracting the base database again gave a SPEF equal to the base's except its date, so extraction repeats. Comparing the base and ECO SPEFs net by net, the clock root nets gained coupling to the ECO's new wires: ``clk_os`` (the port's net) +0.92 fF, 1.6 fF of it to ``eco_hold_52_net``; ``clknet_0_clk_os`` +0.75 fF, 1.37 fF of it to the edited net ``net6094``; ``clk_h_tree`` +1.61 fF, to ``eco_hold_34``, ``37``, ``39`` and ``40``. The hold buffers in front of the converter inputs sit beside the clock port, so their wires run next to the root of the tree, and every register below it moves. No action was taken, since the change is small against the hold margins and sign-off times the ECO's own extraction.

What was not run
----------------

The probes were sessions of our own, not committed; their figures above come from their logs. ``check-flat`` and the later checks did not run on r17, and no checksums were made.
