Release 1.3 (cut off)
=====================

Release 1.3 was the ``make signoff`` run on a clean clone of commit ``ab1b9c0``, with ``build/`` linked to an empty folder, started at 03:53:56 UTC. During the top's global placement the clone was moved forward, at 05:13:18 to commit ``a80f825`` (the strip feeds of the top's clock tree) and at 05:14:01 to commit ``22d87c1`` (strip feeds from ``core_clk``'s own tree only). The top's clock-tree stage began at 05:19:40 and read both; the stages before it (synthesis, floorplan, placement) read none of the settings that the two commits add. The run is therefore the flow of ``22d87c1``, with the strip feeds' step of 35 um and the nearest-channel rule.

The machine that ran it was replaced while the top's sign-off was still running. Its build folder, logs, databases and layout picture went with it, so this record has no picture and no report excerpts: the figures below are those read off the logs and the measurement scripts' output during the run and written down at the time. No line of ``runs/signoff.csv`` comes from this run, since the top's sign-off never ended.

What the run showed: the strip feeds took the late port registers of the top in from +135.8 ps (release 1.2) to +48.3 ps of the mean at SS in the project's own measurement, and hold at FF from −19.9 ps to passing. Two new misses came with them: slew on four pins of one scan hop, and a stage margin of 22.8 ps against 20.

Steps
-----

.. list-table:: ``build/signoff/summary.txt`` as far as it was read
   :header-rows: 1

   * - step
     - result
     - time
   * - four-state simulation and its damaged copy
     - passed
     - 42 s and 39 s
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 4,147 s
   * - partition abstract
     - passed
     - 63 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (setup +138.35 ps, hold +17.45 ps, 18.049 mW, the same figures as release 1.2)
     - 2,327 s
   * - partition measurements
     - failed on the RC correlation (5.88% mean, 12.39% largest, a listed miss); stage margin passes (global route +130.5 ps, extracted +138.4 ps)
     - 201 s
   * - scan shift and its damaged copy
     - passed
     - 3,877 s and 59 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 9,406 s
   * - top measurements
     - failed on the RC correlation and the stage margin
     - 737 s
   * - top sign-off, views, damaged measurements
     - started at 07:40:52 and 07:53 UTC; not ended when the machine was replaced
     -

Top stages
----------

.. list-table:: Top, stage by stage (flow logs)
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 55 s
     -
   * - placement
     - 5 min 25 s global, 3 min 23 s resize and repair, 1 min 21 s detailed
     -
   * - clock tree
     - 14 min 55 s
     - 10 strip columns, 8 feed cells of an earlier try removed, 17 far leaves buffered, 89 tree cells swapped to LVT, 6,153 and 137 hold buffers in two passes; WNS −30.35 ps and hold −7.9 ps at the stage's estimate
   * - global route
     - 11 min 9 s
     - no overflow, 745,866 um; setup +20.0 ps and hold +24.2 ps after repair
   * - detailed route
     - 1 h 23 min 38 s on 12 threads, 23.3 GB peak
     - 23,273, 6,547, 5,345, 298, 14, 7, 7, 1 violations; the one left is a short between ``u_spine/net3434`` and an M6 edge keep-out itself at (251.744, 163.968)–(251.755, 164.0); the keep-outs were removed after the route (16 M6 obstructions)
   * - final report
     - 10 min 11 s
     - WNS −23.1 ps (flow constraints)
   * - threshold ECO and its report
     - 15 min 37 s for the report
     - 32 cells to SLVT for setup, setup +3.18 ps, hold +13.35 ps; 4 pins over the slew limit of 320 ps, no driver swapped

The M6 short against the keep-out did not reach sign-off's routing, LVS or DRC result before the machine was replaced; whether it stands in the routed wires once the keep-out shape is gone was not checked.

Strip feeds
-----------

The top's clock-tree hook now gives each leaf buffer whose registers all lie outside the spine band a column of LVT clock buffers down a channel and along the strip, fed through lead buffers from the tree-builder's level net whose arrival puts its registers nearest the mean (``flow/scc_top/strip_feed.tcl``, see the Implementation flow chapter). The ten columns of this run, at the clock-tree stage's estimate, against the mean at SS:

.. list-table:: Strip columns at the clock-tree stage (clock-tree log)
   :header-rows: 1

   * - strip, channel x
     - leaves and registers
     - port registers against the mean
   * - north, 246 um
     - 5 leaves, 69 registers
     - +23.8 to +32.9 ps
   * - north, 246 um
     - 1 leaf, 2 registers
     - +31.4 ps
   * - south, 127 um
     - 5 leaves, 79 registers
     - −6.5 to +3.9 ps
   * - south, 127 um
     - 3 leaves, 43 registers
     - +28.4 to +40.5 ps
   * - south, 246 um
     - 5 leaves, 66 registers
     - +4.5 to +22.8 ps
   * - south, 365 um
     - 4 leaves, 59 registers (group at x = 285 to 333 um)
     - +65.9 to +73.9 ps
   * - south, 365 um
     - 5 leaves, 77 registers
     - +37.1 to +50.3 ps
   * - south, 365 um
     - 1 leaf, 3 registers
     -
   * - south, 246 um
     - 6 leaves, 111 registers
     - +8.6 to +12.6 ps
   * - south, 246 um
     - 2 leaves, 8 registers
     -

On the final database with its ``6_final.spef``, the project's own arrival script (signoff-style arrivals at SS) put the port registers of ``core_clk`` at −17.7 to +48.3 ps of the mean of 469.2 ps, none over 55.6 ps (release 1.2: +135.8 ps in sign-off). The same leaves read −8.0 to +67.6 ps at the clock-tree stage's estimate and −7.9 to +61.5 ps at the global-route estimate, so the estimate errs late by up to 20 ps on these columns. Sign-off's own port-skew figure for this run was not read.

.. list-table:: Port registers of each column against the mean at SS, by the project's own arrival script (clock-tree estimate, global-route estimate, final extraction)
   :header-rows: 1

   * - column
     - clock tree
     - global route
     - extracted
   * - ``north_0``
     - +28 to +37 ps
     - +24 to +31 ps
     - +17 to +23 ps
   * - ``north_1``
     - +55 ps
     - +61 ps
     - +48 ps
   * - ``south_2``
     - −8 to +3 ps
     - −8 to −3 ps
     - −8 to −3 ps
   * - ``south_3``
     - +23 to +35 ps
     - +17 to +23 ps
     - +17 to +25 ps
   * - ``south_4``
     - +19 to +37 ps
     - +34 to +41 ps
     - +21 to +28 ps
   * - ``south_5``
     - +61 to +68 ps
     - +53 to +56 ps
     - +37 to +41 ps
   * - ``south_6``
     - +28 to +41 ps
     - +26 to +31 ps
     - +12 to +17 ps

The script numbered the columns in its own order, and which of the hook's ten columns each name stands for was not written down, except ``south_5``, the group at x = 285 to 333 um (+61 to +68 ps there, +65.9 to +73.9 ps in the hook's own figure); the three columns of one to three registers are not in the table.

The group at x = 285 to 333 um was fed down the channel at 365 um, the nearest to it, although the tree's root lies west of it; its column was the latest. Commit ``cf76052`` chooses the channel on the shortest way from the root to the group and sets a buffer every 50 um in place of 35; on this run's placement, run from its clock-tree stage after the release run, it gave port registers of −9.6 to +31.6 ps at the global-route estimate and setup +20.2 ps after repair, with no overflow. That variant was not routed or extracted.

Misses
------

Slew. Four pins over the limit of 320 ps at SS in both modes, all on one net, ``u_writeback/u_pending/_03078_``: ``g_entry[11].partial[17]``'s QN (an ``SDFHx1`` in LVT at x = 273.6, y = 127.7 um) drives the scan input of ``g_entry[11].partial[55]`` 40 um away (372.3 ps) and two gates near x = 251 um (``_16254_/B1``, 363 ps). The threshold ECO's slew step found the pins but swapped no driver, since every ``SDFH`` cell is on the flow's dont-use list and its SLVT twin was therefore refused. Commit ``1ab9379`` lets a scan flop that drives a net over the limit take its SLVT twin; the kit's SS tables give about 14% less output transition for it, which is near the margin here, so the fix is not sure to clear this net.

Stage margin. The top's setup went from +26.0 ps at global route to +3.2 ps extracted after the threshold ECO, a drop of 22.8 ps against 20 (release 1.2: 19.8 ps); the worst final endpoint was ``u_writeback/cmd_valid[0]``.

RC correlation. Top 3.52% mean, 13.82% largest, 6 paths over 10% (the largest ``qdr_wr_data[34]``, 816.9 ps estimated against 717.7 ps extracted); partition 5.88% and 12.39%, as in release 1.2.

Top sign-off as far as it was read
----------------------------------

Lock, size, design, structure, placement, crossings, equivalence, bench, parasitics, corners, grid, coverage and power passed. Electrical failed on the four slew pins above (slew/func/SS and slew/shift/SS). Slack failed only because the pending row ``scc_top:slack`` found nothing to cover: hold now passes, and the row is removed from ``signoff/pending`` since this run. Clocks, routing, LVS and DRC had not ended.

Measurements
------------

.. list-table:: Top measurements (``make measure`` output read during the run)
   :header-rows: 1

   * - measurement
     - top
   * - flat timing, functional and shift
     - SS: setup +3.2 ps, hold +36.6 ps (functional); FF: hold +14.2 ps (functional), +13.7 ps (shift); all pass
   * - stage margin (20 ps)
     - global route +26.0 ps, extracted +3.2 ps: 22.8 ps (fail)
   * - RC correlation (5% mean, 10% largest)
     - 3.52%, 13.82%, 6 paths over (fail)
   * - SLVT share (35%)
     - 12.7%
   * - clock latency of ``core_clk`` at the registers, SS
     - 445 to 642 ps, mean 506 ps

Unchecked
---------

- The whole top sign-off: clocks, routing, LVS and DRC had no result when the machine was replaced, and nothing of the run's build folder was kept. The figures in this record were written down from the logs during the run; none can be read again.
- The clone was moved from ``ab1b9c0`` to ``a80f825`` and then ``22d87c1`` during the top's global placement. The earlier stages' stamps hold the old ``config.mk``; those stages read none of the new settings, but the run is not a single clone of one commit from start to end.
- ``a80f825``, the first strip-feed commit, re-fed two ``mgmt_clk`` reset-synchronizer registers of the north strip (``u_mgmt_reset``) from a ``core_clk`` column; ``22d87c1`` limits the feeds to ``core_clk``'s own tree and was in the clone before the clock-tree stage began. No stage of this run read ``a80f825`` alone.
- ``cf76052`` was judged on this run's placement through global route only.
