r09: both levels rebuilt from a clean checkout with the release bars
=====================================================================

``make release`` (``make signoff`` with ``signoff run --release``) was run on a clean clone of commit ``2225be0``, with ``build/`` an empty folder, so every stage of both levels, the partition's views, the top's ECO, both whole sign-off runs and our own checks were made from committed files alone. The run took 250 minutes on this machine (partition to GDS 52 minutes, its sign-off 16, the top to GDS 89, the ECO 38, the top's sign-off 44, our checks 10).

Results
-------

.. code-block:: text

   SIGNOFF PASS ec_line: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals
   SIGNOFF PASS gomphrena_ec: 31 passed; not applicable: frozen, antenna, rebuilt
   check-divider PASS: all five dividers in phase and on their specified edges in 8 runs
   check-scan gomphrena_ec PASS: 19 chains, 14260 flops shifted through
   check-flat PASS: gomphrena_ec flat in 4 sessions, no negative slack, insertion and skew within their limits

Both reports carry ``"release": true``. The top's run now also passed ``record`` (16 figures within 2% of ``runs/signoff.csv``) and ``goals``. The other checks (``check-x``, ``check-latency``, ``check-scan ec_line``, ``check-slvt`` at both levels) passed too.

Repeatability
-------------

Every database of both levels has the same checksum as the working build that r05 and r08 were signed off on: each stage of ``ec_line`` from synthesis to ``6_final.odb``, its netlist, abstract and three Liberty views, and the top's stages through ``6_final.odb`` of the base flow and of the ECO. The one exception is the top's ``5_1_grt.odb``, which is 16 bytes longer; its instances, placement, non-default rules and route guides are the same net for net (a dump of both in a scratch session), and the stages after it are equal again. The GDS files differ only in their time stamps (``strmcmp`` finds no difference at either level), the SPEF files only in their date line, and the top's ``6_final.sdc`` only in the order of two derate lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 / r08
     - r09
   * - ``ec_line`` setup, hold (ps)
     - +49.1, +10.5
     - +49.1, +10.5
   * - top setup, hold (ps)
     - +64.9, +1.8
     - +64.9, +1.8
   * - top power (mW), IR drop (%)
     - 105.5, 1.02
     - 105.5, 1.02
   * - flat setup SS, hold FF func and shift (ps)
     - +49.1, +10.2, +4.7
     - +49.1, +10.2, +4.7
   * - flat insertion, through a divider (ps)
     - 487.1, 501.9
     - 487.1, 501.9

Not covered
-----------

The hand-off views (``make handoff``) were not part of this run. The top's shift hold margin (+1.8 ps) is unchanged.
