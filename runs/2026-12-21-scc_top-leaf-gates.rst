Pending-list clock gates at the leaves
======================================

Two top runs from the placed database of release 1.0 (``3_place.odb``, copied with its stamp), through the clock tree, routing, the final report and the threshold ECO, each on twelve threads (CPUs 0 to 11). Only the clock-tree hook differs from the release. The partition and its views are the release's.

.. image:: 2026-12-21-scc_top-leaf-gates.png
   :width: 100%

Run B after the threshold ECO.

Cause
-----

All 138 violations that detailed routing left in release 1.0 lay in one patch of the spine, x = 253 to 257 um and y = 118 to 132 um. The patch held 1,248 cells in 20 um by 26 um, and among them 56 ``BUFx16f`` of the pending list's gated trees (29 named ``clkbuf_2_3_0_*`` and 27 ``clkbuf_2_2_0_*``, one of each for most of the 32 entries). The release's clock-tree log shows why:

.. code-block:: text

   [INFO CTS-0010]  Clock net "u_writeback/u_pending/entry_clk\[0\]" has 133 sinks.
   [INFO CTS-0023]  Original sink region: [(104695, 81680), (307756, 157539)].
    Level 1
       Direction: Horizontal
       Sinks per sub-region: 67
       Sub-region size: 75.2078 X 56.1919

Each entry's 133 registers are spread over the whole list, because the placer lays the list out bit by bit, so every one of the 32 gated nets has the same sink region and the tree builder gave all of them the same H-tree. Their buffers stacked at the same branch points, and the east level-1 point falls at about (256, 120) um, at the mouth of the channel between ``u_part5`` and ``u_part6``. The 32 trees took 672 buffers and 461 dummy loads, against 113 buffers for the rest of ``core_clk``.

Fix
---

``flow/scc_top/post_cts.tcl`` runs before the common clock-tree hook and replaces the 32 gated trees by one. The first entry's tree runs ungated, and each leaf net of each entry's own tree gets a clock gate (``ICGx4``) on the entry's enable, clocked from the nearest leaf of the shared tree. The old gates, the other 31 trees and the clock buffers left without loads are removed (1,022 cells). The shared tree's input then moves to the point of the tree above whose latency brings the gated registers closest to the others' mean.

The first run (A) let each leaf gate drive its registers. The second run (B) adds what A's sign-off found: a leaf buffer behind each gate, shared leaves split at 24 gates, and a scan-enable buffer for the gates of each shared leaf.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run A
     - run B
   * - clock buffers and dummy loads at the clock tree
     - 1,334
     - 307, with 512 leaf gates
     - 309, with 512 leaf gates, 512 leaf buffers and 240 scan-enable buffers
   * - hold buffers at the clock tree
     - 6,833
     - 8,031
     - 7,947
   * - violations after each detailed-routing pass
     - 26,090, 7,901, 6,171, 751, 361, 255, 171, 147, 138
     - 23,360, 7,126, 5,251, 313, 66, 3, 3, 0
     - 24,073, 6,926, 5,633, 289, 29, 21, 18, 17, 17
   * - detailed routing time
     - 2 h 33 min
     - 44 min
     - 48 min
   * - global-route wire
     - 736,261 um
     - 744,114 um
     - 749,582 um
   * - setup after global-route repair
     - +20.2 ps
     - +20.0 ps
     - +20.0 ps
   * - setup in the final report, before the threshold ECO
     - −6.1 ps
     - −17.5 ps (pending-list address to ``u_writeback/cmd_valid[0]``)
     - −17.2 ps

Sign-off of run A (``signoff run signoff/scc_top.toml`` on CPUs 12 to 14, without ``--record``) passed slack, LVS and routing, whose rows in ``signoff/pending`` it then reported as left over. It failed on these:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_writeback/u_pending/g_entry[4].u_gate/u_icg_leaf0/SE 0.3806 ns (at most 0.32)
   fail fanout/func/SS: 7 pins over; worst clkbuf_4_12__f_u_writeback/u_pending/entry_clk[0]/Y 49 (at most 32)
   fail port_skew/func/SS/core_clk: 0.067216 ns (at most 0.05555), u_ingress/port_length[19]$_DFF_P_/CLK at 0.4103, mean 0.4775; 3 of 372 port registers over
   fail slew/func/TT: 83.825 ps (at most 60), u_writeback/u_pending/g_entry[27].partial[22]$_DFF_P_/CLK; 350 of 5581 pins over

Run B was judged by ``signoff run signoff/scc_top.toml --only clocks,electrical,slack,parasitics,lvs,routing,corners`` on CPUs 0 to 11, again without ``--record``. Its electrical check passes all 19 items, so the leaf buffers, the split leaves and the scan-enable buffers removed A's slew and fanout misses, and the clock slew at TT passes. Slack passes in every mode and corner. It fails on these:

.. code-block:: text

   fail SS: 238 of 37991 loaded nets have no or partial parasitics (unrouted or open?): clknet_4_5__leaf_u_writeback/u_pending/entry_clk\[0\]_scan_enable10, ...
   fail port_skew/func/SS/core_clk: 0.067232 ns (at most 0.05555), u_ingress/port_length[4]$_DFF_P_/CLK at 0.5267, mean 0.4595; 7 of 372 port registers over
   fail shorts: 6 shorts: VDD to u_writeback/u_pending/_00183_, clknet_4_3__leaf_u_writeback/u_pending/entry_clk[28]_gated to u_writeback/u_pending/_06790_, ...

The 238 nets are those of the scan-enable buffers, each of which had the same name as its net, so the SPEF's name map gave their pins to the nets. The hook now names them apart (``scan_enable_buffer_N`` on ``scan_enable_net_N``). That change has not been run. The 6 shorts come from the 17 violations that detailed routing left in B, in two spots of the pending list (x = 240 um, y = 135 um at the middle channel, and x = 164 to 167 um, y = 127 um), where B's 752 added buffers stand. The threshold ECO swapped 552 cells to SLVT in B (61 in A), because the gate and buffer put the pending list's registers about 50 ps after the others at the clock tree and the shared tree's new input recovered only part of it.

What was not run
----------------

- Neither run is a ``make signoff``. The drc check ran on run A only (it passed on 250 of 1,250 windows). Bench, coverage, mutants, gatesim and rtl ran on run A only, and passed there. ``levels`` and ``record`` failed on run A because its folder held no partition sign-off and no workload power of the partitions, which the top's power figure (9.2 mW there) leaves out.
- The port skew of ``core_clk`` still fails in both runs (early registers in A, late ones in B). A clock ECO on the routed database, which moves each group of port registers more than 25 ps after the mean up the tree to a buffer of its own and puts about one buffer for each 20 ps in front of each group more than 25 ps ahead, was tried once on run A's routed database before its threshold ECO. It moved 9 late groups and put 25 buffers in front of 13 early ones (54 new cells, 90 nets routed again, passes of 458, 86, 93, 8, 8 and 0 violations in 24 min on twelve threads). Sign-off (``--only clocks,slack,electrical,parasitics,lvs,routing``) then read the port skew at 61.7 ps, down from 67.2 ps, with 13 registers over and the worst now a QDR input register (``u_writeback/u_qdr/beat_data[104]``, 541 ps against a mean of 480 ps). The buffers in front of the early groups delayed them by more than 20 ps each once routed, and hold at FF on the QDR inputs fell to −18.9 ps. LVS and parasitics passed. The ECO is not in the flow.
- An out-of-memory kill stopped run B's first detailed route while a sign-off and a trial of the clock ECO ran beside it. The route was run again from the same global route, and the figures above are from that second route.
- The trial databases are kept outside the repository. The flow files of run B are those of the commit that adds this record, less the scan-enable names.
