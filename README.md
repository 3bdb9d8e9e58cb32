# Corncockle-SCC

Corncockle-SCC is the statistics counter cache of a switch ASIC. It counts green, yellow and red packets and bytes for 4,096 counter sets arriving from two packet pipelines at up to 1.74 G events/s. The low-order partials live in eight hardened counter partitions (`scc_partition`, nine 128x64 register files each), and a write-back engine at the top (`scc_top`) folds the largest partials into the full 48-bit counts in an external QDR SRAM before they can overflow. The block runs at 900 MHz on ASAP7, with a 250 MHz configuration port. It is implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![scc_top routed](runs/2026-12-25-release-1.9-top.png)

The routed top of release 1.9: eight partitions in two rows of four, the spine between them, the QDR port along the south edge and the configuration unit at the west end.

**Release 1.9, made from commit `854d586` with `make signoff` on a clean clone, is signed off at both levels (SIGNOFF PASS), every step of that run passed (15 of 15), and every target in the table below is met.** The partition passes 28 checks (setup +164.1 ps at SS, hold +11.8 ps at FF, utilization 56.2% final), and the top 29 (setup +37.7 ps at SS, hold +8.3 ps at FF, `core_clk` port skew 39.3 ps against 55.6 ps, IR drop 1.68%, routing, LVS and DRC clean) ([run record](runs/2026-12-25-release-1.9.rst)). Its figures are those of release 1.8, whose flow it repeats. The project's own measurements pass at both levels: the RC correlation (partition 3.86% mean and 9.69% largest, top 2.71% and 6.59%), the stage margin, flat timing (hold +5.8 ps at FF in the functional mode, +4.1 ps in shift mode), utilization, SLVT share and latency. `signoff/pending` is empty. The top's hold slack at FF is thin (+8.3 ps in sign-off, +4.1 ps flat in shift mode), and the partition's largest RC error lies 0.31 points inside its limit.

**The current RTL** repairs the configuration crossing and the flush scheduler. A command taken before a mgmt reset is held until it has reached the core, every mgmt register takes its reset from one `mgmt_clk` register, and the core takes a request only once the mgmt side has seen it out of reset (Specification, section Resets). Every scan of the flush scheduler prunes its group's stale summary bits in all classes, and the sweep visits the groups in round robin (Specification, section Bitmap scan).

## Targets and measured results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core_clk setup at SS with OCV | 1.111 ns, WNS ≥ 0 | partition +164.1 ps, top +37.7 ps (sign-off); the threshold ECO swapped no cell | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| hold at SS and FF | ≥ 0 | partition +11.8 ps at FF; top +8.3 ps at FF (scan-in of the pending list), +33.1 ps at SS, QDR read inputs +16.2 ps at FF (`qdr_rd_data_valid`; read data +19.1 ps); flat timing of both levels +5.8 ps at FF and +32.5 ps at SS in the functional mode, +4.1 ps at FF in shift mode | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| mgmt_clk | 4.0 ns | no setup or hold miss at the top (sign-off) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| throughput | ≥ 1.74 events/ns | 1.7439 (sign-off bench figure) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| event port to counter write | ≤ 9 cycles | 8 cycles, 9 contended (`make measure-latency`, RTL simulation) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| SLVT share of instances | ≤ 35% | partition 19.8%, top 8.3% (`make measure-vt`) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| partition outline | about 1.5:1, 54% | 107.136 x 73.98 um die (7,926 um2), core aspect 1.503, utilization 55.3% placed and 56.2% final (within 3 points) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| top outline | 2:1, channels ≤ 12 um | 492.36 x 246.18 um (121,211 um2), channels 11.9 um | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| partition cells | plan 19,000, limit 38,000 | 11,642 after synthesis | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| top cells (own logic) | plan 15,000, limit 30,000 | 19,108 after synthesis | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| static IR drop | partition 0.5%, top 2.0% | partition 0.28% (1.9 mV), top 1.68% (11.8 mV) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| RC correlation | 5% mean, 10% max | partition 3.86% mean, 9.69% largest; top 2.71% mean, 6.59% largest; no path over 10% (`make measure-rc`) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| stage margin | extracted WNS ≤ 20 ps below global route | partition +150.8 ps at global route and +164.1 ps extracted, top +31.6 ps and +37.7 ps; the table of runs is in the Implementation flow chapter, section Stage-margin table | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| coverage | 90% lines and branches | partition 99.2% and 100%, top 99.4% and 99.7% (sign-off) | [release 1.9](runs/2026-12-25-release-1.9.rst) |
| power | recorded | partition 18.03 mW, top 153.67 mW with its eight partitions | [release 1.9](runs/2026-12-25-release-1.9.rst) |

Figures at the SS corner rest on the register files' typical-only timing view with a 10% derate, and the power and IR drop on the specification's 1.5 mW per register file, so they are estimates.

## What is needed

- `signoff` (the installed sign-off command, version 1.6d or later). Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, and Python 3 with docutils.
- For `make model`: Debian's `rumur` (installed by the target) and a C compiler.
- For `make image`: ImageMagick (installed by the target).

## Tests

The test command is `make ci`, which `.ci/run` calls after checking the tools. It makes the kit (`make kit`) first and then runs four groups side by side (`mk/ci_groups.sh`):

- the partition's synthesis, floorplan and placement (`make partition`), its floorplan and scan check (`make partition-check`) and `signoff run --early` on the placed partition, then the partition's abstract from that placement, the top's synthesis, floorplan and global placement (`make ci-top-place`), the top's floorplan check on that database (`make ci-top-check`) and `signoff run --early` on the top with its pins placed and its scan chains stitched (`3_3_place_gp.odb`);
- `signoff run signoff/scc_top.toml --only lock,design,bench,coverage,mutants`;
- the same for `signoff/scc_partition.toml`;
- the reStructuredText check of `doc/` and `runs/`, the reference model's worst-case traffic (`make model-reference`), the four-state simulation and the reset skew simulation with their damaged copies (`make four-state four-state-damaged reset-skew reset-skew-damaged`).

It passes only if every step passes, and prints its wall time and `ci: N passed, N failed`. The flow group and the top's mutants take about equally long and set the time. The flow group's steps took these times when each was run alone on four cores of the idle build machine, before the top's global placement joined its step:

| step | time |
| --- | --- |
| `make kit` | 7 s |
| partition synthesis, floorplan and placement | 69 s, 72 s, 203 s |
| `make partition-check` | 14 s |
| `signoff run --early` on the partition | 40 s |
| partition abstract | 34 s |
| top synthesis, floorplan and global placement | not timed alone; 358 s in the CI run of `a3c813a` below |
| `signoff run --early` on the top | 51 s |

A run of `.ci/run` from a fresh clone with an empty HOME, with every group held to the same four cores while other jobs loaded the machine, took 1,714 s (13 passed, 0 failed). Its flow group took 1,705 s and the top's function group 1,590 s. A fresh clone of commit `98c7696` with an empty HOME took 1,012 s (14 passed, 0 failed), with one sign-off run on five other cores. A fresh clone of commit `6ec09fd`, on a machine about twice as fast, took 766 s (16 passed, 0 failed) with no other job running. A fresh clone of commit `a3c813a`, whose top is placed globally in CI, took 987 s (16 passed, 0 failed), held to ten cores while the top's flow ran beside it. A fresh clone of commit `5182de4` with an empty HOME took 926 s (16 passed, 0 failed) with no other job running.

The top is placed globally in CI and not legalized. Its floorplan check needs the ports on their edges and the scan chains stitched, which the flow does after global placement, so CI runs the check on the globally placed database (`3_3_place_gp.odb`). The cells there are placed globally and not yet on the rails, so CI sets `CHECK_FLOORPLANNING=1`, which leaves them out of the supply check (`check_power_grid -floorplanning`). The partition is placed in full, because on its global placement the check found 644 cells in the macro halos and failed the supply check on both nets.

Every stage target (`kit`, the synthesis, floorplan, placement, clock tree, routing and ECO of both levels, and `partition-abstract`) keeps a SHA-256 hash of its inputs beside its result as `RESULT.stamp` (`mk/stamp.sh`). The inputs are the RTL, the SDC, the level's `config.mk` and `flow/common/common.mk`, the kit lists, the Tcl hooks of that stage, the database of the stage before, the ECO settings and, at the top, the partition's LEF and Liberty views. A stage whose result exists and whose hash is unchanged is skipped. Otherwise it runs again from the database of the stage before, so a reused build folder gives the same result as an empty one and a touched file costs nothing. Settings given on the make command line are not hashed, so a stage that is run with another setting must have its stamp removed first.

## Four-state, reset skew and scan shift simulations

Three simulations check what the sign-off run does not cover. `make ci` runs the four-state and the reset skew ones with their damaged copies; the scan shift takes too long for CI. Both run on Icarus Verilog, one thread each, and read the ASAP7 cell models from `$FLOW_HOME/platforms/asap7/verilog/stdcell` at run time.

`make four-state` simulates the RTL of `scc_top` and of `scc_partition` from power-up, with every register and every register-file word unknown. At the top, both resets are asserted together for 6 `mgmt_clk` cycles and then released. The bench stays idle for 400 `core_clk` cycles, sends random events on both ports for 300 cycles, runs a partial read and a status command, and then asserts each reset alone. The partition bench does the same with reads, flushes, a clear and a second reset. From the first edge after each release, every signal below must be known on every falling edge of its clock. Each signal is checked with a reduction XOR (`^signal === 1'bx`), because `$isunknown` gave a wrong answer on a wide concatenation in Icarus.

| level | clock | signals |
| --- | --- | --- |
| `scc_top` | `core_clk` | `qdr_rd_valid`, `qdr_wr_valid`, each partition's `nom_valid`, `rsp_valid` and `init_done`, and `qdr_rd_addr` and `qdr_wr_addr` while valid |
| `scc_top` | `mgmt_clk` | `cfg_in_ready`, `cfg_out_valid`, `cfg_out_last`, and `cfg_out_data` while valid |
| `scc_partition` | `core_clk` | `nom_valid`, `rsp_valid`, `init_done`, `ecc_corrected`, `ecc_uncorrectable`, `ecc_error_set`, `ecc_error_seen`, `saturated`, and `nom_set` and `rsp_partial` while valid |

`make scan-shift` writes Verilog netlists of the placed partition and top databases (`3_place.odb`) and walks every chain from its scan input to its scan output, through buffers, inverters, scan flops and partition instances. The walk fails when a scan flop of either level is on no chain. Each chain is then simulated in shift mode (`scan_en` high, both clocks at 100 MHz). A random pattern must appear at `scan_out` exactly one chain length after it enters, and `scan_out` must stay unknown until the chain is full. Every ASAP7 scan flop has a QN output only, so a chain inverts when its flops and inverters add up to an odd number.

| chain | clock | flops | inverting stages | `scan_out` |
| --- | --- | --- | --- | --- |
| partition `scan_in` to `scan_out` | `core_clk` | 1,485 | 1,485 | inverted |
| top `scan_in[0]` to `scan_out[0]` | `core_clk` | 17,350 (5,470 top flops and 8 x 1,485) | 17,350 | true |
| top `scan_in[1]` to `scan_out[1]` | `mgmt_clk` | 111 | 111 | inverted |

The chain lengths are those of the placed databases of release 1.9 ([run record](runs/2026-12-25-release-1.9.rst)). `make scan-shift` passed there on both levels (4,159 s), with 0 of 256 bits wrong on every chain and chain 0 of the top leading with the partitions, as it did in every release run. The bench drives the pattern's first bit from the start, before either clock rises. The kit's models cover the R cells only. The L and SL models are made at run time by renaming, because the three threshold flavours share their function. The simulation has zero delay.

`make reset-skew` simulates `scc_top` in Icarus Verilog with the crossing's request and held registers taking the mgmt reset 60 ps after the other mgmt registers, as a skewed reset net would deliver it, and `mgmt_rst_n` falling 30 ps before the edge 1 to 4 edges after a command's take. The command must run exactly once, and an earlier clear must not run again. Zero-delay simulation applies a reset to every register on one edge, so this is the only check of the mgmt reset's registering.

`make four-state-damaged`, `make reset-skew-damaged` and `make scan-shift-damaged` show that the checks can fail. The first removes the reset of `cfg_out_valid` and of the partition's `init_done` in a copy of `rtl/` and passes only when both benches report these signals unknown. The second puts the unregistered mgmt reset back into a copy of `rtl/scc_top.sv` and passes only when the command caught by the reset is lost. The third swaps the scan inputs of two partition flops in a netlist copy, which closes 47 flops into a loop, and passes only when the chain walk and the simulation both fail.

## Make targets

| target | what it does |
| --- | --- |
| `make partition` | synthesis, scan swap, floorplan, power grid and placement of `scc_partition` |
| `make partition-cts partition-route` | clock tree, then global and detailed routing, final report and GDS |
| `make partition-eco` | the ECO stage on the routed partition (flow variant `eco`, whose final database is signed off) |
| `make partition-report`, `partition-check` | placement timing report, floorplan and scan check |
| `make partition-abstract` | LEF and one Liberty view per corner, each in a session of its own, of the final partition (`PARTITION_STAGE=3_place` for the placed one) |
| `make top-synth top-floorplan top-place top-cts top-route top-check` | the same for `scc_top` (`CHECK_FLOORPLANNING=1` lets the check read a database before detailed placement) |
| `make top-eco` | the ECO stage on the routed top: slew, capacitance and setup repaired against its extraction, only the changed nets routed again (flow variant `eco`) |
| `make top-eco-vt` | the threshold ECO on the routed top, with the SPEF read for each corner before the constraints: cells of the worst setup paths and drivers of nets over the slew limit swapped to SLVT, which needs no new routing, and each swap undone if it takes the hold slack at the cell's output or the block's worst hold slack under 10 ps, or lower where it was less (flow variant `eco_vt`, whose final database is signed off) |
| `make views` | the hand-off views of both levels from their final databases under `build/views/LEVEL/`: GDS, LEF, Liberty at slow, fast and typical (one session a corner), Verilog netlist, SPEF for each corner and the resolved SDC of each mode (see the Integration chapter) |
| `make top-bumps` | writes the supply bumps as sign-off's power sources (`signoff/scc_top.bumps.toml`) |
| `make measure MEASURE_LEVEL=...` | the own measurements: utilization, SLVT share, clock arrivals, RC correlation, stage margin and latency, and at `scc_top` flat timing across both levels; `measure-damaged` shows that each can fail |
| `make rc-fit` | refits `flow/kit/rc.tcl` to OpenRCX extraction of a routed database |
| `make rc-fit-top` | refits the top's table, `flow/kit/rc_top.tcl`, to OpenRCX extraction of the routed top (`RC_FIT_TOP_ODB`) |
| `make signoff` | every level from a clean build to GDS, then `signoff run --record` at each level, the views and every own check, with the partition on 6 threads and the top on 12 (2 h 54 min for release 1.9; outside CI) |
| `make integration-figures` | pin map by edge and clock latency by register group of the top's final database, for the Integration chapter |
| `make model` | reference model and both Murphi models (outside CI) |
| `make image IMAGE_ODB=... IMAGE_PNG=...` | layout picture for a run record |

Every stage saves its database under `build/`, which is a link to a folder outside the checkout. Each stage target keeps a hash of its inputs beside its result and is skipped while the hash holds (see [Tests](#tests)).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural model of the register file with its LEF's ports |
| `tb/` | the self-checking top-level testbench and QDR controller model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | kit setup (`kit/`), hooks shared by both levels (`common/`), and each level's configuration |
| `model/` | reference model, class-bound derivation and Murphi models |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions and pending items |
| `doc/` | specification, interface, sizing, protocol models and design review |
| `runs/` | run table, run records and layout pictures |

## RTL freeze

The RTL is frozen from the commit that added this section. The last changes before it came from the second review of the plan (a command that ends in the first cycle of a core reset, and the scheduler's sweep of stale summary bits, see the Design review chapter). From now on an RTL change needs a reason from a report, a review or a failing test, and its commit message names it. After release 1.5 the configuration crossing (three defects at a mgmt reset) and the flush scheduler (stale summary bits that let a flush break the decision rule) were repaired in one pass, with a test for each that fails on the RTL before it; both levels are laid out again from synthesis, and no ECO or patch of the earlier layout is used.

## Closed and open items

Release 1.9 ends in SIGNOFF PASS at both levels with every step of `make signoff` passed, and the project's own measurements of the targets that sign-off does not judge (RC correlation, stage margin, flat timing, utilization, SLVT share, latency) pass at both levels ([run record](runs/2026-12-25-release-1.9.rst)). `signoff/pending` is empty. The RC correlation passes since the partition's clock pin stands above its tree's root, the partition's clock nets are globally routed from M3, and the top's layer table is fitted on the top's current layout (Implementation flow chapter, section Layer RC table).

Open weaknesses:

- The top's hold slack at FF is thin: +8.3 ps in sign-off on a scan-in pin of the pending list (`u_writeback/u_pending/g_entry[12].partial[66]`), and +4.1 ps in flat timing in shift mode. The flow repairs hold to 25 ps on its own estimate.
- The partition's largest RC error is 9.69% against the limit of 10%, and the top's launch clock is still read 35.8 ps late on average by the global-route estimate.
- The top's table is fitted on release 1.7's top and was not refitted on the current top, whose layout it changed.
- Every flow stage other than the two ECOs reads its constraints before its parasitics, so the register against which the port budgets are taken is chosen after the clock tree without wire parasitics and kept by each later stage. On release 1.7's routed top it lay 9 ps later at FF than sign-off's (Implementation flow chapter, Limits of version one); it was not measured on release 1.8.
- The top's mutants check passes with seven survivors (three of its full draw in the flush scheduler of `u_part2`, `u_part5` and `u_part6`, four of its control draw in `u_writeback.credit`, the skid hold of `u_part1` and the scheduler's `swap` and `nom_drop` selects); none has a better test yet (listed in the release 1.8 run record).
- The layer RC table lowers the resistance of M2 to M5 below the kit's values, so the kit setup does not only tighten what the kit gives. A table with the kit as a floor misses the correlation at both levels (Implementation flow chapter, Layer RC table).
- The partition's five full runs repeat one result (placement and clock tree are the same files), so the margin table gives no spread at that level.
- The partition's surviving control mutants (in-flight entry 5, the skid hold path, the partition's own `init_done` input gate, the bank read enable and the sweep's round-robin pointer) need traffic that the interface contract rules out, change only power, or need more stale bits than the scheduler's bound allows. The Specification chapter, section Logic kept beyond the contract, states why the first four are kept; in-flight entry 4 is now filled by a bench step at a read latency beyond the contract. On the repaired RTL both mutants checks pass, the partition's with 26 of 30 and 14 of 20 caught and the top's with 27 of 30 and 16 of 20.
