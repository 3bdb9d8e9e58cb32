Release 1.6
===========

Release 1.6 is the ``make signoff`` run on a clean clone of commit ``5d89b21``, with ``build/`` linked to an empty folder, started at 09:26:57 UTC with the thread counts pinned as in ``mk/signoff_all.sh``. It is the first ``make signoff`` on the repaired configuration crossing and flush scheduler. Against the top run of 2026-12-24 (run record "Top on the repaired RTL: chains stitched after timing-driven placement") its flow differs in three ways:

- the strip feed pads the latest early source with column buffers where no source comes within 10 ps of its target;
- the late-port step is triggered 10 ps short of each clock's port-skew limit on the placement estimate, in place of 75 ps;
- the partition repairs hold to 15 ps (``HOLD_MARGIN_PS``) in place of the kit's 25 ps.

.. image:: 2026-12-24-release-1.6-top.png
   :width: 100%

The routed top before its threshold ECO (``make image`` on the clone's ``base/6_final.odb``; the ECO swaps thresholds only and changes no shape that the picture shows).

.. image:: 2026-12-24-release-1.6-partition.png
   :width: 100%

The routed partition after its ECO (``eco/6_final.odb``).

Result: the partition ends in SIGNOFF PASS (28 checks, setup +162.6 ps at SS, hold +11.3 ps at FF), and its utilization now passes (56.4% final). The top ends in SIGNOFF FAIL on one path: hold at FF −0.7 ps from ``qdr_rd_data[88]`` to ``u_writeback/u_qdr/beat_data[88]``, in both modes. The ``clocks`` group fails only because nothing fails under its pending row any more: ``core_clk`` port skew reads 39.1 ps against 55.6 ps. The run took 9,470 s, and ``summary.txt`` counts 12 steps passed and 3 failed (both levels' measurements and the top's sign-off).

Steps
-----

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - four-state and reset skew simulations with their damaged copies
     - passed
     - 21, 29, 20 and 16 s
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 2,390 s
   * - partition abstract
     - passed
     - 45 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (setup +162.56 ps, hold +11.34 ps, 18.083 mW)
     - 1,865 s
   * - partition measurements
     - failed: RC correlation (listed), and flat timing, which reads the top's extraction and ran before the top was built; utilization, SLVT share, stage margin and latency pass
     - 137 s
   * - scan shift and its damaged copy
     - passed
     - 3,095 s and 34 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 4,966 s
   * - top sign-off
     - SIGNOFF FAIL: slack (hold at FF −0.662 ps) and clocks (a pending row under which nothing fails); 27 checks pass
     - 2,069 s
   * - top measurements
     - failed: RC correlation and flat timing at FF; stage margin, SLVT share and latency pass
     - 490 s
   * - damaged measurements, views
     - passed
     - 566 s, 462 s

Partition
---------

The partition's placement and clock tree are the same files as those of a trial rebuild of the same flow with ``CPU_LIST=6-11`` (same SHA-1 of ``4_cts.odb``). A rebuild at the kit's 25 ps, from the commit before, was made beside it as the control.

.. list-table:: Partition, hold margin 25 ps and 15 ps (flow logs, ``make measure-utilization``, ``signoff run --only slack,clocks``)
   :header-rows: 1

   * - figure
     - 25 ps (control)
     - 15 ps (this release)
   * - hold buffers at the clock tree
     - 1,704
     - 633
   * - utilization placed and final
     - 55.3% and 57.4% (fails)
     - 55.3% and 56.4% (passes)
   * - sign-off setup at SS, hold at FF
     - +139.3 ps, +22.4 ps
     - +162.6 ps, +11.3 ps

On the partition of 2026-12-23, the scan-in pins read 0 to 25 ps of hold slack at FF with their hold buffers removed (1,177 of 1,463), most between 15 and 25 ps, so the 25 ps margin put a buffer on nearly every scan hop. The stage margin passes (global route +153.5 ps, extracted +162.6 ps). The RC correlation reads 7.68% mean and 17.57% largest (171 paths over 10%, the largest ``rsp_partial[49]``), against 7.05% and 14.41% in the rebuild of 2026-12-23.

Top
---

.. list-table:: Top, stage by stage (``make measure MEASURE_LEVEL=scc_top``, flow logs)
   :header-rows: 1

   * - stage
     - this release
     - top run of 2026-12-24
   * - placement WNS (estimate)
     - +44.8 ps
     - +74.2 ps
   * - clock tree: hold buffers
     - 11,947 and 293
     - 12,838 and 330
   * - global route WNS, wire
     - +20.7 ps, 569.5 mm
     - +22.8 ps, 571.9 mm
   * - detailed route
     - 0 violations
     - 0 violations
   * - flow's final report before the threshold ECO
     - setup −19.5 ps, hold −8.8 ps
     - +22.7 ps
   * - threshold ECO
     - 1,013 cells to SLVT
     - none
   * - sign-off setup at SS, hold at FF
     - +40.0 ps, −0.7 ps
     - +35.9 ps, +3.8 ps
   * - ``core_clk`` port skew at SS
     - 39.1 ps (``u_ingress/port_length[27]``)
     - 63.0 ps (``u_writeback/u_qdr/qdr_wr_addr[11]``)

Port skew
~~~~~~~~~

The strip feed's nine columns came within −1.7 to +34.7 ps of the mean on the estimate, four of them with one to three pads. On the placement of the top run of 2026-12-24 the QDR write-address column, which had taken a source 118 um away (+40.4 ps on the estimate, up to +63.0 ps extracted), took a source 34 um away with one pad (+5.0 to +13.7 ps). The late-port step moved 15 of the 23 ``core_clk`` port registers over 45.6 ps on the estimate and left 8 that no candidate leaf served. The worst of those, ``u_ingress/port_length[27]`` at +50.3 ps on the estimate, reads 39.1 ps extracted, against the limit of 55.6 ps. ``mgmt_clk`` port skew reads 144.4 ps against 200 ps.

Hold on the QDR read-data inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's one miss::

    fail hold/func/FF: -0.000662 ns (at least 0), qdr_rd_data[88] to u_writeback/u_qdr/beat_data[88]$_DFF_P_/D; 1 of 12392 endpoints miss, by 0.000662 ns in all

The path's eight hold buffers and its input buffer are ``BUFx2_ASAP7_75t_SL`` in the final netlist: the threshold ECO swapped them for setup. Its own session read the routed top at −19.5 ps of setup and −8.8 ps of hold, and it takes the smaller of that hold and 10 ps as the floor under which a swap is undone, so the floor was −8.8 ps and none of the 1,013 swaps was undone. Flat timing finds the same path at −2.8 ps in the functional mode and −4.2 ps in shift mode at FF (4 endpoints, all QDR read-data inputs). A guard per cell (a swap undone when it takes the hold slack at the cell's output under 10 ps or lower than it was), with the extraction read for each corner, was rerun on this release's routed database: the ECO's session then read −6.4 ps of hold and undid none of the same 1,013 swaps, so the guard was taken out again (commit ``8bd889b``). Why the ECO's session reads these paths above its floor while sign-off reads them under zero was not found. The miss stands in ``signoff/pending``.

Other figures
~~~~~~~~~~~~~

Static IR drop 1.69% (11.8 mV), power 154.52 mW, wire 506,037 um, clock slew at TT 31.2 ps, SLVT 10.7% of instances, DRC and LVS pass. The stage margin passes (global route +20.7 ps, extracted +40.0 ps). Flat timing at SS passes (setup +40.0 ps, hold +7.1 ps). The RC correlation reads 7.29% mean and 12.96% largest (113 paths over 10%, the largest ``qdr_wr_data[143]``, 703.2 ps estimated against 622.5 ps extracted).

Not run
-------

The threshold ECO with the per-cell guard was not signed off. The rerun overwrote the clone's ``eco_vt`` results, so the top's final database of this release is kept only as far as the sign-off folder holds it.
