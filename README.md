# Tukums-BPD

Tukums-BPD is the burst preamble detector of an MF-TDMA return-link demodulator chip.
It takes 32 carriers of 1.8 Msym/s from the channelizer, one sample a cycle at 115.2 MHz, finds the 32-symbol unique word of every burst at every half-symbol offset in four frequency bins, matches each detection to the burst time plan and reports it to the demodulator that owns the slot.
The demodulators then fetch the burst from a 256-sample history over a readout port per partition.
It is built in IHP SG13G2 as four copies of one hardened partition (`bpd_part`, eight carriers each) and a top (`bpd_top`), with 17 SRAMs.

![Routed block, 8,997 x 703 um: top column with the time plan on the west, four partitions shown as their abstracts, the relay strip along the north edge](runs/pictures/bpd_top_routed.png)

**Status: the partition signs off; the block does not.** RTL freeze is declared at commit `0845a9a`: later RTL changes need a reason from a report, a review or a failing test.
The partition (`bpd_part`, 1,688.64 x 582.12 um) ends `SIGNOFF PASS`: 28 checks pass, DRC and LVS among them (run 018).
The top as routed in run 016 (`bpd_top`, 8,996.64 x 703.08 um) has no overflow and no marker from the router, and LVS and DRC pass (DRC in a run of its own, 7,669 s); its sign-off run fails on slack, clock skew in shift mode and port buffers, and those items are listed in `signoff/pending`.
The committed scripts take a fix for each of those misses (run 020): a buffer at every readout port in rows under raised partitions, strong buffers at the clock pins, the matcher held in the column, `scan_clk` lines from the centre and a wider strip. A timing ECO on the routed layout is written but off, since its detailed route stopped with DRT-1010 on run 020.
Run 020 met setup and hold at both corners at global route with no overflow (8,830.08 x 759.78 um), and its detailed route ended with no marker after 4 hours; its finish, without the timing ECO, wrote a clean GDS; its sign-off is still to come, so the figures below stay those of run 016 where the top is concerned.
Flat timing of the block fails too, on skew, the `clk_smp` to `clk_rpt` offset and the partition budgets; the project's other checks pass on the final netlists.
Each figure below names the run that gave it (`runs/`).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_smp` | 115.2 MHz (8.68 ns), slow corner | partition +0.089 ns at sign-off; top -0.596 ns (260 endpoints, strip-to-column paths of the matcher) | 018, 016 |
| Hold at every corner | met, within the hold-buffer budget | partition +0.036 ns; top `func` -0.088 ns (7 endpoints), `shift` -3.08 ns (141 endpoints, `pclk` registers late in shift) | 018, 016 |
| Hold buffers | under 10% of cell area per level and as placed | partition 1.78%, top 1.08%, 1.51% as placed (`make check-hold-buffers` on the final databases) | 016 |
| Placed cells | about 83,000 | 139,062 (4 x 23,107 + 46,634) | 016, 018 |
| SRAMs | 17 | 17 | 003 |
| Outline | rectangle of at least 5:1 | 8,996.64 x 703.08 um, 12.8:1 | 016 |
| Partition utilization | 52% | 48.7% at placement, sized for 52% finished | 010 |
| Channels between partitions | at most 30 um | 19.7 um | 012 |
| Layers | partitions Metal1 to Metal5, grid Metal5 and TopMetal1; top adds TopMetal1 | as specified (floorplan check) | CI |
| Static IR drop | within 3% per rail, 1.5% per level | partition 0.056%; top 0.092% (supplies ideal at the TopMetal pins) | 018, 016 |
| Insertion delay | at most 5.1 ns (plan: 3.3 top, 1.8 partition) | block 4.83 ns for `clk_smp` and 4.79 ns for `clk_rpt` in flat timing at the slow corner; partition alone 2.35 ns; partition pins 2.2 ns at the top | 016, 018 |
| Skew | 0.5 ns in a partition, 0.8 ns across the block | partition 0.42 ns alone; block 1.05 ns for `clk_smp` and 1.61 ns for `clk_rpt` in flat timing, over target; top `shift` port skew 3.86 ns against 1.2 | 018, 016 |
| `clk_smp` to `clk_rpt` at the history | at most 0.3 ns | partition alone: `clk_rpt` registers 0.03 ns from the `clk_smp` mean after the tree; flat timing 0.36 to 0.50 ns at the four partitions, over target | 017, 016 |
| Port budgets | met at all four placements, both modes and corners | partition met alone at sign-off; flat timing finds 1,325 budget misses at the four placements, most on `shift` input minimums | 018, 016 |
| Scan | four balanced chains per partition and four at the top | block chains of 4,068, 4,063, 4,068 and 4,063 flops shift clean on the final netlists | 016 |
| Routing | no overflow, no DRC marker | partition: 0 overflow, DRC and LVS clean; top: 0 overflow, 0 router markers, LVS clean, DRC without a verdict | 018, 016 |
| Bursts reported | ratio of reported to planned bursts exactly 1.0 | 512 of 512 (top bench, `test=workload`) | CI |
| Testbench | mutants: 26 of 30 and 14 of 20 | partition 26 of 30 and 17 of 20; top 25 of 30 (open, listed) and 16 of 20 | CI |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.3% and 99.2% | CI |

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `/opt/pdk`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.
Flow stages run at 8 threads (`THREADS`, default 8), and a stage repeats exactly only at the same count; the runs in `runs/` from 014 on used 8.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): sign-off lock, testbenches, coverage and mutants of both levels, the partition through global placement, early sign-off of both levels, and the floorplan and scan target check |
| `make part` | partition to GDS and its views, written from the finished partition |
| `make top` | top through placement, with the partition's views (`VIEW_STAGE=5_cts` lets the top start before the partition is routed) |
| `make check` | floorplan and scan targets of both placed levels |
| `make part-route`, `make top-route` | each level through scan stitching, clock tree, global and detailed routing |
| `make part-final`, `make top-final` | each level through fill and GDS |
| `make signoff` | every level to GDS, the sign-off command on each level and the project's own checks (hours) |
| `make -f checks/checks.mk checks-bad` | shows each of the project's own checks failing on its bad input |

Open items stand in `signoff/pending`, the sign-off command's own under `LEVEL:CHECK` keys and the project's own checks under their script names.
The project's own checks in `checks/` cover what `signoff` does not measure: a four-state simulation (no control output unknown after reset), a scan shift simulation through every chain, flat timing of the block with the partition's port budgets at all four placements, the hold-buffer share and the north strip's overflow.
Each is shown failing on a bad input in `tests/cases/checks` by `make -f checks/checks.mk checks-bad`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package and wrappers of SRAMs, clock cells and synchronizers), `part`, `top` |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference models and the vectors they generate |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, placement and later stages, one script a stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `checks/` | the project's own checks for what `signoff` does not measure |
| `doc/` | the design plan, interface, floorplan, timing, integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |
