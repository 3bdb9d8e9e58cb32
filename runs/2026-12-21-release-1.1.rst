Release 1.1
===========

Release 1.1 is the ``make signoff`` run on a clean clone of commit ``f2feba3``, with ``build/`` linked to an empty folder. It is the first ``make signoff`` with the pending list's clock gates at the leaves of one shared tree. The script rebuilt both levels from synthesis to GDS, ran ``signoff run --record`` at each level, and ran the views, the simulations and the measurements. The partition was built on six threads (CPUs 0 to 5) and the top on twelve (CPUs 0 to 11). The run started at 09:43 UTC and ended at 15:09 UTC, after 19,563 s (5 h 26 min), with 10 steps passed and 3 failed, on a build machine about half as fast as the one of release 1.0 (the partition's detailed routing took 25 min 47 s here against 14 min 16 s there, with the same passes and counts).

.. image:: 2026-12-21-release-1.1-top.png
   :width: 100%

The routed top after the threshold ECO.

The partition ends in SIGNOFF PASS, with the same figures as in release 1.0. The top ends in SIGNOFF FAIL, which would read OPEN with the pending rows as they now stand: at the time of the run no row covered hold, since runs A and B had passed it. Its detailed routing left 2 violations in 1 h 28 min (release 1.0: 138 in 2 h 34 min), and setup, slew, capacitance, fanout, parasitics, IR drop, the scan links, the proofs against the RTL, the bench, coverage and gate-level simulation pass. It misses hold at FF by 1.6 ps on six QDR input registers, the port skew of ``core_clk`` (77.9 ps against 55.6 ps), the clock slew at TT on 3 pins, and has one short to VDD on a clock net beside ``u_part5``.

Steps
-----

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 4,826 s
   * - four-state simulation and its damaged copy
     - passed
     - 33 s and 35 s
   * - partition abstract
     - passed
     - 67 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks
     - 2,961 s
   * - partition measurements
     - failed on the RC correlation (a listed miss), and on flat timing, which it runs before the top exists
     - 247 s
   * - scan shift and its damaged copy
     - passed
     - 4,803 s and 76 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 9,942 s
   * - top sign-off
     - SIGNOFF FAIL (failed: slack; open: routing, drc, lvs, clocks)
     - 4,728 s
   * - top measurements
     - failed on the RC correlation and on flat timing at FF
     - 635 s
   * - damaged measurements
     - passed
     - 472 s
   * - views
     - passed
     - 1,047 s

Top stages
----------

.. list-table:: Top, stage by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1 min 41 s
     - 19,065 cells of its own
   * - placement
     - 10 min 37 s global, 4 min 57 s resize and repair, 2 min 9 s detailed
     - WNS +35.5 ps (functional mode, SS, placement estimate)
   * - clock tree
     - 15 min 25 s
     - 32 gated trees merged, 512 leaf gates and buffers, 11 leaf copies, 27 scan-enable buffers, 1,022 tree cells removed; 3,460 and 158 hold buffers in two passes
   * - global route
     - 13 min 58 s
     - no overflow, 743,916 um
   * - detailed route
     - 1 h 28 min 18 s on 12 threads
     - 2 violations after nine passes (22,280, 6,873, 5,221, 271, 10, 5, 5, 2, 2)
   * - final report
     - 10 min 18 s
     - WNS −4.6 ps (flow constraints)
   * - threshold ECO and its report
     - 9 min 49 s for the report
     - 169 cells to SLVT and 30 of them undone for hold, setup +5.2 ps, hold +0.4 ps (flow constraints)

``make measure-stage-margin MEASURE_LEVEL=scc_top`` (functional constraints, slow corner)::

   stage  database     parasitics                      WNS       TNS over final  judged
   place  3_place.odb  placement estimate             35.5       0.0       28.0  no
   cts    4_cts.odb    placement estimate              6.8       0.0       -0.7  no
   grt    5_1_grt.odb  global-route estimate          14.3       0.0        6.8  pass
   final  6_final.odb  extracted 6_final.spef          7.5       0.0        0.0
   stage margin: pass

The final database is the threshold ECO's. Both violations that detailed routing left are one short on M6 at (240.18, 100.10) um, where the clock net ``net6575`` (from the wire buffer ``wire6578`` to ``clkbuf_leaf_73_core_clk_regs``) runs along the north-east corner of ``u_part5`` (133.1 to 240.24 um by 32.2 to 106.1 um) at the mouth of the middle channel. Sign-off reads it as one short between VDD and ``net6575``.

Top sign-off
------------

::

   FAIL  slack        34 of 36 items passed, 498 s
           fail hold/func/FF: -0.001627 ns (at least 0), qdr_rd_data[111] to u_writeback/u_qdr/beat_data[111]$_DFF_P_/D;
                6 of 12060 endpoints miss, by 0.005479 ns in all
           fail hold/shift/FF: the same
   OPEN  clocks       11 of 16 items passed, 916 s
           fail port_skew/func/SS/core_clk: 0.077901 ns (at most 0.05555), u_ingress/port_length[4]$_DFF_P_/CLK at 0.5366,
                mean 0.4587; 59 of 372 port registers over
           fail slew/func/TT: 66.132 ps (at most 60), u_writeback/u_pending/g_entry[4].partial[77]$_DFF_P_/CLK; 3 of 5581 pins over
           fail port_skew/func/TT/core_clk: 0.073528 ns; fail port_skew/func/FF/core_clk: 0.07185 ns; fail slew/shift/TT: the same
   OPEN  lvs          6 of 7 items passed, 1098 s
           fail shorts: 1 shorts: VDD to net6575 on V6 at 240.216 100.112 um
   PASS  ir           2 of 2 items passed, 1329 s
   OPEN  routing      4 of 6 items passed, 2321 s
           fail rules/Short/M6: 2 ...: VDD and net6575 at 240.211 100.112 um, inst:u_part5 and net6575 at 240.211 100.112 um
   PASS  mutants      2 of 2 items passed, 3600 s
   OPEN  drc          3 of 4 items passed, 4718 s
           fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (240.24, 100.10) in scc_top, (240.24, 100.13) in scc_top
   figures: bench_events_per_ns=1.7439 synth_cells=19065 die_area_um2=1.2121e+05 core_area_um2=1.1792e+05 cell_area_um2=5623.2
            wire_length_um=6.7781e+05 power_mw=153.72 period_ns=1.111 setup_slack_ns=0.007467 hold_slack_ns=-0.001627 ...
   SIGNOFF FAIL scc_top (not signed off): 24 passed; failed: slack; open: routing, drc, lvs, clocks;
            not applicable: frozen, antenna, rebuilt, faults, record

Hold. Six QDR input registers (``beat_data[111]``, ``[117]``, ``[125]``, ``[126]``, ``[128]`` and ``[131]``) miss hold at FF by up to 1.6 ps in both modes. Their clock pins arrive 50.6 to 57.5 ps after the mean at SS in sign-off's own clock arrivals (``timing/func/SS/sta.tsv``), on leaves at the east end of the south strip. The input budget counts from the mean, so a late capture clock eats the hold margin of the ``qdr_rd_data`` inputs.

Clocks. The port skew of ``core_clk`` is 77.9 ps at SS, 73.5 ps at TT and 71.9 ps at FF. The late registers, grouped from sign-off's clock arrivals at SS, are these:

.. list-table::
   :header-rows: 1

   * - group
     - registers over 55.6 ps
     - latest, after the mean
   * - ``u_ingress`` (event ports, north strip)
     - 25 of 56
     - 77.9 ps (``port_length[4]``)
   * - ``u_writeback/u_qdr`` (QDR port, east end of the south strip)
     - 34 of 315 (16 input and 18 output registers)
     - 57.7 ps (``beat_data[141]`` and ``qdr_wr_data[141]``)

At TT and FF only the 25 event-port registers are over. Read with ``arrival_max_rise`` in OpenSTA on the same database and SPEF, which includes the 5% late derate, the same registers come out about 27 ps later, so the figures here are sign-off's. The mean is 458.7 ps at SS. The pending list's 4,256 registers average 464.3 ps and the top's other 1,217 registers 439.2 ps, so the pending list sets the mean, and its shared tree still stands about 25 ps after the others once routed (51.8 ps on the placement estimate before its input moved from ``delaynet_19_core_clk`` to ``clknet_leaf_9_core_clk``). The event-port and QDR registers hang at the ends of the longest branches, and the hook delays only early port registers. In run B of "Pending-list clock gates at the leaves" the mean was 459.5 ps and the latest event-port register 526.7 ps, 9.9 ps earlier than here (536.6 ps), which the records do not explain. Three pins of the pending list read 66.1 ps of clock slew at TT. The leaf buffer is a ``BUFx6f`` in this run, where run B had a ``BUFx12f`` and passed.

Routing, LVS and DRC. The one short above, which the deck also marks twice as an M6 bend (``M6.AUX.3``) at the same spot. The deck ran on 250 of the die's 1,250 windows, as in release 1.0, and found nothing else there.

The top's figures went to ``runs/signoff.csv``: setup +7.5 ps, hold −1.6 ps, 153.7 mW with the eight partitions, 19,065 cells after synthesis, 5,623 um2 of cells and 677,805 um of wire. IR drop is 1.68% on VDD (11.8 mV) and 1.50% on VSS, against 2.0%.

Clock cells
-----------

The kit setup admits only LVT buffers and inverters on the clock tree. The databases of this run break that rule. The tree builder's wire repair (``wire*`` and ``max_length*`` buffers), its dummy loads (``clkload*``) and ``repair_clock_nets`` take the fastest flavour of a cell, and the clock-tree hook's own walk of the clock nets finds 7 such cells in the partition (one ``BUFx6f`` SLVT wire buffer and six RVT and SLVT dummy inverters) and 118 at the top, among them three SLVT ``BUFx6f`` in series at the root of ``core_clk``. The flow's floorplan check reads the placed database, before the tree exists, so it did not see them. Sign-off does not check the cell list. The clock-tree hook now swaps each such cell to the LVT cell of the same function and drive and stops the stage when one is left (commit ``803803c``). The partition's clock tree was built again with it on one thread (CPU 12): 7 cells swapped, none left, setup at the clock tree 30.3 ps against 31.0 ps before (flow margins). Nothing after the clock tree has been run with the swap at either level.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - measurement
     - partition
     - top
   * - RC correlation (5% mean, 10% largest)
     - 5.48%, 11.58%, 38 paths over (fail)
     - 3.19%, 13.04%, 19 paths over (fail); the estimate puts the launch clock 49.6 ps late on average
   * - stage margin (20 ps)
     - global route +132.5 ps, extracted +135.8 ps (pass)
     - global route +14.3 ps, extracted +7.5 ps after the threshold ECO (pass)
   * - flat timing, functional and shift
     - 
     - SS: setup +7.5 ps, hold +40.7 ps (functional), hold +27.5 ps (shift); FF: hold −2.0 ps (functional) and −5.1 ps (shift) on ``qdr_rd_data[111]`` (fail)
   * - SLVT share (35%)
     - 18.4%
     - 13.2%
   * - latency (9 cycles)
     - 8, and 9 through the skid (pass)
     - the same RTL measurement (pass)

The largest RC error at the top is on ``u_writeback/u_pending/head_addr[8]`` (1,523.1 ps estimated, 1,347.5 ps extracted). The top's mean register latency at SS is 494.2 ps over its 5,473 flops.

Scan shift
----------

``make scan-shift`` passed on the placed databases of this run: partition chain 1,416 flops, top ``core_clk`` chain 16,797 (5,469 top flops and 8 x 1,416), ``mgmt_clk`` chain 104, 0 of 256 bits wrong on each.

Unchecked
---------

- The clock-cell swap of commit ``803803c`` came after this run, and only the partition's clock tree was built with it.
