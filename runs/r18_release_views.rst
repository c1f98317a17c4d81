r18: release run with the mended views, both levels rebuilt
===========================================================

``make release`` was run on a clone of commit ``186b425``, whose view script reads the parasitics again after the outputs' load is set and moves each clock-to-output table at a reader's load (r17). The partition's flow stages were taken from r17's build, since none of their inputs differs (the stage stamps were recorded again for the clone's path); every later stage ran here: the partition's views, both sign-off runs, the top from synthesis, its ECO and our checks. The specification's lock folder was beside the clone.

.. code-block:: text

   SIGNOFF PASS ec_line: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS gomphrena_ec: 31 passed; not applicable: frozen, antenna, rebuilt

The top's figures (sign-off, ``record`` passed within 2% of ``runs/signoff.csv``): setup +67.7 ps, hold +6.4 ps (shift, FF), port skew 52.0 ps, clock slew 38.0 ps, IR drop 1.073%, 25,138 placed cells, 105.4 mW. Before its ECO the top read -21.3 ps of shift hold at ``u_relay1/relay_reference[0]_reg/SI``, fed from a scan port; the ECO added 131 hold buffers, rewired their 215 nets and no other (no clock net changed), and needed five routing attempts (scratch routing left a short twice; the splice check then found 9 and 1 violations). The clock latency moved by 0.77 ps at most.

Our checks passed up to ``check-flat`` (divider, four-state reset, latency, scan through 4 and 19 chains, SLVT 0.4% at both levels, flat timing with no negative slack). ``check-views`` failed on 32 of 160 paths, so ``make release`` stopped there and ``check-ir``, the final floorplan check and ``make handoff`` did not run:

.. code-block:: text

   into a partition     func  setup 10 paths, -2.8 to +0.9
   out of a partition   shift hold  10 paths, +1.9 to +2.7   (listed without a verdict)
   top input port       func  setup 10 paths, +3.5 to +3.6, the highest at in_ref[17]
   top output port      func  setup 10 paths, +0.3 to +1.1, the highest at scan_out[13]
   top output port      func  hold  10 paths, +2.3 to +2.3, the highest at out_data[32]
   top output port      shift hold  10 paths, +2.4 to +2.4, the highest at out_data[63]

Against r15 the ``scan_out`` rows went from +30.4 ps to at most +1.1 ps and every path into and out of a partition is within 2 ps. What is left is the clock port's wire, timed from an ideal edge in the view session (r17). No checksums were made.
