r07: the partition's GDS kept, a bench rule after reset, and an ECO on the routed top
=====================================================================================

This run follows r06, whose third whole run of the top left two design misses (hold in shift at the fast corner, clock slew at the typical corner) and two failures of our flow (levels, record).

The partition's GDS
-------------------

The flow's GDS merge depends on a phony target (its check for KLayout), so every call of ``finish``, as ``make handoff`` makes one, merged the partition's GDS again. The file had the same layout and a new checksum, and the partition's PASS run no longer matched it. The flow now takes that check as old (``make -o``), so the merge follows its real inputs. ``make ec_line-finish`` then left the GDS unchanged (same checksum, 6 s).

The partition's whole run was made again on that file (``signoff run signoff/ec_line.toml -j 6``): SIGNOFF PASS, 28 checks, with the same figures as r05.

Bench: ``out_data`` after a reset
---------------------------------

Two mutants of the partition survived: the last entry of stage 2's even delay line without its reset, and the same entry shifted during the reset. Neither changes an output value, since the first pair after the reset overwrites that entry before any output uses it. Both change ``out_data`` between outputs, which the bench did not read. The bench now requires ``out_data`` to read zero from 25 ``clk_os`` cycles after ``rst_n`` is asserted until each line's first output after the release, as the interface now states, and ``reset_datapath`` asserts ``rst_n`` after an odd number of stage-2 pairs. Both mutants fail that run. With the new bench, ``signoff --only lock,design,bench,coverage,mutants`` passed at both levels, and the partition's whole run was made once more: SIGNOFF PASS, 28 checks. The survivors left are those argued in the verification plan.

ECO on the routed top
---------------------

``make gomphrena_ec-eco`` reads the base flow's final database and writes a variant of its own (``build/flow/results/asap7/gomphrena_ec/eco``), from which the flow's final report and GDS merge make ``6_final``. The top's sign-off, our checks and the hand-off read that variant. Two forms were run.

First form: buffers, moves and routing again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a session with the typical and fast corners, the shift constraints and the base flow's extracted parasitics (commit ``3b884ef``):

* 31 delay buffers (BUFx2, regular Vt) beside register inputs with less than 8 ps of hold in shift at the fast corner, all of them converter, reference, strobe and ``div_sync`` port registers. The worst read +0.5 ps in that session against -1.1 ps in sign-off.
* 3 leaf buffers moved to the centre of their flops: ``clkbuf_leaf_14_clk_h_tree_registers`` (25.9 um, 74.0 ps at its 15 clock pins), ``clkbuf_leaf_21_clk_h_tree_registers`` (36.5 um, 60.8 ps) and the gated leaf of the engine's gradient registers (59.8 um, 67.2 ps).
* Detailed placement of the new and moved cells only, with every other cell locked.

Routing the 68 changed nets with the other wires kept failed three times. The detailed router stopped after 12 minutes with DRT-1231 (no access point) on ``u_engine/u_master/gradient_choices[159]_reg/SE``, a pin that the ECO did not touch, also with the wires of every cell within 2 um of a changed cell removed. With that cell's nets unwired after the stop, it routed but left 235 violations after 64 iterations (shorts and spacing on the changed nets). In a session that reads a routed database the global router skips every net that has wires (its report read 0 nets routed), so it counts no use of the channels, and it led the changed nets through full ones.

With every signal wire removed and the design routed again from global routing (no overflow, 0 violations after detailed routing, 55 minutes), the whole sign-off run of the top showed the slew miss cut to 60.6 ps on 5 pins, but hold in function missed by 25.4 ps at the fast corner on 9 endpoints (``u_relay0/relay_reference[7]_reg`` to ``u_relay2/relay_adc[7]_reg/SI``): the rerouted leaf ``clkbuf_leaf_2_clk_os`` took 109 ps. That run was stopped and the form dropped.

Second form: regular-Vt twins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every buffer between a port and a register input with less than 8 ps of hold in shift at the fast corner takes its regular-Vt twin, which has the same layout and is slower, so no wire changes. 31 input buffers were swapped from low to regular Vt, and the worst shift hold in the ECO's session rose from +0.5 to +2.6 ps. The final report extracted the design again and the GDS was merged again.

The clock slew miss stays. Its buffer's super-low-Vt twin gives 73.2 ps against 73.4, since the wire of 23 um sets the slew, and only a move fixes it, which needs routing.

Sign-off
--------

The whole run of the top on the ECO's database (``signoff run signoff/gomphrena_ec.toml -j 10 --record``, 27 minutes, DRC most of it) found the partition's run on the same GDS (levels passes) and ended as follows:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  clocks       17 of 19 items passed
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  levels       1 of 1 items passed
   figures: synth_cells=19104 power_mw=105.49 setup_slack_ns=0.063141 hold_slack_ns=0.000966
   SIGNOFF OPEN gomphrena_ec (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, record

Setup is +63.1 ps (func, SS) and the worst hold +1.0 ps (shift, FF), against -1.1 ps before the ECO. The open item is the clock slew at the typical corner (73.4 ps on 28 pins), listed in ``signoff/pending``. The figures were written to ``runs/signoff.csv``.

Our checks on the ECO's database: flat timing through the four partitions (``make check-flat``) passes with setup +49.1 ps (SS, func), hold +9.0 ps (FF, func) and +4.2 ps (FF, shift), insertion 488 ps (502.8 ps through a divider) and skew 74.7 ps across the hierarchy and 33.3 ps within a partition, all at the slow corner; scan shift passes through all 19 chains (14,260 flops); SLVT is 0.4% of the top's cells.

What we would try next
----------------------

* Clock slew: move the one leaf buffer in the clock step itself, before routing, with a threshold on its distance to the centre of its loads rather than to the nearest one, and let the tree's balance run after the move. An ECO move needs an incremental route that keeps the other wires, which the global router here does not give.
* Shift hold: the margin of +1.0 ps is thin. A hold margin in the flow for the port registers that covers shift's later reference would leave more.
