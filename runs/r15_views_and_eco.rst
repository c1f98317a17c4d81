r15: timing views that count on-chip variation, a comparison against the flat run, and an ECO that routes only its own nets
=========================================================================================================================

Release 1.0's hand-off views read the block's boundary better than the flat run does, and its ECO routed every signal net again, the clock tree among them. This run changes both, on release 1.0's partition database (``ec_line`` is not rebuilt: its netlist, layout and SPEF are r13's) and a top rebuilt on the new views. The release run that follows is r16.

What the views lacked
---------------------

We wrote the partition's fast view from release 1.0's database twice, once with the specification's derates in the views' constraints and once without: the two files are the same. OpenSTA's model writer sets every ``set_timing_derate`` aside, so release 1.0's setup and hold arcs were nominal. Timed in an ordinary session with the derates on, the partition's check arcs move by 9.4 to 11.2 ps at the fast corner, which is the 10 to 12 ps that r14 saw between the top's reading of hold into a partition and the flat one.

The comparison (``make check-views``, below) then found three more causes, each of which we fixed in ``flow/write_views.tcl`` and the views' constraints:

* The clock pin was characterised at an ideal edge. The top's tree gives the partition's pin 36 to 38 ps of slew at the slow corner (25 to 27 at fast, r13), and at that slew every arc of the partition's slow view comes about 9 ps later. The views now set the clock pin's transition to the figure each level's pin sees.
* The check arcs were one scalar at an ideal input edge. Where the top drives a partition pin with a slow edge, the first cell inside is slower, and release 1.0's view read setup into the partitions up to 58.7 ps better than flat (``in_adc[10]`` into ``u_line1``). The check arcs are now tables over the data pin's transition (0 to 160 ps), each point timed with the derates on.
* The writer makes each clock-to-output table from the late arrival alone. At the fast corner that read hold from the partitions' outputs 8 to 11 ps optimistic, since the reader's early derate scales a late arrival, and some of the top's ``clk_q`` outputs came up to 30 ps earlier than the view session's own late arrival. Each clock-to-output table is now moved to the session's own arrival at the outputs' load, late at the slow and typical corners and early at the fast corner. Timing each point of a table under ``set_load`` gave arrivals that did not follow the load, so only the one load is timed and the writer's slope is kept.

The shift views also read the sequential libraries without the clock gates' ``when`` condition, as sign-off and the ECO read them: without it every gated register is unclocked with ``scan_en`` high, and the partition's ``scan_in[1]``, ``scan_in[3]`` and ``scan_out[3]`` had no arcs.

How the reader derates the views
--------------------------------

A small session with the partition's fast view as one cell (a wrapper netlist of our own, not committed) read the arcs with and without ``set_timing_derate -cell_delay`` 0.95 and 1.05:

.. code-block:: text

   clock-to-output, scan_out[2], propagated clock   late 246.96 -> 259.30 ps    early 252.42 -> 239.80 ps
   hold check, scan_in[0]                           119.54 -> 119.54 ps

The reader scales the clock-to-output arcs by its cell derate, both ways, and leaves the check arcs alone, so each is derated once: the check arcs by the view session, the delays by the reader. With an ideal clock the clock-to-output arc excludes the block's own clock latency (75.74 ps for the same arc), so the views must be read with propagated clocks.

The comparison
--------------

``make check-views`` takes the worst ten flat paths of each class that crosses a boundary (into and out of a partition at its pins, and into and out of the top at its ports), for setup at the slow corner and hold at the fast corner in both modes, and reads each again through the views at its boundary pin. It fails where a view reads a path more than 2 ps better than the flat run. Partition-pin rows in shift are listed without a verdict, because the top's sign-off reads shift through the partition's function views.

On release 1.0's hand-off (r13) it failed on all 80 function paths: hold into the partitions read 9.4 to 13.5 ps better than flat, setup into them 17.3 to 58.7 ps better, and setup from the top's scan outputs 21 to 59 ps better. On this run's top, with the views before the clock-to-output change, every class into a partition and into the top was within +2.7 ps, and the remaining failures were hold from outputs (+8 to +11 ps) and setup from some top outputs, which the clock-to-output change addresses. The figures of the final views are in the table below.

The ECO
-------

The ECO now routes only the nets it edits. It writes a DEF before the edit, adds its hold buffers, and writes the edited design's DEF, in which ``flow/gomphrena_ec/eco_def.py`` turns every other net into a special net with exactly its shapes. A scratch session reads that DEF, routes the edited nets around the held wiring, and their wiring is spliced back into the database with odb's wire encoder. ``read_def -incremental`` read such a patch without a message and left every net unwired, so it is not used. The router's own check then runs over the edited nets' area on the spliced database, because the scratch router does not check corner spacing against special wiring; a violation there moves the buffer and blocks the spot in the next scratch design. ``eco_compare.py`` compares every net's wiring in the DEF before the edit with the final one and fails unless only the edited nets changed. Run on r13's base DEF against r14's trial result, it failed with 17,799 held nets changed, 71 of them clock nets.

The leaf-buffer move is gone: the ECO stops if a flip-flop's clock pin reads more than ``ECO_CLOCK_SLEW`` (seen with the threshold set to 30 ps in a throwaway variant: 11 pins, worst 39.1 ps). The hold step also takes the partitions' input pins that a port drives through buffers alone, read through the partition's view.

On release 1.0's base database the ECO added 88 hold buffers and rewired exactly their 176 nets. No clock net and no other net changed, and the clock latency at the port registers and at the partitions' pins moved by 0.43 ps at most (coupling to the new wires; the wiring is the same). Shift hold at the ports went from +2.75 ps to +13.52 ps with no regular-Vt swap, against release 1.0's +9.23 ps after 18 swaps. Sign-off's layout, DRC and timing groups passed on that database, with setup at +36.0 ps, the base flow's own figure.

The top rebuilt through the new views
-------------------------------------

The top was built again from synthesis on the new partition views, in this run's build folder at the flow's pinned thread counts. Its first pass stopped in the ECO, which now stops on clock slew rather than moving a leaf buffer:

.. code-block:: text

   [ERROR FLW-0302] ECO: 1 flip-flop clock pins read more than 55 ps of slew (worst 139.1 ps at u_relay1/capture_slot[1]_reg/CLK).

The clock tree builder had put that flop on a leaf whose other flops stood 72 um away, among ``u_relay2``'s. The clock step now moves each flop that lies more than 35 um from the centre of its leaf's flops onto the leaf of the same tree whose flops are nearest, before the leaves move and the balance runs (a first form measured from the leaf buffers, which still stand at the builder's branch points at that step, and moved 60 flops; it was replaced). Ten flops moved, and the worst clock slew at a flop is 33.0 ps at the fast corner.

Before the ECO, the flat run on the rebuilt top (an earlier pass of this run, before the stray-flop rule, whose tree differs only in those leaves) read setup +47.6 ps at the slow corner, where the partitions' own ``strobe_reg`` paths are now the worst, and the partitions' scan outputs no longer are; hold +12.1 ps in function and +3.6 ps in shift, at ``scan_in[16]`` into a top register, which the ECO buffers. Hold into ``u_line0`` from ``scan_in[0]`` in shift read +35.2 ps: the top's hold repair sees the partitions' derated hold arcs and buffers those inputs now.

The ECO on that database added 55 hold buffers, none at a partition pin, and routed their 110 nets in four attempts: the router's check over the spliced database found 9, 3 and 2 corner-spacing violations at edited nets before the fourth was clean. Its comparison:

.. code-block:: text

   nets rewired: 110
   clock nets changed: 0
   held nets changed: 0
   edited nets against the scratch routing: 110 of 110 equal
   worst slack min 12.51          (shift, FF, after the ECO's routing; no regular-Vt swap)

The clock wiring is unchanged, yet the latency at the clock pins, read at the fast corner on each database with its own extraction, moved by up to 2.8 ps (the mean ``clk_os`` arrival from 248.18 to 250.39 ps, the partitions' pins by 0.65 ps). On release 1.0's base database the same comparison moved by 0.43 ps at most. We have not found the cause; coupling to the 110 new wires alone seems too small for it.
