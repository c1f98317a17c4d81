Gomphrena-EC interface
======================

This document gives what is seen at the ports of ``gomphrena_ec`` and of its line partition ``ec_line``, and the register map behind the register port. The arithmetic and the cycle timing behind these ports are in the specification.

Top-level ports
---------------

Line L (0 to 3) uses bits 12L+11 to 12L of ``in_adc``, 10L+9 to 10L of ``in_ref``, 16L+15 to 16L of ``out_data``, and bit L of ``in_strobe`` and ``out_valid``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk_os``
     - in
     - 
     - south, centre
     - 1,059.84 MHz sample clock from the converter PLL
   * - ``div_sync``
     - in
     - ``clk_os``
     - south, next to ``clk_os``
     - one-cycle pulse, at least four ``clk_os`` cycles after the previous one, that loads all five clock dividers (input delay 380 ps)
   * - ``in_adc[47:0]``
     - in
     - ``clk_os``
     - south, west half
     - ADC samples, two's complement (input delay 380 ps)
   * - ``in_ref[39:0]``
     - in
     - ``clk_os``
     - south, west half
     - transmit references, two's complement (input delay 380 ps)
   * - ``in_strobe[3:0]``
     - in
     - ``clk_os``
     - south, west half
     - one-cycle sample strobe per line, at least 5 cycles apart (input delay 380 ps)
   * - ``out_data[63:0]``
     - out
     - ``clk_q``
     - south, east half
     - decimated outputs (errors), two's complement, read with ``out_valid`` (output delay 1,700 ps)
   * - ``out_valid[3:0]``
     - out
     - ``clk_q``
     - south, east half
     - high for one ``clk_q`` cycle with each output (output delay 1,700 ps)
   * - ``clk_cfg``
     - in
     - 
     - west
     - 100 MHz register port clock, asynchronous to ``clk_os``
   * - ``rst_n``
     - in
     - async
     - west
     - datapath and engine reset, active low
   * - ``rst_cfg_n``
     - in
     - async
     - west
     - register block reset, active low
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``clk_cfg``
     - west
     - register request (input delay 5 ns)
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``clk_cfg``
     - west
     - register acknowledge and read data (output delay 5 ns)
   * - ``test_mode``
     - in
     - static
     - west
     - 1 in scan shift: divided clocks replaced by ``clk_os``
   * - ``scan_en``
     - in
     - static
     - west
     - scan shift enable
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - ``clk_os`` (shift)
     - west
     - chains 4L to 4L+3 run through line L's partition, chains 16 and 17 through the top's ``clk_os``-family flip-flops, chain 18 through its ``clk_cfg`` flip-flops

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` are held low.

Converter data
~~~~~~~~~~~~~~

A sample of line L is a cycle with ``in_strobe[L]`` high, and ``in_adc`` and ``in_ref`` of that line are taken in the same cycle. Strobes of one line must be at least 5 cycles apart. Longer gaps pause that line and change nothing else. A line's outputs come out in order, one per four input samples, and output p depends on that line's samples 4p-27 to 4p+3. Between outputs a line's ``out_data`` bits keep the last output, except after a reset as given below.

While ``rst_n`` is asserted strobes are ignored. Below, a is the ``clk_os`` edge at which the first stage of its synchronizer samples ``rst_n`` low. An output already under way can still come out at the first or second ``clk_q`` edge after a, and from the third no output is valid. A line's ``out_data`` bits are undefined from a until the sixth ``clk_q`` edge after a (they can show values that were never output), and from then until the line's first output after the reset they read zero. Divider loads in that time lengthen ``clk_q`` cycles but do not change these counts.

Register port
~~~~~~~~~~~~~

The port uses a four-phase handshake in ``clk_cfg``:

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and holds them until it sees ``cfg_ack`` high.
2. The block raises ``cfg_ack`` when the access is done, with ``cfg_rdata`` valid for a read, and holds both while ``cfg_req`` stays high.
3. The host lowers ``cfg_req``. The block lowers ``cfg_ack`` at the first ``clk_cfg`` edge at which ``cfg_req`` is low.
4. The host may raise ``cfg_req`` again once it has seen ``cfg_ack`` low.

An access to a register of the register block itself is acknowledged at the second ``clk_cfg`` edge after ``cfg_req`` rises. An access that needs the engine (COEF_DATA, reads of STATUS, and writes to CONTROL and STEP) crosses to ``clk_h`` and back. It is acknowledged at the fifth to eighth edge, which includes a wait for an update's write-back of the same line, and later while the engine is in reset or, for COEF_DATA, clears the masters (see Contention and ordering). A write is in effect by the time ``cfg_ack`` rises. ``cfg_rdata`` is zero when ``cfg_ack`` is low.

``rst_cfg_n`` reaches the register block through a two-flop synchronizer in ``clk_cfg``, and ``cfg_ack`` and ``cfg_rdata`` follow the rules above from the second ``clk_cfg`` edge after it is released. The minimum width of each reset and their order at power-up are given in the integration notes (Resets and start-up).

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4745_0828
     - [31:16] 0x4745, [15:8] ``MACS_PER_LINE``, [7:0] ``TAPS``
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0000
     - [3:0] ADAPT_EN, one bit per line: 1 adds the gradient in that line's updates
   * - 0x08
     - STEP
     - RW
     - 0x0000_0008
     - [4:0] MU, the gradient is shifted right by MU
   * - 0x0C
     - COEF_ADDR
     - RW
     - 0x0000_0000
     - [7:6] line, [5:0] row of the master coefficient RAM
   * - 0x10
     - COEF_DATA
     - RW
     - none
     - read: master coefficient at COEF_ADDR, sign-extended from 24 bits. Write: [23:0] to the master at COEF_ADDR
   * - 0x20 + 4L
     - STATUS0 to STATUS3
     - RO
     - 0x0000_0000
     - [15:0] UPDATES, updates of line L whose last word has been sent since ``rst_n`` (wraps); [16] WINDOW, a whole window has been captured; [17] BUSY, an update of line L has started and not yet sent its last word

An update's last word is sent at the ``clk_h`` edge at which the top's coefficient port register takes it, and BUSY rises at the edge at which the update starts (tc and ts in the specification, Schedule and Timing reference). Unused bits read zero and are ignored on a write. Other addresses read zero and ignore writes. They, and writes to ID and STATUS, are acknowledged like the register block's own registers. The values of ID, CONTROL, STEP and COEF_ADDR survive ``rst_n``, and so does the engine's copy of CONTROL and STEP, which takes its reset values only from the refresh that follows ``rst_cfg_n``. Both resets are therefore needed at power-up, in the order given in the integration notes (Resets and start-up). STATUS starts again from zero at every ``rst_n``, and the masters are cleared by every ``rst_n``.

Contention and ordering
-----------------------

These are the places where two requests can meet on one register, RAM or event, and what comes out.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - COEF_DATA access while the engine clears the master RAMs after ``rst_n``
     - The access waits, with ``cfg_ack`` low, until the clearing is finished, and is then carried out. A write made so is kept.
   * - COEF_DATA access while the engine reads, adds and writes back a group of that line's masters
     - The access waits until the write-back is finished. An acknowledged write is never lost. If a write to row t lands before the update's read of row t, the update adds its gradient to the written value. If it lands after, the written value stands until the line's next update. Either order can happen.
   * - write to CONTROL or STEP during an update
     - The engine's copy takes both fields at one ``clk_h`` edge, at every such write and at the refresh after ``rst_cfg_n``. The running update keeps the values that it took when it started, and the next update uses the new ones.
   * - a master coefficient written through the port
     - It reaches the canceller through the line's next update, which sends all masters, rounded and saturated, whether or not ADAPT_EN is set.
   * - coefficient load against a block start in the partition
     - A load completed before the block start is copied there. One completed later waits for the next block start. A partition never uses a mixture of two loads.
   * - two lines ready for the engine at once
     - The engine takes them in round-robin order, beginning with the line after the one it served last.
   * - ``div_sync`` in mid-traffic
     - The dividers realign, and a ``clk_h`` or ``clk_q`` cycle can be lengthened. No sample is lost and the datapath's values do not change, only their timing. An engine start near the realignment may take a block one error newer, which changes the later coefficients.
   * - register access in the first cycle after ``rst_n`` ends
     - A register of the register block itself is acknowledged as at any other time. An access that needs the engine waits until the engine is out of reset and, for COEF_DATA, until the masters are cleared.
   * - register access in the first cycle after ``rst_cfg_n`` ends
     - It waits until the register block has brought the handshake to idle and refreshed the engine's copy of CONTROL and STEP, then is carried out.
   * - ``rst_cfg_n`` during an access
     - The access is cancelled with no acknowledge. A write may or may not have taken effect. A new access is taken only once both ends of the handshake are idle. A request kept high through the reset is then taken as a new access, with the register block at its reset values.
   * - ``rst_n`` during an access that needs the engine
     - The access waits (with ``cfg_ack`` low) until the engine is out of reset and is then carried out. One that the engine finished before the reset reached it is acknowledged without waiting, and a COEF_DATA write so made is cleared with the masters.

Line partition ports
--------------------

All ports of ``ec_line`` are on its south edge. Every data and control input and output is registered inside the partition next to its pin, except ``test_mode`` and ``scan_en``, which go straight to the clock muxes and clock gates.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_os``
     - in
     - 
     - sample clock
   * - ``rst_n``
     - in
     - ``clk_os``
     - synchronous reset from the top, active low
   * - ``div_load``
     - in
     - ``clk_os``
     - divider load pulse from the top
   * - ``in_adc[11:0]``, ``in_ref[9:0]``, ``in_strobe``
     - in
     - ``clk_os``
     - relayed converter data
   * - ``coef_valid``, ``coef_addr[5:0]``, ``coef_data[11:0]``, ``coef_last``
     - in
     - ``clk_h``
     - shadow coefficient writes, the last word of a load marked
   * - ``out_data[15:0]``, ``out_valid``
     - out
     - ``clk_q``
     - decimated output, valid for one ``clk_q`` cycle
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk_os`` (shift)
     - four scan chains

The top side of each partition port takes 60% of the period and the partition side 40%, with registers at both ends.
