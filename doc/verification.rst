Gomphrena-EC verification
=========================

The top-level testbench (``tb/gomphrena_ec_tb.sv``) drives the ports of ``gomphrena_ec`` from a test case and compares every output sample and every register read with what the reference model (``model/``) predicts. The model is written from the specification, and ``model/gen_cases.py`` writes the test cases into ``tests/cases/NAME/``. A run is chosen with ``+test=NAME``.

Time base
---------

The testbench starts both clocks low at time 0. ``clk_os`` toggles every half period given by ``+period_ns`` (0.472 ns at 1 ps resolution, so a period of 944 ps) and ``clk_cfg`` every 5 ns. Cycle c of ``clk_os`` is its c-th rising edge, counting from 0 at 472 ps, and cycle k of ``clk_cfg`` is its rising edge at 5 + 10k ns. An input "at cycle c" is driven 100 ps after edge c-1 and held until 100 ps after edge c, so the port register samples it at edge c. Both resets are high at time 0, and ``div_sync``, ``test_mode``, ``scan_en`` and ``scan_in`` are low throughout. The model uses the same time base.

Case files
----------

Each file is read with ``$readmemh``. Unused high bits are zero, and a list ends with an end marker.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Meaning
   * - ``lineL.hex`` (L = 0..3)
     - 40 bits: [39:24] gap, [21:10] adc, [9:0] ref
     - One sample of line L. Gap is the number of ``clk_os`` cycles since the line's previous strobe (for the first, since cycle 0). A gap of zero ends the list.
   * - ``expectL.hex``
     - 20 bits: [19:16] kind, [15:0] data
     - Line L's outputs in order. Kind 0 must appear, kind 1 may appear (outputs in flight when ``rst_n`` is asserted), kind 2 marks the place of a reset (a segment boundary), kind 15 ends the list.
   * - ``events.hex``
     - 36 bits: [35:32] kind, [31:0] ``clk_os`` cycle
     - Kind 1 ``rst_n`` low, 2 ``rst_n`` high, 3 ``div_sync`` high for one cycle, 4 ``rst_cfg_n`` low, 5 ``rst_cfg_n`` high, 15 end of the run.
   * - ``cfg.hex``
     - 32 bits, five words an access
     - The ``clk_cfg`` cycle at which the access starts, then [8] write and [7:0] address, the write data, the expected read data, and the mask of read data bits to compare (zero for a write, or for a read whose value is not checked). A cycle of all ones ends the list.

The testbench starts each access at its ``clk_cfg`` cycle, or as soon as the previous one is finished if that is later.

Outputs are compared in segments. Segment 0 begins at the start of the run and each ``rst_n`` release (event kind 2 after the first) begins the next. An output seen in segment k is compared with the next unread entry of segment k in ``expectL.hex``. At the end of a segment every kind-0 entry of it must have been seen. Kind-1 entries may be left unread.

Between outputs, ``out_data`` is checked too. From the sixth ``clk_q`` edge after ``rst_n`` is sampled low until a line's first output after the reset, that line's bits must read zero, as the interface states. With ``rst_n`` sampled low at cycle a, the only divider load in that time is the one at a+4 that the reset makes, because no case pulses ``div_sync`` during a reset. The sixth ``clk_q`` edge is then at a+24, and the testbench checks from cycle a+25.

Runs
----

The testbench has at most twelve runs, each ending in ``BENCH PASS`` and each with a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - All four lines at full rate with an echo and adaptation, long enough to show the residual falling. Prints ``FIGURE os_cycles_per_output N``, the mean number of ``clk_os`` cycles between outputs of one line in steady state, worst line.
   * - ``reset_datapath``
     - ``rst_n`` alone in mid-traffic. Outputs in flight may appear, then counts, captures and masters start again from zero while the registers keep their values. A register access in the first ``clk_cfg`` cycle after the reset ends waits for the engine.
   * - ``reset_config``
     - ``rst_cfg_n`` alone in mid-traffic and during an access. The access is cancelled, the outputs carry on unchanged, and an access in the first cycle after the reset ends is carried out.
   * - ``div_sync``
     - ``div_sync`` pulses in mid-traffic at each divider phase, with adaptation on. Output timing moves and the datapath's values do not change, while the engine's choice of block follows the new timing.
   * - ``pause``
     - One line's strobes stop in mid-traffic and resume while the others run. The engine skips that line and adapts it again from new errors only.
   * - ``full_scale``
     - Masters written through the register port at both full scales, with full-scale inputs. The coefficients round before they saturate (2047 and -2048), and the canceller and output saturate.
   * - ``master_write``
     - Master writes in the first cycle after ``rst_n`` ends and during that line's update, each read back. No acknowledged write is lost.
   * - ``single_line``
     - One line running alone. The engine skips the idle lines, and each update of the running line waits until the previous load has been copied and 64 errors made with it have been captured.
   * - ``irregular``
     - Strobe gaps of 5 cycles and longer, with the lines out of step. Outputs depend on the samples and not on their timing.
   * - ``registers``
     - Every register read after reset, written and read back, with unused bits and unused addresses reading zero.

Mutants
-------

``signoff`` draws mutants over the RTL and runs the testbench on each (in CI at both levels). Both bars are met at both levels. These survived the last draw, with what we found.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``update_count`` bit 5 of line 1 stuck at 0 (top)
     - Needed 32 updates of one line. The ``workload`` run was lengthened to give each line 42 or 43 updates and reads every STATUS register at the end.
   * - ``u_line2`` divider load stuck at 0 (top)
     - A divider that is not realigned leaves its partition out of phase with the top, and every port between the top's and the partition's divided clocks is then still sampled exactly once per word, so no port value changes in a zero-delay simulation. The fault is a timing fault, and ``make check-divider`` fails on it (planted fault ``divider_load_bypass``).
   * - sample counter, bit 2 of the increment inverted (partition)
     - Equivalent. The mutated count steps 0, 5, 2, 7, 12 ... and still reaches zero every 256 samples with the right parity, which is all that uses it.
   * - ``copy_toggle`` without its reset (partition)
     - Equivalent. After a reset the shadow registers are zero, and the first block start (sample 0) comes before any load, so a stale toggle only copies zeros over zeros and is then level again.
   * - stage 2 even delay line, last entry without its reset or shifted in reset (partition)
     - Caught. The mutants touch only the last entry of the line, which the first pair after the reset overwrites before any output uses it, so no output value changes. What changes is ``out_data`` between outputs. It keeps old samples after ``rst_n`` where it should read zero from the sixth ``clk_q`` edge, or shows one for a single ``clk_q`` cycle if stage 2 has taken an odd number of pairs when the reset reaches it. The check of ``out_data`` between outputs (see Case files) fails on both, because after a reset the filters hold only zero samples (Gomphrena-EC specification, Resets and Decimation filters). The ``reset_datapath`` run asserts ``rst_n`` at cycle 7,021, after the 345th pair of stage 2, so both forms fail it.
