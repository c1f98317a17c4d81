r05: the partition rebuilt and signed off
=========================================

The build folder was empty at the start of this run, so ``ec_line`` was rebuilt from the committed files (``make ec_line-finish``, 8 threads, 43 minutes to GDS) with three changes against r04. The scan stitcher puts a buffer of its own beside each ``scan_out`` pin. The clock step puts a clock buffer on the bypass input of each divider mux, so that in shift the divided registers are not clocked earlier than the ``clk_os`` registers. The scan shift check and its planted fault now use the final database. Detailed routing ended with 0 violations.

The first whole sign-off run (``signoff run signoff/ec_line.toml -j 5 --record``) passed everything but gate-level simulation. From random starts, the top's RTL around the partition's netlist failed the engine's reader assertion ``a_prefetch_kept`` at time 0:

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed3: %Error: lms_reference_reader.sv:175: Assertion failed in
        gomphrena_ec_tb.dut.u_engine.u_reader.a_prefetch_kept

The top's reset comes through a synchronizer and a stretch counter, so for the first cycles its registers hold whatever the simulator drew, and the assertions were already armed. Each module with assertions now has a check-only flag with an initial value of 0, set by the first reset, and its assertions are disabled until then. Synthesis removes the flag. The second and third whole runs gave SIGNOFF PASS (28 checks pass, 6 not applicable). The third was made after the bench change of r06, since the top's levels check wants the partition's own run on the same RTL and bench.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r04
     - r05
   * - setup WNS, func, SS (ps)
     - +65.2
     - +49.1
   * - hold WNS, worst mode and corner (ps)
     - -3.2 (shift, FF)
     - +10.5 (shift, FF)
   * - ports meeting logic without a buffer
     - 4 (``scan_out``)
     - 0
   * - clock latency, skew (ps)
     - 267, 54
     - 269, 30
   * - IR drop
     - 0.10%
     - 0.115%
   * - power, workload (mW)
     - 11.4
     - 11.4
   * - placed cells, utilization
     - 27,845, 52.5%
     - 27,815, 52.4%
   * - verdict
     - FAIL (4 misses)
     - PASS

Our scan shift check on the final database passed (4 chains, 3,006 flip-flops shifted through) and failed as planned with one scan enable tied low. The figures are in ``runs/signoff.csv``.

A weakness of our own flow was seen in this run: a stage that was stopped left results without an input stamp, and the next ``make`` took them as they were. The top's synthesis was kept that way once (r06), which was harmless only because the RTL change was check-only. Such results are now redone.

.. image:: ec_line_routed.png
   :width: 200
