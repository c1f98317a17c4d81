Gomphrena-EC integration notes
==============================

The chip sees Gomphrena-EC as one hard block, ``gomphrena_ec``, with its four line partitions (``ec_line``) and twelve SRAM macros already placed and routed inside it. This note gives what the chip's floorplan, power grid, clocking, timing and test need from it. The ports and registers themselves are in the interface document, and the function in the specification.

Views
-----

``make handoff`` writes the views of each level from its final database into ``build/handoff/LEVEL``. The chip needs the top's set. The partition's set is only needed to time or simulate through the hierarchy.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``gomphrena_ec.gds``
     - the whole block with the partitions' layout merged in (the SRAMs are empty cells, because the kit gives them no layout)
   * - Abstract
     - ``gomphrena_ec.lef``
     - outline, pins, supply straps and routing blockages up to M7
   * - Timing
     - ``gomphrena_ec_func_slow.lib``, ``_func_typical.lib``, ``_func_fast.lib``, and the same for ``shift``
     - one model per mode and corner, each written in a session of its own (see Timing views below)
   * - Netlist
     - ``gomphrena_ec.v``
     - the final netlist, partitions as instances of ``ec_line``
   * - Parasitics
     - ``gomphrena_ec.spef``
     - the top's own nets, extracted by OpenROAD with the kit's extraction rules
   * - Constraints
     - ``gomphrena_ec.func.sdc``, ``gomphrena_ec.shift.sdc``
     - one file per mode, in ps and fF
   * - Pins
     - ``gomphrena_ec.pins.csv``
     - every pin with its side, layer and position

The partition's set has the same files under ``ec_line``, its function views named ``ec_line_slow.lib`` and so on, as the top's flow and sign-off read them. Its Liberty views hold one clock, ``clk_os``, because a timing model cannot carry a clock generated inside the block: the coefficient port (``coef_valid``, ``coef_addr``, ``coef_data``, ``coef_last``), which the partition captures on ``clk_h``, and the line outputs (``out_data``, ``out_valid``), which it launches on ``clk_q``, are timed against ``clk_os`` at the boundary, in one period where the real paths have two and four. The top's flow and sign-off read the partition through these views, which is stricter than the design needs on those ports. The flat run (``make check-flat``) reads both netlists with their parasitics and the generated clocks, and gives the real figures across the hierarchy.

``build/handoff/SHA256SUMS`` lists the checksum of every hand-off file and of both final databases. The GDS and SPEF writers stamp the date into their files, so their sums are taken with the GDS library and structure dates set to zero and without the SPEF's ``*DATE`` line, and a rebuild of the same commit gives the same list.

Timing views
------------

Each Liberty view is a timing model of the routed level with its extracted parasitics, written from constraints of its own (``constraints/LEVEL.views.MODE.sdc``, the partition's function file being ``ec_line.views.sdc``). The ``shift`` views have ``test_mode`` and ``scan_en`` high, so the divided registers are clocked through the clock muxes' bypass as in scan shift, and the top's shift views are built on the partition's shift views.

The setup and hold arcs carry the block's own on-chip variation, the specification's 5% on cells and wires (10% on the SRAMs), in the direction that makes each check pessimistic: late data and early clock for setup, early data and late clock for hold. OpenSTA's model writer sets every derate aside, so ``flow/write_views.tcl`` times each check in the view session with the derates on and writes the arcs itself, as tables over the data pin's input transition from 0 to 160 ps. The clock-to-output arcs are the writer's: nominal, one table over the output load, from the late arrival. With propagated clocks they include the block's clock latency, and the reader's own cell derate scales them, as the top's sign-off scales the partition's arcs. A chip that times the block through these views should therefore apply its usual ``set_timing_derate -cell_delay`` to the block's cell and no ``-cell_check`` derate, since the check arcs hold the block's variation already.

The views are characterised at one clock slew at the clock pin, the one each level's constraints expect: for the top, the slew of the BUFx4 that its SDC drives ``clk_os`` and ``clk_cfg`` with (37, 27 and 22 ps on ``clk_os`` and 18, 12 and 10 ps on ``clk_cfg`` at the slow, typical and fast corners), and for the partition, the slew that the top's tree gives its pin (37, 29 and 26 ps, run r13). A slower edge at the pin delays every arc, by about 9 ps at the slow corner for the 37 ps that an ideal edge lacked in the partition.

The SRAMs are the kit's ``fakeregfile_128x64``, ``fakeregfile_64x64`` and ``fakeram7_64x28``. They are abstracts with a typical timing view only, so every figure that depends on them is an estimate (their timing carries 10% derate each way, and their power is the specification's 2 mW per two-port and 1 mW per single-port macro).

Outline and pins
----------------

The block is 269.568 um wide and 170.640 um tall (run r12), and routes on M2 to M7. Its four partitions are 58.320 x 116.640 um each (run r11), in a row with 8 um channels on a band 48 um tall. The chip's routing may cross it on M8 and above only.

All converter and output buses are on the south edge, on M5, in the modem core's order: ``in_adc``, ``in_ref``, ``in_strobe`` and ``div_sync`` in the west half, ``clk_os`` at the centre, then ``out_data`` and ``out_valid`` in the east half, each bus with bit 0 to the west. The register port, both resets, ``clk_cfg`` and the test pins are on the west edge, on M4. ``flow/pin_order.tcl`` holds the south order, and the pin table gives every position.

Supplies
--------

``VDD`` and ``VSS`` are vertical M7 straps over the whole block (0.544 um wide, one pair every 10.8 um), which the abstract lists as the supply pins. The chip's grid should land on every strap from M8.

The specification shares the 2% static drop per rail between the levels: 1.2% for the top and 0.8% for each partition. The top's figure (1.07% on VSS, run r15) was computed with the supply ideal at every M7 strap, so the drop of the chip's grid above M7 is not in it and must come out of the chip's own budget. The partition's drop (0.111%, run r11) adds to the top's, which gives 1.18% on VSS and 1.12% on VDD for the block (``make check-ir``). The block draws about 105.4 mW at the typical corner on the testbench's workload (run r15).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function
     - Scan shift
   * - ``clk_os``
     - south, centre
     - 1,059.84 MHz from the converter PLL
     - 100 MHz
   * - ``clk_cfg``
     - west
     - 100 MHz, asynchronous to ``clk_os``
     - 100 MHz

``clk_h`` and ``clk_q`` are made inside the block from ``clk_os`` by five dividers in phase, so the chip delivers ``clk_os`` alone. The modem's own divided clocks are brought into phase with the block's by a ``div_sync`` pulse: after a load at ``clk_os`` edge tL, ``clk_q`` rises at tL+4, tL+8 and so on (see the specification, Clocks and divider). Pulse ``div_sync`` after every reset, and whenever the modem realigns its own dividers. ``clk_cfg`` may be stopped while no register access is under way (``cfg_req`` and ``cfg_ack`` low).

The insertion delay from the ``clk_os`` pin to the registers is 485.5 ps, and 498.4 ps through a divider, against the specification's 600 and 715 ps (flat timing at the slow corner, run r15). The chip's clock tree must balance the modem's clocks against these figures.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's own port registers, so they hold when the modem's clocks are balanced to the insertion delay above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``in_adc``, ``in_ref``, ``in_strobe``, ``div_sync``
     - ``clk_os``
     - input delay 0 to 380 ps
   * - ``out_data``, ``out_valid``
     - ``clk_q``
     - output delay 0 to 1,700 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - input delay 0 to 5 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - output delay 0 to 5 ns
   * - every port, scan shift
     - ``clk_os`` or ``clk_cfg`` at 100 MHz
     - 0 to 4 ns

A timing model cannot carry a clock generated inside the block, so the Liberty models time every ``clk_h`` and ``clk_q`` register on ``clk_os``. The outputs are then checked in one ``clk_os`` period rather than one ``clk_q`` period, which is stricter than the SDC above. Time the chip's paths to ``out_data`` and ``out_valid`` with the SDC's budget, and use the models for the ``clk_os`` and ``clk_cfg`` ports.

``rst_n`` and ``rst_cfg_n`` are asynchronous and go straight into two-flop synchronizers. ``test_mode`` and ``scan_en`` are static in function and must be held low there, with every ``scan_in`` bit.

Resets and start-up
-------------------

Hold ``rst_cfg_n`` low for at least two ``clk_cfg`` cycles and ``rst_n`` for at least two ``clk_os`` cycles. The interface document gives what each reset does alone and when each port accepts its first transfer.

At power-up both resets must be held until both clocks run, and for at least two ``clk_cfg`` cycles after that. Every reset in the block is synchronous and takes effect only while its clock runs, and the ``clk_h`` end of the register handshake has no reset at all, because it returns to idle by seeing the request low while ``clk_h`` runs. If one reset ends while the other domain's clock is still stopped, that domain's power-up state can reach the engine. The engine can then take it as a master write of a random value, or keep random bits in its copy of CONTROL and STEP, which only a later ``rst_cfg_n`` with both clocks running clears.

The dividers are not reset, so ``rst_n`` must be high for at least four ``clk_os`` cycles before its first assertion, or ``div_sync`` must be pulsed while it is low. With ``rst_n`` held from power-up, that pulse must come after ``clk_os`` starts.

Scan
----

With ``test_mode`` high, every divided clock is replaced by ``clk_os``, and with ``scan_en`` high every scan flip-flop shifts. There are 19 chains, each on one clock, with the lengths below from the final netlists (runs r11 and r12; the top's chains are stitched again in the order of the built tree). ASAP7's scan flip-flop has an inverted output, so some chains invert from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Inverting
   * - 4L and 4L+2, through line L's partition
     - ``clk_os``
     - 751
     - yes
   * - 4L+1 and 4L+3, through line L's partition
     - ``clk_os``
     - 752
     - no
   * - 16 and 17, the top's ``clk_os``, ``clk_h`` and ``clk_q`` registers
     - ``clk_os``
     - 1,056 each
     - no
   * - 18, the register block
     - ``clk_cfg``
     - 124
     - no

The clock gates' test enables are on ``scan_en``, and no chain ends on a synchronizer's first stage.

Known limits
------------

* Hold in scan shift at the fast corner is +12.5 ps at the block's ports in sign-off (run r15, the same in function), and +10.2 ps in the flat run, where the worst shift path is inside a partition, on top of the specification's 10 ps hold uncertainty. The chip's own skew between the test clock and the scan inputs must stay within that.
* Our comparison of the views with the flat run (``make check-views``, run r18) finds the views up to 3.6 ps optimistic for setup at the block's inputs and 2.4 ps for hold at its outputs, because each view's clock is timed through the clock port's wire from an ideal edge. Time the inputs for setup and the outputs for hold with 4 ps of margin over the views until this is mended. The ``scan_out`` ports read through the views within 1 ps of the flat run.
* The top holds 19,104 cells after synthesis, which the specification now plans for (under its ceiling of 28,000), and 24,810 placed in its final database (run r15).
