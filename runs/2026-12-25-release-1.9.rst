Release 1.9
===========

Release 1.9 is the ``make signoff`` run on a clean clone of commit ``854d586``, with ``build/`` linked to an empty folder, started at 13:54:49 UTC with the thread counts pinned as in ``mk/signoff_all.sh``. Its flow, RTL and constraints are those of release 1.8. The one change is in ``mk/measure.mk``: the partition's measurements no longer include flat timing, which is measured with the top.

.. image:: 2026-12-25-release-1.9-top.png
   :width: 100%

The routed top after its threshold ECO (``make image`` on the clone's ``eco_vt/6_final.odb``).

.. image:: 2026-12-25-release-1.9-partition.png
   :width: 100%

The routed partition after its ECO (``eco/6_final.odb``).

Cause and fix
-------------

In release 1.8, ``make signoff`` exited with status 2 and ``summary.txt`` read 14 steps passed and 1 failed:

.. code-block:: text

   measure-partition FAILED 134 s
   signoff: 14 passed, 1 failed, 9021 s in all

The partition's measurements run beside the top's flow, and ``make measure`` ran flat timing at every level. Flat timing reads the top's routed netlist and its SPEF together with the partition's, so at the partition it found no top to read and failed. The top's measurements ran it again after the top was routed, and it passed there. Flat timing spans both levels, so ``make measure`` now runs it only at ``scc_top``, and the partition's measurements hold utilization, SLVT share, clock arrivals, RC correlation, stage margin and latency.

Result
------

``make signoff`` ended with every step passed, in 10,422 s:

.. code-block:: text

   measure-partition passed 160 s
   signoff-top passed 2832 s
   signoff: 15 passed, 0 failed, 10422 s in all

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - four-state and reset skew simulations with their damaged copies
     - passed
     - 14, 14, 10 and 11 s
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 2,254 s
   * - partition abstract
     - passed
     - 49 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (setup +164.10 ps, hold +11.77 ps, 18.034 mW)
     - 2,222 s
   * - partition measurements
     - passed: utilization, SLVT share, clock arrivals, RC correlation, stage margin, latency
     - 160 s
   * - scan shift and its damaged copy
     - passed
     - 4,159 s and 58 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 5,287 s
   * - top sign-off
     - SIGNOFF PASS, 29 checks (setup +37.75 ps, hold +8.28 ps, 153.67 mW)
     - 2,832 s
   * - top measurements
     - passed: utilization, SLVT share, clock arrivals, RC correlation, stage margin, flat timing, latency
     - 704 s
   * - damaged measurements, views
     - passed
     - 740 s, 647 s

The step times are longer than in release 1.8 (9,021 s in all), on the same kind of machine. ``runs/signoff.csv``, which ``signoff run --record`` writes, is byte for byte the file of release 1.8, and every figure below equals release 1.8's. The databases of release 1.8 were not kept, so the two runs' databases were not compared.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup at SS
     - +164.1 ps
     - +37.7 ps (``qdr_rd_data[134]`` to ``u_writeback/u_qdr/beat_data[134]``)
   * - sign-off hold at FF
     - +11.8 ps
     - +8.3 ps
   * - ``core_clk`` port skew at SS
     - 6.0 ps
     - 39.3 ps against 55.6 ps (``u_writeback/u_qdr/qdr_wr_data[16]``)
   * - static IR drop
     - 0.28%
     - 1.68%
   * - SLVT share of instances
     - 19.8%
     - 8.3%; the threshold ECO swapped no cell
   * - utilization, placed and final
     - 55.3% and 56.2%
     - 57.3% and 58.7%
   * - RC correlation: mean, largest, paths over 10%
     - 3.86%, 9.69% (``ecc_error_set[5]``), 0
     - 2.71%, 6.59% (``qdr_wr_data[71]``), 0
   * - RC correlation: launching pin, after it
     - +15.9 ps, +2.5 ps
     - +35.8 ps, −1.1 ps
   * - stage WNS at global route, extracted
     - +150.8 ps, +164.1 ps
     - +31.6 ps, +37.7 ps
   * - flat timing, functional mode
     -
     - setup +40.8 ps at SS, hold +32.5 ps at SS and +5.8 ps at FF
   * - flat timing, shift mode
     -
     - setup +752.6 ps at SS, hold +24.9 ps at SS and +4.1 ps at FF
   * - power
     - 18.03 mW
     - 153.67 mW with its eight partitions

The scan shift read 0 of 256 bits wrong on every chain of both levels (the partition's chain of 1,485 flops, the top's ``core_clk`` chain of 17,350 with 5,470 top flops and its ``mgmt_clk`` chain of 111). The latency simulation gave 8 cycles, and 9 with contention. The top's mutants check passes with the same seven survivors as release 1.8.

Not checked
-----------

The open weaknesses of release 1.8 stand unchanged: the thin hold at the top at FF, the partition's largest RC error 0.31 points inside its limit, the top's launch clock read 35.8 ps late by the estimate, and the top's seven surviving mutants.

Figures read afterwards for the Integration chapter
---------------------------------------------------

After the run, its databases were read without changing them, for the figures that the Integration chapter gives chip integration. The least hold slack of the port inputs at FF comes from the top's sign-off timing (``timing/func/FF/sta.tsv``, and the same in shift mode):

.. code-block:: text

   slack  min  hold  0  0.016182  u_writeback/u_qdr/beat_valid$_DFF_P_/D      qdr_rd_data_valid
   slack  min  hold  0  0.019050  u_writeback/u_qdr/beat_data[58]$_DFF_P_/D   qdr_rd_data[58]
   slack  min  hold  0  0.011702  u_ingress/port_index[20]$_DFF_P_/D          ev1_index[9]

``make integration-figures`` on the top's ``eco_vt/6_final.odb`` (66 s) gave the pin map and the clock latency by register group. The event and QDR port registers lie between 39.3 ps ahead of the mean of the top's registers and 12.3 ps after it at the slow corner:

.. code-block:: text

   core_clk  top registers         5474  371.2 to 536.2, mean 482.5  280.4 to 402.4, mean 363.5  230.0 to 327.8, mean 297.3
   core_clk  event port registers    56  469.0 to 494.8, mean 486.9  353.7 to 373.3, mean 367.7  288.7 to 305.9, mean 301.3
   core_clk  QDR input registers    145  443.6 to 484.3, mean 462.8  338.8 to 370.3, mean 353.5  279.0 to 306.4, mean 292.0
   core_clk  QDR output registers   170  443.2 to 484.3, mean 465.7  338.6 to 370.3, mean 355.7  278.8 to 306.4, mean 293.8
   core_clk  partition clock pins     8  340.4 to 370.9, mean 356.1  259.4 to 280.7, mean 269.7  213.0 to 229.6, mean 220.9

``make top-check`` on the same database read the die (492.36 um x 246.18 um), the six channels between partitions (11.904 um each) and 450 ports on their edges, and passed. The views' logs give the partition's mean register latency (101.8, 78.1 and 65.4 ps at the slow, typical and fast corner) and the fast view's lowered output tables (partition 19.2 to 29.3 ps, top 34.4 to 70.0 ps). The views' SPEF files equal the flow's ``6_final.spef`` of each level but for the header's date. The views' SDC files were not read back against sign-off.
