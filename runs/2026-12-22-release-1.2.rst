Release 1.2
===========

Release 1.2 is the ``make signoff`` run on a clean clone of commit ``efcb6b9``, with ``build/`` linked to an empty folder. At 23:04 UTC, after the partition flow and the partition abstract had passed and as the top's synthesis began, the clone was moved forward to commit ``a5816d9``, which adds the M6 keep-outs along the partitions' east and west edges. That commit changes the top's ``config.mk`` (two new settings, read by the routing stages only), the top's global-route hook, two new hook files and the top's routing stamp list, and nothing that the partition or the top's stages before routing read. The run is therefore the run of ``a5816d9`` from a clean build. It is the first ``make signoff`` with the clock-tree hook's LVT swap (``803803c``), the ``BUFx12f`` leaf buffer of the pending list's gates (``eda6afb``), the far-leaf buffering of single registers (``5a5fe9b``) and the edge keep-outs. The partition was built on six threads (CPUs 0 to 5) and the top on twelve (CPUs 0 to 11). The run started at 21:44 UTC and ended at 02:20 UTC, after 16,513 s (4 h 35 min), with 10 steps passed and 3 failed. The build machine was faster than that of release 1.1: the top's global placement took 5 min 53 s against 10 min 37 s.

.. image:: 2026-12-22-release-1.2-top.png
   :width: 100%

The routed top after the threshold ECO.

The partition ends in SIGNOFF PASS. The top ends in SIGNOFF FAIL. Detailed routing of the top ended with no violation for the first time (release 1.1: 2, one short on ``u_part5``'s east edge), and LVS, routing and DRC now pass; they count as failed only because their pending rows found nothing to cover, and those rows are gone from ``signoff/pending`` since this run. Setup (+7.3 ps), electrical, clock slew (48.6 ps at TT against 60 ps), parasitics, IR drop, the scan links, the proofs against the RTL, the bench, coverage, mutants and gate-level simulation pass. Two misses remain, both open on pending rows and both from the same cause: the port skew of ``core_clk`` is 135.8 ps at SS against 55.6 ps (release 1.1: 77.9 ps), and hold at FF misses by 19.9 ps on 31 QDR input registers whose capture clock arrives up to 135 ps after the mean (release 1.1: −1.6 ps on 6). The LVT swap that the kit rule asks for slowed the chains of wire buffers that feed the far ends of the strips (see `Port skew`_).

Steps
-----

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 4,727 s
   * - four-state simulation and its damaged copy
     - passed
     - 30 s and 28 s
   * - partition abstract
     - passed
     - 63 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks
     - 2,302 s
   * - partition measurements
     - failed on the RC correlation (a listed miss), and on flat timing, which it runs before the top exists
     - 202 s
   * - scan shift and its damaged copy
     - passed
     - 4,110 s and 56 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 8,299 s
   * - top sign-off
     - SIGNOFF FAIL (failed: routing, drc, lvs, each on a pending row that found nothing; open: slack, clocks)
     - 3,424 s
   * - top measurements
     - failed on the RC correlation and on flat timing at FF
     - 880 s
   * - damaged measurements
     - passed
     - 403 s
   * - views
     - passed
     - 763 s

Top stages
----------

.. list-table:: Top, stage by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 59 s
     - 19,065 cells of its own
   * - placement
     - 5 min 53 s global, 3 min 33 s resize and repair, 1 min 18 s detailed
     - WNS +36.9 ps (functional mode, SS, placement estimate)
   * - clock tree
     - 8 min 56 s
     - 32 gated trees merged, 512 leaf gates, 13 leaf buffers, 29 scan-enable buffers, 1,017 tree cells removed; 17 far leaves buffered; 108 tree cells swapped to LVT; 5,320 and 180 hold buffers in two passes (release 1.1: 3,460 and 158)
   * - global route
     - 11 min 10 s
     - 16 M6 keep-outs, no overflow, 744,689 um
   * - detailed route
     - 1 h 20 min 50 s on 12 threads, 22.9 GB peak
     - no violation after eight passes (22,689, 6,705, 5,307, 271, 25, 6, 6, 0); 16 keep-outs removed
   * - final report
     - 9 min 1 s
     - WNS +4.2 ps (flow constraints)
   * - threshold ECO and its report
     - 18 s, and 7 min 13 s for the report
     - 7 cells to SLVT for setup and 1 driver for slew, none undone for hold, setup +6.1 ps (flow constraints)

``make measure-stage-margin MEASURE_LEVEL=scc_top`` (functional constraints, slow corner)::

   stage  database     parasitics                      WNS       TNS over final  judged
   place  3_place.odb  placement estimate             36.9       0.0       29.5  no
   cts    4_cts.odb    placement estimate            -30.7    -228.2      -38.1  no
   grt    5_1_grt.odb  global-route estimate          27.2       0.0       19.8  pass
   final  6_final.odb  extracted 6_final.spef          7.3       0.0        0.0
   stage margin: pass

The threshold ECO swapped 7 cells where release 1.1's swapped 169, because the route ended 8.8 ps better before it (+4.2 ps against −4.6 ps).

Top sign-off
------------

::

   OPEN  slack        34 of 36 items passed, 201 s
           fail hold/func/FF: -0.019887 ns (at least 0), qdr_rd_data[141] to u_writeback/u_qdr/beat_data[141]$_DFF_P_/D;
                31 of 12060 endpoints miss, by 0.3597 ns in all
           fail hold/shift/FF: the same
   OPEN  clocks       13 of 16 items passed, 552 s
           fail port_skew/func/SS/core_clk: 0.13578 ns (at most 0.05555), u_writeback/u_qdr/qdr_wr_data[141]$_DFF_P_/CLK
                at 0.6064, mean 0.4706; 134 of 372 port registers over
           fail port_skew/func/TT/core_clk: 0.11256 ns, u_ingress/port_length[4]$_DFF_P_/CLK at 0.4658, mean 0.3532; 114 over
           fail port_skew/func/FF/core_clk: 0.10226 ns, u_ingress/port_length[4]$_DFF_P_/CLK at 0.3906, mean 0.2884; 79 over
   FAIL  lvs          7 of 8 items passed, 770 s
           fail pending/*: nothing fails under the pending row scc_top:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1372 s
           fail pending/*: nothing fails under the pending row scc_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 3417 s
           fail pending/*: nothing fails under the pending row scc_top:drc: remove the row
           note: the deck ran on 250 of the die's 1250 windows; --seed draws others
   figures: bench_events_per_ns=1.7439 synth_cells=19065 die_area_um2=1.2121e+05 core_area_um2=1.1792e+05 cell_area_um2=5700
            wire_length_um=6.7848e+05 power_mw=153.66 period_ns=1.111 setup_slack_ns=0.007336 hold_slack_ns=-0.019887 ...
   SIGNOFF FAIL scc_top (not signed off): 24 passed; failed: routing, drc, lvs; open: slack, clocks;
            not applicable: frozen, antenna, rebuilt, faults, record

Port skew
~~~~~~~~~

The port registers spread from 32.7 ps before to 135.8 ps after the mean of 470.6 ps at SS. A walk up the tree from each port-register leaf more than 40 ps from the mean, on the final database with its SPEF (the clock ECO's analysis, see below), found 19 such leaves, all late: 13 along the south strip (40.6 to 135.8 ps, the latest at its east end, x = 411 um) and 6 in the north strip (53.0 to 130.3 ps). Each hangs at the end of a chain of wire buffers (``wire*`` and ``max_length*`` cells) that ``repair_clock_nets`` puts in after the tree builder has balanced the tree. The QDR leaf ``clknet_leaf_54_core_clk_regs`` at (410.9, 4.7) um sits behind six of them in series along the south strip, from 52.7 ps before the mean at the first to 99.2 ps after it at the last. The north-strip leaf ``clknet_leaf_26_core_clk_regs`` sits behind a 78 um wire from the spine across ``u_part2`` to the strip, whose extracted delay is 65 ps (37.1 ps before the mean at the spine buffer's output, 28.1 ps after it at the next buffer's input), and two more wire buffers. In release 1.1 these wire buffers were SLVT. The kit rule takes the clock tree to LVT only, so the clock-tree hook now swaps them to their LVT cells (108 cells at the top), and each buffer of a chain got slower: the east end of the south strip went from 57.7 ps (release 1.1) to 135.8 ps after the mean. The hook's port-register step delays early leaves only, on the placement estimate, and found none of ``core_clk`` to delay in this run.

Hold. The QDR input registers on the same leaves capture up to 135 ps after the mean, while the input budget counts from the mean, so 31 of them miss hold at FF, by up to 19.9 ps (``qdr_rd_data[141]``). Flat timing reads −21.4 ps (functional) and −12.0 ps (shift) at FF on the same inputs.

Clock ECO trial
~~~~~~~~~~~~~~~

After the run, a clock ECO was tried once on the top's final database (the threshold ECO's, with its ``6_final.spef``), outside the flow and outside ``make signoff``, on CPUs 8 to 12 with five threads while the top's sign-off ran beside it. The script read the port registers' clock arrivals at SS as sign-off does (its mean, 470.6 ps, and its latest register, +135.8 ps, matched sign-off's) and took each port-register leaf more than 40 ps from the mean. It connected the leaf's buffer to the net of the ungated tree whose predicted arrival at the leaf's input brought the leaf nearest the mean, where the prediction was the arrival at the net's nearest buffer pin plus 0.3 ps/um of Manhattan distance, within 60 um. The figure of 0.3 ps/um comes from the same database: the median wire delay from a tree buffer's output to the buffer inputs of its net is 0.19 to 0.27 ps/um up to 80 um, and 0.78 ps/um on the two wires of 80 to 100 um. 15 of the 19 leaves moved, two wire buffers were left without loads and removed, and the 14 nets that changed were routed again with the edge keep-outs on incremental global routes (detailed routing: 121, 66, 66, 1, 1 and 0 violations in 1 h 19 min). The result was extracted in a session of its own.

.. list-table:: Port registers of ``core_clk`` against the mean at SS, the trial's own extraction and measurement (flow constraints)
   :header-rows: 1

   * - leaf
     - before
     - predicted
     - after
   * - ``clknet_leaf_26_core_clk_regs`` (north strip)
     - +130.3 ps
     - +20.6 ps
     - +30.4 ps
   * - ``clknet_leaf_27_core_clk_regs`` (north strip)
     - +93.6 ps
     - +54.9 ps
     - +38.3 ps
   * - ``clknet_leaf_77_core_clk_regs`` (south strip)
     - +80.7 ps
     - +20.3 ps
     - +36.4 ps
   * - ``clknet_leaf_59_core_clk_regs`` (south strip, east)
     - +70.4 ps
     - +44.0 ps
     - +99.8 ps
   * - ``clknet_leaf_57_core_clk_regs`` (south strip, east)
     - +128.8 ps
     - +55.0 ps
     - +104.9 ps
   * - ``clknet_leaf_55_core_clk_regs`` (south strip, east)
     - +135.5 ps
     - +88.1 ps
     - +137.1 ps
   * - ``clknet_leaf_54_core_clk_regs`` (south strip, east)
     - +135.8 ps
     - +119.2 ps
     - +167.7 ps
   * - leaves 17 to 20 (north strip, not moved)
     - +53.0 to +57.4 ps
     - 
     - +64.9 to +69.3 ps
   * - all port registers
     - −32.7 to +135.8 ps, 212 over 40 ps
     -
     - −33.1 to +167.7 ps, 182 over 40 ps

The moves that took a leaf off a chain onto a net outside it worked, within about 17 ps of the prediction. The moves at the east end of the south strip did not: the chosen feeds were earlier nets of the same chain, and each took up to three more leaves with their wires, which slowed the chain itself, so every leaf behind it came later, the worst by 32 ps more than before. The prediction left out the load that a move adds to its feed. Setup on the trial's extraction fell to −47.3 ps (flow constraints, SS; +7.3 ps before), because clock arrivals moved by up to 100 ps. The trial is the fifth recorded attempt at the port skew; its script is not in the flow. A next form would give each moved leaf a buffer of its own near an early feed, so that a feed net takes one buffer input, and would keep feeds off the chains that lead to other late leaves.

Routing, LVS and DRC
~~~~~~~~~~~~~~~~~~~~

The keep-outs of ``a5816d9`` held the top's M6 wires 0.4 um away from the partitions' east and west edges through global and detailed routing, and the stage removed them again before writing the routed database (``edge keep-out: 16 M6 obstructions removed`` in its log). Detailed routing reached no violation in its eighth pass, in 1 h 20 min 50 s, and sign-off's routing, LVS and DRC checks find nothing (DRC on 250 of the die's 1,250 windows, as before). No short lies on ``u_part5``'s east edge or anywhere else. One run is too few to say that the edge will stay clean in every run.

Figures
~~~~~~~

The top's figures went to ``runs/signoff.csv``: setup +7.3 ps, hold −19.9 ps, 153.7 mW with the eight partitions, 19,065 cells after synthesis, 5,700 um2 of cells and 678,482 um of wire. IR drop is 1.68% on VDD (11.8 mV) and 10.5 mV on VSS, against 2.0%. The partition's: setup +138.4 ps, hold +17.5 ps, 18.0 mW, 1,733 um2 of cells, 115,610 um of wire, IR drop 0.22% (1.5 mV), port skew 9.9 ps and clock slew 28.0 ps.

Clock cells
-----------

The clock-tree hook swapped 7 cells of the partition's tree and 108 of the top's to their LVT cells and left none. A walk of the clock trees of both final databases (the partition's ECO and the top's threshold ECO) with the hook's own ``clock_tree_strays`` found no cell outside the kit's clock cell list, so the release meets the rule that the clock tree takes LVT buffers and inverters only, at both levels, and the pending row ``clock_cells`` is gone. The walk follows buffers, inverters and clock gates from each clock source; it was run once on the final databases after the release, outside ``make signoff``.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - measurement
     - partition
     - top
   * - RC correlation (5% mean, 10% largest)
     - 5.88%, 12.39%, 68 paths over (fail)
     - 3.53%, 12.14%, 16 paths over (fail); the estimate puts the launch clock 57.9 ps late on average
   * - stage margin (20 ps)
     - global route +130.5 ps, extracted +138.4 ps (pass)
     - global route +27.2 ps, extracted +7.3 ps after the threshold ECO (pass, 19.8 ps)
   * - flat timing, functional and shift
     -
     - SS: setup +7.3 ps, hold +37.4 ps (functional); FF: hold −21.4 ps (functional) and −12.0 ps (shift) (fail)
   * - SLVT share (35%)
     - 18.3%
     - 12.4%
   * - latency (9 cycles)
     - pass
     - pass

The partition's RC correlation moved from 5.48% and 11.58% (release 1.1) to 5.88% and 12.39% with the LVT swap in its tree. The largest error at the top is on ``qdr_wr_data[33]`` (802.2 ps estimated, 715.4 ps extracted).

Scan shift
----------

``make scan-shift`` and its damaged copy passed on the placed databases of this run.

Unchecked
---------

- The move of the clone from ``efcb6b9`` to ``a5816d9`` during the run: the stages that ran before it read no file that the commit changes, but the run is not a single clone of one commit from start to end.
- The clock ECO trial ran on CPUs that the top's sign-off left free, after the flow had finished; its figures are its own measurement, not sign-off's.
- The mutants check passes at its bar with surviving mutants listed in its notes (seven at the top); they are not new in this release and have no new test here.
