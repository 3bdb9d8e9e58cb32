Both levels rebuilt on the repaired crossing and flush scheduler
================================================================

The first layout of the RTL that repairs the configuration crossing at a mgmt reset and the flush scheduler's stale summary bits (see the commit messages of ``29a2cec``, ``1bd9469``, ``3fb77a7`` for the crossing and ``d38d03a``, ``3f49612`` for the scheduler). It was run stage by stage on a clone under ``/work`` with ``build/`` linked to an empty folder, with the thread counts of ``mk/signoff_all.sh``, and not as ``make signoff``:

- partition synthesis to its ECO (``CPU_LIST=8-13 NUM_CORES=6``), started at 22:23 UTC on 2026-12-23 from a merge whose crossing was that of ``1bd9469``; the crossing is not part of the partition, whose modules are those of the final RTL;
- ``partition-abstract`` and the top from synthesis to the threshold ECO (``TOP_CPU_LIST=0-3,8-14 TOP_NUM_CORES=12``), from 23:04 UTC on the merge ``240b092``, whose RTL is that of the repairs as committed;
- the partition's sign-off and measurements beside the top flow, and the top's sign-off and measurements after it.

The machine ran the stages about twice as fast as that of release 1.5 (partition detailed routing 14 min, top detailed routing 37 min on twelve threads).

.. image:: 2026-12-23-crossing-scheduler-rebuild-partition.png
   :width: 100%

The routed partition after its ECO (``make image`` on the clone's ``eco/6_final.odb``).

Result: the partition passes every layout and timing check of its sign-off (setup +150.7 ps at SS, hold +20.8 ps at FF) and fails on mutants (22 of 30 and 13 of 20, below the bars of 26 and 14), which the added scheduler logic lowered, and on its recorded figures, which moved with the RTL (the run was not made with ``--record``). Its final utilization reads 57.3% against 54% within 3 points (fails). The top does not close: setup at SS −52.7 ps on a path across the spine, port skew 63.8 ps against 55.6 ps, clock slew at TT 63.6 ps against 60 on one pending-list pin, three scan-enable buffer inputs over their 320 ps slew limit, and a stage margin of 33.0 ps.

Partition
---------

.. list-table:: Partition, stage by stage (flow logs and ``make measure MEASURE_LEVEL=scc_partition``)
   :header-rows: 1

   * - stage
     - this run
     - release 1.5
   * - synthesis
     - 11,642 cells (42 s)
     - 11,316 cells
   * - placement
     - utilization 55.4%; estimated WNS +173.2 ps
     - 54.6%
   * - clock tree
     - 4 hold buffers; estimated WNS +145.1 ps
     - +132.1 ps
   * - global route
     - 28 hold buffers; +144.0 ps on the global-route estimate
     - +132.5 ps
   * - detailed route
     - 13 min 57 s; 5,482, 1,163, 890, 61, 0 violations
     - 5,011 to 0 in five passes
   * - ECO and sign-off
     - setup +150.7 ps at SS, hold +20.8 ps at FF, +51.6 ps at SS; power 18.12 mW; IR drop 0.27%; 0 DRC
     - setup +138.4 ps, hold +17.5 ps; 18.0 mW; 0.22%

The partition's sign-off (``signoff run signoff/scc_partition.toml``, 27 passed)::

   FAIL  mutants      0 of 2 items passed, 1389 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   FAIL  record       11 of 15 items passed, 0 s
           fail cell_area_um2: 1792.1, recorded as 1733.1 (within 34.7)
           fail synth_cells: 11642, recorded as 11316 (within 226)

The surviving mutants of the new logic lengthen the life of a stale summary bit (the sweep's round-robin pointer, the held-set exclusion, one prune bit) or drop the prune's hold-off for a set parked in the scan's last cycle. Three bench steps written after the run (a parked successor swept while a class-0 set keeps the sweep busy, the crossing order of a set that enters class 5, and five in-flight entries at a read latency of 127 cycles) catch mutants 3, 21, 25 and 95. With them the partition's check reads 25 of 30 (one short of its bar) and 14 of 20 (passes), and the top's 27 of 30 and 16 of 20, in ``make ci`` on a clean clone of the commit that added them. The design is not changed for the survivors.

The measurements: SLVT 18.1% (pass), stage margin pass (global route +144.0 ps, extracted +150.7 ps), event latency 8 and 9 cycles (pass), RC correlation 7.05% mean and 14.41% largest (fails, 155 paths over 10%; release 1.5: 5.48% and 11.58%), and utilization::

   utilization of 6_final.odb (scc_partition)
     utilization                              57.3%
   utilization: FAIL 57.3% against 54% within 3 points

The scheduler's prune and sweep added 326 cells after synthesis and 59 um2 of cell area after routing, which puts the final utilization 0.3 points over its tolerance. The partition's core is fixed by ``DIE_AREA`` and ``CORE_AREA`` in its configuration, and a larger core moves the top's floorplan, so it was not changed in this run.

Top
---

.. image:: 2026-12-23-crossing-scheduler-rebuild-top.png
   :width: 100%

The routed top after the threshold ECO.

.. list-table:: Top, stage by stage (flow logs), against the top rebuild with input-limited views (release 1.5's partition, previous RTL)
   :header-rows: 1

   * - stage
     - this run
     - earlier rebuild
   * - placement
     - ``repair_design``: 2,224 slew violations, 6,856 buffers in 2,174 nets; 1 min 49 s global, 2 min 0 s resize
     - 2,212 slew violations, 6,629 buffers
   * - clock tree
     - 11 min 27 s; setup repair from −867.6 ps (a pending-list leaf gate's enable) to −98.3 ps; 7,767 and 114 hold buffers
     - 2,512 and 126 hold buffers
   * - global route
     - 6 min 13 s; no overflow, 760,268 um; flow report WNS −19.51 ps, TNS −275.3 ps
     - no overflow, 744,241 um; +20.08 ps
   * - detailed route
     - 36 min 58 s on 12 threads, 22.1 GB peak; 22,029, 5,985, 4,402, 183, 4, 0 violations
     - 1 h 42 min 42 s
   * - final report
     - WNS −52.71 ps, TNS −1,274.9 ps (flow constraints)
     - +17.30 ps
   * - threshold ECO
     - 19 cells to SLVT, WNS unchanged at −52.7 ps; 1 slew driver to SLVT
     - 484 cells, −5.07 to +6.18 ps

The worst setup path, the same register pair at global route and after routing, starts at ``u_writeback/response_part[1]`` (clocked at 595.0 ps) and reaches ``u_writeback/u_pending/head_addend[28]`` at 1,628.8 ps. Its register output passes nine wire buffers of the write-back engine (``wire4276`` to ``wire4268``, 674.5 to 903.2 ps) before its first gate, and the pending list's head multiplexer adds five more buffers and two rebuffers. The distance between the register and its loads is the cause; the crossing's and the scheduler's changes touch none of these cells. No fix was tried in this run.

The hold buffers at the clock tree rose to the count of the rebuild before the input-limited views (7,694), and the hold repair began on the event and QDR port registers (−106.7 ps at ``u_ingress/port_length[7]``) and on scan-in pins of the pending list. Which share comes from the clock tree and which from the placement was not separated.

The top's sign-off (``signoff run signoff/scc_top.toml``)::

   FAIL  electrical   13 of 19 items passed, 208 s
           fail slew/func/SS: 3 pins over; worst scan_enable_buffer_5/A 0.3353 ns (at most 0.32), scan_enable_buffer_22/A 0.3343 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 214 s
           fail setup/func/SS: -0.052707 ns (at least 0), u_writeback/response_part[1]$_SDFF_PP1_/QN to u_writeback/u_pending/head_addend[28]$_DFF_P_/D; 44 of 12081 endpoints miss, by 0.8924 ns in all
   FAIL  clocks       13 of 16 items passed, 440 s
           fail port_skew/func/SS/core_clk: 0.063795 ns (at most 0.05555), u_ingress/port_index[13]$_DFF_P_/CLK at 0.5882, mean 0.5244; 21 of 372 port registers over
           fail slew/func/TT: 63.599 ps (at most 60), u_writeback/u_pending/g_entry[14].partial[114]$_DFF_P_/CLK; 1 of 5590 pins over

The other groups pass (lock, size, placement, structure, design, equiv, grid, parasitics, corners, macros, crossings, rtl, bench, power, coverage, exceptions, constrained, sdc, lvs, gatesim, ir, routing, mutants, drc, goals), with hold +8.3 ps at FF and +26.9 ps at SS against the partition views, power 155.02 mW, IR drop 1.70%, coverage 99.38% of lines and 99.69% of branches, mutants 27 of 30 and 16 of 20, and 0 DRC violations (the DRC group took 1,924 s). ``levels`` fails because the partition's report says FAIL, and ``record`` because the figures moved with the RTL and the run was not made with ``--record``: cell area 5,827.3 um2 against 5,690.4, wire 696,440 um against 678,770, setup −52.7 ps against +5.2 ps. The crossings group passes with the new synchronizers (``core_up``, ``core_seen``) named in the configuration.

The top's measurements: RC correlation passes (3.13% mean, 6.28% largest, no path over 10%), the stage margin fails (global route −19.8 ps, extracted −52.7 ps, 33.0 ps), SLVT 13.6% (pass), and flat timing fails on the same setup path::

   flat timing of scc_top and 8 partitions, scc_top_func at the slow corner, ps
     setup WNS    -52.7  TNS     -892.4  endpoints  41980  across partition pins    567
     hold  WNS     29.2  TNS        0.0  endpoints  41915  across partition pins    577
   flat timing of scc_top and 8 partitions, scc_top_func at the fast corner, ps
     setup WNS     67.6  TNS        0.0  endpoints  41980  across partition pins    548
     hold  WNS      9.0  TNS        0.0  endpoints  41915  across partition pins    577

A clock-tree trial, dropped
---------------------------

After the clock tree the partitions' clock pins read 472.8 to 560.3 ps at the slow corner on the placement estimate, with their registers 598.7 to 684.6 ps against the top's mean of 605.3 ps, so four partitions came out late and the block step, which can only delay a pin, left them. A trace of the clock paths on ``4_1_cts.odb`` showed that the pins of two facing partitions share a leaf, and that the far-leaf step of ``flow/common/post_cts.tcl`` had given each such pair a buffer at the pins' centre in the spine (``clkbuf_far_117441`` for ``u_part2`` and ``u_part6``, ``clkbuf_far_07430`` for ``u_part3`` and ``u_part7``), 32.5 ps each. A copy of the hook that left block pins out of that step was run through the clock-tree stage on the same placed database. The four pins came about 13 ps earlier, the hold buffers stayed at 7,779 and 114 and the setup after the tree at −98.3 ps, and the unbuffered wire gave the pins 75.6 to 81.7 ps of slew on the estimate, against 34.2 to 34.4 ps with the far-leaf buffers. The change was not taken.

Not checked
-----------

- No ``make signoff`` has run on this RTL, and no ``--record``; neither level is signed off on it.
- The partition's mutants, utilization and RC correlation, and the top's setup, port skew, clock slew, scan-enable slew and stage margin are open; the causes of the top's setup path and hold-buffer count were read as above and not fixed.
