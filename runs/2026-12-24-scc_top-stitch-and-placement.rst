Top on the repaired RTL: chains stitched after timing-driven placement
======================================================================

The second layout of the repaired RTL at the top, after the first one (run record "Both levels rebuilt on the repaired crossing and flush scheduler") missed setup at SS by 52.7 ps, port skew, clock slew at TT and the slew of three scan-enable buffers. The partition is that run's database, unchanged. The top was run stage by stage on a clone under ``/work`` at commit ``a3c813a`` (``make top-synth top-floorplan top-place top-cts top-route top-eco-vt`` with ``TOP_CPU_LIST=0-11 TOP_NUM_CORES=12``, as in ``mk/signoff_all.sh``), with the partition's build folder copied from the earlier run, and not as ``make signoff``. Before it, a wider partition and four top trials were run; they are described below.

.. image:: 2026-12-24-scc_top-stitch-and-placement-top.png
   :width: 100%

The routed top after the threshold ECO (``make image`` on ``eco_vt/6_final.odb``).

Causes
------

**The chain pulled a spine register across the die.** The chains were stitched by location on the placement without pins (``3_1_place_gp_skip_io.odb``). Once the pins were placed, the final global placement moved whole groups of cells by up to 170 um, but the chain order stayed, and the wirelength-driven placement pulled registers along their scan nets. In the earlier run ``u_writeback/response_part[1]`` had ``u_ingress/port_index[11]`` as its scan successor and ``u_writeback/outstanding[4]`` (228 um away) as its predecessor, and stood at x = 342 um while its two siblings and all its functional loads stood at x = 122 to 130 um. That is the register of the worst setup path and its nine wire buffers. Its scan neighbour ``u_ingress/port_index[11]`` had been pulled from the north strip into the spine, and ``port_index[13]`` was the worst port-skew register of that run. On that placement 290 scan hops were longer than 40 um.

**Eight scan-enable buffers shared one net.** Each pending-list leaf group's scan-enable buffer (``flow/scc_top/post_cts.tcl``) read the old scan-enable net of one of its own gates whose driver was nearest. Eight buffers came to share ``net15742``, whose driver ``wire15745`` stood up to 80 um from them. The driver's output slew was 27 ps, and the far pins read 341 to 344 ps at SS in the flow's own final report (213 ps on the global-route estimate, 335 ps at sign-off).

**A pending-list leaf spread over 50 um.** Each entry's registers are spread over the whole list, so the leaves of the entries' trees spread too: the half-perimeter of their registers was 40.5 um at the median and 81 um at most. The leaf of ``g_entry[14].partial[114]`` spanned x = 230 to 281 um, and its buffer stood 34 um from that register, which read 63.6 ps of clock slew at TT against 60.

Fixes
-----

- ``post_cts.tcl`` halves a leaf across its longer side while a register lies more than ``CLOCK_GATE_LEAF_REACH_UM`` (25 um) from the leaf's centre, and gives each part its own gate and buffer. This run has 773 leaf gates, against 512 before.
- Each scan-enable buffer reads the net of the ``scan_en`` buffer tree whose driver is nearest to it. On the clock-tree database of a trial the farthest scan-enable buffer stood 16.6 um from its driver.
- At the top the chains are stitched after the final global placement (``post_global_place.tcl``), the partition's chain as before. The stitch now starts behind the port buffers that ``buffer_ports`` adds at the start of global placement, and follows the buffers that placement puts on the links between the partitions, so that the eight partitions stay at the head of chain 0 as in the RTL (8 blocks ahead in this run).
- The pending list's 32 entry gates form no group in the chain, because the clock-tree hook replaces them by leaf gates on one shared tree.
- The top's global placement is timing-driven (``GPL_TIMING_DRIVEN = 1``).

A wider partition, undone
-------------------------

The partition's core was first widened to 109.296 um by 72.36 um, to bring its routed utilization back inside the target's 3 points. That partition routed at 53.7% placed and 55.8% final, and its sign-off failed on the goals check, because the locked limits cap the partition's die at 7,930 um2::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 8203.8 (at most 7930)

The core went back to 107.136 um by 71.28 um. The trials below were made on that wider partition (top die 501.004 um x 250.502 um).

Trials of the top
-----------------

.. list-table:: Top trials on the wider partition, to global route (flow logs; the setup figure is the repair's own worst slack at the end of the global-route stage)
   :header-rows: 1

   * - trial
     - chains stitched
     - global placement
     - placement HPWL
     - global route
     - setup at global route
   * - A
     - after, entry gates grouped
     - wirelength-driven
     - 613.0 mm
     - 27 extra rounds, 940.9 mm
     - −440 ps after 90 repair rounds, stopped
   * - B
     - before and again after, entry gates ungrouped
     - wirelength-driven
     - 558.0 mm
     - 11 extra rounds, 728.8 mm
     - −160.7 ps
   * - C
     - after, entry gates ungrouped
     - wirelength-driven
     - 569.0 mm
     - 18 extra rounds, 762.4 mm
     - −111.6 ps, stopped
   * - D
     - after, entry gates ungrouped
     - timing-driven
     - 410.6 mm
     - 11 extra rounds, 573.3 mm
     - +20.0 ps
   * - E
     - before and again after, entry gates ungrouped
     - timing-driven
     - 450.8 mm
     - 12 extra rounds, 606.3 mm
     - −89.0 ps

Trial A is the first top on the wider partition. Its global route started with 16,016 overflowing tracks against 3,704 on the earlier run's clock-tree database, most of them where the pending list meets the south row's pins (x = 225 to 275 um, y = 100 to 120 um), and its repair at global route stalled at −440 ps. Restitched without the entry groups on A's own clock-tree database, the global route came to 833.6 mm. In trial B the worst path ran from ``u_writeback/cand_part[0]`` through the pending list's compare to ``u_writeback/issue_addr[0][8]`` and crossed the spine three times on wire buffers of 88 to 114 ps each. Trial D was taken.

Result
------

.. list-table:: Top, stage by stage (flow logs), against the earlier run on the same RTL and partition
   :header-rows: 1

   * - stage
     - this run
     - earlier run
   * - placement
     - 1,660 synthesis buffers removed ahead of timing-driven placement; ``repair_design`` 383 slew violations, 1,253 buffers; 2 min 29 s global, 1 min 38 s resize; worst slack +74.2 ps after repair
     - 2,224 slew violations, 6,856 buffers; −2.2 ps
   * - clock tree
     - 13 min 46 s; 773 leaf gates, 39 scan-enable buffers; setup repair to +13.6 ps; 12,838 and 330 hold buffers
     - 512 leaf gates; −98.3 ps; 7,767 and 114 hold buffers
   * - global route
     - 6 min 41 s; 11 extra rounds, no overflow, 571.9 mm; flow report WNS +20.10 ps; 389 hold buffers
     - 760.3 mm; −19.51 ps
   * - detailed route
     - 29 min 6 s; 12,905, 2,366, 1,291, 24, 6, 5, 5, 0 violations
     - 36 min 58 s; 22,029 violations after the first pass
   * - final report
     - worst slack +22.72 ps, no slew, capacitance or fanout violation
     - −52.71 ps, three slew violations
   * - threshold ECO
     - nothing to swap
     - 19 cells to SLVT

The final netlist holds 13,739 hold buffers, against 7,767 and 114 in the earlier run. 10,960 of them lead to scan-in pins, against 5,622: stitched by the final placement, the chain's hops are short, and a short hop between two leaves carries their skew into its hold check with little wire delay to cover it. The detailed route was not slowed by them.

The top's sign-off (``signoff run signoff/scc_top.toml --record``, run with the pending list of the earlier run)::

   FAIL  slack        36 of 37 items passed, 105 s
           fail pending/setup/func/SS: nothing fails under the pending row scc_top:slack:setup/func/SS: remove the row
   FAIL  clocks       15 of 18 items passed, 431 s
           fail pending/slew/func/TT: nothing fails under the pending row scc_top:clocks:slew/func/TT: remove the row
           fail port_skew/func/SS/core_clk: 0.063029 ns (at most 0.05555), u_writeback/u_qdr/qdr_wr_addr[11]$_DFF_P_/CLK at 0.5772, mean 0.5142; 2 of 371 port registers over
   FAIL  electrical   19 of 25 items passed, 98 s
           fail pending/slew/func/SS: nothing fails under the pending row scc_top:electrical:slew/func/SS: remove the row
   SIGNOFF FAIL scc_top (not signed off): 26 passed; failed: slack, clocks, electrical

Setup at SS is +35.9 ps (``u_writeback/u_pending/head_addend[23]`` to ``u_writeback/u_qdr/qdr_wr_data[86]``), hold +3.8 ps at FF and +36.4 ps at SS (against the partition views), the worst clock slew at TT 34.8 ps, and no pin over its slew limit. The rows of the setup miss, of the clock slew at TT and of the scan-enable slew were removed from ``signoff/pending`` after this run, and a run of those three groups on the same database with the new list reads::

   PASS  electrical   19 of 19 items passed, 93 s
   PASS  slack        36 of 36 items passed, 93 s
   OPEN  clocks       15 of 16 items passed, 226 s
           fail port_skew/func/SS/core_clk: 0.063029 ns (at most 0.05555), u_writeback/u_qdr/qdr_wr_addr[11]$_DFF_P_/CLK at 0.5772, mean 0.5142; 2 of 371 port registers over [open: ...]

The other groups of the full run pass, among them DRC (2,181 s), LVS, IR drop (1.69% on VDD), routing, gate-level simulation, coverage (99.38% of lines, 99.69% of branches), mutants (27 of 30 and 16 of 20), levels (the partition's report says PASS) and goals. Power is 154.31 mW, and the routed wire 508,586 um against 696,440 um in the earlier run.

The one miss is ``core_clk`` port skew: two QDR write-address registers come 63.0 ps after the mean of 514.2 ps at SS, against 55.6 ps. At the clock tree their strip column (x = 246.2 um, 64 registers) read 38.4 to 47.0 ps after the mean on the placement estimate, under the late-port step's trigger of 75 ps, and the mean then rose from 549.7 ps to 586.7 ps with the far-leaf buffers and the partition pins' delay buffers. It is not fixed in this run.

The partition's sign-off on the earlier run's database, with the bench that now catches 26 of 30 mutants, ends in SIGNOFF PASS (28 checks; its figures written with ``--record``).

The measurements (``make measure MEASURE_LEVEL=scc_top``): stage margin passes (global route +22.8 ps, extracted +35.9 ps), flat timing passes (setup +35.9 ps at SS, hold +3.9 ps at FF and +36.4 ps at SS, shift mode passes), SLVT 8.1% of instances, utilization of the top's own logic 57.3% placed and 58.8% final, and the RC correlation fails on its largest error::

   mean error, absolute                         4.78%     5.0%
   largest error                               10.19%    10.0%
   paths beyond the largest limit                   2
   largest at qdr_wr_data[28]: estimated 765.4 ps, extracted 694.6 ps
   rc correlation: FAIL

``make scan-shift`` passes on both levels (partition chain 1,485 flops, top chain 0 17,350 with the eight partitions at its head, chain 1 111, 0 of 256 bits wrong on each; the top's simulation took 3,058 s). ``make scan-shift-damaged`` passes: the netlist copy with two swapped scan inputs fails both the chain walk and the scan shift.

Not checked
-----------

- This is not a ``make signoff`` run; neither level is released on this RTL.
- The partition is the earlier run's database. Its own flow is unchanged, but a clean ``make signoff`` rebuilds it, since the stitch scripts changed; the partition's stitch runs before ``buffer_ports`` and with no merged gates, so it should take the same order, which has not been checked by a rebuild.
