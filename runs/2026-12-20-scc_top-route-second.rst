Top routing with the merge in the south strip
=============================================

The top with the QDR registers and the merge in the south strip (see "Top with the merge in the south strip") was routed from its clock-tree database with the upper layers' adjustment at 0.10. Global routing cleared its overflow after 15 extra rounds, and repair ended at +20.1 ps setup and +20.7 ps hold on the global-route estimate. Detailed routing then ran on 14 threads (peak 23 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 1
     - 20,201
     - 18
   * - 2
     - 4,958
     - 25
   * - 3
     - 3,823
     - 21
   * - 4
     - 375
     - 17
   * - 5
     - 60
     - 9
   * - 6
     - 18
     - 18
   * - 7
     - 18
     - 12
   * - 8
     - 0
     - 38

The first pass left more violations than in the first routing attempt (13,726), although global routing now had less overflow. Nearly all the time of passes 6, 7 and 8 went into a single worker, with one thread busy and the others idle. The 18 violations that remained after pass 6 lie in two spots of the spine, about 2 um across each:

::

   Metal Spacing bbox (216.0000, 131.5070) Layer M3
   Short bbox = (216.0040, 130.9620) Layer M4
   Lef58CutSpacingTable bbox = (241.0080, 121.8960) Layer V4
   Short bbox = (241.0570, 116.9520) Layer M4

The second spot lies on the west edge of the central channel, where the list's head and the read request turn south toward the strip. The first lies 25 um further west, among the pending list's cells. Pass 8 cleared both spots, again on one busy worker for most of its 38 minutes, and the run went on through fill, the final report, extraction and the GDS merge (2 hours 39 minutes of detailed routing in all). No antenna violation was found.

The flow's final report, which reads the flow SDC on the extracted parasitics, puts setup at −27.9 ps (TNS −140.1 ps) on the pending list's head registers:

::

   tns max -140.09
   wns max -27.93
   u_writeback/u_pending/head_addend[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Passes 6 to 8 took 68 minutes for the last 60 violations, nearly all of it on one worker. Detailed routing of the top now stops after 8 passes (``DETAILED_ROUTE_END_ITERATION``), which this run needed, so that a run that does not converge still ends.

.. image:: 2026-12-20-scc_top-final.png
