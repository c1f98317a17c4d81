r16: release run of 1.1, both levels rebuilt from a clean checkout with the release bars
=========================================================================================

``make release`` was run on a clean clone of commit ``b02c04c`` with ``build/`` an empty folder, then ``make handoff`` in the same clone. At 09:21, during the top's flow and before either level's ECO or the top's sign-off run, the clone was moved forward to commit ``00d06d7``, which changes ``runs/signoff.csv`` (the top's figures from r15) and the r15 record only; no file that the flow, the views or our checks read differs between the two commits. The partition's sign-off run had compared the partition's rows, which the two commits share. Release 1.1 is therefore commit ``00d06d7`` as built here.

The clone had no specification lock folder beside it, so sign-off's ``lock`` check was not applicable in this run (r13's clone had one). ``signoff lock`` on the repository, which CI also runs, passes.

Stage times
-----------

Wall-clock time from the run's log and the times of its result files, with CI and another flow run sharing the machine for parts of it (the flow at 8 threads for the partition, 10 for the top and 4 for the ECO, sign-off at ``-j 8``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``ec_line``, synthesis to GDS
     - 26.5
   * - ``ec_line`` timing views, one session per mode and corner
     - 3
   * - ``ec_line`` sign-off run
     - 8
   * - ``gomphrena_ec``, synthesis to GDS
     - 40
   * - ``gomphrena_ec`` ECO (four routing attempts), extraction and GDS
     - 20
   * - ``gomphrena_ec`` sign-off run
     - 19
   * - our checks up to ``check-flat``
     - 20

Verdicts
--------

.. code-block:: text

   figures: bench_os_cycles_per_output=20 synth_cells=26477 die_area_um2=6802.4 core_area_um2=6429.2 cell_area_um2=3689.2 wire_length_um=88071 power_mw=11.46 period_ns=0.94354 setup_slack_ns=0.047603 hold_slack_ns=0.010146 timed_endpoints=12090 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS ec_line: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_os_cycles_per_output=20 synth_cells=19104 die_area_um2=45999 core_area_um2=45762 cell_area_um2=3050.4 wire_length_um=1.8921e+05 power_mw=105.36 period_ns=0.94354 setup_slack_ns=0.076059 hold_slack_ns=0.012514 timed_endpoints=12093 exceptions=20 excepted_endpoints=292 max_delays_ns=12.831
   SIGNOFF PASS gomphrena_ec: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Both runs were made with ``--release``. The top's ``record`` compared its figures with r15's and passed. The partition's final database has the same SHA-256 as release 1.0's (``0a8aec1d977db244``), and the top's final database the same as r15's (``d49cb951ab6d208b``), so every figure of r15 stands for this run.

The ECO's comparison of the wiring, as in r15:

.. code-block:: text

   nets rewired: 110
   clock nets changed: 0
   held nets changed: 0
   PASS: only the edited nets changed

Our checks
----------

.. code-block:: text

   check-divider PASS: all five dividers in phase and on their specified edges in 8 runs
   check-x PASS: control outputs known, and data outputs known when valid, after both resets
   check-latency PASS: coefficient loads within 3 of 26 clk_h cycles (278 loads), error captures within 2 of 5 clk_q cycles (56379 captures)
   check-scan ec_line PASS: 4 chains, 3006 flops shifted through
   check-scan gomphrena_ec PASS: 19 chains, 14260 flops shifted through
   check-slvt ec_line PASS: SLVT 0.4% of the cells, limit 35%
   check-slvt gomphrena_ec PASS: SLVT 0.5% of the cells, limit 35%
   check-flat PASS: gomphrena_ec flat in 4 sessions, no negative slack, insertion and skew within their limits

When this record was written (10:20), the run was writing the top's six views for ``check-views``; ``check-views``, ``check-ir`` and the floorplan check on the final databases had not run, and nothing of them is reported here. On r15's databases, which are the same files, ``check-views`` failed (36 of 160 paths more than 2 ps optimistic, the worst +30.4 ps at ``scan_out[14]``, see r15 and the README's open items), so this run's ``make checks``, and with it ``make release``, is expected to stop there, before ``check-ir`` and the floorplan check. Release 1.1 is therefore not complete: both levels are signed off with the release bars, but one of our checks fails.

Hand-off
--------

``make handoff`` runs after ``make release`` in the same clone and had not started when this record was written, so no checksums of release 1.1 are recorded here; ``make handoff`` writes them to ``build/handoff/SHA256SUMS``, with the GDS and SPEF dates left out.
