Release 1.4
===========

Release 1.4 is the ``make signoff`` run on a clean clone of commit ``1ab9379``, with ``build/`` linked to an empty folder, started at 14:13:39 UTC on 15 CPUs (the thread counts pinned as in ``mk/signoff_all.sh``); it ended after 8,749 s. It carries the strip feeds with a buffer every 50 um and the channel on the shortest way from the root (``cf76052``), and the threshold ECO's SLVT twin for scan flops that drive a slew miss (``1ab9379``).

.. image:: 2026-12-22-release-1.4-top.png
   :width: 100%

The routed top after the threshold ECO (``make image`` on the clone's ``eco_vt/6_final.odb``).

The partition ends in SIGNOFF PASS. The top ends in SIGNOFF FAIL, and the only two failed checks fail because their pending rows found nothing to cover: every item of slack and clocks passes, ``core_clk`` port skew among them (23.5 ps at SS against 55.6 ps; release 1.2: 135.8 ps). Both rows, and the electrical row added after release 1.3, are removed from ``signoff/pending`` since this run, and ``signoff run signoff/scc_top.toml --only slack,clocks`` on the same clone with those rows removed passed both (SIGNOFF PARTIAL, as ``--only`` gives). A clean ``make signoff`` of the commit that removes the rows has not been run. The project's own measurements still miss the RC correlation (both levels) and the top's stage margin (21.2 ps against 20).

Steps
-----

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - four-state simulation and its damaged copy
     - passed
     - 16 s and 16 s
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 2,188 s
   * - partition abstract (one session a corner)
     - passed
     - 36 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (setup +138.35 ps, hold +17.45 ps, 18.049 mW)
     - 1,351 s
   * - partition measurements
     - failed on the RC correlation (a listed miss); stage margin passes (global route +130.5 ps, extracted +138.4 ps)
     - 108 s
   * - scan shift and its damaged copy
     - passed
     - 2,750 s and 29 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 4,474 s
   * - top sign-off
     - SIGNOFF FAIL (failed: slack, clocks, each only on a pending row that found nothing)
     - 2,051 s
   * - top measurements
     - failed on the RC correlation and the stage margin
     - 270 s
   * - damaged measurements, views
     - passed
     - 230 s, 470 s

This machine ran the same stages about 1.7 to 2 times faster than the one of releases 1.2 and 1.3 (partition flow 2,188 s against 4,147 s); the figures of the partition and the top's placement and clock tree repeat those runs exactly at the same thread counts (the clock-tree stage's WNS −42.52 ps and hold +5.82 ps equal those of ``cf76052`` run from release 1.3's placement).

Top stages
----------

.. list-table:: Top, stage by stage (flow logs)
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 3 min 53 s global with the pins, 1 min 44 s resize, 50 s detailed
     - WNS +36.9 ps at the placement estimate
   * - clock tree
     - 9 min 27 s
     - 10 strip columns, 10 old feed cells removed; 5,306 and 130 hold buffers; WNS −42.52 ps, hold +5.82 ps at the stage's estimate
   * - global route
     - 5 min 35 s
     - no overflow, 745,116 um; WNS +26.4 ps (measured)
   * - detailed route
     - 39 min 57 s on 12 threads, 23.0 GB peak
     - 23,354, 6,887, 5,708, 273, 80, 7, 7, 0 violations: none left after eight passes
   * - final report
     - 
     - WNS −14.77 ps, hold +9.96 ps (flow constraints)
   * - threshold ECO
     -
     - 9 cells to SLVT for setup in seven rounds, none undone; no pin over the slew limit, so the scan-flop twin of ``1ab9379`` was not used

Strip columns at the clock-tree stage, from its log, against the mean of 528.9 ps at the stage's estimate::

   strip feed: north column at x 246.2 um, 4 buffers and 0 lead buffers, 5 leaves, 69 registers, ... 15.0 to 24.1 ps against mean 528.9
   strip feed: north column at x 246.2 um, 4 buffers and 1 lead buffers, 1 leaves, 2 registers, ... 10.4 to 10.4 ps against mean 528.9
   strip feed: south column at x 127.2 um, 4 buffers and 1 lead buffers, 5 leaves, 79 registers, ... 16.8 to 27.3 ps against mean 528.9
   strip feed: south column at x 246.2 um, 5 buffers and 0 lead buffers, 3 leaves, 43 registers, ... -22.1 to -10.1 ps against mean 528.9
   strip feed: south column at x 246.2 um, 3 buffers and 1 lead buffers, 5 leaves, 66 registers, ... 2.5 to 20.5 ps against mean 528.9
   strip feed: south column at x 246.2 um, 5 buffers and 0 lead buffers, 4 leaves, 59 registers, ... -13.9 to -5.8 ps against mean 528.9
   strip feed: south column at x 365.2 um, 4 buffers and 3 lead buffers, 5 leaves, 77 registers, ... 9.4 to 22.6 ps against mean 528.9
   strip feed: south column at x 365.2 um, 3 buffers and 1 lead buffers, 1 leaves, 3 registers, ... 21.4 to 21.5 ps against mean 528.9
   strip feed: south column at x 246.2 um, 3 buffers and 1 lead buffers, 6 leaves, 111 registers, ... 21.9 to 25.9 ps against mean 528.9
   strip feed: south column at x 246.2 um, 2 buffers and 1 lead buffers, 2 leaves, 8 registers, ... 12.8 to 19.5 ps against mean 528.9
   strip feed: 10 columns, 10 old feed cells removed, mean now 527.4 ps

The group at x = 285 to 333 um, fed down the channel at 365 um in release 1.3 (+65.9 to +73.9 ps there), now comes down the channel at 246 um (−13.9 to −5.8 ps).

``make measure-stage-margin MEASURE_LEVEL=scc_top`` (functional constraints, slow corner)::

   stage  database     parasitics                      WNS       TNS over final  judged
   place  3_place.odb  placement estimate             36.9       0.0       31.7  no
   cts    4_cts.odb    placement estimate            -42.5    -349.4      -47.7  no
   grt    5_1_grt.odb  global-route estimate          26.4       0.0       21.2  fail
   final  6_final.odb  extracted 6_final.spef          5.2       0.0        0.0
   stage margin: FAIL extracted WNS is more than 20 ps below grt

Top sign-off
------------

::

   PASS  electrical   19 of 19 items passed, 178 s
   FAIL  slack        36 of 37 items passed, 184 s
           fail pending/*: nothing fails under the pending row scc_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 368 s
           fail pending/*: nothing fails under the pending row scc_top:clocks: remove the row
   PASS  lvs          7 of 7 items passed, 419 s
   PASS  routing      6 of 6 items passed, 771 s
   PASS  drc          3 of 3 items passed, 2046 s
   figures: ... die_area_um2=1.2121e+05 ... cell_area_um2=5690.4 wire_length_um=6.7877e+05 power_mw=153.78
            period_ns=1.111 setup_slack_ns=0.005182 hold_slack_ns=0.010381 timed_endpoints=24550 ...
   SIGNOFF FAIL scc_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Clock items from ``build/signoff/scc_top/report.json``::

   port_skew/func/SS/core_clk  pass  0.02349 ns (at most 0.05555), u_ingress/port_length[4]$_DFF_P_/CLK at 0.4909, mean 0.4674; 0 of 372 port registers over
   port_skew/func/TT/core_clk  pass  0.018589 ns, u_writeback/u_qdr/qdr_wr_data[65]$_DFF_P_/CLK at 0.3697, mean 0.3511
   port_skew/func/FF/core_clk  pass  0.018393 ns, u_writeback/u_qdr/qdr_wr_data[65]$_DFF_P_/CLK at 0.3051, mean 0.2867
   slew/func/TT                pass  51.279 ps (at most 60); 0 of 5581 pins over

``signoff run signoff/scc_top.toml --only slack,clocks --out build/signoff/scc_top_rows`` with the three rows removed, on the same build::

   PASS  slack        36 of 36 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 224 s
   SIGNOFF PARTIAL scc_top (not signed off): 2 passed; not run: lock, design, ...

Measurements
------------

.. list-table::
   :header-rows: 1

   * - measurement
     - partition
     - top
   * - RC correlation (5% mean, 10% largest)
     - 5.88%, 12.39% (fail)
     - 2.66%, 11.84%, 4 paths over (fail); largest at ``qdr_wr_data[51]``, 766.2 ps estimated, 685.1 ps extracted; launch pin 48.9 ps later in the estimate on average
   * - stage margin (20 ps)
     - global route +130.5 ps, extracted +138.4 ps (pass)
     - global route +26.4 ps, extracted +5.2 ps: 21.2 ps (fail)
   * - flat timing, both levels
     -
     - functional SS setup +5.2 ps, hold +40.8 ps; FF hold +10.4 ps; shift SS hold +40.8 ps, FF hold +10.4 ps (all pass)
   * - SLVT share (35%)
     - 18.3%
     - 12.6%

Stage margin. The worst endpoint is ``u_writeback/cmd_valid[0]`` at placement, at the clock tree and after extraction, but not at global route (``u_writeback/u_qdr/beat_data[26]``). The path itself was not read in this run.

Unchecked
---------

- The verdict SIGNOFF PASS at the top: the release run failed on two pending rows that found nothing, and the check of the two groups without them ran with ``--only`` on the same build, not as one ``make signoff``.
- The threshold ECO's scan-flop twin: no slew miss came up in this run, so it was not exercised.
- The cause of the stage-margin miss: ``u_writeback/cmd_valid[0]``'s path was not read at global route and after extraction.
- The layout picture was looked at for its outline only.
