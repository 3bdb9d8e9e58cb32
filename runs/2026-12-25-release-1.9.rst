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

The hold slack on the QDR read-data inputs at FF (+19.1 ps in release 1.8) was not read in this run. The open weaknesses of release 1.8 stand unchanged: the thin hold at the top at FF, the partition's largest RC error 0.31 points inside its limit, the top's launch clock read 35.8 ps late by the estimate, and the top's seven surviving mutants.
