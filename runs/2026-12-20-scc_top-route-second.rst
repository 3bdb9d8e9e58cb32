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

The first pass left more violations than in the first routing attempt (13,726), although global routing now had less overflow. Nearly all the time of passes 6, 7 and 8 went into a single worker, with one thread busy and the others idle. The 18 violations that remained after pass 6 lie in two spots of the spine, about 2 um across each:

::

   Metal Spacing bbox (216.0000, 131.5070) Layer M3
   Short bbox = (216.0040, 130.9620) Layer M4
   Lef58CutSpacingTable bbox = (241.0080, 121.8960) Layer V4
   Short bbox = (241.0570, 116.9520) Layer M4

The second spot lies on the west edge of the central channel, where the list's head and the read request turn south toward the strip. The first lies 25 um further west, among the pending list's cells. The eighth pass had run for more than 30 minutes on one busy worker when the run was stopped at the end of the working session, so the top has no routed database. There is therefore no sign-off run of the top, no flat timing and no top measurements from it. The function checks of the top were run alone on the same RTL and testbench (``signoff run signoff/scc_top.toml --only design,bench,coverage,mutants``), and all four passed.

Pass 7 cleared none of the 18 violations left by pass 6, so detailed routing of the top now stops after 8 passes (``DETAILED_ROUTE_END_ITERATION``). The next step is a scripted stage on the routed database that removes the wires of the nets in these two spots and routes them again, as the partition's ECO stage does for its repaired nets.
