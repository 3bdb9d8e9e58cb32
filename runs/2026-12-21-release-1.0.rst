Release 1.0
===========

Release 1.0 is the ``make signoff`` run on a clean clone of commit ``1c79949``, with ``build/`` linked to an empty folder. The script rebuilt both levels from synthesis to GDS, ran ``signoff run --record`` at each level, and ran the views, the simulations and the measurements. The partition was built on six threads (CPUs 0 to 5) and the top on twelve (CPUs 0 to 11). The run started at 22:20 UTC and ended at 03:11 UTC the next day, after 17,477 s (4 h 51 min), with 10 steps passed and 3 failed.

.. image:: 2026-12-21-release-1.0-top.png
   :width: 100%

The routed top after the threshold ECO. The QDR pins now run along the middle 80% of the south edge.

The partition ends in SIGNOFF PASS. The top ends in SIGNOFF FAIL. At the top, setup, slew, IR drop, the scan links and the proofs against the RTL pass. It misses on hold at the fast corner, on the port skew and clock slew of ``core_clk``, and on routing shorts in one spot of the spine.

The clone sits outside the project's folder tree, so the sign-off command found no lock to compare and reported the lock check as not applicable at both levels. ``signoff run --only lock`` on both levels in the main checkout, whose ``signoff/`` folder is the same as at ``1c79949``, passed.

Steps
-----

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 2,562 s
   * - four-state simulation and its damaged copy
     - passed
     - 20 s and 86 s
   * - partition abstract
     - passed
     - 44 s
   * - partition sign-off
     - SIGNOFF PASS, 27 checks
     - 1,889 s
   * - partition measurements
     - failed on the RC correlation, and stopped there
     - 44 s
   * - scan shift and its damaged copy
     - passed
     - 3,958 s and 43 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 12,070 s
   * - top sign-off
     - SIGNOFF FAIL
     - 2,801 s
   * - top measurements
     - failed on the RC correlation, and stopped there
     - 155 s
   * - damaged measurements
     - passed
     - 338 s
   * - views
     - passed
     - 718 s

``make measure`` stops at the first measurement that fails, and the RC correlation, a listed miss, comes before the stage margin, flat timing and latency. Those three were run afterwards with ``make -k`` on the same databases in the same clone. ``make signoff`` now passes ``-k`` (commit ``69acea6``).

Top stages
----------

.. list-table:: Top, stage by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 34 s
     - 19,065 cells of its own
   * - placement
     - 2 min 21 s global, 2 min 37 s resize and repair, 1 min 19 s detailed
     - WNS +35.5 ps (functional mode, SS, placement estimate)
   * - clock tree
     - 6 min 13 s
     - WNS +3.7 ps, 2,534 and 151 hold buffers in two passes
   * - global route
     - 9 min 0 s
     - WNS +23.8 ps, no overflow, 736,261 um
   * - detailed route
     - 2 h 34 min 33 s on 12 threads
     - 138 violations after nine passes (26,090, 7,901, 6,171, 751, 361, 255, 171, 147, 138)
   * - final report
     - 8 min 44 s
     - WNS −6.1 ps, hold +13.0 ps (flow constraints)
   * - threshold ECO and its report
     - a few minutes, and 8 min 33 s
     - 70 cells to SLVT, setup +5.5 ps, hold −3.3 ps (flow constraints), no slew violation

The stage figures are those of ``make measure-stage-margin MEASURE_LEVEL=scc_top`` (functional constraints, slow corner), except the two rows that say otherwise::

   stage  database     parasitics                      WNS       TNS over final  judged
   place  3_place.odb  placement estimate             35.5       0.0       29.8  no
   cts    4_cts.odb    placement estimate              3.7       0.0       -2.0  no
   grt    5_1_grt.odb  global-route estimate          23.8       0.0       18.1  pass
   final  6_final.odb  extracted 6_final.spef          5.7       0.0        0.0
   stage margin: pass

The final database of the measurement is the threshold ECO's. Before the ECO the routed top read −6.1 ps in the flow's own report, 29.9 ps under the global-route figure. The previous top run had lost 102.0 ps between these two stages. With the QDR pins spread over the middle 80% of the south edge, the write-back engine's wires to the south strip now use three channels, and setup and slew no longer fail on them. The top's repair kept 35% of the slew limit spare, and extraction found no slew violation at the slow corner.

Top sign-off
------------

::

   FAIL  electrical   19 of 20 items passed, 202 s
   OPEN  slack        34 of 36 items passed, 205 s
   FAIL  clocks       11 of 16 items passed, 575 s
   OPEN  lvs          6 of 7 items passed, 721 s
   PASS  ir           2 of 2 items passed, 1405 s
   OPEN  routing      4 of 26 items passed, 1620 s
   PASS  mutants      2 of 2 items passed, 2487 s
   FAIL  drc          3 of 8 items passed, 2796 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_events_per_ns=1.7439 synth_cells=19065 die_area_um2=1.2121e+05 core_area_um2=1.1792e+05 cell_area_um2=5526.2
            wire_length_um=6.7492e+05 power_mw=152.68 period_ns=1.111 setup_slack_ns=0.005728 hold_slack_ns=-0.007157 ...
   SIGNOFF FAIL scc_top (not signed off): 22 passed; failed: drc, clocks, electrical; open: routing, lvs, slack;
            not applicable: lock, frozen, antenna, rebuilt, faults, record

Hold. The threshold ECO swapped 70 cells to SLVT and took setup from −6.1 to +5.5 ps, but also took hold from +13.0 to −3.3 ps in the flow's timing, because a faster cell also shortens the hold paths through it. Sign-off reads −7.2 ps at FF on 4 endpoints, from ``qdr_rd_data[123]`` to ``u_writeback/u_qdr/beat_data[123]``. Flat timing of the top with its eight routed partitions agrees: functional mode at SS passes (setup +5.7 ps, hold +30.2 ps), and hold misses at FF in both modes (−7.2 ps functional, −10.2 ps shift).

Clocks. ``core_clk`` port skew is 71.0 ps at SS against 55.6 ps, with the event-port registers of ``u_ingress`` late (526.5 ps against a mean of 455.5 ps, 25 of 372 port registers over). The clock-tree hook delays port registers that are early, and it has nothing for late ones. Three ``entry_clk`` pins of the pending list see 74.0 ps of clock slew at TT against 60 ps.

Routing. Detailed routing left 138 violations, and sign-off counts 24 shorts at LVS. All of them lie in one patch of the spine, x = 253 to 257 um and y = 118 to 132 um, just east of the channel between ``u_part5`` and ``u_part6``, where the pending list's gated entry clocks, the write-back engine's nets and the traffic from that channel meet. The previous run left 3 violations. The first routing pass found 26,090 violations here against 23,981 in the previous run.

DRC. The deck found 20 markers in 5 rules (M4 bends and spacing, V4 and V5 spacing) in the same patch, on the 250 of 1,250 windows that it ran on. No pending row covered them.

Electrical fails only on the pending row for slew, which sign-off asks to remove, because slew now passes at every corner. The top's figures went to ``runs/signoff.csv``: setup +5.7 ps, hold −7.2 ps, 152.7 mW, 19,065 cells after synthesis, 5,526 um2 of cells and 674,918 um of wire. The bench, coverage, mutants, gate-level simulation, IR drop (VDD 1.68%, VSS 1.49%) and the levels check pass.

After the release
-----------------

The threshold ECO now undoes any swap that takes the worst hold slack under 10 ps (commit ``2d51be6``). On this run's routed top it kept 53 swaps and undid 17: setup +5.49 ps and hold +10.29 ps in the flow's timing. A sign-off run of that database (without ``--record``, in a separate folder) passed the slack check in every mode and corner, with hold at FF +6.9 ps. Its only failing slack item was the pending row for slack, which it asked to remove. Clocks, LVS and routing fail there as in the release, because the swap does not touch the clock tree or the wires. That database is not the release.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - measurement
     - partition
     - top
   * - RC correlation (5% mean, 10% largest)
     - 5.48%, 11.58%, 38 paths over (fail)
     - 3.72%, 12.95%, 44 paths over (fail; the previous top run passed with 2.87% and 9.46%)
   * - stage margin (20 ps)
     - global route +132.5 ps, extracted +135.8 ps (pass)
     - global route +23.8 ps, extracted +5.7 ps after the threshold ECO (pass)
   * - flat timing
     - 
     - setup +5.7 ps at SS; hold −7.2 ps (functional) and −10.2 ps (shift) at FF (fail)
   * - SLVT share (35%)
     - 18.4%
     - 14.1%
   * - latency (9 cycles)
     - 8, and 9 through the skid (pass)
     - the same RTL measurement (pass)

At the top the estimate now puts the launch clock 47.7 ps later than extraction on average, and the largest error is on a QDR output (``qdr_wr_data[112]``, 768.7 ps estimated, 680.6 ps extracted). The clock tree of this run is deeper than the previous one, with a mean register latency at SS of 490.4 ps against 416.8 ps.

The partition's placed and clock-tree databases are the same files as in the signed-off run, and its figures repeat exactly (see "Partition repeated on eight and two threads").

Scan shift
----------

``make scan-shift`` passed on the placed databases of this run, with chain 0 of the top now leading with the partitions: partition chain 1,416 flops, top ``core_clk`` chain 16,797 (5,469 top flops and 8 x 1,416), ``mgmt_clk`` chain 104, 0 of 256 bits wrong on each. The top's simulation took 3,909 s on one core.

Unchecked
---------

- The two repeats of the partition and the post-release ECO database were not signed off with ``--record``, and their figures are not in ``runs/signoff.csv``.
- The integration figures (``make integration-figures``) were read from this run with the main checkout's script, which came after ``1c79949``.
