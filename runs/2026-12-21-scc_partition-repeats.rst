Partition repeated on eight and two threads
===========================================

The partition was built twice more from a clean build folder, through synthesis, placement, clock tree, routing and its ECO, on eight threads (CPUs 7 to 14) and on two (CPUs 12 and 13), with the flow of the release commit. ``make measure-stage-margin MEASURE_LEVEL=scc_partition`` then read each run's databases. With the release run (six threads) and the signed-off run (six threads) these give four full rows of the stage-margin table::

   stage  database     parasitics                      WNS       TNS over final  judged
   place  3_place.odb  placement estimate            188.1       0.0       52.3  no
   cts    4_cts.odb    placement estimate            132.1       0.0       -3.7  no
   grt    5_1_grt.odb  global-route estimate         132.5       0.0       -3.3  pass
   final  6_final.odb  extracted 6_final.spef        135.8       0.0        0.0
   stage margin: pass

Every run printed exactly these lines.

Cause
-----

The placed and clock-tree databases of all four runs are the same file (same SHA-1). Global route and detailed routing differ between some of them: the release run and the two-thread run wrote the same global-route and routed databases, while the eight-thread run and the signed-off run each wrote different ones. The routed wire differs, but the final netlist (``6_final.v``) is the same in all four, and detailed routing went through the same counts in each (5,011, 824, 621, 10 and 0 violations). The worst path at every stage ends at a port register (``rsp_partial`` at placement, ``ev_length_in`` after the tree). Its slack is set by the port budget and the clock tree, and the routed wire does not move it.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - detailed routing
     - global-route and routed databases
   * - "Partition signed off"
     - 6
     - 11 min 49 s
     - its own
   * - "Release 1.0"
     - 6
     - 14 min 16 s, beside the top's simulations
     - same as the two-thread run
   * - this record
     - 8
     - 11 min 13 s
     - its own
   * - this record
     - 2
     - 41 min 16 s
     - same as the release run

What the repeats show and what they do not
------------------------------------------

The partition's estimates repeat exactly, and the global-route WNS lies 3.3 ps under the extracted WNS in every run. The table now holds four full partition runs, but they are one result. They give no spread from which to size a margin.

Sign-off was run only on the release run's partition (SIGNOFF PASS). The two repeats were measured for the stage margin alone. Their databases stay in their own build folders and were not signed off.
