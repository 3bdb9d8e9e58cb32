Integration
===========

The chip places four copies of ``scc_top``, one for each pair of packet pipelines. Each copy is a hard block of 492.364 um x 246.182 um that contains eight placed copies of the hardened ``scc_partition`` and the top's own logic. Signals route inside the block on M1 to M7, and M8 and M9 carry its power mesh. The block's supply pins are the M9 straps of that mesh, and its signal pins lie on the north, south and west edges. The east edge has no pins.

The block handed off is release 1.9, which is signed off at both levels (SIGNOFF PASS in one ``make signoff`` from a clean checkout, run record "Release 1.9"). The figures below come from that run. The timing, IR-drop and power figures are those of its sign-off of both levels, and the flat timing those of its ``make measure``. The die, the core and the channels between the partitions were read from its final database of the top by ``make top-check``, and the pin positions and clock latencies by ``make integration-figures``. The figures of the views come from its ``make views``. A figure from another release names that release.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 492.364 um x 246.182 um, origin at the south-west corner
   * - core
     - 2.16 um inside the die on the south and west edges, 2.372 um on the north edge and 2.206 um on the east edge
   * - partitions
     - two rows of four, 107.136 um x 73.98 um each, with 11.904 um channels between them and at the west end, and 11.838 um at the east end
   * - north row (``u_part0`` to ``u_part3``, pipeline 0)
     - y = 157.83 to 231.81 um, mirrored about the x axis so that its pins face south
   * - south row (``u_part4`` to ``u_part7``, pipeline 1)
     - y = 32.16 to 106.14 um, pins facing north
   * - spine
     - y = 106.14 to 157.83 um, with the configuration unit at its west end
   * - north strip (event port registers)
     - the 12 um below the north core edge
   * - south strip (QDR port registers and merge)
     - the 30 um above the south core edge
   * - routing layers
     - M1 to M7 for signals, M8 and M9 for power only

The abstract (``scc_top.lef``) obstructs the layers M1 to M9 over the whole die except the 2.206 um strip along the east edge, which holds no shapes. Chip wires therefore cannot cross the block. The pin map below is given for the block in R0.

Pin map
-------

Signal pins are 0.024 um x 0.084 um on M5 on the north and south edges and 0.084 um x 0.024 um on M4 on the west edge. The event, clock, reset, configuration and scan pins are kept together in their groups at a pitch of 0.096 um, so an event port takes 2.6 um of the north edge. The QDR pins are placed one by one from 10% to 90% of the south edge, 1.248 um to 1.296 um apart, in the order of the table. The positions are the pin centers along the edge, read with OpenROAD from the final database of the top by ``make integration-figures``, which also lists every pin in ``build/integration/pins.tsv``. Pins are placed after global placement, so the floorplan database holds the supply pins only. The written LEF has the same positions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - layer
     - position
   * - north, west to east
     - ``ev0_valid``, ``ev0_length[13:0]``, ``ev0_index[10:0]``, ``ev0_color[1:0]``, bit 0 of each bus at its east end
     - M5
     - x = 218.892 to 221.484 um
   * - north
     - ``mgmt_rst_n``, ``mgmt_clk``
     - M5
     - x = 226.572 and 226.668 um
   * - north
     - ``core_clk``, ``core_rst_n``
     - M5
     - x = 265.740 and 265.836 um
   * - north
     - ``ev1_valid``, ``ev1_length[13:0]``, ``ev1_index[10:0]``, ``ev1_color[1:0]``, in the same order
     - M5
     - x = 361.260 to 363.852 um
   * - south, west to east
     - ``qdr_rd_data[0]``, ``qdr_wr_data[0]``, ``qdr_rd_data[1]``, ``qdr_wr_data[1]`` and so on to bit 71
     - M5
     - x = 49.884 to 228.684 um
   * - south
     - ``qdr_rd_valid``, ``qdr_rd_addr[0:11]``, ``qdr_rd_data_valid``, ``qdr_wr_valid``, ``qdr_wr_addr[0:11]``
     - M5
     - x = 229.932 to 262.428 um
   * - south
     - read and write data bits 72 to 143, alternating as above
     - M5
     - x = 263.676 to 442.524 um
   * - west, north to south
     - ``cfg_in_data[0:31]``, ``cfg_in_last``, ``cfg_in_ready``, ``cfg_in_valid``
     - M4
     - y = 130.188 to 126.924 um
   * - west
     - ``cfg_out_data[0:31]``, ``cfg_out_last``, ``cfg_out_ready``, ``cfg_out_valid``
     - M4
     - y = 126.828 to 123.564 um
   * - west
     - ``scan_en``, ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]``
     - M4
     - y = 123.468 to 123.084 um
   * - supply
     - ``VDD`` straps
     - M9
     - x = 13.36 + 32k um (k = 0 to 14), 1.6 um wide, y = 2.151 to 243.819 um
   * - supply
     - ``VSS`` straps
     - M9
     - x = 10.16 + 32k um (k = 0 to 14), 1.6 um wide, y = 2.151 to 243.819 um

The read and write data pins of one bit stand side by side, so that each bit's merge slice in the south strip sits between its two pins. The events enter the north strip on both sides of the clock pins, and the configuration and scan pins face the west end of the spine.

Port timing budgets
-------------------

A budget counts from the mean clock arrival at the block's registers. The constraints name the register nearest that mean at every corner as the reference pin of each port delay (``-reference_pin``), so the outside delay is the time that the chip may spend between its own register, clocked at that same mean, and the block's pin. Every input is modelled as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF. All minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode (1.111 ns and 4.0 ns)
     - shift mode (both clocks 10 ns)
     - left inside, functional, after 35 ps uncertainty
   * - ``ev0_*``, ``ev1_*``
     - ``core_clk``
     - input 500 ps
     - input 500 ps
     - 576 ps to the ingress registers
   * - ``qdr_rd_data_valid``, ``qdr_rd_data``
     - ``core_clk``
     - input 720 ps
     - input 720 ps
     - 356 ps to the pin registers
   * - ``qdr_rd_valid``, ``qdr_rd_addr``, ``qdr_wr_*``
     - ``core_clk``
     - output 720 ps
     - output 720 ps
     - 356 ps from the pin registers
   * - ``cfg_in_*``, ``cfg_out_ready`` and ``cfg_in_ready``, ``cfg_out_*``
     - ``mgmt_clk``
     - input and output 1.6 ns
     - input and output 1.6 ns
     - 2.365 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - input and output 100 ps
     - input and output 4.0 ns
     - not used in the functional mode
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``mgmt_clk``
     - input and output 100 ps
     - input and output 4.0 ns
     - not used in the functional mode
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     - static in each mode
   * - ``core_rst_n``, ``mgmt_rst_n``
     - none
     - at most 1.111 ns to the reset synchronizer, no hold check
     - the same
     - see `Resets`_

The event and QDR inputs go straight to their pin registers, and each output comes straight from a register, so the chip can time these ports against the Liberty views alone. The QDR budget is the tight one, because the controller and its PHY sit at the die edge. The chip's part of each QDR path, from its register to the pin or from the pin to its register, must fit in 720 ps at the slow corner.

With minimum delays of 0, every input meets hold at the fast corner in both modes. Sign-off reads the least hold slack at FF as +16.2 ps on ``qdr_rd_data_valid``, +19.1 ps on the QDR read data (``qdr_rd_data[58]``) and +11.7 ps on the event inputs (``ev1_index[9]``). Flat timing across both levels reads the same event input at +5.8 ps in the functional mode and +4.1 ps in the shift mode. The QDR input registers are clocked at most 9.1 ps after the mean of the top's registers at the fast corner (see the table under `Clocks`_), and the budget counts from the mean.

Clocks
------

``core_clk`` (900 MHz) and ``mgmt_clk`` (250 MHz) are asynchronous to each other, and the block's only crossing between them is the configuration handshake. Each is distributed inside the block by its own tree of LVT buffers and inverters, and inside each partition by the partition's tree. The timing views carry the whole insertion delay from the block's clock pin in their arcs, because they were written with the source latency set to 0.

The chip's tree must therefore aim each block's clock pin at the chip's mean register latency less the block's mean register latency. The block does the same with its partitions: after the tree is built, each partition's clock pin is delayed until the pin latency plus the partition's mean comes within 10 ps of the top's mean at the slow corner, on the placement estimate of the clock-tree stage. The views folder holds the block's mean for each clock and corner (``scc_top_<corner>.latency``).

.. list-table:: Clock latency from the block's clock pin, midway between early and late
   :header-rows: 1

   * - clock and registers
     - slow
     - typical
     - fast
   * - ``core_clk``, mean of the top's registers (5,474)
     - 482.5 ps
     - 363.5 ps
     - 297.3 ps
   * - ``core_clk``, event port registers (56)
     - 469.0 to 494.8 ps, mean 486.9 ps
     - 353.7 to 373.3 ps, mean 367.7 ps
     - 288.7 to 305.9 ps, mean 301.3 ps
   * - ``core_clk``, QDR input registers (145)
     - 443.6 to 484.3 ps, mean 462.8 ps
     - 338.8 to 370.3 ps, mean 353.5 ps
     - 279.0 to 306.4 ps, mean 292.0 ps
   * - ``core_clk``, QDR output registers (170)
     - 443.2 to 484.3 ps, mean 465.7 ps
     - 338.6 to 370.3 ps, mean 355.7 ps
     - 278.8 to 306.4 ps, mean 293.8 ps
   * - ``core_clk``, partition clock pins (8)
     - 340.4 to 370.9 ps, mean 356.1 ps
     - 259.4 to 280.7 ps, mean 269.7 ps
     - 213.0 to 229.6 ps, mean 220.9 ps
   * - ``mgmt_clk``, mean of the top's registers (116)
     - 302.1 ps
     - 232.5 ps
     - 193.3 ps
   * - ``mgmt_clk``, registers behind the configuration inputs (73)
     - 282.4 to 351.7 ps
     - 215.5 to 278.1 ps
     - 177.1 to 236.4 ps
   * - ``mgmt_clk``, registers behind the configuration outputs (35)
     - 282.4 to 351.7 ps
     - 215.5 to 278.1 ps
     - 177.1 to 236.4 ps

The figures leave out the driving cell of the clock pin, as the views do, and the means are those of the views' latency files. With the ``BUFx2_ASAP7_75t_R`` of the constraints, sign-off puts the ``core_clk`` mean at the slow corner at 496.8 ps. The partitions' own mean register latency is 101.8 ps at the slow corner (78.1 ps typical, 65.4 ps fast), so at the slow corner their registers are clocked 9.8 to 40.3 ps ahead of the top's mean, 24.6 ps on average.

The port registers are clocked close to the mean. At the slow corner the event port registers lie between 13.5 ps ahead of the top's mean and 12.3 ps after it, and the QDR registers between 39.3 ps ahead and 1.8 ps after. The south and north strips are fed by columns of clock buffers of their own (Implementation flow chapter, section Clock tree). Sign-off, which counts the driving cell, reads the ``core_clk`` port skew as 39.3 ps at the slow corner (``u_writeback/u_qdr/qdr_wr_data[16]``), 24.9 ps at the typical and 18.5 ps at the fast corner, against 55.6 ps, with none of the 371 port registers over. The ``mgmt_clk`` port skew is 142.2 ps at the slow corner against 200 ps, on ``mgmt_rst_q_n``, the register behind the ``mgmt_rst_n`` synchronizer.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each reaches only the two-flop reset synchronizer of its domain, which asserts at once and releases on the second clock edge, so the chip needs no timing relation between a reset's release and the clocks. Every other register has a synchronous reset, so the clocks must run while a reset is asserted.

At power-up both resets are asserted together for at least four cycles of the slower clock (16 ns at 250 MHz). Afterwards either reset can be asserted alone. Edges are counted from the first edge of the domain's clock that samples its reset high as edge 1. A synchronizer can add one edge to either count in silicon.

.. list-table::
   :header-rows: 1

   * - domain
     - while the reset is asserted
     - after release
   * - ``core_clk``
     - Events are dropped. A QDR read request or a write beat 0 can still appear on the first two edges after ``core_rst_n`` falls, and a write burst whose beat 0 has gone out always sends its beat 1. Read data of requests made before the reset is discarded. The QDR contents are not touched.
     - The partitions clear their SRAMs in 128 cycles. Events sampled on edge 132 or earlier are dropped, and the event sampled on edge 133 is counted. No QDR request is made before initialization ends.
   * - ``mgmt_clk``
     - The packet being received and the response being sent are abandoned. ``cfg_in_ready`` and ``cfg_out_valid`` can still be high on the first two edges after ``mgmt_rst_n`` falls and are low from then on. Counting and flushing run on.
     - ``cfg_in_ready`` rises after edge 4, and a word offered from then on is taken on edge 5. A command caught between its take and the crossing keeps it low until the crossing takes the command.

A configuration command caught by a reset asserted alone is neither lost nor repeated. A core reset that begins less than about two ``mgmt_clk`` cycles after ``mgmt_rst_n`` rises counts as overlapping it, and overlapping resets can drop a command that has not finished. The Interface chapter, section Resets, gives the outcome for each state of the command. A QDR controller that is reset together with the block must still take the beat 1 of a burst that has already started.

QDR controller
--------------

The block's QDR port is a request interface to a controller on the chip, which it assumes to behave as follows. The testbench's controller model checks the block against the same rules.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - back-pressure
     - none, each request is taken in the cycle it is presented
   * - read data
     - two beats in consecutive cycles, beat 0 first, reads returned in request order
   * - read latency, request to beat 0
     - at least 4 and at most 112 ``core_clk`` cycles
   * - ordering
     - a read is ordered after every write to the same address whose beat 1 was presented in an earlier cycle
   * - write
     - two beats in consecutive cycles with ``qdr_wr_valid`` high in both, never split by the block

The block issues at most one read in any 4 cycles, and follows each read, in issue order, with one write burst to the same address. An address is ``{partition, set}`` (12 bits) and holds one 288-bit counter set. The beat layout and the read-modify-write of each flush are given in the Interface chapter, section QDR controller port. The longest read latency of 112 cycles is set by the flush interval of a set that stays the largest of its partition, and it leaves four cycles in hand (Specification chapter, section QDR controller).

Each block has a separate QDR port, and its 12-bit addresses cover its 4,096 counter sets. A controller shared by several blocks must meet the rules above on each port at once, because the port has no back-pressure.

Power grid and IR drop
----------------------

The top's cells get the same rails and M5 and M6 straps as the partition's cells. M7 straps cross both partition rows and connect to the partitions' M6 supply pins, and the M8 and M9 mesh above them forms the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.27 um (row height)
   * - M5
     - straps
     - 0.12 um
     - 2.7 um
   * - M6
     - straps, the partitions' supply pins
     - 0.288 um
     - 5.4 um
   * - M7
     - straps across both partition rows
     - 0.544 um
     - 10.24 um
   * - M8, M9
     - mesh, the block's supply pins on M9
     - 1.6 um
     - 32 um

The chip feeds each block at bumps on its M9 straps. Sign-off of the block takes the supplies as ideal sources at a bump on each M9 strap every 60 um, VDD bumps at y = 17.16, 77.16, 137.16 and 197.16 um and VSS bumps 30 um higher (``signoff/scc_top.bumps.toml``, written by ``make top-bumps`` from the floorplan). That is 60 bumps of each rail per block, one per 1,920 um2. A chip bump plan that gives a block fewer or other bumps must be checked again with its own positions.

The static IR-drop limit of the block is 2.5% per rail, measured from the bumps. Because a partition's grid hangs from the top's, the two drops add, and the limit is shared out as 0.5% within the partition and 2.0% within the top. Drop between the chip's supply and the bumps is outside this limit and must be budgeted by the chip.

.. list-table:: Worst static IR drop
   :header-rows: 1

   * - level
     - VDD
     - VSS
   * - partition (limit 0.5%)
     - 0.24% (1.69 mV)
     - 0.28% (1.94 mV)
   * - top (limit 2.0%)
     - 1.68% (11.8 mV)
     - 1.50% (10.5 mV)

The block draws 153.7 mW from the activity of the testbench's sustained workload. Sign-off counts each partition with the 18.03 mW of its own sign-off, so the eight partitions account for 144.3 mW, and the 72 register files in them for 108 mW at the specification's 1.5 mW each.

Views
-----

``make views`` writes the hand-off views of both levels from their final databases into ``build/views/<level>/``, which is not committed. The partition's final database is its ECO's (``build/scc_partition/results/asap7/scc_partition/eco``), and the top's is its threshold ECO's (``build/scc_top/results/asap7/scc_top/eco_vt``). ``VIEWS_OUT`` names another output folder and ``VIEWS_TOP_WORK`` another work folder of the top. ``VIEWS_CPU_LIST`` and ``VIEWS_NUM_CORES`` set the CPUs and threads. Both levels take about 11 minutes on four threads (647 s in release 1.9).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - the flow's final GDS, at the top with the partition's GDS merged in
   * - ``<level>.lef``
     - abstract with the signal and supply pins, written with ``write_abstract_lef -bloat_occupied_layers``
   * - ``<level>.v``
     - final netlist without fill and tap cells, at the top with the partitions as ``scc_partition`` instances
   * - ``<level>_<corner>.lib``
     - timing model for slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and typical (TT, 0.70 V, 25 C)
   * - ``<level>_<corner>.latency``
     - mean register clock latency of each clock in ps, the figure the integrating tree aims at
   * - ``<level>_<corner>.spef``
     - OpenRCX extraction of the final database
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the mode's constraints as sign-off reads them, resolved

Each corner is written in a separate OpenROAD session, because with several corners loaded each timing model gets the slow corner's clock-to-output. The session reads the level's constraints without ``set_driving_cell``, which ``write_timing_model`` would count into every arc, extracts the database, propagates the clocks with their source latency at 0, and writes the SPEF, the mean latencies and the timing model. The slow session also writes the LEF. The top's sessions read the partition through the partition views written in the same run, so both levels rest on one partition database.

The fast view is the one to time hold with, at FF. Sign-off also times hold at SS, and reads the slow view there, whose register-to-output arcs keep the late arrival, so hold at SS across a partition's outputs is optimistic in the check that reads the views and rests on flat timing across both levels (``make measure-flat``). The integrating level should time hold at FF with the fast view, setup at SS with the slow view and at TT with the typical view, and hold at SS or TT across the partition outputs only flat. The input hold constraints are valid in every view. ``write_timing_model`` builds each register-to-output arc from the late arrival at the output, that is the longest path from any register with the late derate, and a hold check needs the shortest path with the early derate. Liberty has one table per arc, so the fast session finds the late and the early arrival at every output for each clock edge and output edge before it writes the model, and lowers the arc's ``cell_rise`` and ``cell_fall`` tables by their difference. At the load of the level's constraints the fast arc then gives the early arrival; its change with load and its transition tables stay as written. The fast sessions lowered the partition's 352 clocked output tables by 19.2 to 29.3 ps and the top's 414 by 34.4 to 70.0 ps. The input hold constraints are left as written, since their values already take the late clock and the early data. The slow and typical views keep their output arcs as written. Every view carries the constraints' derates in its arcs, and the integrating level's own derate comes on top; that is pessimistic by one derate for setup in the slow view and for hold in the fast view.

The partition's views hold each data input to a transition of 80 ps (``max_transition``, ``PARTITION_INPUT_TRANSITION_PS``), and take its setup constraints at that transition. The views are written from constraints without a driving cell, so ``write_timing_model`` takes every input constraint at a transition of 0 and writes it as one value. The top drives inputs such as the broadcast command of all eight partitions from shared buffers, so the transition at a partition input can be far above 0, and nothing else would check it. Each session therefore writes the model a second time with every data input at 80 ps and puts that model's setup constraints into the view, with the limit on each data input, which the integrating level repairs to and signs off against. A slower edge only lengthens the partition's input paths, so the setup constraint at the limit holds for any transition within it, and the hold constraints stay at the fastest edge. The 102 setup constraints of the partition's 53 data inputs rose by 16.5 to 26.0 ps at the slow corner, 12.6 to 23.3 ps at the typical and 9.4 to 18.6 ps at the fast corner. The top's own views carry no such limit.

ASAP7 has a single set of extraction rules (``rcx_patterns.rules``), so the three SPEF files carry the same extraction under their corner's name and differ only in their header. They match the flow's own ``6_final.spef`` line for line.

The SDC files are written from a session that holds the extractions of all three corners, with the clock tree marked as built, so that each port delay names the register nearest the mean clock arrival at every corner. The clocks are written as propagated, and the reference pins are the block's internal clock pins. Read back on the final databases of release 1.2 with their SPEF, and at the top with the partition views, these SDC files gave the sign-off setup slack of both levels again within 0.5 ps, and the hold slack within about 1 ps in the functional mode. The views of release 1.9 have not been read back in this way.

The chip times each block with ``scc_top_<corner>.lib``, from the block's clock pins as described under `Clocks`_. For a flat run, ``scc_top.v`` and ``scc_partition.v`` are linked together, ``scc_top_<corner>.spef`` is read for the block and ``scc_partition_<corner>.spef`` once for each partition with ``-path u_part0`` to ``-path u_part7``. The partition's views are needed for the block's own sessions and for that flat run, and not for the chip's placement.

Release 1.9 leaves no item of sign-off open. Flat timing across both levels (``make measure-flat``) reads setup +40.8 ps at the slow corner and hold +5.8 ps at the fast corner in the functional mode, and hold +4.1 ps at the fast corner in the shift mode, both hold figures on the event input ``ev1_index[9]``. Sign-off of the top finds no routing violation, short or open, the GDS matches the database, LVS and the DRC deck pass, and clock slew is 29.3 ps at the typical corner against 60 ps.

Estimates
---------

The register file ``fakeregfile_128x64`` is an abstract model of the kit: a LEF, a typical-only timing view, and no layout. The following figures rest on it and are therefore estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - what it rests on
   * - setup and hold inside the partition, and the partition's clock latency
     - the typical-only timing view with a 10% derate at every corner, and the register files' 25 fF clock pins
   * - block power (153.7 mW) and the IR drop at both levels
     - 1.5 mW for each register file, in place of the power tables of the kit's view
   * - DRC and LVS results of the block's GDS
     - the register files' cells are empty in the GDS, so nothing inside them is checked
   * - the partition's routing and obstructions over the register files
     - the register file's LEF pins and obstructions

The top's port arcs pass through no register file, because the port registers belong to the top and each partition pin is registered inside the partition. The port budgets and the clock latencies at the ports therefore do not rest on the register file's timing view.
