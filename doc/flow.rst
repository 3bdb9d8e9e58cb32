Implementation flow
===================

Both levels, ``scc_partition`` and ``scc_top``, are built with OpenROAD-flow-scripts (ORFS) on the ASAP7 platform in ``$FLOW_HOME``. Each level's ``config.mk`` includes ``flow/common/common.mk``, which holds the settings that the two levels share, and then sets its outline, floorplan scripts and the few settings that differ. The kit setup in ``flow/kit`` is built by script from the installed kit and is read by both levels without per-run edits. The kit setup scripts, the cell lists, the layer RC table, the stage margins and the stage settings below make up flow version one.

Version one is the flow of commit ``1c79949``, from which the run "Release 1.0" was made with ``make signoff`` on a clean clone. Later commits change the threshold ECO's hold check and ``make signoff``'s measurement step (see `Limits of version one`_).

The installed tools are OpenROAD 26Q2 and Yosys 0.69. Nothing from the kit is copied into the repository. The cell lists and the RC table are written from it, and the register file's Liberty copy is written into ``build/kit`` at build time.

Build order
-----------

The top links to the hardened partition, which is therefore built, routed and abstracted first. ``make signoff`` runs the whole sequence from an empty build folder. Each ORFS stage saves its database under ``build/<level>/results/asap7/<level>/base``.

.. list-table::
   :header-rows: 1

   * - target
     - stages
     - result
   * - ``make kit``
     - cell lists (when ``cells.tcl`` changes), register file Liberty for sign-off
     - ``flow/kit/*.txt``, ``build/kit/fakeregfile_128x64.lib``
   * - ``make partition``
     - synthesis, scan swap, floorplan, power grid, placement with scan stitch
     - ``3_place.odb``
   * - ``make partition-cts``
     - clock tree and its repair
     - ``4_cts.odb``
   * - ``make partition-route``
     - global route with repair, detailed route, fill, final report, GDS
     - ``6_final.odb``, ``6_final.spef``
   * - ``make partition-eco``
     - repair against the extraction, routing again (flow variant ``eco``)
     - ``eco/6_final.odb``, the signed-off partition
   * - ``make partition-abstract``
     - LEF, one Liberty view and one mean clock latency per corner
     - ``build/scc_partition_views``
   * - ``make top-synth top-floorplan top-place top-cts top-route``
     - the same stages for the top, with the partition as a macro
     - ``build/scc_top/.../base/6_final.odb``
   * - ``make rc-fit``
     - refit of the layer RC table from a routed partition (by hand, not part of ``kit``)
     - ``flow/kit/rc.tcl``
   * - ``make rc-fit-top``
     - refit of the top's layer RC table from the routed top (by hand, not part of ``kit``)
     - ``flow/kit/rc_top.tcl``

The partition runs on CPUs 0 to 5 with six threads (``CPU_LIST``, ``NUM_CORES``), and the top and the partition views on CPUs 6 to 9 with four (``TOP_CPU_LIST``, ``TOP_NUM_CORES``). The measurements run single-threaded on CPUs 13 and 14. ``make signoff`` (``mk/signoff_all.sh``) pins the partition at six threads on CPUs 0 to 5 and the top at twelve on CPUs 0 to 11, since a run repeats exactly only at the same thread count. Beside the flow it runs the simulations that read the RTL, the partition's sign-off and measurements, and, once the top is placed, the scan shift. The top's sign-off, the views and the top's measurements then run side by side.

The constraints that the flow reads are ``constraints/<level>.sdc``, in which ``scan_en`` is left free so that the shift paths get hold repair. Sign-off and the stage measurements read the mode files ``<level>_func.sdc`` and ``<level>_shift.sdc``. The constraints source the sign-off command's SDC helpers (``/opt/signoff/sdc.tcl``), and the clock-tree hook and the partition views use their ``mean_clock_arrival``.

Kit setup
---------

The kit setup removes cells and tightens margins relative to the installed kit. The one exception is the layer RC table, which is fitted to this block's extraction and moves the kit's values in both directions.

.. list-table::
   :header-rows: 1

   * - script
     - writes
     - change against the installed kit
   * - ``flow/kit/cells.tcl``
     - ``dont_use.txt``, ``clock_cells.txt``
     - 15 cells more out of use than the platform's patterns, clock tree on four LVT buffers
   * - ``flow/kit/rc_fit.tcl``
     - ``rc.tcl``, ``rc_top.tcl``
     - replaces the platform's ``setRC.tcl`` for the placement and global-route estimates, one table a level
   * - ``flow/kit/margins.tcl``
     - (sourced by the hooks)
     - setup and hold margins for repair, where ORFS uses 0
   * - ``flow/kit/register_file_lib.py``
     - ``build/kit/fakeregfile_128x64.lib``
     - register file view without internal power and leakage, read by sign-off only

Cell lists
~~~~~~~~~~

``cells.tcl`` reads the SS Liberty of the LVT, RVT and SLVT libraries (606 cells, the multi-bit ``FAKE`` libraries left out) and writes both lists. The committed lists agree with the installed kit (258 and 28 cells). ``mk/flow.mk`` passes the whole don't-use list to each ORFS stage as ``DONT_USE_CELLS``, in place of the platform's patterns (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``).

.. list-table::
   :header-rows: 1

   * - don't-use group
     - cells (three Vt each)
     - reason
   * - fractional drives (``xp33``, ``xp5``, ``x1p5``, ``x2p67`` and the like)
     - 198
     - Kept off clock nets and port registers. The platform's patterns miss ``CKINVDCx5p33``, ``CKINVDCx6p67`` and ``CKINVDCx9p33``, which the list adds.
   * - scan flops (``SDFH``, ``SDFL``)
     - 24
     - as in the platform, because ``scan_swap.tcl`` places them after the floorplan
   * - clock gates (``ICG``)
     - 30
     - as in the platform, because the RTL instantiates its clock gate behind a wrapper
   * - ``DFFHQx4``, ``DFFLQx4``
     - 6
     - These flops have a Q output and no scan twin, so synthesis is held to ``DFFHQN`` and ``DFFLQN``, which swap to ``SDFH`` and ``SDFL``.

The clock cell list holds the LVT buffers and inverters of whole drive: 12 ``BUF``, 9 ``INV`` and 7 ``CKINVDC`` cells. The tree builder takes four of them (``CTS_BUF_LIST``, which is ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f``). The hooks add ``BUFx6f`` at the register-file clock pins and ``BUFx4`` at the partitions' clock pins. ``ASAP7_USE_VT`` lists LVT first, which makes it the platform's primary threshold for its default tie and tap cells. The tree builder's wire repair, its dummy loads and ``repair_clock_nets`` take the fastest flavour of a cell, so the clock-tree hook swaps every cell of a clock tree outside the list to the LVT cell of the same function and drive, and stops the stage when one is left. The partition's floorplan check (``make partition-check``) fails when a cell on a clock net is missing from the list or a port register has a fractional drive. It reads ``3_place.odb`` unless ``CHECK_ODB`` names a later database, and the top's check does not test the cell lists.

Layer RC table
~~~~~~~~~~~~~~

The placement and global-route estimates of the partition read ``flow/kit/rc.tcl`` (``LAYER_PARASITICS_FILE``), fitted on the routed partition, and those of the top read ``flow/kit/rc_top.tcl``, fitted on the routed top (``make rc-fit-top``, from release 1.7's database); each level's report and measurement scripts read the level's table. ``rc_fit.tcl`` reads a routed database, extracts it with OpenRCX as the final report does (``rcx_patterns.rules``, one resistor per shape), and sums resistance, ground and coupling capacitance and length by layer over the routed signal and clock segments. A layer with at least 100 um of routed wire gets the length-weighted mean, and any other layer keeps its line. The vias keep their values, because extraction takes its via resistance from the same table, and the script warns when an extracted via differs by more than 1%. ``set_wire_rc`` has no vias, so each net type's via resistance is charged to its wire. M8 and M9 carry the extraction rules' sheet resistance, without which the drop analysis stops (PSM-0021).

A table holds for the layout that it was fitted on. The top's wire differs from the partition's: in release 1.7 it extracts 6% and 10% above the partition's table on M4 and M6, where the spine's long wires run, and 26% below it on M5. The top's table is refitted when a change of the top's layout moves a layer's use. On release 1.7's top (505,956 um of wire, placed after the scan chains were stitched on a timing-driven placement), M5 and M6 extract 23% and 15% under the table fitted on release 1.5's top (678,699 um), which the flow read until release 1.8 (run record "Release 1.8").

``rc.tcl``'s header names ``scc_partition 6_final.odb`` with 112,766 um of routed signal and clock wire on M2 to M6. A refit on release 1.7's routed partition (``RC_FIT_OUTPUT`` to a scratch file) moves no layer's resistance or capacitance by more than 1%, so the table stands. M1 and M7 keep the kit's values; M7 carries less than 100 um of wire at either level.

.. list-table::
   :header-rows: 1

   * - layer
     - kit R (kohm/um)
     - version one R
     - kit C (fF/um)
     - version one C
   * - M2
     - 4.62311E-02
     - 3.08452E-02 (−33.3%)
     - 1.84542E-01
     - 1.80404E-01 (−2.2%)
   * - M3
     - 3.63251E-02
     - 3.20799E-02 (−11.7%)
     - 1.53955E-01
     - 1.68396E-01 (+9.4%)
   * - M4
     - 2.03083E-02
     - 1.83356E-02 (−9.7%)
     - 1.89434E-01
     - 1.90071E-01 (+0.3%)
   * - M5
     - 1.93005E-02
     - 1.91386E-02 (−0.8%)
     - 1.71593E-01
     - 1.74866E-01 (+1.9%)
   * - M6
     - 1.18619E-02
     - 1.19097E-02 (+0.4%)
     - 1.76146E-01
     - 1.87948E-01 (+6.7%)
   * - M7
     - 1.25311E-02
     - kit value
     - 1.47030E-01
     - kit value
   * - M8, M9
     - none
     - 8.4E-03, 8.9E-03
     - none
     - none
   * - signal wire, vias included
     - 3.23151E-02
     - 4.64166E-02 (+43.6%)
     - 1.73323E-01
     - 1.79142E-01 (+3.4%)
   * - clock wire, vias included
     - 5.13971E-02
     - 6.53033E-02 (+27.1%)
     - 1.44549E-01
     - 1.56160E-01 (+8.0%)


``make measure-rc`` compares the data arrival at the endpoints of the 500 worst setup paths by extracted slack, estimated on the global-routed database with the level's table against the extracted SPEF of the final database. The limits are 5% mean error and 10% on any path.

Most of the error lies in the launch clock. Clock nets run beside emptier tracks than signal nets and extract below the layer's mean, which the estimate gives every wire; OpenROAD's global-route estimate takes one value a layer for every net, so the clock nets cannot get values of their own. The flow therefore keeps the clock's runs on sparsely used tracks short and puts its wire on filled layers. At the partition the clock pin stands on the north edge above the mean position of the clock's sinks (``flow/scc_partition/pins.tcl``), where the tree builder puts its root, so the port net drops to the root buffer; from the east corner, where the pin placer had put it, the port net and a wire buffer crossed 50 um of the partition, and on release 1.7's partition the estimate read the root buffer's input 22.2 ps late. The partition's clock nets are routed from M3 (``GLOBAL_ROUTE_CLOCK_LAYERS``), where the platform starts them at M4: their vertical wire had run on M5, which the signals fill to 16% at global route, and extracted at 0.111 fF/um against the table's 0.175.

.. list-table:: RC correlation on the 500 worst setup paths, slow corner, release 1.8 (``make measure``)
   :header-rows: 1

   * - level
     - mean error
     - largest
     - paths over 10%
     - estimate minus extracted at the launching pin, after it
     - result
   * - partition
     - 3.86%
     - 9.69% (``ecc_error_set[5]``)
     - 0
     - +15.9 ps, +2.5 ps
     - pass
   * - top
     - 2.71%
     - 6.59% (``qdr_wr_data[71]``)
     - 0
     - +35.8 ps, −1.1 ps
     - pass

The launch clock is still read late at the top, whose tree runs from the north edge to the middle of the spine and along the strips on sparsely used tracks, and the largest partition error is 0.31 points inside the limit.

The fitted table lowers the resistance of M2 to M5 and the capacitance of M2 below the kit's values, so it does not only tighten what the kit gives. A table that keeps the larger of the fitted and the kit value on every layer was compared on the signed-off partition and on the top of the run "Top rebuilt from synthesis with the final partition views", with the same databases and the same ``make measure-rc`` (the table passed as ``MEASURE_RC``). Both levels then miss the limits, and the version one table stays as fitted. Release one keeps this as an open item of the flow.

.. list-table:: Estimate against extraction with the fitted table and with the kit as a floor
   :header-rows: 1

   * - database
     - fitted table, mean and largest
     - kit floor, mean and largest
   * - partition, "Partition signed off"
     - 5.48%, 11.58% (fail)
     - 6.32%, 12.56%, 82 paths over 10% (fail)
   * - top, "Top rebuilt from synthesis with the final partition views"
     - 2.87%, 9.46% (pass)
     - 3.21%, 10.41%, 1 path over 10% (fail)

Register file Liberty
~~~~~~~~~~~~~~~~~~~~~

The kit's view of the register file carries power tables of about 5 mW at the workload, nearly all on its two clock pins, while the specification takes 1.5 mW a macro. ``register_file_lib.py`` copies the view with its ``internal_power`` groups removed and ``cell_leakage_power`` set to 0, and stops if it finds no power group or the braces no longer balance. Timing is copied unchanged. Sign-off reads the copy (``signoff/*.toml``) and adds 1.5 mW to each instance, which brought the partition from 62.8 to 18.0 mW. The implementation stages read the kit's view.

Stage margins
~~~~~~~~~~~~~

Repair at each stage aims past zero slack by the margins in ``flow/kit/margins.tcl``. Where these margins come from is set out under `Stage-margin table`_.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - read by
   * - setup, placement
     - 40 ps
     - ``place_repair.tcl`` (``repair_timing -setup_margin``, with ``-repair_tns 100``)
   * - setup, clock tree
     - 25 ps
     - ``post_cts.tcl`` (``SETUP_SLACK_MARGIN`` for its repair)
   * - setup, global route
     - 20 ps
     - ``pre_global_route.tcl`` (``SETUP_SLACK_MARGIN`` for ORFS's repair after global routing)
   * - hold
     - 25 ps
     - all hold repairs (clock tree, global route, and the ECO when ``ECO_HOLD`` is set)

Stages
------

The settings below are those of ``common.mk`` unless a level's column differs. The floorplan, the power grid, the clock structure and the scan chains are described in the specification (sections Floorplan, Clocking, Power grid and IR drop, and Scan), and only the settings and hooks that carry them are listed here.

Synthesis
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - partition
     - top
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang``
     - ``slang``
   * - ``VERILOG_FILES``
     - ``rtl/*.sv``
     - ``rtl/*.sv`` without ``scc_partition.sv``
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - 1, 0
   * - ``SYNTH_ARGS``, ``ADDER_MAP_FILE``
     - ``-noabc``, empty
     - ``-noabc``, empty
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 1111
     - 1111
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - LVT RVT SLVT
   * - ``CORNER``, ``CORNERS``
     - WC, slow fast
     - WC, slow fast
   * - libraries beyond the kit's cells
     - register file (kit view)
     - partition view per corner, register file

Synthesis maps at the slow corner. The later stages repair setup at the slow corner and hold at both. The top leaves the partition's RTL out, because its generate loops leak parameters onto the black box in the front end, and links the eight copies to the partition's LEF and timing views from ``PARTITION_VIEWS``. The register file's Liberty stays in the top's list so that the front end can check the partition's units, whose sources remain in the file list.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - partition
     - top
   * - ``DIE_AREA``
     - 0 0 107.136 73.98
     - derived from the partition's LEF, see below
   * - ``CORE_AREA``
     - 0 2.16 107.136 73.44
     - die less 2.16 um on every side
   * - ``MACRO_PLACEMENT_TCL``
     - ``flow/scc_partition/floorplan.tcl``
     - ``flow/scc_top/partitions.tcl``
   * - ``MACRO_PLACE_HALO``, ``MACRO_ROWS_HALO_X/Y``
     - 1 um
     - 2 um
   * - ``POST_MACRO_PLACE_TCL``
     - none
     - ``regions.tcl`` (``CONFIGURATION_WIDTH_UM`` 60)
   * - ``POST_FLOORPLAN_TCL``
     - ``scan_swap.tcl``
     - ``scan_swap.tcl``
   * - ``PDN_TCL``
     - ``flow/common/pdn.tcl``
     - ``flow/scc_top/pdn.tcl``
   * - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - M2, M6
     - M2, M7
   * - ``IO_PLACER_H``, ``IO_PLACER_V``
     - M4, M5
     - M4, M5
   * - ``PRE_IO_PLACEMENT_TCL``
     - ``flow/scc_partition/pins.tcl``
     - ``flow/scc_top/pins.tcl``

The top's outline follows from the partition's LEF width :math:`W_p`, the channel width :math:`c` = 11.9 um and the core margin :math:`m` = 2.16 um:

.. math::

   W = 4\,W_p + 5\,c + 2\,m, \qquad H = W / 2

With :math:`W_p` = 107.136 um this gives 492.364 um by 246.182 um. The top's grid keeps a halo of 2 um left and right of each partition and 1 um above and below. The rows stop 2 um short of a partition, and with a 2 um halo above and below pdngen dropped the via stack on the last rail of the spine's top row, which then fed its cells from the channels alone (8.45% VDD drop in the first top run). The QDR pins are placed one by one on M5 tracks at an even pitch from 10% to 90% of the south edge, because as one group they packed into 30 um under the middle channel. The channel is 11.9 um so that it stays under 12 um once ``place_macro`` snaps the partitions to the track grid. The north strip is 12 um (``NORTH_STRIP_UM``) and the south strip 30 um (``SOUTH_STRIP_UM``), and the spine takes the rest. ``scan_swap.tcl`` rebuilds each flop that has a scan twin on the twin's master by odb, because ``scan_replace`` crashes on ASAP7, and leaves out the first stage of each synchronizer.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - partition
     - top
   * - ``PLACE_DENSITY``
     - 0.62
     - 0.35
   * - ``GPL_TIMING_DRIVEN``, ``GPL_ROUTABILITY_DRIVEN``
     - 1, 1
     - 1, 1
   * - ``SCAN_CHAINS``
     - ``core_clk scan_in scan_out``
     - ``core_clk scan_in[0] scan_out[0] mgmt_clk scan_in[1] scan_out[1]``
   * - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
     - ``scan_stitch.tcl``
     - none
   * - ``POST_GLOBAL_PLACE_TCL``
     - none
     - ``post_global_place.tcl``, which then sources ``scan_stitch.tcl``
   * - ``POST_RESIZE_TCL``
     - ``place_repair.tcl``
     - ``place_repair.tcl``
   * - ``SLEW_MARGIN`` (resize and global route)
     - 30%
     - 35%
   * - ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``, ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``
     - 0, 0
     - 2, 1

The partition's chain is stitched by location on the placement without pins. The top's chains are stitched by location after the final global placement, so their nets take no part in it. Stitched on the placement without pins, the top's chain linked spine registers to flops that the final placement then put up to 228 um away, and the placement pulled registers along those scan nets (``u_writeback/response_part[1]`` 220 um from its loads, the top's worst setup path). At the top, the registers of the pending list's 32 entry gates form no group in the chain (see the specification, section Scan). ``buffer_ports`` runs at the start of global placement, so the stitch at the top starts behind the port buffers of ``scan_in`` and ``scan_en`` and ends on the port buffer of ``scan_out``. ORFS's resize step repairs slew, capacitance and fanout, and ``place_repair.tcl`` then repairs setup to the placement margin before detailed placement. The shared slew margin of 15% covers the few nets that extraction read 4% slower than the estimate. The partition repairs 30% under the slew limit, because five of its nets still read up to 7% over it once extracted with 15%. The top repairs 35% under it, because extraction of its second run read its worst slews up to 374 ps against 320 ps, at least 37% above the 85% that repair at global route had left. These nets are partition outputs and pending-list nets that cross the spine. At the top the write-back engine packed to 55 to 73% in 10 um bins at a density of 0.45, and detailed routing left 13,481 violations after its first pass, so the top is placed at 0.35. The top's cells also keep two sites of room each side in global placement and one in detailed placement. With them the second top run's first routing pass still left 23,981 violations, against 20,201 in the first run, which had 9% fewer cells. Global placement of the top is timing-driven. In trials of the top on a partition 2.16 um wider than the present one, wirelength-driven placement left −112 ps at global route on the pending list's head addend with the chains stitched after it, and −161 ps with the chains stitched before it and again after it, on a path from the candidate register through the pending list's compare to the issue registers that crossed the spine three times. Timing-driven placement left +20 ps, with 573 mm of global-route wire against 762 mm and 729 mm. The legalizer treats a region as a fence and the buffers added by repair join no group, so ``post_global_place.tcl`` removes the regions once global placement has used them.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - partition
     - top
   * - ``CTS_BUF_LIST``
     - ``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` (LVT)
     - the same
   * - ``CTS_BUF_DISTANCE``
     - 60 um
     - 60 um
   * - ``CTS_CLUSTER_SIZE``
     - 24
     - ORFS default
   * - ``CTS_DETACHED_MASTERS``
     - ``fakeregfile_*``
     - ``fakeregfile_*``
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 1
     - 1
   * - ``BLOCK_MASTER``, ``BLOCK_CLOCK_BUFFER``
     - none
     - ``scc_partition``, ``BUFx4_ASAP7_75t_L``
   * - ``BLOCK_LATENCY_FILE``
     - none
     - ``scc_partition_slow.latency`` of the views
   * - ``POST_CTS_TCL``
     - ``flow/common/post_cts.tcl``
     - ``flow/scc_top/post_cts.tcl``, which merges the gated trees and then runs the common hook
   * - ``CLOCK_STRIP_BUFFER``, ``CLOCK_STRIP_END_BUFFER``
     - none
     - ``BUFx12f_ASAP7_75t_L``, ``BUFx16f_ASAP7_75t_L``
   * - ``CLOCK_STRIP_STEP_UM``, ``CLOCK_STRIP_REACH_UM``, ``CLOCK_STRIP_TARGET_PS``
     - none
     - 50 um, 200 um, 10 ps
   * - ``CLOCK_STRIP_GROUP_LEAVES``, ``CLOCK_STRIP_GROUP_UM``
     - none
     - 6, 60 um
   * - ``CLOCK_GATE_MERGE_SINKS``, ``CLOCK_GATE_LEAF_FANOUT``, ``CLOCK_GATE_LEAF_REACH_UM``
     - none
     - 64, 24, 25 um
   * - ``CLOCK_GATE_LEAF_MASTER``, ``CLOCK_GATE_LEAF_BUFFER``, ``CLOCK_GATE_SCAN_BUFFER``
     - none
     - ``ICGx4_ASAP7_75t_R``, ``BUFx12f_ASAP7_75t_L``, ``BUFx4f_ASAP7_75t_R``

``pre_cts.tcl`` takes the register files' clock pins off the clock before the tree is built, because the tree builder would give the macros a tree of their own and clock them far ahead of the flops. At the top, ``flow/scc_top/post_cts.tcl`` first merges the gated trees of every clock gate that reaches more than ``CLOCK_GATE_MERGE_SINKS`` registers, which are the pending list's 32 entry gates. The first gate's tree is clocked from that gate's clock input and runs ungated. Each leaf net of every gate's tree gets a gate of its own (``CLOCK_GATE_LEAF_MASTER``) and a leaf buffer behind it (``CLOCK_GATE_LEAF_BUFFER``) at the centre of the leaf's registers. A leaf with a register further than ``CLOCK_GATE_LEAF_REACH_UM`` from that centre is first halved across its longer side, as often as needed, and each part gets its own gate and buffer, because the entries' leaves spread up to 81 um and a register 34 um from its buffer read 63.6 ps of clock slew at TT against 60. The gate takes the old gate's enable and scan enable and is clocked from the nearest leaf of the shared tree. The old gates and the other 31 trees are removed, and so is each clock buffer that this leaves without a load. A shared leaf loses its dummy loads, and one with more than ``CLOCK_GATE_LEAF_FANOUT`` gates is split among copies of its buffer on the same input. The gates on one shared leaf (or copy) take their scan enable through one ``CLOCK_GATE_SCAN_BUFFER``, which reads the net of the ``scan_en`` buffer tree whose driver stands nearest, and a scan-enable buffer left without loads is removed. Fed from one of its own gates' old nets, eight buffers shared one net up to 80 um from its driver, and three of them read up to 344 ps of slew after routing against 320 ps, although the global-route estimate had read 213 ps. The shared tree's input then moves to the net on the path that fed the first gate whose latency brings the gated registers closest to the others' mean at the slow corner (see the specification, section Clocking).

At the top, ``flow/scc_top/strip_feed.tcl`` then feeds the south and north strips through columns of clock buffers of their own (``CLOCK_STRIP_BUFFER``). The tree builder roots ``core_clk`` in the spine and reaches the strips over the partitions, and its wire repair and ``repair_clock_nets`` string wire buffers along those wires after the tree has been balanced. In release 1.2 the QDR registers at the east end of the south strip sat behind six such buffers in series and a north-strip leaf behind a 78 um wire across ``u_part2``, and port registers came up to 135.8 ps after the mean latency at SS against the port-skew limit of 55.6 ps. The hook takes every leaf of ``core_clk``'s own tree (``CLOCK_STRIP_CLOCK``, traced from its port through buffers and inverters, ahead of any clock gate) whose registers all lie outside the spine band (partition clock pins excepted), sorts those in a strip by x into groups of at most ``CLOCK_STRIP_GROUP_LEAVES`` leaves within ``CLOCK_STRIP_GROUP_UM``, and gives each group a column: from the top of a channel down the channel and along the strip to the group's centre, with a buffer at each end (``CLOCK_STRIP_END_BUFFER`` at the strip end) and at least one every ``CLOCK_STRIP_STEP_UM``. The channel is the one on the shortest way from the root's x (the tree net of earliest arrival) to the group's centre, and of those the nearest to the centre; in release 1.3 the nearest channel alone sent the group between x = 285 and 333 um down the channel beyond it, about 110 um further, and that group came last (65.9 to 73.9 ps after the mean on the placement estimate). Leaves in a channel rather than in a strip form groups of their own, whose columns end in the channel. Each column takes its input from a net of the same tree's levels within ``CLOCK_STRIP_REACH_UM`` of its top, joined by lead buffers no more than a step apart: the nearest first, then up to three others picked by predicted arrival, each timed on the placement estimate, and the one whose registers come nearest ``CLOCK_STRIP_TARGET_PS`` from the mean latency at the slow corner stays. Where none comes within 10 ps of the target, the latest source that arrives early gets up to eight column buffers in series at the column's top, one at a time, and stays if that comes nearer. The sources stand at discrete levels of the tree, 15 to 70 ps apart in arrival, so the best of four tries could end 30 ps from the target. In the top run of 2026-12-24 the QDR write-address column took a source 118 um away at +40.4 ps on the estimate, and extraction read its registers 17.5 ps later than the estimate, up to +63.0 ps against the port-skew limit of 55.6 ps. On the same placement the padded search takes a source 34 um away with one buffer (+5.0 to +13.7 ps), and all ten columns come within 0.7 to 24.6 ps of the mean. The old feeds that this leaves without loads are removed with their dummy loads. The hook prints each column's source, buffer count and the spread of its registers against the mean.

ORFS's repair after the tree is skipped, and ``post_cts.tcl`` does the following in order:

1. Each register-file clock pin gets a ``BUFx6f`` beside it, fed from the nearest leaf of the register tree. A buffer within 6 um of another moves two rail pitches down.
2. The constraints are read again with the tree built, so that the port budgets follow the tree, and the clocks are propagated.
3. Clock wires over 60 um are buffered (``repair_clock_nets -max_wire_length 60``).
4. At the top, a leaf whose driver stands over 20 um from the centre of its registers, even a single one, gets a ``BUFx12f`` at that centre (``CLOCK_LEAF_BUFFER``). This kept the parser's clock pins under the 60 ps slew limit at TT. Single registers count since a top run in which step 5 turned a ``BUFx6f`` wire buffer 30 um from one register into its LVT cell read 91.8 ps there.
5. Every cell of a clock tree outside the clock cell list is swapped to the LVT cell of the same function and drive (``flow/common/clock_tree.tcl``).
6. At the top, port registers, found by tracing the data ports through logic to the registers, get a ``BUFx4`` on their leaf while they are more than 25 ps ahead of their clock's mean latency at the slow corner (``CLOCK_PORT_BUFFER``, up to four rounds). This kept the event-port registers within the port skew that sign-off allows. A port register that comes within 10 ps of sign-off's port-skew limit after the mean on the placement estimate (5% of the period and at least 30 ps, so 45.6 ps for ``core_clk``) then gets a leaf of its own beside a nearby one (``flow/common/late_port_registers.tcl``). A candidate is a leaf net of the clock's own tree, traced from the clock's source through buffers and inverters so that no register changes its gate, of the register's polarity, with its registers' mean within 15 ps of the clock's mean and a register within 60 um. The register gets a copy of the candidate's leaf buffer at its own place, fed from the net that feeds that buffer (passed over when that net has 30 loads or more), so that it keeps the clock slew of a leaf. The nearest four candidates are tried in turn on the placement estimate, and a copy stays only when the register then lies 25 ps inside the limit on the estimate; the clock cells that the move empties are removed. In the top rebuild of 2026-12-23 the one register over sign-off's limit (``u_writeback/u_qdr/beat_data[7]``, 63.3 ps after the mean at SS against 55.6 ps) hung alone on a far-leaf buffer behind two wire buffers, 118 um from its strip column, which no delay on the early registers mends. With the partition's layer table the placement estimate read the strip's leaves about 1.9 times as late as extraction did (``beat_data[7]`` +119.0 ps against +63.3 ps), and the step was triggered at 75 ps. With the top's own table the estimate follows extraction more closely: in the top run of 2026-12-24 extraction read the port registers 21.5 ps earlier to 14.5 ps later than the estimate at the end of the clock tree, and the two over the limit (``u_writeback/u_qdr/qdr_wr_addr[10]`` and ``[11]``, +63.0 ps extracted) read +48.6 ps on the estimate, under that trigger. The trigger and target now leave 10 and 25 ps for the estimate's under-read, and they follow each clock's own limit, so ``mgmt_clk``'s port registers, which have 200 ps, stay where the tree put them. An earlier form of the step, which gave each late leaf a buffer of its own fed further up the tree, moved the mean 54 ps and was taken out (run record "Late port-register leaves").
7. At the top, each partition's clock pin gets up to eight ``BUFx4`` until its latency plus the partition's mean register latency is less than 10 ps short of the top's mean register latency at the slow corner.
8. Setup and hold are repaired to the clock-tree margins, with the buffer limit raised to 60% of the instances, because each scan hop needs a hold buffer at this margin. A second hold pass follows when hold is still negative.
9. The cells are legalized, and the stage stops if a clock-tree cell is still outside the clock cell list.

In the partition, leaves of at most 24 flops leave room under the fanout limit of 32 for the register-file clock buffers that join them later.

Global route
~~~~~~~~~~~~

``pre_global_route.tcl`` sets the global-route setup margin and the hold margin for ORFS's repair after global routing. The partition uses the platform's layer adjustment of 0.25. The top keeps 0.25 on M2 and M3 and takes 0.10 on M4 to M7 (``flow/scc_top/fastroute.tcl``), and its ``pre_global_route.tcl`` sources that file again because the floorplan stores the adjustments in the database. With 0.25 on every layer the spine's overflow took 22 extra rounds to clear, and the rounds rerouted clock nets around it (one level-2 clock net grew from 64 um of bounding box to 457 um of route). Clock nets route from M4 (the platform's ``MIN_CLK_ROUTING_LAYER``) up to the top routing layer.

Detailed route and finishing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition routes with ORFS's defaults. At the top, ``flow/scc_top/edge_keepout.tcl`` puts an M6 routing obstruction of 0.4 um (``EDGE_KEEPOUT_UM``) along the east and west edge of each partition before global routing, and takes the 16 obstructions out again after detailed routing (``post_detail_route.tcl``), so that the routed database, its DEF and its GDS carry none. The partition's M6 supply stripes end on those edges, the top's M6 runs in the same direction, and no partition pin lies there. In release 1.1 and in run C of the run "Late port-register leaves" the one short that detailed routing left was a top M6 wire ending on a stripe end at ``u_part5``'s east edge (VDD at y = 100.1 um, then VSS at y = 77.95 um). A trial on run C's routed database, with the 13 nets that reached into the keep-outs routed again, was stopped in its second pass of detailed routing for time (285 violations after the first pass), and release 1.2 was the first full route with the keep-outs: its detailed routing ended with no violation after eight passes, and sign-off's routing, LVS and DRC checks passed. The top stops detailed routing after 8 passes (``DETAILED_ROUTE_END_ITERATION``), so that a route that does not converge still ends. The first full route of the top cleared its last 18 violations in pass 8, and the second left 3 after pass 8. ``GDS_ALLOW_EMPTY`` is ``fake.*`` for the register files, and the top merges the partition's GDS from its ECO (``ADDITIONAL_GDS``).

ECO
~~~

``make partition-eco`` runs ``flow/common/eco.tcl`` on the routed partition and writes the result as the fill stage of the flow variant ``eco``, whose final report and GDS are the ones signed off. The stage reads the routed database with its SPEF and repairs slew, capacitance and fanout against the extracted parasitics with a 10% slew margin (``ECO_SLEW_MARGIN``). Hold is repaired as well when ``ECO_HOLD`` is set. An incremental detailed route stopped on an untouched scan pin without an access point (DRT-1231), so the stage removes every signal and clock wire and routes them again on the incremental global routes before fill.

``make top-eco`` runs the same script on the routed top with a setup repair to 10 ps (``ECO_SETUP``), and there it routes again only the nets whose cells were added, resized or moved, and the nets that detailed routing left in violation (``ECO_DRC_REPORT``). Its first use was stopped in its first routing pass (see the run record "Top rebuilt from synthesis with the final partition views"). ``make top-eco-vt`` runs ``flow/common/eco_vt.tcl``, which swaps the cells of the worst setup paths to their SLVT twin, round by round, until the worst slack reaches ``ECO_VT_TARGET`` or no path holds an LVT or RVT cell that may be swapped. It then swaps the driver of every net with a pin over its slew limit, again until none is left to swap. Cells that drive a clock net, clock gates and the cells of the dont-use list keep their flavour, and the scan flops in use are all on that list. The flavours share every shape but the implant, so the swap needs no new routing, and its result (flow variant ``eco_vt``) is the top's final database. On the second top run's routed database it swapped 53 cells for setup (−70.0 to −31.4 ps) and 9 drivers for slew, which took the slew misses at the slow corner from 46 to 32 pins. Of the remaining 32, 8 are driven by outputs of ``u_part5`` (``rsp_partial``), 11 by scan flops of the pending list, whose SLVT twin is on the dont-use list, and 13 by buffers and gates that are already SLVT.

Both ECO scripts read the routed database's SPEF for each corner before they read the constraints. The constraints take each port's budget against the register nearest the clock's mean arrival (``at_mean_arrival``), which is chosen from the arrivals that the session holds when the SDC is read and cannot be replaced later in the session; with the SPEF read first, the threshold ECO's session read release 1.7's routed top at setup +18.5 ps and hold +3.8 ps, where sign-off read +18.9 ps and +3.8 ps. The threshold ECO undoes a swap that takes the hold slack at the cell's own output under ``ECO_VT_HOLD_FLOOR`` (10 ps), or lower than it was where it was already less, and one that does the same to the block's worst hold slack. The run record "Release 1.7" gives the figures of release 1.6's routed top read in either order.

Partition views
~~~~~~~~~~~~~~~

``make partition-abstract`` writes the partition's views from the ECO's final database and SPEF, one corner (slow, fast, typical) in a session of its own. The constraints are read without ``set_driving_cell``, which would otherwise be counted into every arc. The clocks are propagated and their source latency is set to 0, so that the top balances its tree against the latency inside the partition. Each session writes a Liberty view and the mean clock latency of the partition's registers, and the slow session writes the LEF. ``PARTITION_STAGE=3_place`` gives a placed abstract without a clock tree.

Stage-margin table
------------------

``make measure-stage-margin`` measures setup WNS in the functional mode at the slow corner (``constraints/<level>_func.sdc``) on four databases of one run:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - parasitics and clocks
   * - placement
     - ``3_place.odb``
     - placement estimate with ``rc.tcl``, ideal clocks
   * - clock tree
     - ``4_cts.odb``
     - placement estimate with ``rc.tcl``, propagated clocks
   * - global route
     - ``5_1_grt.odb``
     - global-route estimate with ``rc.tcl``, propagated clocks
   * - extracted
     - ``6_final.odb`` (the partition's from its ECO)
     - ``6_final.spef``

The stage margin passes when the extracted WNS lies no more than 20 ps below the global-route WNS. The table holds the runs of version one and the releases; the rebuilds on the repaired RTL before release 1.6 are left out, and their figures stand in their run records. Runs whose databases were not kept have only the figures that their records give.

.. list-table:: Setup WNS by stage, functional mode, slow corner
   :header-rows: 1

   * - level and run
     - placement
     - clock tree
     - global route
     - extracted
     - source
   * - partition, "Partition, first run to GDS"
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - the record gives only +26.4 ps in the flow SDC
   * - partition, "Partition routed with the retire offer"
     - +185.5 ps
     - not recorded
     - not recorded
     - +189.1 ps
     - placement from "Both levels placed at 1.111 ns" (``report_placement.tcl``, functional mode), extracted from "First sign-off run of the partition"
   * - partition, "Partition with buffered register-file clocks"
     - +185.5 ps
     - not recorded
     - not recorded
     - +175.8 ps
     - same placed database as the row above, extracted from sign-off
   * - partition, "Partition grid and register-file clock buffers", three runs
     - not recorded
     - not recorded
     - not recorded
     - +165.2, +165.3, +165.6 ps
     - sign-off
   * - partition, "Partition signed off at OPEN"
     - not recorded
     - not recorded
     - +170.8 ps
     - +174.3 ps
     - the record gives global route as 3.5 ps under the extracted WNS
   * - partition, "Partition signed off"
     - +188.1 ps
     - +132.1 ps
     - +132.5 ps
     - +135.8 ps
     - ``make measure-stage-margin MEASURE_LEVEL=scc_partition`` on the run's databases
   * - partition, "Release 1.0" (six threads)
     - +188.1 ps
     - +132.1 ps
     - +132.5 ps
     - +135.8 ps
     - the same measurement, on the release run's databases
   * - partition, "Partition repeated on eight and two threads", two runs
     - +188.1 ps
     - +132.1 ps
     - +132.5 ps
     - +135.8 ps
     - the same measurement, in each run
   * - top, "Top routing with the merge in the south strip"
     - +42.2 ps
     - +20.8 ps
     - +21.3 ps
     - −27.9 ps
     - ``make measure-stage-margin MEASURE_LEVEL=scc_top`` on the run's databases, also in "Top with the merge in the south strip" and "First sign-off run of the top"
   * - top, "Top rebuilt from synthesis with the final partition views"
     - +21.5 ps
     - −8.3 ps
     - +32.0 ps
     - −70.0 ps routed, −31.4 ps after the threshold ECO
     - ``make measure-stage-margin MEASURE_LEVEL=scc_top`` on the run's databases
   * - top, "Release 1.0"
     - +35.5 ps
     - +3.7 ps
     - +23.8 ps
     - +5.7 ps after the threshold ECO (−6.1 ps routed, in the flow's report with the flow constraints)
     - ``make measure-stage-margin MEASURE_LEVEL=scc_top`` on the run's databases
   * - partition, "Release 1.1"
     - +188.1 ps
     - +132.1 ps
     - +132.5 ps
     - +135.8 ps
     - the same measurement, on the release run's databases
   * - top, "Release 1.1"
     - +35.5 ps
     - +6.8 ps
     - +14.3 ps
     - +7.5 ps after the threshold ECO (−4.6 ps routed, in the flow's report with the flow constraints)
     - ``make measure-stage-margin MEASURE_LEVEL=scc_top`` on the run's databases
   * - partition, "Release 1.2"
     - +188.1 ps
     - +131.4 ps
     - +130.5 ps
     - +138.4 ps
     - the same measurement, on the release run's databases
   * - top, "Release 1.2"
     - +36.9 ps
     - −30.7 ps
     - +27.2 ps
     - +7.3 ps after the threshold ECO (+4.2 ps routed, in the flow's report with the flow constraints)
     - ``make measure-stage-margin MEASURE_LEVEL=scc_top`` on the run's databases
   * - partition, "Release 1.3 (cut off)"
     - not recorded
     - not recorded
     - +130.5 ps
     - +138.4 ps
     - the same measurement; the figures were written down during the run, whose build folder was lost
   * - top, "Release 1.3 (cut off)"
     - not recorded
     - −30.35 ps (the clock-tree stage's own report)
     - +26.0 ps
     - +3.2 ps after the threshold ECO (−23.1 ps routed, in the flow's report with the flow constraints)
     - the same measurement; the figures were written down during the run, whose build folder was lost
   * - partition, "Release 1.4" and "Release 1.5"
     - +188.1 ps
     - +131.4 ps
     - +130.5 ps
     - +138.4 ps
     - ``make measure-stage-margin MEASURE_LEVEL=scc_partition`` on each run's databases
   * - top, "Release 1.4" and "Release 1.5"
     - +36.9 ps
     - −42.5 ps
     - +26.4 ps
     - +5.2 ps after the threshold ECO (−14.8 ps routed, in the flow's report with the flow constraints)
     - ``make measure-stage-margin MEASURE_LEVEL=scc_top`` on each run's databases; the two runs repeat every figure
   * - top, "Top with the hold view and its own layer table"
     - +31.7 ps
     - −5.4 ps
     - +10.8 ps
     - +9.8 ps after the threshold ECO (−2.6 ps routed, in the flow's report with the flow constraints)
     - ``make measure-stage-margin MEASURE_LEVEL=scc_top`` on the run's databases, estimates with ``rc_top.tcl``
   * - partition, "Release 1.6" and "Release 1.7"
     - +172.8 ps
     - +159.0 ps
     - +153.5 ps
     - +162.6 ps
     - ``make measure`` in release 1.7, whose partition databases are release 1.6's
   * - top, "Release 1.7"
     - +44.8 ps
     - −2.0 ps
     - +20.7 ps
     - +18.9 ps (the threshold ECO swapped no cell)
     - ``make measure`` in the release run; release 1.6 has the same databases before its threshold ECO
   * - partition, "Release 1.8"
     - +166.2 ps
     - +164.6 ps
     - +150.8 ps
     - +164.1 ps
     - ``make measure`` in the release run
   * - top, "Release 1.8"
     - +80.6 ps
     - +21.4 ps
     - +31.6 ps
     - +37.7 ps (the threshold ECO swapped no cell)
     - ``make measure`` in the release run, estimates with the refitted ``rc_top.tcl``
   * - partition, "Release 1.9"
     - +166.2 ps
     - +164.6 ps
     - +150.8 ps
     - +164.1 ps
     - ``make measure`` in the release run
   * - top, "Release 1.9"
     - +80.6 ps
     - +21.4 ps
     - +31.6 ps
     - +37.7 ps (the threshold ECO swapped no cell)
     - ``make measure`` in the release run

Runs A and B of "Pending-list clock gates at the leaves" started from a placed top and are left out. More than three runs of each level have a figure at all three stages, so the table covers at least three full runs at each level. Five of the partition runs give one result: their placed and clock-tree databases are the same files, and every stage figure repeats to 0.1 ps (see "Partition repeated on eight and two threads"). Release 1.2 has the same placement and a clock tree with the LVT swap. The four top runs differ in their floorplan and hooks. In the second top run the extracted WNS of the routed database lies 102.0 ps below the global-route figure, on a path through the write-back engine in the middle of the spine, where the router detours around the packed cells and the one channel to the south strip.

.. list-table:: Stage WNS less extracted WNS, against the margin set
   :header-rows: 1

   * - run
     - placement
     - clock tree
     - global route
   * - partition, "Partition routed with the retire offer"
     - −3.6 ps
     - not recorded
     - not recorded
   * - partition, "Partition with buffered register-file clocks"
     - +9.7 ps
     - not recorded
     - not recorded
   * - partition, "Partition signed off at OPEN"
     - not recorded
     - not recorded
     - −3.5 ps
   * - partition, "Partition signed off"
     - +52.3 ps
     - −3.7 ps
     - −3.3 ps (pass)
   * - top, "Top routing with the merge in the south strip"
     - +70.1 ps
     - +48.7 ps
     - +49.3 ps (fail)
   * - top, "Top rebuilt from synthesis with the final partition views"
     - +91.5 ps
     - +61.7 ps
     - +102.0 ps (fail)
   * - partition, "Release 1.0" and its two repeats
     - +52.3 ps
     - −3.7 ps
     - −3.3 ps (pass)
   * - top, "Release 1.0"
     - +29.8 ps
     - −2.0 ps
     - +18.1 ps (pass)
   * - partition, "Release 1.1"
     - +52.3 ps
     - −3.7 ps
     - −3.3 ps (pass)
   * - top, "Release 1.1"
     - +28.0 ps
     - −0.7 ps
     - +6.8 ps (pass)
   * - partition, "Release 1.2"
     - +49.8 ps
     - −6.9 ps
     - −7.8 ps (pass)
   * - top, "Release 1.2"
     - +29.5 ps
     - −38.1 ps
     - +19.8 ps (pass)
   * - top, "Release 1.3 (cut off)"
     - not recorded
     - about −33.6 ps (clock-tree figure from the stage's own report)
     - +22.8 ps (fail)
   * - partition, "Release 1.4" and "Release 1.5"
     - +49.7 ps
     - −7.0 ps
     - −7.9 ps (pass)
   * - top, "Release 1.4" and "Release 1.5"
     - +31.7 ps
     - −47.7 ps
     - +21.2 ps (fail)
   * - top, "Top with the hold view and its own layer table" (``rc_top.tcl``)
     - +21.9 ps
     - −15.2 ps
     - +1.0 ps (pass)
   * - partition, "Release 1.6" and "Release 1.7"
     - +10.2 ps
     - −3.5 ps
     - −9.1 ps (pass)
   * - top, "Release 1.7"
     - +25.8 ps
     - −20.9 ps
     - +1.7 ps (pass)
   * - partition, "Release 1.8" and "Release 1.9"
     - +2.1 ps
     - +0.5 ps
     - −13.3 ps (pass)
   * - top, "Release 1.8" and "Release 1.9"
     - +42.8 ps
     - −16.3 ps
     - −6.1 ps (pass)
   * - margin in ``margins.tcl``
     - 40 ps
     - 25 ps
     - 20 ps

The setup margins are the values of the first flow commit, and the table of version one now bears them out. In the runs made with version one and after it (releases 1.0, 1.1 and 1.2 and the partition's repeats), the WNS lost from global route to extraction is at most 19.8 ps (the top of release 1.2), under the 20 ps global-route margin. Up to release 1.1 the extracted WNS of either level lay within 4 ps of the clock-tree estimate; in release 1.2 the top's clock-tree estimate read 38.1 ps under the extracted WNS, and repair after global route made it up. Only the placement margin is smaller than a gap in the table: the partition loses 52.3 ps from placement to extraction, but its placement WNS is +188.1 ps and repair after placement has nothing to do, while the top loses 29.8 ps, under the 40 ps margin. The margins were therefore left as they were. Release 1.3, cut off before its top was signed off, is the first run of version one over the global-route margin: its top lost 22.8 ps from global route to extraction after the threshold ECO, and 49.1 ps before it (+26.0 ps to −23.1 ps in the flow's report). Its clock tree had the strip feeds, whose columns read up to 15 ps later at the global-route estimate than extracted (five of seven columns by 7 to 15 ps) (see the run record), so the capture clocks of strip registers come earlier than global route assumed; whether that explains the worst final endpoint (``u_writeback/cmd_valid[0]``) was not read before the run's databases were lost. The margin stays at 20 ps until a run whose databases are kept shows the path. Releases 1.4 and 1.5 repeat each other (21.2 ps), and release 1.5's databases showed the path (see that run record, section "Stage margin: the path read"): from global route to extraction both clocks of ``cand_set[1]`` to ``cmd_valid[0]`` arrive about 53 ps earlier, which cancels, while the data path gets 49.5 ps slower on the two chains of wire buffers that carry it across the spine three times. The table in ``rc.tcl`` is fitted on the partition; the top's routed wire extracts 12% higher on M4 and 29% higher on M6, where the spine's long wires run. The global-route margin cannot close that gap, which lies between the estimate and extraction; a table fitted to the top's own wire read +16.3 ps at global route on release 1.5's database, 11.1 ps over the extracted WNS. The top now reads that table (``rc_top.tcl``), and its first run with it (run record "Top with the hold view and its own layer table") reads +10.8 ps at global route and +9.8 ps extracted, 1.0 ps apart. The margin stays at 20 ps.

The earlier top runs show what the margins do not cover. There the extracted WNS lay 49.3 ps and 102.0 ps below the global-route figure, on paths through the write-back engine, whose wires to the south strip all ran through one channel while the QDR pins were packed under it. A larger global-route margin would only have moved the extracted WNS, not the gap, which came from the detours of the data path (see `Layer RC table`_). With the pins spread over the middle 80% of the south edge the gap fell to 18.1 ps. The top's figure before its threshold ECO is −6.1 ps in the flow's report, 29.9 ps under global route, and the ECO's swaps take it to +5.7 ps.

The hold margin has a run behind it. It was raised from 10 to 25 ps after the first routed partition lost 16 ps of hold between repair and extraction. Since then the sign-off hold slack of each routed partition has been positive (+10.8 to +23.4 ps). The partition now repairs to 15 ps (``HOLD_MARGIN_PS`` in its ``config.mk``). At 25 ps the scan hops took 1,177 of its 1,463 hold buffers, since its scan-in pins read 0 to 25 ps of hold slack without them, most of them between 15 and 25 ps, and its final utilization came to 57.3% against the limit of 57%. Two rebuilds of one commit at 25 and 15 ps took 1,704 and 633 hold buffers, reached 57.4% and 56.4%, and read +22.4 and +11.3 ps of hold at FF in sign-off (setup +139.3 and +162.6 ps). Flat timing reads a block's hold a few ps worse than the block alone, and the release run measures it on the full hierarchy. The top read +14.7 ps in its rebuilt run, but −1.6 ps and −19.9 ps at FF in releases 1.1 and 1.2, on QDR input registers whose capture clock arrived late. That was a clock miss, not a margin miss. In release 1.9, with the ``core_clk`` port skew at 39.3 ps, sign-off reads +16.2 ps at FF on the QDR read inputs and +8.3 ps on the top as a whole.

Limits of version one
---------------------

- The threshold ECO of version one swaps cells to SLVT without looking at hold. In the release run it took the top's hold to −7.2 ps at FF in sign-off. From commit ``2d51be6`` it undoes any swap that takes hold under 10 ps, which on the release's routed top gave +6.9 ps at FF in sign-off with setup still met.
- The ECO scripts of version one read the constraints before the SPEF, so their port budgets were taken against a register chosen without wire parasitics (see `ECO`_). From commit ``71f0158`` they read the SPEF for each corner first. Every other stage still reads the constraints before its parasitics: the register that the clock-tree hook chooses is kept in each later stage's SDC, and on release 1.6's routed top it lay 9 ps later at FF than sign-off's (272.8 ps against 263.8 ps).
- ``make signoff`` of version one stops the measurements at the first that fails. From commit ``69acea6`` it runs every measurement.
- In ``make signoff`` of version one the partition's measurements include flat timing, which runs before the top is built and fails, so the command exits with one step failed. From commit ``854d586`` flat timing is measured with the top only.
- Detailed routing of the top leaves 138 violations in one patch of the spine, east of the middle channel, and the clock tree leaves ``core_clk`` port skew at 71.0 ps (see the run record "Release 1.0"). The patch is where the 32 gated trees of the pending list stacked their buffers, and from the commit that merges them the top routes without a violation (see the run record "Pending-list clock gates at the leaves").
- RC correlation fails at both levels in the release run (partition 5.48% mean and 11.58% largest, top 3.72% and 12.95%). From commit ``126170c`` the partition's clock pin stands above its tree's root, its clock nets are globally routed from M3, and the top's table is fitted on release 1.7's top; release 1.8 passes at both levels (see `Layer RC table`_).
- The layer RC table lowers the resistance of M2 to M5 below the kit's values, so the kit setup does not only tighten what the kit gives. A table with the kit as a floor misses the correlation at both levels (see `Layer RC table`_).
- The RC table is fitted to the partition alone, and M7 keeps the kit's values.
- The partition's four full runs repeat one result, so the table gives the partition no spread.
- The clock trees of version one hold RVT and SLVT wire buffers and dummy loads from the tree builder and ``repair_clock_nets`` (7 cells in the partition and 118 at the top in release 1.1), against the kit rule of LVT cells only. From commit ``803803c`` the clock-tree hook swaps them to their LVT cells.
