Top with the hold view and its own layer table
==============================================

A rebuild of the top from synthesis on a clone of commit ``a879c66``, with two changes against release 1.5 (commit ``77c2657``): the fast partition view carries the early arrival on its clocked outputs (``flow/common/hold_view.tcl``), and the top's placement and global-route estimates read a layer table fitted on the top (``flow/kit/rc_top.tcl``, ``make rc-fit-top`` on release 1.5's routed top). The partition was not rebuilt: release 1.5's partition results were copied into the clone's build folder, and every partition stage was skipped as up to date by content (``stamp: ... is up to date, skipped``), so the partition is release 1.5's. The run (``partition-abstract``, then ``top-synth`` to ``top-eco-vt`` with ``TOP_CPU_LIST=0-11 TOP_NUM_CORES=12``, then the top's sign-off, the views and the top's measurements side by side, as in ``mk/signoff_all.sh``) started at 00:08:42 UTC on the 15-CPU, 2.0 GHz machine of release 1.5. CI ran beside the top's synthesis and placement for 25 minutes.

.. image:: 2026-12-23-scc_top-hold-view-top.png
   :width: 100%

The routed top after the threshold ECO (``make image`` on the clone's ``eco_vt/6_final.odb``).

Result: the stage margin passes (1.0 ps against 20), and flat hold at FF passes once flat timing reads the wire on the nets across the partition pins, which it did not. The top's sign-off fails on ``core_clk`` port skew (63.3 ps against 55.6 ps, one register), the corrected flat timing misses setup at SS by 11.4 ps on a path into ``u_part7``, and the top's RC correlation gets worse (14.33% largest). Each is below with its cause.

Steps
-----

.. list-table:: ``build/signoff/summary.txt`` of the clone and the step logs
   :header-rows: 1

   * - step
     - result
     - time
   * - partition flow
     - every stage up to date (release 1.5's partition)
     - 1 s
   * - partition abstract (one session a corner)
     - passed; ``fast view: 352 clocked output tables lowered to the early arrival, by 22.3 ps least, 25.3 ps mean, 32.2 ps most``
     - 62 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 11,323 s
   * - top sign-off
     - SIGNOFF FAIL, 26 passed; failed: clocks (port skew) and levels (no partition sign-off run in this build); see `Sign-off`_
     - 4,037 s (the DRC group's end)
   * - top measurements
     - failed on RC correlation and on flat timing (see below); stage margin, SLVT share and latency pass
     - 951 s
   * - views
     - passed; the top's fast view ``414 clocked output tables lowered to the early arrival, by 29.8 ps least, 45.9 ps mean, 72.8 ps most``
     - 1,073 s

Top stages
----------

.. list-table:: Top, stage by stage (flow logs), against release 1.5
   :header-rows: 1

   * - stage
     - time
     - this run
     - release 1.5
   * - synthesis, floorplan
     - 1 min 31 s, 2 min 11 s
     -
     -
   * - placement
     - 2 min 20 s with the pins, 12 min 12 s global (CI beside it), 4 min 2 s resize, 1 min 53 s detailed
     - WNS +31.7 ps (flow report)
     - +36.9 ps
   * - clock tree
     - 19 min 29 s
     - 10 strip columns, one of them 14.2 to 59.7 ps late against the mean; 7,694 and 118 hold buffers
     - worst column 27.3 ps late; 5,306 and 130 hold buffers
   * - global route
     - 14 min 27 s
     - no overflow, 745,131 um; flow report WNS +20.48 ps; hold repair left ``u_writeback/u_qdr/beat_data[7]`` at +2.24 ps (``Unable to repair all hold checks within margin``)
     - 745,116 um; +20.18 ps
   * - detailed route
     - 1 h 43 min 48 s on 12 threads, 23.8 GB peak
     - 22,916, 6,607, 5,423, 316, 42, 10, 10, 0 violations
     - 23,354 down to 0 in eight passes, 1 h 45 min
   * - final report
     - 9 min 50 s
     - WNS −2.60 ps (flow constraints)
     - −14.77 ps
   * - threshold ECO
     -
     - 254 cells to SLVT in one round (−11.1 to +5.5 ps at the ECO's own reading), none undone; hold +3.55 ps; no pin over the slew limit; final report WNS +13.99 ps
     - 9 cells to SLVT

The 2,376 hold buffers more than in release 1.5 are the fast view's doing: every partition output now reaches the top 22 to 32 ps earlier at FF, so more paths from the partitions fall inside the 25 ps hold margin of repair.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.063275 ns (at most 0.05555), u_writeback/u_qdr/beat_data[7]$_DFF_P_/CLK at 0.5591, mean 0.4958; 1 of 372 port registers over
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4037 s
   FAIL  levels       0 of 1 items passed
           fail scc_partition: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... cell_area_um2=5742.5 wire_length_um=6.7949e+05 power_mw=9.693 period_ns=1.111 setup_slack_ns=0.009821 hold_slack_ns=0.00354 ...
   SIGNOFF FAIL scc_top (not signed off): 26 passed; failed: clocks, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The other groups (size, placement, structure, design, equiv, crossings, grid, parasitics, coverage, macros, bench, constrained, exceptions, sdc, power, rtl, gatesim, ir, goals) pass. Setup at SS is +9.82 ps and hold at FF +3.54 ps, timed against the partition views (release 1.5: +5.18 and +10.38 ps); the hold figure is lower because the fast view no longer hides the partitions' early outputs.

Three of the figures are not those of a release. ``levels`` fails because the partition's own sign-off run was not in this build (the partition was copied in, its sign-off report was not), and with no partition run the power counts the top's own cells only (9.693 mW) and the IR drop follows from it (0.39%). With release 1.5's partition sign-off report copied into the clone's ``build/signoff``, ``signoff run signoff/scc_top.toml --only levels,power,ir --out build/signoff/scc_top_levels`` gives ``PASS levels 1 of 1``, ``PASS power`` (each partition counted with the 18.05 mW of its own run) and ``PASS ir``: 154.08 mW and an IR drop of 1.68% (11.78 mV), against 153.78 mW and 1.68% in release 1.5. With that, port skew is the one sign-off miss of this run. ``lock`` was not applicable because the clone stood where no lock folder is beside it, so the limits were not compared with the lock in this run. ``--record`` wrote the clone's ``runs/signoff.csv``, which is not taken over.

The port-skew miss is one register, ``u_writeback/u_qdr/beat_data[7]`` (a QDR read-data port register at x = 75 um near the south edge), clocked at 559.1 ps against the mean of 495.8 ps. Its clock comes from the south strip's column at x = 193 um (``clkbuf_strip_south_4_4``) and runs 118 um back west through two wire buffers of the long-wire repair (``wire6782``, ``wire6821``) and a far-leaf buffer at the register (``clkbuf_far_156851``, 22.1 ps), 221 ps from ``clkbuf_1_1_0_core_clk_regs`` to the clock pin against about 140 ps for its neighbours ``beat_data[6]`` and ``beat_data[8]`` on ``clkbuf_leaf_89`` and ``clkbuf_leaf_90``. The strip feed accepted that column after two tries with its leaves 14.2 to 59.7 ps late at the clock-tree estimate, and the port-register step of ``post_cts.tcl`` delays early port registers only, so nothing pulled the late one in. The same register is the one whose hold repair stopped at +2.24 ps at global route. In release 1.5 the worst column was 27.3 ps late and the port skew 23.5 ps. The placement differs from release 1.5's, since both the hold buffers and the estimate changed, so which of the two changes moved the register onto that column was not separated. Not fixed in this run.

The fast view
-------------

``write_timing_model`` builds a clocked output arc from the late arrival at the output: the longest path from any register, with the late derate. Read in the fast view session on release 1.5's partition (``report_checks`` to ``init_done``, derates as in the constraints): late 148.78 ps, early 126.24 ps rising; 149.31 and 126.99 ps falling. The view's arc was 148.22 ps at 5.76 fF, the late figure. Without the derates in the session the late arrival is 141.69 ps and the early 132.88 ps, so about 13 ps of the difference is the derate and about 9 ps the late and early analyses (pin capacitance ranges and slews). ``hold_view.tcl`` reads both arrivals for every output, clock edge and output edge before the model is written and lowers the fast view's delay tables by their difference; ``init_done``'s rising arc at the smallest load goes from 142.69 to 120.15 ps. The slow view is unchanged (``diff`` against release 1.5's: no line). Read in the same kind of session, ``write_timing_model`` kept the derates in the arcs only when timing had been updated before it ran: a session that called it first wrote 135.77 ps for the same arc. The view scripts therefore report the worst slacks before they write the model.

Flat timing: a third defect, and the corrected figures
------------------------------------------------------

The first flat timing on this run (``flat_timing.tcl`` as committed after release 1.5) read functional hold at FF −1.2 ps on the same path as in release 1.5, ``u_part7/u_init/init_done`` to ``u_writeback/part_ready[7]``, while the top timed against the new views read +35.2 ps on it. The two differ at the partition pin: in the flat session ``report_net`` gives the net ``init_done[7]`` (``u_part7/output607`` to ``u_writeback/_3259_`` and ``u_exec/_1793_``) ``Wire capacitance: 0.00``, and ``u_part7/output607`` takes 11.5 ps with 0.9 fF; timed against the view the pin's net carries 17.1 fF. A net across a partition pin is annotated in two pieces, the top's SPEF on the top's net and the partition's (read with ``read_spef -path``) on the partition's, and delay calculation used neither: every such net was timed with its pin loads only. The script had counted these 2,137 drivers as annotated in pieces and let them pass. Every flat figure so far, including release 1.5's corrected ones, rests on that.

``flow/measure/flat_spef.py`` now writes one flat SPEF: each of the 1,824 nets across a partition pin becomes one D_NET under the top's name, the partition's piece joined at the pin, and every other partition net is written once for each instance under its hierarchical name (a divider inside a flattened partition name escaped, or OpenSTA finds none of them). On the flat SPEF ``init_done[7]`` reads ``Wire capacitance: 16.25-16.25``, the session reports ``168 unannotated and 0 partially unannotated drivers listed; 168 drive no load``, and ``flat_timing.tcl`` now fails on any driver with loads and no or partial parasitics. Corrected flat timing of this run:

.. list-table:: Flat timing of the top with its eight routed partitions, on the flat SPEF
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - result
   * - functional, SS
     - −11.4 ps (``u_writeback/issue_addr[0][5]`` to ``u_part7/cmd_set_in[5]``)
     - +28.3 ps
     - fail
   * - functional, FF
     - +183.6 ps
     - +3.5 ps
     - pass
   * - shift, SS
     - +735.8 ps
     - +28.3 ps
     - pass
   * - shift, FF
     - +916.3 ps
     - +3.5 ps
     - pass

The setup miss at SS, with slews, from a session on the flat SPEF::

   Fanout  Cap    Slew   Delay   Time
      8   114.3   95.5   76.8   898.4 ^ u_writeback/_3338_/Y (BUFx8_ASAP7_75t_L)
      1     1.0   49.1  495.5  1393.9 ^ u_part7/hold4490/Y (BUFx2_ASAP7_75t_R)
      1     0.7   12.7   38.2  1432.1 ^ u_part7/hold3232/Y
      1     0.7   11.5   25.8  1457.9 ^ u_part7/hold4491/Y
      1     0.8   10.0   20.0  1478.0 ^ u_part7/input529/Y
      1     0.9   12.8   25.6  1503.5 ^ u_part7/hold3233/Y
                                 1503.7   data arrival at u_part7/cmd_set_in[5]/D
                                 1492.3   required;  slack -11.4

``_3338_`` drives ``cmd_set_in[5]`` of all eight partitions, 114.3 fF, and the stage from its output through the top's wire to the first cell inside ``u_part7``, a partition hold buffer, takes 495.5 ps. The partition view gives that input a scalar setup constraint, written without the input's slew, and no ``max_transition``, so neither the top's repair nor its sign-off sees what the slow edge at the pin does to the partition's first cell. Timed against the views, the top meets setup on this path. Not fixed in this run.

Flat hold at FF passes (+3.5 ps), against −6.9 ps in release 1.5; release 1.5's figure was read without the wire on the crossing nets too, so the two are not a like-for-like before and after. On this run's database ``init_done`` to ``part_ready[7]`` reads +45.5 ps on the flat SPEF (a session that read the functional constraints with ``read_sdc``), and −1.2 ps on the two pieces.

``make measure-flat-damaged MEASURE_LEVEL=scc_top`` on this build passes all four cases: the 700 ps clock fails on negative slack, the partitions linked to ``scc_partition_slow.lib`` fail as linked to a Liberty cell, and both the partition SPEF without its clock nets and the extraction written in two pieces (``flat_spef.py --pieces``) fail with ``drivers with loads have no or partial parasitics``.

Stage margin
------------

.. list-table:: ``make measure-stage-margin MEASURE_LEVEL=scc_top`` (functional, SS), with ``rc_top.tcl``
   :header-rows: 1

   * - stage
     - parasitics
     - WNS
     - over final
   * - placement
     - placement estimate
     - +31.7 ps
     - 21.9 ps
   * - clock tree
     - placement estimate
     - −5.4 ps
     - −15.2 ps
   * - global route
     - global-route estimate
     - +10.8 ps
     - 1.0 ps (judged, passes)
   * - final
     - extracted ``6_final.spef``
     - +9.8 ps
     -

Release 1.5 read +26.4 ps at global route and +5.2 ps extracted (21.2 ps). With the top's own table the estimate at global route is 15.6 ps lower and the extracted WNS 4.6 ps higher, so the stage margin passes; this is its first run in the flow.

RC correlation
--------------

::

   rc correlation on the 500 worst setup paths (extracted slack 9.8 to 184.7 ps)
     mean error, absolute                         4.34%     5.0%
     largest error                               14.33%    10.0%
     paths beyond the largest limit                  20
     mean difference at the launching pin       57.9 ps
     mean difference after the launching pin     0.8 ps
     largest at qdr_wr_data[34]: estimated 822.8 ps, extracted 719.7 ps
   rc correlation: FAIL

Release 1.5 read 2.66% and 11.84% (4 paths over) with the partition's table. After the launching pin the estimate now agrees within 0.8 ps on average; the error is in the launch clock, which the global-route estimate puts 57.9 ps late, and a larger table for every wire makes the clock later still. The measured attempt on release 1.5's database had forecast 3.76% and 14.13%.

Unchecked
---------

- Which of the two changes moved ``beat_data[7]`` onto the late strip column.
- The partitions' own timing with the new fast view: the partition was not rebuilt, and its view changes only what the top reads.
- The hand-off views (``make views``) were written but not read back against sign-off.
- The layout picture was looked at for its outline only.
