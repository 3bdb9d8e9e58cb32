Partition grid and register-file clock buffers
==============================================

The second sign-off run of the partition failed static IR drop at 0.72% (VDD) and 0.78% (VSS) against 0.5%. Its report gave the register files 6.47 mW each, which is the kit view's own power (about 5 mW, nearly all on the two clock pins) plus the specification's 1.5 mW added by the limits. Sign-off now reads a copy of the register file's view with its power groups removed (``flow/kit/register_file_lib.py``), so each instance counts at the specification's 1.5 mW, and the partition's power fell from 62.8 to 18.0 mW. Run alone on the same layout, this left the drop unchanged, at 5.03 mV on VDD:

::

   FAIL  ir           0 of 2 items passed, 149 s
         fail drop/VDD: 0.71871 % (at most 0.5), 5.03 mV at clkbuf_macro_g_bank_1_u_low_u_macro (35.532, 34.29)
         fail drop/VSS: 0.78271 % (at most 0.5), 5.48 mV at clkbuf_macro_g_bank_1_u_low_u_macro (35.532, 34.02)
   figures: power_mw=18.007

The voltage map (``ir/VDD.voltage.csv``) showed the drop on one rail segment in the channel between two register files. The two register-file clock buffers (BUFx12f, 27 uW each) sat side by side on it, 2.7 um from the only M5 strap in the channel. A rail reaches M5 through one stack of single vias (V1 to V4, about 63 ohm in sign-off's table), so 40 uA into one stack already costs 2.5 mV. The fix took three flow runs from the placed or floorplanned partition (six threads, 15 to 22 minutes each to GDS):

1. M5 straps at 2.7 um in place of 5.4 um (``flow/common/pdn.tcl``), so that every channel and every register file gets more via stacks: 3.59 mV (0.51%).
2. Buffers within 6 um of each other moved two rail pitches apart (``flow/common/post_cts.tcl``): 3.33 mV (0.48%), a pass with little margin. The same run failed slew on 32 to 42 pins of one 86-load select net in the counter pipeline (0.349 ns at SS against 0.32 ns).
3. One BUFx6f for each register-file clock pin in place of one BUFx12f for both, which halves the current into each rail segment, and ``set_max_fanout 32`` in the constraints, so that repair splits the select net. ``SLEW_MARGIN`` is set to 15%.

The third run passes IR drop and electrical:

::

   PASS  ir           2 of 2 items passed, 201 s
         drop/VDD: 0.23686 % (at most 0.5), 1.66 mV at clkbuf_macro_g_bank_2_u_low_u_macro_rclk (72.468, 28.89)
         drop/VSS: 0.26143 % (at most 0.5), 1.83 mV at clkbuf_macro_g_bank_2_u_low_u_macro_wclk (72.468, 30.78)
   PASS  electrical   19 of 19 items passed, 34 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - 2.7 um straps
     - buffers apart
     - buffer per pin, fanout 32
   * - IR drop, VDD and VSS
     - 0.72%, 0.78%
     - 0.51%, 0.55%
     - 0.44%, 0.48%
     - 0.24%, 0.26%
   * - slew misses (SS)
     - 0
     - 2
     - 32
     - 0
   * - setup slack (sign-off)
     - +175.8 ps
     - +165.2 ps
     - +165.3 ps
     - +165.6 ps
   * - hold slack (sign-off)
     - +20.1 ps
     - +20.2 ps
     - +22.8 ps
     - +23.4 ps
   * - cell area
     - 1,667 um2
     - 1,667 um2
     - 1,668 um2
     - 1,675 um2

Each run was judged with ``signoff run signoff/scc_partition.toml --only logic,timing,layout,decks,project``. In the third, the ``rtl`` check failed because the scheduler's RTL had changed in the working tree after synthesis (39 registers differ, 30 new registers of the stale-bit sweep), and ``record`` errs until ``runs/signoff.csv`` is recorded. The function group was not run, and the partition is synthesized again for the new RTL in the next run.

.. image:: 2026-12-20-scc_partition-grid.png
