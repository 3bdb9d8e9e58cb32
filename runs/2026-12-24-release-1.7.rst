Release 1.7
===========

Release 1.7 is the ``make signoff`` run on a clean clone of commit ``71f0158``, with ``build/`` linked to an empty folder, started at 15:52:53 UTC with the thread counts pinned as in ``mk/signoff_all.sh``. Against release 1.6 its flow differs in the two ECO scripts alone: both read the routed database's SPEF for each corner before the constraints, and the threshold ECO undoes a swap that takes the hold slack at the cell's own output under 10 ps (see the Implementation flow chapter, section ECO). At 17:09:43 UTC, after the partition's sign-off and while the top's flow ran, the clone was moved on to commit ``3faf5e3``, whose two commits change only the flow chapter, the README and ``signoff/pending`` (the top's two hold rows removed). No stage was redone by it, since no flow input changed, and the top's sign-off read the pending list of ``3faf5e3``. Commit ``4811759`` later changes only comments in ``flow/common/eco_vt.tcl``.

.. image:: 2026-12-24-release-1.7-top.png
   :width: 100%

The routed top after its threshold ECO (``make image`` on the clone's ``eco_vt/6_final.odb``).

.. image:: 2026-12-24-release-1.7-partition.png
   :width: 100%

The routed partition after its ECO (``eco/6_final.odb``).

Result: both levels end in SIGNOFF PASS, the partition with 28 checks and the top with 29. The run took 9,768 s, and ``summary.txt`` counts 13 steps passed and 2 failed: both levels' measurements, on the RC correlation at both levels and, at the partition, on flat timing, which reads the top's extraction and runs before the top is built.

Steps
-----

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - four-state and reset skew simulations with their damaged copies
     - passed
     - 22, 22, 15 and 15 s
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 2,521 s
   * - partition abstract
     - passed
     - 42 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (setup +162.56 ps, hold +11.34 ps, 18.083 mW)
     - 2,033 s
   * - partition measurements
     - failed: RC correlation (listed), and flat timing, which ran before the top was built; utilization, SLVT share, stage margin and latency pass
     - 140 s
   * - scan shift and its damaged copy
     - passed
     - 3,116 s and 33 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 5,121 s
   * - top sign-off
     - SIGNOFF PASS, 29 checks (setup +18.94 ps, hold +3.76 ps, 154.46 mW)
     - 2,084 s
   * - top measurements
     - failed: RC correlation (listed); flat timing, stage margin, SLVT share and latency pass
     - 489 s
   * - damaged measurements, views
     - passed
     - 558 s, 458 s

While the partition's sign-off ran, CPUs 7 to 14 also carried two runs on release 1.6's databases (the sign-off and the flat timing below), so the step times are not those of an idle machine.

Same databases as release 1.6
-----------------------------

The partition's final database (``eco/6_final.odb``) and its three Liberty views have the same SHA-1 as release 1.6's: its ECO read the routed partition at setup +53.9 ps and hold +11.6 ps with the SPEF first, against +52.3 and +10.2 ps before, and made the same repair (one buffer). The top's ``4_cts.odb``, ``5_1_grt.odb`` and ``base/6_final.odb`` have the same SHA-1 as release 1.6's. What differs is the threshold ECO: its session read the routed top at setup +18.5 ps and hold +3.8 ps and swapped no cell, where release 1.6's read −19.5 and −6.4 ps and swapped 1,013.

The cause
~~~~~~~~~

The constraints take each port's budget against the register nearest the clock's mean arrival (``at_mean_arrival``), chosen from the arrivals that the session holds when the SDC is read. Release 1.6's ECO read the SDC before the SPEF, so it chose a register without wire parasitics, which the extraction then put at 292.9 ps at FF, while sign-off's register for ``qdr_rd_data[88]`` at FF lies at 263.8 ps. On release 1.6's routed top, read with the ECO's libraries and both corners, the path ``qdr_rd_data[88]`` to ``u_writeback/u_qdr/beat_data[88]`` read +49.2 ps of hold at FF with the SDC first and +20.2 ps with the SPEF first. On release 1.6's ECO result it reads −0.6 ps with the SPEF first, where sign-off read −0.7 ps. With the SDC first the same session read the block's worst hold at −6.4 ps on ``u_responder/word[2]`` (``mgmt_clk``), which reads +6.2 ps with the SPEF first.

Before the release
~~~~~~~~~~~~~~~~~~

On release 1.6's routed top, the threshold ECO of ``71f0158`` swapped nothing, and ``signoff run signoff/scc_top.toml`` on its result (a clone of ``5d89b21`` with the two ECO scripts of ``71f0158``) passed every group but ``clocks``, which failed only on the port-skew row that ``0a6c48c`` had already removed: slack 36 of 36, setup +18.9 ps at SS, hold +3.8 ps at FF, ``qdr_rd_data[88]`` +20.1 ps, DRC passed. ``make measure-flat`` on it passed in both modes at both corners. That run is the evidence for removing the top's hold rows from ``signoff/pending`` ahead of this release's top sign-off.

Top
---

.. list-table:: Top (``make measure MEASURE_LEVEL=scc_top``, flow logs, sign-off)
   :header-rows: 1

   * - figure
     - this release
     - release 1.6
   * - placement WNS (estimate)
     - +44.8 ps
     - +44.8 ps
   * - global route WNS
     - +20.7 ps
     - +20.7 ps
   * - threshold ECO
     - no cell swapped
     - 1,013 cells to SLVT
   * - sign-off setup at SS
     - +18.9 ps (``qdr_rd_data[21]`` to ``beat_data[21]``)
     - +40.0 ps
   * - sign-off hold at FF
     - +3.8 ps (``u_writeback/u_pending/g_entry[1].partial[116]``, scan-in)
     - −0.7 ps (``qdr_rd_data[88]``)
   * - hold at FF on the QDR read-data inputs
     - +20.0 ps (``qdr_rd_data[111]``), +20.1 ps on ``qdr_rd_data[88]``
     - −0.7 ps
   * - flat timing, functional mode
     - setup +28.8 ps at SS, hold +3.8 ps at FF
     - hold −2.8 ps at FF
   * - SLVT share of instances
     - 8.1%
     - 10.7%
   * - power
     - 154.46 mW
     - 154.52 mW

``core_clk`` port skew is 39.1 ps at SS against 55.6 ps (``u_ingress/port_length[27]``, 0 of 372 port registers over), ``mgmt_clk`` 144.4 ps against 200 ps. Static IR drop 1.69% on VDD (11.8 mV at ``u_part1``) and 1.50% on VSS, clock slew at TT 31.2 ps, wire 506,037 um, DRC and LVS pass. Flat timing in shift mode: setup +749.0 ps at SS, hold +3.8 ps at FF. The stage margin passes (global route +20.7 ps, extracted +18.9 ps, 1.7 ps apart). The RC correlation reads 5.78% mean and 12.96% largest (52 paths over 10%, the largest ``qdr_wr_data[143]``, 703.2 ps estimated against 622.5 ps extracted, 56.6 ps of the mean difference at the launching pin).

Sign-off's hold margin at the top is thin: +3.8 ps at FF on three scan-in pins of the pending list (the flow repairs to 25 ps on its own estimate). Flat timing reads the same +3.8 ps.

Partition
---------

SIGNOFF PASS with every figure of release 1.6: setup +162.6 ps at SS, hold +11.3 ps at FF, 18.08 mW, utilization 55.3% placed and 56.4% final, SLVT 19.5% of instances. The stage margin passes (global route +153.5 ps, extracted +162.6 ps). The RC correlation reads 7.68% mean and 17.57% largest (171 paths over 10%, the largest ``rsp_partial[49]``).

Mutants
-------

Both mutants checks pass. At the top, sign-off lists seven survivors, the same three of its full draw as in release 1.6 (in the flush scheduler: ``read_row[3]`` stuck at 1 in ``u_part2``, the sweep group's bit 0 in ``u_part5``, ``prune_group[1]`` stuck at 1 in ``u_part6``) and four of its control draw (``u_writeback.credit``'s decide term stuck at 0, ``skid_hold`` stuck at 0 in ``u_part1``, ``swap`` stuck at 0 in ``u_part5``, ``nom_drop`` inverted in ``u_part3``). No better test for them was written in this run.

Not run
-------

The flow's other stages still read their constraints before their parasitics. The register chosen after the clock tree is kept in each later stage's SDC; on this routed top it lies 9 ps later at FF (272.8 ps) than the one sign-off chooses (263.8 ps). Its effect on the flow's own hold and setup repair was not measured.
