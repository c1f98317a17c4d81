Gomphrena-EC specification
==========================

Gomphrena-EC is the receive front end of the MGfast full-duplex test chip. Each of its four lines takes 12-bit ADC samples with the 10-bit transmit reference that caused their echo, subtracts an adaptive echo estimate, and decimates the result by four to a 16-bit output. That output is also the error that a block-LMS engine, shared by the four lines, uses to adapt the echo coefficients. The block is built in ASAP7 as four copies of one hardened line partition (``ec_line``) under a top level (``gomphrena_ec``) that holds the engine, the register port and twelve SRAM macros.

This document is the reference for the RTL, the reference model (``model/``) and the testbench. Where it gives a cycle, the RTL matches it exactly, because the model predicts the LMS engine's choices from these cycles.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``clk_os``
     - 1,059.84 MHz (943.54 ps)
   * - ``clk_h``
     - ``clk_os`` / 2, 529.92 MHz (1,887.08 ps)
   * - ``clk_q``
     - ``clk_os`` / 4, 264.96 MHz (3,774.16 ps)
   * - ``clk_cfg``
     - 100 MHz, asynchronous to the others
   * - input sample rate per line
     - one every 5 ``clk_os`` cycles, 211.968 MS/s
   * - output (error) rate per line
     - one every 20 ``clk_os`` cycles, 52.992 MS/s
   * - ``MACS_PER_LINE``
     - 8 (accepted range 8 to 12), set in ``rtl/gomphrena_pkg.sv`` from the cell count (see Size)
   * - ``TAPS``
     - 5 x ``MACS_PER_LINE`` = 40
   * - error block
     - 64 outputs, 256 input samples

The throughput figure that the testbench reports is the mean number of ``clk_os`` cycles between two outputs of one line in steady state. It is 20 at full input rate, which is also the specification's limit.

Line partition
--------------

Input samples
~~~~~~~~~~~~~

An input sample of line L is an ``in_strobe[L]`` pulse of one ``clk_os`` cycle, with ``in_adc`` and ``in_ref`` valid in the same cycle. Strobes of one line are at least 5 ``clk_os`` cycles apart. A gap longer than 5 cycles is a pause, and the lines are independent of each other. Both buses are two's complement.

Samples are numbered n = 0, 1, 2 ... from the first strobe that the partition takes after its reset. The partition and the top count the same samples, because the top counts them in the relay stage with a reset that is one ``clk_os`` cycle ahead of the partition's (see Resets).

Canceller
~~~~~~~~~

For sample n, with ADC value y[n] and reference x[n], the canceller computes

.. code-block:: text

   acc[n] = sum over t = 0 .. TAPS-1 of c[t] * x[n-t]        (exact, 28-bit)
   r[n]   = y[n] * 1024 - acc[n]                               (exact, 28-bit)
   q[n]   = saturate18(r[n] >>> 7)

c[t] are the 12-bit active coefficients, x[n-t] with n-t < 0 are zero after a reset, and ``>>>`` is an arithmetic shift (floor). ``saturate18`` clamps to -131072 .. 131071. A coefficient of 1024 is a gain of one, so the echo estimate in ADC units is acc / 1024, and q is the residual in units of 1/8 ADC LSB. Every estimate uses one coefficient set for all its taps (see Coefficient bank).

Each MAC j (0 .. ``MACS_PER_LINE``-1) serves taps 5j to 5j+4, one tap per ``clk_os`` cycle in the five cycles of a sample: a registered 5:1 operand mux, a 12x10 multiplier in two stages, and an accumulator. An adder tree with one register per level sums the MACs, and a last stage subtracts and saturates. The sum is the same whatever the order.

Decimation filters
~~~~~~~~~~~~~~~~~~

Both stages use the same 11-tap half-band filter

.. code-block:: text

   h = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] / 512

Its group delay is 5 input samples. Relative to its own input rate, its response is down 0.22 dB at 0.125 and 0.56 dB at 0.15, and at least 32 dB down from 0.375 and 24 dB from 0.35. In stage 1 the band that folds onto the final output band (0.375 to 0.5) is rejected by 32 dB. In stage 2 the passband is used up to 0.15 of its input rate (15.9 MHz), where the droop is 0.56 dB, and the band that folds onto it is rejected by 24 dB. Stage 1 runs in ``clk_h`` on pairs of canceller outputs and stage 2 in ``clk_q`` on pairs of stage-1 outputs:

.. code-block:: text

   s1[m] = (256*q[2m-4] + 3*(q[2m+1] + q[2m-9]) - 25*(q[2m-1] + q[2m-7])
            + 150*(q[2m-3] + q[2m-5]) + 256) >>> 9                  (19-bit, exact)
   o[p]  = saturate16((256*s1[2p-4] + 3*(s1[2p+1] + s1[2p-9]) - 25*(s1[2p-1] + s1[2p-7])
            + 150*(s1[2p-3] + s1[2p-5]) + 256) >>> 9)

Samples with a negative index are zero after a reset. s1 never overflows 19 bits, because the filter's absolute sum is 612/512. o[p] is ``out_data`` and the error e[p]. Output p depends on q[4p-27] to q[4p+3], and the chain delays the residual by d = 15 input samples, so o[p] is aligned with input sample 4p-12.

Coefficient bank
~~~~~~~~~~~~~~~~

The partition holds ``TAPS`` 12-bit shadow registers in ``clk_h`` and ``TAPS`` active registers in ``clk_os``. Both reset to zero. A word on the coefficient port (``coef_valid`` = 1) writes ``coef_data`` into shadow register ``coef_addr``. A word with ``coef_last`` = 1 also marks the load complete. A completed load is copied into the active registers at the next block start, which is every sample n with n mod 256 = 0, and then the mark is cleared. A load that is completed after a block start waits for the next one. The engine never sends a new load to a line before the last one was copied, so a shadow register is never overwritten with a load pending.

Divider
~~~~~~~

See Clocks and divider. The partition's divider is loaded by its ``div_load`` port.

Top level
---------

Port registers and relay
~~~~~~~~~~~~~~~~~~~~~~~~

``in_adc``, ``in_ref``, ``in_strobe`` and ``div_sync`` are registered at the pins in ``clk_os``. The converter data then passes one relay register stage beside its partition, and the partition's own input register, so every line's sample reaches its partition three ``clk_os`` edges after the pin is sampled. ``div_sync`` skips the relay. ``out_data`` and ``out_valid`` are registered at the pins in ``clk_q``.

Reference capture
~~~~~~~~~~~~~~~~~

Each line's reference samples are written, as they pass the relay, into a 128x64 two-port RAM (``fakeregfile_128x64``) in ``clk_os``. Sample s goes to row (s mod 768) div 6, bits 10k+9 to 10k, where k = (s mod 768) mod 6, through the bit mask. Bits 63 to 60 are written zero. The engine reads the RAM in ``clk_h``.

Error capture
~~~~~~~~~~~~~

Each line's outputs are captured at the top in ``clk_q`` and written into a 64x64 two-port RAM (``fakeregfile_64x64``): error p goes to row (p mod 256) div 4, bits 16k+15 to 16k, where k = p mod 4. The write happens two ``clk_q`` cycles after the output leaves the partition, against the specification's limit of five. The engine reads the RAM in ``clk_h``.

Master coefficients
~~~~~~~~~~~~~~~~~~~

Each line has a 64x28 single-port RAM (``fakeram7_64x28``) in ``clk_h``. Row t holds the 24-bit master coefficient w[t] in bits 23 to 0, and bits 27 to 24 are written zero. Rows ``TAPS`` to 63 are not used by the engine but can be written and read through the register port. The engine owns the RAM's port. After each ``rst_n`` it writes zero to every row of all four RAMs (one row per ``clk_h`` cycle, 64 cycles) before anything else.

LMS engine
~~~~~~~~~~

The engine has five MACs (16x10 multiplies, 32-bit accumulators) in ``clk_h``. It updates one line at a time. An update of line L uses the 64 errors e[E-63] to e[E], where E is the newest error of line L that the engine can see when it starts, and for tap t the reference samples aligned with them:

.. code-block:: text

   G[t]  = sum over p = E-63 .. E of e[p] * x[4p - 12 - t]        (32-bit, exact)
   D[t]  = ADAPT_EN[L] ? (G[t] >>> MU) : 0
   w[t]  = saturate24(w[t] + D[t])
   c[t]  = saturate12((w[t] + 2048) >>> 12)

The reference index 4p - 12 - t ties each error to the samples that made it, so the result does not depend on when the engine starts. MU and ADAPT_EN are taken from the engine's copy of the STEP and CONTROL registers when the update starts. Rounding to 12 bits comes before saturation, so that w = 0x7FFFFF gives c = 2047 and not -2048. With ADAPT_EN[L] = 0 the update still runs and sends the masters unchanged, which is how a master written through the register port reaches the canceller.

The taps are processed in groups of five (one tap per engine MAC), group ``MACS_PER_LINE``-1 (the oldest samples) first and group 0 last. Each group takes 64 ``clk_h`` cycles, one error per cycle, so an update takes 64 x ``MACS_PER_LINE`` cycles (512). At the end of each group the five masters are read, D is added, the results are written back, and each new coefficient c[t] goes out on the line's coefficient port in the cycle after its write. The last word of the update has ``coef_last`` = 1. The five words of a group go out in increasing tap order, so the last word is tap 4.

Schedule
^^^^^^^^

The engine works at ``clk_h`` edges. At an edge where it is free (the clearing sweep is done, and at least 64 x ``MACS_PER_LINE`` edges have passed since the last start), it looks at the lines in round-robin order, starting with the line after the one it started last (line 0 after a reset), and starts the first line L that is eligible:

1. Its window is complete since the reset: E >= 63 + ceil((``TAPS`` + 11) / 4), which is E >= 76 at 40 taps.
2. Its previous update has sent its last word.
3. E >= ``NEXT_OK[L]``, which is zero after a reset and is set when line L's last word is sent (below).

Rule 3 makes the next update wait until the previous load has been copied into the active registers and 64 errors made entirely with those coefficients have been captured. When the top's coefficient port register takes line L's last word at ``clk_h`` edge tc, the engine reads the number R of line L's samples that have passed the relay (strobes whose relay register edge is before tc), and sets

.. code-block:: text

   S_cons    = the smallest multiple of 256 that is >= R + 2
   NEXT_OK[L] = S_cons / 4 + 70

S_cons is never earlier than the block start at which the partition really copies the load (proved under Timing reference), and output p uses only coefficients copied at S_cons or later once 4p - 27 >= S_cons. The first such output is S_cons/4 + 7, so a block of 64 ends at S_cons/4 + 70.

The reference window of an update is at most 4 x 63 + 12 + ``TAPS`` - 1 = 313 samples old when the update starts and the capture keeps writing 768 - 6 samples behind its oldest row, so it is never overwritten before it is read (see Margins).

Register block
~~~~~~~~~~~~~~

The register block runs in ``clk_cfg`` and is reset by ``rst_cfg_n`` alone, so its registers survive ``rst_n``. The register map and the request/acknowledge protocol are in the interface document. Accesses that need the engine (master coefficients, status reads, and writes to the engine's copy of CONTROL and STEP) cross to ``clk_h`` by a four-phase handshake through two-flop synchronizers, with the address and data held for the whole handshake. The engine's copy of CONTROL and STEP is not reset by ``rst_n``. After ``rst_cfg_n`` the register block first brings the handshake to idle and then refreshes the engine's copy with its reset values, before it takes a request from the port.

Clocks and divider
------------------

There are five dividers, one in each partition and one at the top, all of the same module ``clock_divider``. Each has a two-bit phase register in ``clk_os`` that counts 0, 1, 2, 3, 0 ... and is set to 0 by a load. The divided clocks come from clock gates (ICGx1) on ``clk_os``: the ``clk_h`` gate is enabled when the phase is 1 or 3, and the ``clk_q`` gate when the phase is 3. So ``clk_h`` has a rising edge at ``clk_os`` edge t exactly when the phase register held 1 or 3 just before t, and ``clk_q`` when it held 3. Every ``clk_h`` and ``clk_q`` edge is also a ``clk_os`` edge. After a load at edge tL, ``clk_h`` rises at tL+2, tL+4 ... and ``clk_q`` at tL+4, tL+8 .... A load only ever lengthens a divided cycle. A 2:1 clock mux after each gate selects ``clk_os`` when ``test_mode`` is 1.

The partition's timing views (Liberty) are written from constraints in which ``clk_os`` passes through the divider's clock gates, with no generated clocks, so every partition register is timed on ``clk_os`` at the partition boundary. A timing model cannot carry a clock generated inside the block, and without this the coefficient port and the output port would have no timing arcs. Since every ``clk_h`` and ``clk_q`` edge is a ``clk_os`` edge, the top then times the paths to and from those ports in one ``clk_os`` period, which is stricter than their real two or four.

The dividers are not reset by ``rst_n``. All five are loaded by one pulse, made at the top from ``div_sync`` and from the assertion of ``rst_n``:

* ``div_sync`` sampled high at edge s by its port register gives a load pulse register at the top at s+1, the partitions' ``div_load`` input registers (and a matched register at the top) at s+2, and all five dividers load at s+3.
* ``rst_n`` sampled low at edge a by the first synchronizer stage (after being high) gives the second stage at a+1 and a load pulse at a+2, so the dividers load at a+4.

At power-up the dividers run in any phase. The integration notes (Resets and start-up) give the start-up order that brings them into phase. The modem pulses ``div_sync`` after a reset to bring the dividers into phase with its own clocks.

A ``div_sync`` in mid-traffic moves the ``clk_h`` and ``clk_q`` edges by up to one and three ``clk_os`` cycles. No sample is lost or repeated, because each stage takes its input on a change of a toggle bit that is held for at least ten ``clk_os`` cycles. The datapath's values are therefore unchanged and only their timing moves. The engine's view of the error counts moves with that timing, so an update that starts near an error capture can take a block one error newer than it would have without the realignment. The coefficients that follow are then different, though just as valid.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Effect
   * - ``rst_n``
     - ``clk_os``, ``clk_h``, ``clk_q`` in the partitions and the top
     - Everything but the register block, the engine's copy of CONTROL and STEP, and the dividers returns to its reset state. Samples and errors are counted from zero again, the master RAMs are cleared, and no capture block is used until a whole window has been written. An update in progress is abandoned, and a register access that needs the engine and is not yet done waits (with ``cfg_ack`` low) until the engine is out of reset.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - The register block returns to its reset values. An access in progress is cancelled without an acknowledge, whether or not it was carried out. The datapath and the engine keep running.

``rst_n`` is asynchronous at the pin and synchronized at the top into ``clk_os`` by two flip-flops. The top holds its internal reset through edge b+16 (the synchronized request falls at b+1), and sends it to the partitions through one register, which the partition registers again. With ``rst_n`` sampled high again at edge b, the partitions' ``clk_os`` logic leaves reset at edge R = b+19, and sample 0 is the first strobe whose partition input register edge is at R or later. Each divided domain has its own reset register, which takes the ``clk_os`` reset at the domain's first edge after R, so its logic leaves reset one divided cycle later. The first sample pair reaches stage 1 no earlier than R + 15, so no sample is missed. Every flip-flop uses a synchronous reset, because ASAP7's scan flip-flops have none.

Timing reference
----------------

This section gives the exact cycles that the model uses. Edges are ``clk_os`` rising edges. For a strobe of line L sampled at the pin at edge e, tp = e + 2 is the edge at which the partition's input register takes it.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - relay register takes the sample, top sample count R increments
     - tp - 1
   * - reference line shifts, sample counter increments, block-start copy (n mod 256 = 0)
     - tp + 1
   * - MAC operand registers (taps 5j+k, k = 0..4)
     - tp + 2 + k
   * - q[n] registered
     - tp + Lq, Lq = 10 + ceil(log2(``MACS_PER_LINE``)) = 13
   * - pair register loaded with q[n-1], q[n] (n odd), toggle flips
     - tp + Lq + 1
   * - stage 1 takes the pair
     - first ``clk_h`` edge h1 after the pair register edge
   * - stage-1 pair register loaded with s1[m-1], s1[m] (m odd)
     - second ``clk_h`` edge after h1
   * - stage 2 takes the pair
     - first ``clk_q`` edge g after that
   * - ``out_data``, ``out_valid`` of the partition registered (valid for one ``clk_q`` cycle)
     - second ``clk_q`` edge after g
   * - top port register and error capture register take the output
     - third ``clk_q`` edge after g
   * - error RAM write, error count increments
     - fourth ``clk_q`` edge after g
   * - the engine sees the new count
     - ``clk_h`` edges after that

A coefficient word that the top's coefficient port register takes at ``clk_h`` edge tc is in the partition's port register at the next ``clk_h`` edge and in the shadow register at the one after (tc + 4). The block-start copy for sample n (at tp + 1) copies that load exactly when tp >= tc + 4. Because the samples with tp <= tc are counted in R, and at most one strobe falls in tp = tc+1 .. tc+3, the copy happens at the first block start at or after R or R+1, which is never after S_cons.

For the engine, an update started at ``clk_h`` edge ts sees the error counts as registered before ts. Its last word is taken by the top's coefficient port register at ``clk_h`` edge ts + 2 x (64 x ``MACS_PER_LINE`` + 16) in ``clk_os`` edges, that is 16 ``clk_h`` cycles after its MAC cycles end.

Margins
-------

Reference window. The newest reference sample that an update of block E uses is 4E - 12. When the update starts, the capture has written up to about sample 4E + 12, because error E comes from sample 4E + 3 and reaches the engine about 42 ``clk_os`` cycles (9 samples) after that sample reaches the partition. The oldest group reads samples down to 4(E-63) - 12 - (``TAPS`` - 1) = 4E - 303 in its first 64 cycles. The last group reads samples down to 4E - 268 in its last 64 cycles, when the capture has moved on by 25.6 x ``MACS_PER_LINE`` samples. A row holds six samples and is overwritten once the capture is 768 - 5 samples past its first one, so the last group has 495 - 12 - 25.6 x ``MACS_PER_LINE`` samples to spare: 278 at 8 MACs, 227 at 10 and 176 at 12.

Coefficient latency. The last shadow word is written 3 ``clk_h`` cycles after the engine's last master write, against the specification's limit of ``TAPS``/2 + 6 = 26.

Error capture. The error RAM is written 2 ``clk_q`` cycles after the output leaves the partition, against the limit of 5.

Update rate. At 8 MACs an update takes 512 ``clk_h`` cycles and a block lasts 640 at full rate. With all four lines running the engine starts one update after another, and each line is updated every 4 x 512 / 640 = 3.2 blocks. A line's next update also waits for rule 3, which needs the copy at the first block start after its last word and then 71 more errors, so a line running alone is updated every second block.

Size
----

At its first synthesis with 10 MACs the partition had 32,042 cells: about 2,400 for each MAC with its taps (the MAC, five shadow and five active coefficients, five reference taps and a share of the adder tree) and about 8,000 for the rest, mostly the two half-band stages. 8 MACs give about 27,200, the nearest of the accepted sizes to the estimate of 27,500 instances, so ``MACS_PER_LINE`` is 8. The measured counts are in the run records.

The top was planned at 14,000 instances. Its synthesis gives 19,104 cells, and the engine alone takes 16,221 of them: five MACs of 1,576 cells each, the master port with 3,446, the reference reader with 2,286 and the engine's own control with 2,609. The other 2,883 cells are the register block and its server (831), the four relays (1,084), the four error captures (508), the port registers (325) and the divider, reset and RAM wrappers. The plan's figure was an estimate made before the RTL, so the top's planned size is now the measured one, 19,104 cells at synthesis, against the ceiling of 28,000. Nothing is padded or cut to meet the plan.

Outline
-------

The partition is 2:1 tall at 58% utilization once routed, counting its cells, taps, clock tree and buffers over the core. The core is sized from the scan-swapped netlist, which is known before placement, with the growth measured on a routed partition. In r05, the scan-swapped netlist held 3,545.9 um2 of cells and the routed partition 3,751 um2, a growth of 5.8%. At 58% that gives a core of 3,545.9 x 1.058 / 0.58 = 6,468 um2. With a margin of 1.08 um on each side, the die is w by 2w with (w - 2.16)(2w - 2.16) = 6,468, so w = 58.49 um. On the placement grid (0.432 um across, 0.54 um up) the nearest point is 58.320 x 116.640 um, a die of 6,802 um2 and a core of 6,429 um2, for 58.3% once routed. The specification's limit on the die is 6,900 um2.

From global placement to the routed partition the cells grew by 9.3% in r05 (3,430.8 to 3,749.5 um2), so a placed partition must be at least (58 - 1)% / 1.093 = 52.2% full for the routed one to land within a point of 58%. Our floorplan check holds the routed partition to 57% to 59% and the placed one to 52.2% to 59%.
