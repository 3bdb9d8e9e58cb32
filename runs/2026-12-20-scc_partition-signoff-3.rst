Partition signed off at OPEN
============================

The partition was synthesized again for the scheduler's stale-bit sweep and the status fix, and taken to GDS with the flow of commit 2a769a0: leaves of at most 24 flops, a slew margin of 30%, one BUFx6f for each register-file clock pin and long clock wires buffered after the tree. Clock tree to GDS took 26 minutes on six threads. The routed partition still had two pins over the slew limit (0.332 ns at SS against 0.32 ns) on a 58 um wire from an AO22x1 in the bank read-data mux, which the estimate had put under the margin.

The ECO stage (``flow/common/eco.tcl``, ``make partition-eco``) reads the routed database with its extraction and repairs slew, capacitance and fanout against it:

::

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.

An incremental detailed route of the 21 changed nets stopped on an untouched scan pin without access point (DRT-1231), as a stock ORFS ECO can. The stage now destroys every signal and clock wire and routes again on the incremental global routes. That took 8 minutes, with 5,138 violations after the first pass and none after the last. The result is written as flow variant ``eco``, whose final report and GDS are the ones signed off.

The full sign-off run (``signoff run signoff/scc_partition.toml --record``, 8.4 minutes) passes 26 checks, and only the control mutants stay open:

::

   OPEN  mutants      1 of 2 items passed, 501 s
         fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   figures: bench_events_per_ns=1.7439 synth_cells=11316 die_area_um2=7925.9 core_area_um2=7636.7 cell_area_um2=1713.7
            wire_length_um=1.1334e+05 power_mw=18.039 period_ns=1.111 setup_slack_ns=0.17428 hold_slack_ns=0.01084
   SIGNOFF OPEN scc_partition (not signed off): 26 passed; open: mutants

The 12 control survivors of 20 and the reasons for each stand in ``signoff/pending``. Its figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode and corner
     - +174.3 ps
   * - hold slack, every mode and corner
     - +10.8 ps
   * - clock latency, skew and slew (sign-off)
     - 146 ps, 13.6 ps, 24.1 ps
   * - IR drop, VDD and VSS
     - 0.22%, 0.28% (1.55 and 1.93 mV)
   * - power at the workload
     - 18.0 mW (13.5 mW of it the register files)
   * - cells after synthesis, cell area
     - 11,316, 1,714 um2
   * - DRC, LVS, routing
     - pass (DRC on 36 of 88 windows; LVS traces metal and vias, as the kit has no LVS deck)

The project's own measurements on the same database (``make measure-... MEASURE_LEVEL=scc_partition``): utilization 54.5% placed and 56.2% final, SLVT 18.7% of instances, flop clock arrivals 151 to 166 ps at SS (register files 205 to 217 ps), event-to-write latency 8 cycles and 9 through the skid, and the stage margin at global route 3.5 ps under the extracted WNS. RC correlation fails (6.79% mean, 14.37% largest), as ``signoff/pending`` says.

The RC table was refitted to extraction while this run was in detailed routing, so the clock tree and global-route stages of this database used the previous table, and a rebuild from the committed flow will differ slightly.

.. image:: 2026-12-20-scc_partition-signoff-3.png
