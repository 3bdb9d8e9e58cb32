Top clock tree and first routing attempts
=========================================

The top was taken from placement through its clock tree and into detailed routing four times, against the partition's routed timing views (the partition with 2.7 um straps and one buffer per register-file clock pin). Each attempt changed what the one before showed. None has reached a routed database yet, so the top has no sign-off run.

Hold repair after the tree first stopped at its buffer limit (RSZ-0060) with 5,904 hold buffers and a worst hold of −43.5 ps. A probe of the unrepaired tree counted 2,743 scan-input and 196 data endpoints under the 25 ps margin. The scan chain ran across the 32 gated branches of the pending list, whose flops were clocked between 451 and 514 ps, so a hop could carry 60 ps of skew into its hold check. With the buffer limit raised to 60% of the cells, repair needed 15,203 buffers. The stitch now keeps the flops behind one clock gate together (``flow/common/scan_stitch.tcl``), which brought the count down to 6,995.

The tree builder aimed each partition's clock pin at the partition's latest register, a register file behind its own buffer. The partitions' registers were therefore on average about 80 ps ahead of the top's (the partition's mean register latency is 108 to 126 ps at the slow corner, against a pin at 295 to 309 ps and a top mean of 453 to 487 ps). After the tree, each clock pin is now delayed by one to three BUFx4 until its registers meet the top's mean (``flow/common/post_cts.tcl``):

::

   post cts: u_part0 clock pin at 340.6 ps with 1 buffers, registers at 466.9 against 468.1
   post cts: u_part3 clock pin at 345.3 ps with 1 buffers, registers at 471.6 against 468.1
   post cts: u_part7 clock pin at 345.7 ps with 1 buffers, registers at 472.0 against 468.1

The first routing attempt (placement density 0.45) left 13,481 violations after the first pass of detailed routing, nearly all on M2 to M4. The write-back engine had packed to between 55 and 73% in 10 um bins. At a density of 0.35 the engine spreads over about 160 um of the spine, but the tree builder then left a 104 um wire over a partition from a spine buffer to a south-strip leaf of the QDR port registers, which arrived 98 ps late with a 296 ps slew, and hold repair could not fix the QDR read-data inputs (−24.3 ps). Clock wires over 60 um are now buffered after the tree (55 wires, 106 buffers), and the clock tree stage ends at +13.0 ps setup and +2.9 ps hold.

Global routing still needed 11 extra rounds to clear its overflow. Its reports at rounds 5 and 10 put the overflow on two nets that run north over the bottom row of partitions, where only M7 is free. The QDR port sits in the south strip, so every QDR signal between it and the write-back engine in the spine must pass through the 11.9 um channels or over a partition on M7. Detailed routing of the last attempt left 13,726 violations after its first pass (32 minutes on six threads), 2,241 after the second (about 45 minutes more), 1,542 after the third (about 30 more), then 120, 14 and 7 after passes four to six (about 5 minutes each). It was still working on the last 7 when this record was written, 2 hours 40 minutes after it started, and the run ended with it, so the top has no routed database yet. The next full route will bound its passes (``DETAILED_ROUTE_END_ITERATION``) and clear what is left by the ECO stage.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - hold buffers after the tree
     - result
   * - 1
     - stock stitch
     - 5,904 (limit reached)
     - hold −43.5 ps, stopped
   * - 2
     - buffer limit 60%
     - 15,203
     - setup +14.2 ps, hold +19.5 ps; detailed route 13,481 violations after pass 1, stopped
   * - 3
     - stitch by clock gate, density 0.35
     - 7,133
     - hold −20.6 ps on QDR inputs behind a long clock wire
   * - 4
     - long clock wires buffered, views of the rebuilt partition
     - 6,867
     - setup +13.0 ps, hold +2.9 ps; detailed route 13,726, 2,241, 1,542, 120, 14 and 7 violations after passes 1 to 6

Next: move the QDR port's logic next to the write-back engine or give it a path that does not cross a partition row, and look at the first pass's markers before the next full route. Not run here: the top's sign-off run, flat timing across both levels, and the top's measurements on a routed database.

.. image:: 2026-12-20-scc_top-cts.png
