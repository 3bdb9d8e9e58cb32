# Corncockle-SCC

Corncockle-SCC is the statistics counter cache of a switch ASIC. It counts green, yellow and red packets and bytes for 4,096 counter sets arriving from two packet pipelines at up to 1.74 G events/s. The low-order partials live in eight hardened counter partitions (`scc_partition`, nine 128x64 register files each), and a write-back engine at the top (`scc_top`) folds the largest partials into the full 48-bit counts in an external QDR SRAM before they can overflow. The block runs at 900 MHz on ASAP7, with a 250 MHz configuration port. It is implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![scc_top routed](runs/2026-12-24-release-1.7-top.png)

The routed top of release 1.7: eight partitions in two rows of four, the spine between them, the QDR port along the south edge and the configuration unit at the west end.

**Release 1.7, made from commit `71f0158` with `make signoff` on a clean clone, is signed off at both levels (SIGNOFF PASS) on the current RTL.** The partition passes 28 checks (setup +162.6 ps at SS, hold +11.3 ps at FF, utilization 56.4% final), and the top 29 (setup +18.9 ps at SS, hold +3.8 ps at FF, `core_clk` port skew 39.1 ps against 55.6 ps, IR drop 1.69%, routing, LVS and DRC clean) ([run record](runs/2026-12-24-release-1.7.rst)). Both levels' databases before the top's threshold ECO are those of release 1.6, byte for byte; the ECO, which now reads the extraction before the constraints, swapped no cell. Of the project's own measurements, flat timing (hold +3.8 ps at FF) and the stage margin pass at both levels, and the RC correlation fails at both levels, as listed in `signoff/pending`. The top's hold slack at FF, +3.8 ps on three scan-in pins of the pending list, is thin. During the run the clone was moved on by two commits that change only documents and `signoff/pending` (see the run record).

**Release 1.5, made from commit `77c2657`, was signed off at both levels (SIGNOFF PASS) on the RTL before the repairs below.** The release's one `make signoff` run on a clean clone ([run record](runs/2026-12-22-release-1.5.rst)) ends in SIGNOFF PASS for the partition (28 checks) and for the top (29 checks: setup +5.2 ps at SS, hold +10.4 ps at FF, `core_clk` port skew 23.5 ps against 55.6 ps, IR drop 1.68%, routing, LVS and DRC clean). Every figure of both levels repeats release 1.4 ([run record](runs/2026-12-22-release-1.4.rst)), whose flow inputs were the same. The project's own measurements miss the RC correlation at both levels, the top's stage margin (21.2 ps against 20) and, since this run, flat timing: the flat-timing measurement had read the partition views in place of the partitions' netlists in every earlier release, and, corrected, it finds hold at FF 6.9 ps short on one path from `u_part7` into the write-back engine. Each miss stands in `signoff/pending` with its figure and cause.

**The current RTL** repairs the configuration crossing and the flush scheduler. A command taken before a mgmt reset is held until it has reached the core, every mgmt register takes its reset from one `mgmt_clk` register, and the core takes a request only once the mgmt side has seen it out of reset (Specification, section Resets). Every scan of the flush scheduler prunes its group's stale summary bits in all classes, and the sweep visits the groups in round robin (Specification, section Bitmap scan).

**Release 1.6, made from commit `5d89b21` with `make signoff` on a clean clone, was the first on the current RTL, and its top was not signed off.** The partition ends in SIGNOFF PASS (28 checks, setup +162.6 ps at SS, hold +11.3 ps at FF, utilization 56.4% final). The top ends in SIGNOFF FAIL on one path, hold at FF −0.7 ps from `qdr_rd_data[88]` into `u_writeback/u_qdr/beat_data[88]`, whose hold buffers the threshold ECO swapped to SLVT. Every other check passes: setup +40.0 ps at SS, `core_clk` port skew 39.1 ps against 55.6 ps, IR drop 1.69%, DRC and LVS ([run record](runs/2026-12-24-release-1.6.rst)). Of the project's own measurements the stage margin passes at both levels, flat timing fails at FF on the same QDR read-data inputs (−2.8 ps), and the RC correlation fails at both levels. The threshold ECO had chosen its port budgets before it read the extraction (see the release 1.7 run record). The figures in the table below are those of release 1.5 on the RTL before the repairs, except where a row names release 1.6, release 1.7 or another run on the repaired RTL.

## Targets and measured results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core_clk setup at SS with OCV | 1.111 ns, WNS ≥ 0 | release 1.7 partition +162.6 ps, top +18.9 ps with no threshold swap; partition +138.4 ps; top +5.2 ps after the threshold ECO (−14.8 ps before it, flow report); release 1.6 partition +162.6 ps, top +40.0 ps | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |
| hold at SS and FF | ≥ 0 | release 1.7: partition +11.3 ps at FF; top +3.8 ps at FF (scan-in of the pending list), +7.1 ps at SS, QDR read-data inputs +20.0 ps at FF; flat timing +3.8 ps at FF and +7.1 ps at SS in both modes (passes). release 1.6: partition +11.3 ps at FF; top −0.7 ps at FF on `qdr_rd_data[88]` (fails), +7.1 ps at SS; flat timing −2.8 ps at FF (fails). Release 1.5: partition +17.5 ps; top +10.4 ps at FF with the partitions as their views (sign-off); flat timing of both levels −6.9 ps at FF in release 1.5, read without the wire on the nets across the partition pins; +3.5 ps at FF and +28.3 ps at SS on the flat SPEF in the top rebuild of 2026-12-23, whose flat setup at SS misses by 11.4 ps; with input-limited partition views flat hold +3.2 ps at FF and flat setup +17.3 ps at SS (pass); on the repaired RTL partition +20.8 ps, top +8.3 ps at FF against the views, flat timing +9.0 ps at FF and +29.2 ps at SS; in the top run of 2026-12-24 +3.8 ps at FF against the views, flat timing +3.9 ps at FF and +36.4 ps at SS | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [top rebuild](runs/2026-12-23-scc_top-hold-view.rst), [input limits](runs/2026-12-23-scc_top-input-limit.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |
| mgmt_clk | 4.0 ns | no setup or hold miss at the top in releases 1.5 and 1.7 (sign-off) | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst) |
| throughput | ≥ 1.74 events/ns | release 1.7 1.7439 (sign-off bench figure); 1.7439 (`FIGURE events_per_ns`, run `test=workload`) | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst) |
| event port to counter write | ≤ 9 cycles | release 1.7 8 cycles, 9 contended (`make measure-latency`); 8 cycles, 9 through the skid (`make measure-latency`, RTL simulation) | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst) |
| SLVT share of instances | ≤ 35% | release 1.7 partition 19.5%, top 8.1%; partition 18.3%, top 12.6% after the threshold ECO (`make measure-vt`); on the repaired RTL partition 18.1%, top 13.6%, and top 8.1% in the run of 2026-12-24 | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |
| partition outline | about 1.5:1, 54% | release 1.7 55.3% placed and 56.4% final; 107.136 x 73.98 um die (7,926 um2), core aspect 1.503, utilization 54.6% placed and 56.5% final; release 1.6 55.3% placed and 56.4% final, with hold repaired to 15 ps (57.3% final on the repaired RTL at 25 ps) | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |
| top outline | 2:1, channels ≤ 12 um | 492.36 x 246.18 um (121,211 um2), channels 11.9 um | [release 1.5](runs/2026-12-22-release-1.5.rst) |
| partition cells | plan 19,000, limit 38,000 | release 1.7 11,642 after synthesis; 11,316 after synthesis; 11,642 on the repaired RTL | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst) |
| top cells (own logic) | plan 15,000, limit 30,000 | release 1.7 19,108 after synthesis; 19,065 after synthesis | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst) |
| static IR drop | partition 0.5%, top 2.0% | release 1.7 top 1.69% (11.8 mV); partition 0.22% (1.5 mV); top 1.68% (11.8 mV); release 1.6 top 1.69%; on the repaired RTL partition 0.27%, top 1.70%, and 1.69% in the top run of 2026-12-24 | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |
| RC correlation | 5% mean, 10% max | release 1.7 partition 7.68% mean and 17.57% largest, top 5.78% and 12.96% (both fail); release 1.6 partition 7.68% mean and 17.57% largest, top 7.29% and 12.96% (both fail); partition 5.88% mean, 12.39% largest (fails after three attempts, see `signoff/pending`); top 2.66% mean, 11.84% largest (fails), 4.34% and 14.33% with the top's own layer table (fails), 4.76% and 16.29% in the rebuild with input-limited views (fails); on the repaired RTL partition 7.05% and 14.41% (fails), top 3.13% and 6.28% (passes), and 4.78% and 10.19% in the top run of 2026-12-24 (fails, 2 paths over 10%) | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [partition RC attempts](runs/2026-12-20-scc_partition-rc-attempts.rst), [top rebuild](runs/2026-12-23-scc_top-hold-view.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |
| stage margin | extracted WNS ≤ 20 ps below global route | release 1.7 partition +153.5 ps at global route and +162.6 ps extracted, top +20.7 ps and +18.9 ps (both pass); release 1.6 partition +153.5 ps at global route and +162.6 ps extracted, top +20.7 ps and +40.0 ps (both pass); partition: global route +130.5 ps, extracted +138.4 ps (passes); top: global route +26.4 ps, extracted +5.2 ps after the threshold ECO (fails, 21.2 ps); with the top's own layer table +10.8 ps and +9.8 ps (passes, 1.0 ps), and +14.9 ps and +17.3 ps in the rebuild with input-limited views (passes); on the repaired RTL partition +144.0 ps and +150.7 ps (passes), top −19.8 ps and −52.7 ps (fails, 33.0 ps), and +22.8 ps and +35.9 ps in the top run of 2026-12-24 (passes) | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [top rebuild](runs/2026-12-23-scc_top-hold-view.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |
| coverage | 90% lines and branches | release 1.7 partition 99.2% and 100%, top 99.4% and 99.7% (sign-off); partition 99.1% and 100%, top 99.3% and 99.7% (with the listed exclusions); on the repaired RTL partition 99.2% and 100%, top 99.4% and 99.7% (that run's sign-off) | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst) (sign-off's coverage group), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst) |
| power | recorded | release 1.7 partition 18.08 mW, top 154.46 mW; release 1.6 partition 18.08 mW, top 154.52 mW; partition 18.0 mW, top 153.8 mW with its eight partitions; on the repaired RTL partition 18.12 mW, top 155.02 mW, and 154.31 mW in the top run of 2026-12-24 | [release 1.7](runs/2026-12-24-release-1.7.rst), [release 1.5](runs/2026-12-22-release-1.5.rst), [repaired RTL](runs/2026-12-23-crossing-scheduler-rebuild.rst), [top 2026-12-24](runs/2026-12-24-scc_top-stitch-and-placement.rst) |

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

The chain lengths are those of the placed databases of release 1.6 ([run record](runs/2026-12-24-release-1.6.rst)) and of the top run of 2026-12-24 before it, which have the same chains. `make scan-shift` passed in both on both levels (3,095 s in release 1.6), with 0 of 256 bits wrong on every chain and chain 0 of the top leading with the partitions, as it did in every release run. The top's simulation took 3,058 s on one core. An earlier run of the top had its `mgmt_clk` chain's first bit wrong. The testbench applied the pattern's first bit at the first falling edge, after both clocks had risen once, so the chain took in the idle value first. The bench now drives the first bit from the start. The kit's models cover the R cells only. The L and SL models are made at run time by renaming, because the three threshold flavours share their function. The simulation has zero delay.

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
| `make measure MEASURE_LEVEL=...` | the own measurements: utilization, SLVT share, clock arrivals, RC correlation, stage margin, flat timing, latency; `measure-damaged` shows that each can fail |
| `make rc-fit` | refits `flow/kit/rc.tcl` to OpenRCX extraction of a routed database |
| `make signoff` | every level from a clean build to GDS, then `signoff run --record` at each level, the views and every own check, with the partition on 6 threads and the top on 12 (2 h 43 min for release 1.7, 2 h 38 min for release 1.6, 5 h 18 min for release 1.5, 2 h 26 min for release 1.4 on a faster build machine, 4 h 35 min for release 1.2; outside CI) |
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

Closed in release 1.2: the partition is signed off; at the top, setup, slew, capacitance, fanout, clock slew, parasitics, IR drop, routing, LVS, DRC, the partition master, the scan links, the proofs against the RTL, the bench, coverage, mutants and gate-level simulation pass; the clock trees of both levels hold LVT buffers and inverters only; the stage margin passes at both levels; the views build (`make views`); scan shift passes on both levels.

Closed in release 1.4: `core_clk` port skew at the top (23.5 ps at SS against 55.6 ps, after six recorded attempts the clock-tree hook's strip feeds), hold at FF (+10.4 ps), and slew; sign-off's slack and clocks pass once their pending rows are removed.

Closed in release 1.5: one clean `make signoff` ends in SIGNOFF PASS at both levels.

Closed in release 1.7: on the repaired RTL, one clean `make signoff` ends in SIGNOFF PASS at both levels; the top's hold at FF on the QDR read-data inputs (−0.7 ps in release 1.6, +20.0 ps now) and flat timing pass. Release 1.6's miss came from the threshold ECO, which read the constraints before the extraction and so took its port budgets against a register 29 ps late at FF ([run record](runs/2026-12-24-release-1.7.rst)).

Open, the RC correlation in `signoff/pending` with its figure and cause, and the weaknesses below:

- The top's sign-off hold slack at FF is +3.8 ps, on three scan-in pins of the pending list (`u_writeback/u_pending/g_entry[1].partial[116]`); flat timing reads the same. The flow repairs hold to 25 ps on its own estimate.
- Every flow stage other than the two ECOs reads its constraints before its parasitics, so the register against which the port budgets are taken is chosen after the clock tree without wire parasitics and kept by each later stage. On release 1.7's routed top it lies 9 ps later at FF than sign-off's (Implementation flow chapter, Limits of version one).
- The top's mutants check passes with seven survivors (three of its full draw in the flush scheduler of `u_part2`, `u_part5` and `u_part6`, four of its control draw in `u_writeback.credit`, the skid hold of `u_part1` and the scheduler's `swap` and `nom_drop` selects); none has a better test yet (listed in the release 1.7 run record).

- RC correlation misses at both levels: the partition after three recorded attempts ([run record](runs/2026-12-20-scc_partition-rc-attempts.rst)), and the top in every release, 12.96% largest in releases 1.6 and 1.7.
- The layer RC table lowers the resistance of M2 to M5 below the kit's values, so the kit setup does not only tighten what the kit gives. A table with the kit as a floor misses the correlation at both levels (Implementation flow chapter, Layer RC table).
- The partition's five full runs repeat one result (placement and clock tree are the same files), so the margin table gives no spread at that level.
- The partition's surviving control mutants (in-flight entry 5, the skid hold path, the partition's own `init_done` input gate, the bank read enable and the sweep's round-robin pointer) need traffic that the interface contract rules out, change only power, or need more stale bits than the scheduler's bound allows. The Specification chapter, section Logic kept beyond the contract, states why the first four are kept; in-flight entry 4 is now filled by a bench step at a read latency beyond the contract. On the repaired RTL both mutants checks pass, the partition's with 26 of 30 and 14 of 20 caught and the top's with 27 of 30 and 16 of 20.
