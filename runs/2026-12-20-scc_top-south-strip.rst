Top with the merge in the south strip
=====================================

The build folder was empty at the start of this run, so both levels were rebuilt from the committed flow, the partition with the RC table refitted to OpenRCX. The top's first routing attempt had routed every QDR read and write beat from the south strip, over or between the south row of partitions, to the merge in the spine and back. Global routing needed 11 extra rounds and detailed routing did not finish in two and a half hours. The floorplan intends the QDR registers and the merge adders to sit in the south strip, so a placement region now holds them there during global placement.

Two versions of the region were placed and taken through the clock tree. The first also held the pending list, the write-back engine's partial store, in the strip:

::

   region south: 12238 cells in 488.0 x 27.8 um
   [INFO GPL-0019] Utilization:                    19.142 %

A global routing probe of that placement ended without overflow, with M7, the only layer free over the partitions, at 0.23% of its tracks. The clock tree did not hold up. The strip's 4,500 pending-list flops lie about 230 um from the clock pin at the north edge, and each of the list's 32 gated branches spans the 270 um that the list takes in the strip. Before the partitions' clock pins were balanced, the strip's registers were clocked between 664 and 881 ps at the slow corner, against a mean of about 470 ps in the first attempt. Hold repair began at −202 ps with 5,597 failing endpoints and was stopped.

The second version holds only the QDR registers and the merge (1,510 cells), and the pending list stays near the spine, where the placer puts it. Only the list's head and the delayed read request then cross the south row.

Two tool faults came up on the way. Timing-driven global placement stopped in its buffering pass (``[CRITICAL RSZ-2008] buffering pin u_exec/_1893_/Y: wire step options empty``) once the region was in, so the top is placed without timing-driven mode. Detailed placement then failed on 932 cells (``DPL-0036``), nearly all of them buffers that repair had added inside the strip. The legalizer treats a region as a fence, and such buffers join no group, so ``flow/scc_top/post_global_place.tcl`` releases the regions once global placement has used them.

.. list-table::
   :header-rows: 1

   * - region
     - placed WNS
     - global route (probe at placement)
     - mean register latency after the tree
     - after the tree's repair
   * - pending list, merge, QDR registers
     - +20.6 ps (placed partition views)
     - no overflow after 9 extra rounds, M7 0.23%
     - about 720 ps, strip 664 to 881 ps
     - hold −202 ps at the start of repair, stopped
   * - merge and QDR registers
     - +42.2 ps
     - no overflow after 17 extra rounds, M7 0.81%
     - 515.8 ps
     - setup +20.8 ps, hold −43.3 ps on QDR read-data inputs

The remaining hold miss is at the fast corner. The QDR read-data registers are clocked at 437 ps there, against 308 ps at the register that the port budget counts from, because their leaves hang at the end of a long branch across the south row. Repair stopped with six hold buffers on the worst input (``RSZ-0064``). The clock-tree stage now runs a second hold pass when hold is still short; this database was built before that change.

Global routing
--------------

With the platform's layer adjustment of 0.25 on every layer, global routing of the second version needed 22 extra rounds to clear its overflow, all of it in the spine just west of the central channel (793 congested cells after 5 rounds, 458 after 10, 72 after 15). Repair after global routing then started at −429 ps of setup on the pending list's head registers, stopped at −92.7 ps, and began hold repair at −281 ps on scan inputs. A probe that routed the clock-tree database again found the likely cause in the clock nets, which the rounds had rerouted around the overflow. The probe let clock nets use M2 and M3 as well, where the flow starts them at M4, so its figures show the effect rather than the flow's exact routes:

::

   clknet_2_1_0_core_clk_regs 457.14 63.685      (route length and bounding box, um)
        2   72.6   19.5   52.7  360.7 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1    5.1   53.1  483.3  844.0 ^ clkbuf_3_3_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)

That run was stopped. The top now keeps an adjustment of 0.25 on M2 and M3 and takes 0.10 on M4 to M7 (``flow/scc_top/fastroute.tcl``, sourced again before global routing because the floorplan stores the adjustments). From the same clock-tree database the overflow cleared after 15 rounds, and repair ended with setup at +20.1 ps and hold at +20.7 ps, after 346 hold buffers on 311 endpoints.

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - extra rounds
     - setup after repair
     - hold after repair
   * - 0.25 on M2 to M7
     - 22
     - −92.7 ps (from −429 ps)
     - −235 ps on scan inputs, run stopped in repair
   * - 0.25 on M2 and M3, 0.10 on M4 to M7
     - 15
     - +20.1 ps
     - +20.7 ps

.. image:: 2026-12-20-scc_top-place-south.png

The first version after placement, with the pending list in the south strip.

.. image:: 2026-12-20-scc_top-cts-merge.png

The second version after its clock tree, with only the QDR registers and the merge in the strip.
