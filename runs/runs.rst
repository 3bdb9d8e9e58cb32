Runs
====

One row for each run that decided something. WNS is the functional mode at SS unless the row says otherwise, and hold is at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `release 1.9 <2026-12-25-release-1.9.rst>`_
     - partition
     - ``make signoff`` on a clean clone of ``854d586`` (flat timing measured with the top only); every step passed, 15 of 15; SIGNOFF PASS, 28 checks; the figures of release 1.8
     - +164.1 ps extracted (+150.8 ps at global route)
     - 0
     - +11.8 ps
     - 0
     - 0; sign-off drc passes
     - 1,713.3 um2 of cells, 12,720 cells
   * - `release 1.9 <2026-12-25-release-1.9.rst>`_
     - top
     - the same run; SIGNOFF PASS, 29 checks; port skew 39.3 ps; flat timing passes (hold +5.8 ps at FF), stage margin passes, RC correlation passes (2.71% mean, 6.59% largest); the figures of release 1.8
     - +37.7 ps extracted (+31.6 ps at global route)
     - 0
     - +8.3 ps
     - 0 (566.7 mm at global route)
     - 0 after detailed routing; sign-off drc passes
     - 5,585.1 um2 of cells, 39,597 cells
   * - `release 1.8 <2026-12-24-release-1.8.rst>`_
     - partition
     - ``make signoff`` on a clean clone of ``126170c`` (clock pin above the tree's root, clock nets from M3); SIGNOFF PASS, 28 checks; RC correlation passes (3.86% mean, 9.69% largest)
     - +164.1 ps extracted (+150.8 ps at global route)
     - 0
     - +11.8 ps
     - 0
     - 0; sign-off drc passes
     - 1,713.3 um2 of cells, 12,720 cells
   * - `release 1.8 <2026-12-24-release-1.8.rst>`_
     - top
     - the same run, with the top's layer table refitted on release 1.7's top; the threshold ECO swapped no cell; SIGNOFF PASS, 29 checks; port skew 39.3 ps; flat timing passes (hold +5.8 ps at FF), stage margin passes, RC correlation passes (2.71% mean, 6.59% largest)
     - +37.7 ps extracted (+31.6 ps at global route)
     - 0
     - +8.3 ps
     - 0 (566.7 mm at global route)
     - 0 after detailed routing; sign-off drc passes
     - 5,585.1 um2 of cells, 39,597 cells
   * - `release 1.7 <2026-12-24-release-1.7.rst>`_
     - partition
     - ``make signoff`` on a clean clone of ``71f0158``; SIGNOFF PASS, 28 checks; the same final database as release 1.6; RC correlation fails (17.57% largest)
     - +162.6 ps extracted (+153.5 ps at global route)
     - 0
     - +11.3 ps
     - 0
     - 0; sign-off drc passes
     - 1,725.7 um2 of cells, 12,894 cells, 664 hold buffers
   * - `release 1.7 <2026-12-24-release-1.7.rst>`_
     - top
     - the same run, routed database the same as release 1.6's; the threshold ECO, with the SPEF read before the constraints, swapped no cell; SIGNOFF PASS, 29 checks; port skew 39.1 ps; flat timing passes (hold +3.8 ps at FF), stage margin passes, RC correlation fails (12.96% largest)
     - +18.9 ps extracted (+20.7 ps at global route)
     - 0
     - +3.8 ps
     - 0 (569.5 mm at global route)
     - 0 after detailed routing; sign-off drc passes
     - 5,661.5 um2 of cells, 39,913 cells, 12,801 hold buffers
   * - `release 1.6 <2026-12-24-release-1.6.rst>`_
     - partition
     - ``make signoff`` on a clean clone of ``5d89b21`` (hold margin 15 ps); SIGNOFF PASS, 28 checks; utilization 56.4% final passes, RC correlation fails (17.57% largest)
     - +162.6 ps extracted (+153.5 ps at global route)
     - 0
     - +11.3 ps
     - 0
     - 0; sign-off drc passes
     - 1,725.7 um2 of cells, 12,894 cells, 664 hold buffers
   * - `release 1.6 <2026-12-24-release-1.6.rst>`_
     - top
     - the same run, through the threshold ECO (1,013 cells to SLVT); SIGNOFF FAIL on hold at FF (−0.7 ps, ``qdr_rd_data[88]``), port skew 39.1 ps passes; flat hold at FF −2.8 ps, RC correlation 12.96% largest, stage margin passes
     - +40.0 ps extracted (+20.7 ps at global route)
     - 0
     - −0.7 ps
     - 0 (569.5 mm at global route)
     - 0 after detailed routing; sign-off drc passes
     - 5,661.5 um2 of cells, 39,913 cells, 12,801 hold buffers
   * - `top on the repaired RTL, chains stitched after timing-driven placement <2026-12-24-scc_top-stitch-and-placement.rst>`_
     - top
     - from synthesis on the partition of 2026-12-23 through the threshold ECO, sign-off and measurements; SIGNOFF FAIL on `core_clk` port skew (63.0 ps, 2 of 371 port registers) and on three pending rows that nothing failed under any more; RC correlation fails (10.19% largest), stage margin and flat timing pass
     - +35.9 ps extracted (+20.10 ps at global route, flow report)
     - 0
     - +3.8 ps
     - 0 (11 extra global-route rounds, 571.9 mm)
     - 0 after detailed routing; sign-off drc passes
     - 39,124 cells after the clock tree, 13,739 hold buffers
   * - `top on the repaired RTL, chains stitched after timing-driven placement <2026-12-24-scc_top-stitch-and-placement.rst>`_
     - top
     - five trials on the wider partition, to global route: chains stitched before or after global placement, wirelength-driven or timing-driven placement; timing-driven with the chains stitched after it taken
     - −440 ps (stopped), −160.7, −111.6 (stopped), +20.0 and −89.0 ps at global route
     - not read
     - not read
     - 0 in each (11 to 27 extra rounds, 573.3 to 940.9 mm)
     - not routed
     - top die 501.004 um x 250.502 um
   * - `top on the repaired RTL, chains stitched after timing-driven placement <2026-12-24-scc_top-stitch-and-placement.rst>`_
     - partition
     - partition core widened to 109.296 um x 72.36 um, from synthesis through the ECO and sign-off; SIGNOFF FAIL on the goals check (die 8,203.8 um2 against 7,930) and the recorded figures; utilization 53.7% placed and 55.8% final; undone
     - +158.2 ps
     - 0
     - +20.1 ps
     - 0
     - 0 after detailed routing
     - die 8,203.8 um2
   * - `both levels rebuilt on the repaired crossing and flush scheduler <2026-12-23-crossing-scheduler-rebuild.rst>`_
     - partition
     - rebuild from synthesis through the ECO, sign-off and measurements; SIGNOFF FAIL on mutants (22 of 30, 13 of 20) and the recorded figures; utilization 57.3% final (fails)
     - +150.7 ps
     - 0
     - +20.8 ps
     - 0
     - 0 after detailed routing; sign-off drc passes
     - cell area 1,792.1 um2, 11,642 cells after synthesis
   * - `both levels rebuilt on the repaired crossing and flush scheduler <2026-12-23-crossing-scheduler-rebuild.rst>`_
     - top
     - rebuild from synthesis on the rebuilt partition through the threshold ECO, sign-off and measurements; SIGNOFF FAIL on setup, port skew, clock slew at TT and scan-enable slew; stage margin fails (33.0 ps)
     - −52.7 ps after the threshold ECO (−52.7 ps before it, flow report)
     - −892.4 ps (sign-off, 44 endpoints)
     - +8.3 ps at FF against the views, +9.0 ps in flat timing
     - 0
     - 0 after detailed routing; sign-off drc passes
     - utilization 58.9% final
   * - `top with input-limited partition views and late port registers <2026-12-23-scc_top-input-limit.rst>`_
     - top
     - rebuild from synthesis on release 1.5's partition through the threshold ECO, sign-off and measurements; SIGNOFF FAIL on clock slew at TT (60.328 ps against 60, one pin) and the stale port-skew pending row; port skew 33.1 ps (passes); flat setup at SS +17.3 ps (passes); stage margin passes
     - +17.3 ps after the threshold ECO (+17.3 ps before it, flow report)
     - 0
     - +3.2 ps at FF against the views and in flat timing on the flat SPEF
     - 0
     - 0 after detailed routing; sign-off drc passes
     - cell area 5,788.2 um2 (sign-off), utilization 58.9% final
   * - `top with the hold view and its own layer table <2026-12-23-scc_top-hold-view.rst>`_
     - top
     - rebuild from synthesis on release 1.5's partition through the threshold ECO, sign-off and measurements; SIGNOFF FAIL on port skew (63.3 ps, one register) and levels (no partition run in the build); stage margin passes (1.0 ps); flat setup at SS −11.4 ps
     - +9.8 ps after the threshold ECO (−2.6 ps before it, flow report)
     - 0
     - +3.5 ps at FF against the views and in flat timing on the flat SPEF
     - 0
     - 0 (detailed route, 8 passes, 1 h 44 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.5 <2026-12-22-release-1.5.rst>`_
     - top
     - make signoff from a clean clone, SIGNOFF PASS (first at the top); own measurements fail on RC correlation, stage margin (21.2 ps) and flat hold at FF
     - +5.2 ps after the threshold ECO (−14.8 ps before it, flow report)
     - 0
     - +10.4 ps at FF against the partition views; −6.9 ps at FF in flat timing (fails)
     - 0
     - 0 (detailed route, 8 passes, 1 h 45 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.5 <2026-12-22-release-1.5.rst>`_
     - partition
     - make signoff from a clean clone, SIGNOFF PASS (repeats release 1.4)
     - +138.4 ps
     - 0
     - +17.5 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `release 1.4 <2026-12-22-release-1.4.rst>`_
     - top
     - make signoff from a clean clone, SIGNOFF FAIL only on the pending rows of slack and clocks, which found nothing (both pass without them, --only)
     - +5.2 ps after the threshold ECO (−14.8 ps before it, flow report)
     - 0
     - +10.4 ps at FF
     - 0
     - 0 (detailed route, 8 passes, 40 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.4 <2026-12-22-release-1.4.rst>`_
     - partition
     - make signoff from a clean clone, SIGNOFF PASS
     - +138.4 ps
     - 0
     - +17.5 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `release 1.3, cut off <2026-12-22-release-1.3.rst>`_
     - top
     - make signoff from a clean clone to the threshold ECO's GDS and the measurements; the machine was replaced during the top's sign-off (electrical fails on one scan hop's slew, slack passes but for its pending row; clocks, routing, lvs and drc not ended)
     - +3.2 ps after the threshold ECO (−23.1 ps before it, flow report)
     - 0
     - +14.2 ps at FF (flat timing, passes)
     - 0
     - 1, a short against an M6 edge keep-out (detailed route, 8 passes, 1 h 24 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.3, cut off <2026-12-22-release-1.3.rst>`_
     - partition
     - make signoff from a clean clone, SIGNOFF PASS
     - +138.4 ps
     - 0
     - +17.5 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `release 1.2 <2026-12-22-release-1.2.rst>`_
     - top
     - make signoff from a clean clone, SIGNOFF FAIL (hold at FF, clocks; routing, lvs and drc pass but their pending rows found nothing)
     - +7.3 ps after the threshold ECO (+4.2 ps before it, flow report)
     - 0
     - −19.9 ps at FF on 31 QDR inputs (fails)
     - 0
     - 0 (detailed route, 8 passes, 1 h 21 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.2 <2026-12-22-release-1.2.rst>`_
     - partition
     - make signoff from a clean clone, SIGNOFF PASS
     - +138.4 ps
     - 0
     - +17.5 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `late port-register leaves, run C <2026-12-21-scc_top-late-port-leaves.rst>`_
     - top
     - release 1.1 placement to the threshold ECO's GDS, sign-off of clocks, electrical, slack, parasitics, lvs, routing and corners (port skew 75.5 ps, clock slew at TT, output hold at FF, slew, one short)
     - +22.0 ps after the threshold ECO with 1,466 SLVT swaps (−41.1 ps before it, flow report)
     - 0
     - −4.3 ps at FF on the output qdr_wr_data[15] (fails)
     - 0
     - 2, one short (detailed route, 9 passes, 2 h 18 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.1 <2026-12-21-release-1.1.rst>`_
     - top
     - make signoff from a clean clone, SIGNOFF FAIL (hold at FF, clocks, routing, lvs, drc)
     - +7.5 ps after the threshold ECO (−4.6 ps before it, flow report)
     - 0
     - −1.6 ps at FF on 6 QDR inputs (fails)
     - 0
     - 2, one short (detailed route, 9 passes, 1 h 28 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.1 <2026-12-21-release-1.1.rst>`_
     - partition
     - make signoff from a clean clone, SIGNOFF PASS
     - +135.8 ps
     - 0
     - passes
     - 0
     - 0
     - 7,926 um2 die
   * - `pending-list clock gates at the leaves, run B <2026-12-21-scc_top-leaf-gates.rst>`_
     - top
     - release placement to the threshold ECO's GDS, sign-off of clocks, electrical, slack, parasitics, lvs and routing
     - −17.2 ps before the threshold ECO, slack passes in sign-off
     - −27.6 ps before the ECO
     - passes in sign-off
     - 0
     - 17 (detailed route, 9 passes, 48 min on 12 threads)
     - 121,211 um2 die
   * - `pending-list clock gates at the leaves, run A <2026-12-21-scc_top-leaf-gates.rst>`_
     - top
     - release placement to the threshold ECO's GDS, full sign-off without the partition's run (SIGNOFF FAIL: electrical, clocks)
     - −17.5 ps before the threshold ECO, slack passes in sign-off
     - −17.5 ps before the ECO
     - passes in sign-off
     - 0
     - 0 (detailed route, 8 passes, 44 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.0 <2026-12-21-release-1.0.rst>`_
     - top
     - make signoff from a clean clone, SIGNOFF FAIL (hold, clocks, routing, lvs)
     - +5.7 ps after the threshold ECO (−6.1 ps before it)
     - 0
     - −7.2 ps at FF (fails)
     - 0
     - 138 (detailed route, 9 passes, 2 h 35 min on 12 threads)
     - 121,211 um2 die
   * - `release 1.0 <2026-12-21-release-1.0.rst>`_
     - partition
     - make signoff from a clean clone, SIGNOFF PASS
     - +135.8 ps
     - 0
     - passes
     - 0
     - 0
     - 7,926 um2 die
   * - `partition repeated on eight and two threads <2026-12-21-scc_partition-repeats.rst>`_
     - partition
     - two full runs to the ECO's GDS, stage margin measured
     - +135.8 ps
     - 0
     - 
     - 0
     - 0
     - 
   * - `top rebuilt from synthesis with the final partition views <2026-12-20-scc_top-rebuild.rst>`_
     - top
     - sign-off after the threshold ECO, open on slack and electrical, FAIL on 2 routing shorts
     - −31.4 ps (−70.0 ps before the ECO)
     - −90.3 ps
     - passes
     - 0
     - 3 (detailed route, 9 passes, 2 h 37 min on 12 threads)
     - 121,211 um2 die
   * - `partition RC correlation and the clock nets <2026-12-20-scc_partition-rc-attempts.rst>`_
     - partition
     - measurement on the signed-off databases, three attempts
     - +135.8 ps
     - 0
     - 
     - 
     - 
     - 
   * - `first sign-off run of the top <2026-12-20-scc_top-signoff-first.rst>`_
     - top
     - sign-off, FAIL (slack, electrical, clocks, equiv, rtl, macros, lvs, ir, structure)
     - −27.9 ps
     - −140.1 ps
     - passes
     - 0
     - 0 (detailed route)
     - 121,211 um2 die
   * - `top routing with the merge in the south strip <2026-12-20-scc_top-route-second.rst>`_
     - top
     - GDS
     - +20.1 ps (global-route estimate, flow SDC)
     - 0
     - +20.7 ps (global-route estimate)
     - 0
     - 0 after pass 8
     - 121,211 um2 die
   * - `partition signed off <2026-12-20-scc_partition-signoff-pass.rst>`_
     - partition
     - sign-off, PASS
     - +135.8 ps
     - 0
     - +16.9 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `top with the merge in the south strip <2026-12-20-scc_top-south-strip.rst>`_
     - top
     - global route, repaired
     - +20.1 ps (global-route estimate, flow SDC)
     - 0
     - +20.7 ps (global-route estimate)
     - 0 after 15 extra rounds
     - not routed
     - 121,211 um2 die
   * - `partition first to GDS <2026-12-20-partition-route-trial.rst>`_
     - partition
     - GDS
     - +26.4 ps (flow SDC)
     - 0
     - −5.4 ps
     - 0
     - 0
     - 4,114 um2, 54%
   * - `partition signed off at OPEN <2026-12-20-scc_partition-signoff-3.rst>`_
     - partition
     - sign-off, OPEN (control mutants)
     - +174.3 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `top clock tree and first routing attempts <2026-12-20-scc_top-route-first.rst>`_
     - top
     - detailed route, pass 7 (ended unfinished)
     - +13.0 ps (clock tree, flow SDC)
     - 0
     - +2.9 ps (clock tree)
     - 0
     - 7 after pass 6
     - 121,211 um2 die
   * - `partition grid and register-file clock buffers <2026-12-20-scc_partition-grid.rst>`_
     - partition
     - sign-off, FAIL (rtl after an RTL change, record)
     - +165.6 ps
     - 0
     - +23.4 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `partition with buffered register-file clocks <2026-12-20-scc_partition-signoff-2.rst>`_
     - partition
     - sign-off, FAIL (ir, record)
     - +175.8 ps
     - 0
     - +20.1 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `first sign-off run of the partition <2026-12-20-scc_partition-signoff-first.rst>`_
     - partition
     - sign-off, FAIL (slack, clocks, ir, record)
     - +189.1 ps
     - 0
     - −5.5 ps
     - 0
     - 0
     - 7,926 um2 die
   * - `partition routed with the retire offer <2026-12-20-scc_partition-route.rst>`_
     - partition
     - GDS
     - +51.5 ps (flow SDC)
     - 0
     - −6.1 ps
     - 0
     - 0
     - 4,155 um2, 54%
   * - `both levels placed <2026-12-20-trial-netlist-place.rst>`_
     - partition
     - detailed placement
     - +185.5 ps
     - 0
     - not timed
     - not routed
     - not routed
     - 4,093 um2, 53.6%
   * - `both levels placed <2026-12-20-trial-netlist-place.rst>`_
     - top
     - detailed placement
     - +46.1 ps
     - 0
     - not timed
     - not routed
     - not routed
     - 67,084 um2, 57%
