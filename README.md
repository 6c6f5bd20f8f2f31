# Tukums-BPD

Tukums-BPD is the burst preamble detector of an MF-TDMA return-link demodulator chip.
It takes 32 carriers of 1.8 Msym/s from the channelizer, one sample a cycle at 115.2 MHz, finds the 32-symbol unique word of every burst at every half-symbol offset in four frequency bins, matches each detection to the burst time plan and reports it to the demodulator that owns the slot.
The demodulators then fetch the burst from a 256-sample history over a readout port per partition.
It is built in IHP SG13G2 as four copies of one hardened partition (`bpd_part`, eight carriers each) and a top (`bpd_top`), with 17 SRAMs.

![Placed block, 8,968 x 684 um: top column with the time plan on the west, four partitions, the relay strip along the north edge](runs/pictures/bpd_top_place.png)

**Status: not signed off.** RTL freeze is declared at commit `0845a9a`: later RTL changes need a reason from a report, a review or a failing test.
The frozen outline is a partition of 1,688.64 x 585.90 um (48.7% utilization at placement, sized for 52% finished) and a block of 8,968.32 x 684.18 um.
The partition is routed clean and its sign-off run at RTL freeze ends `SIGNOFF OPEN`: 27 checks pass, DRC, LVS, rtl, equiv and the record among them, and slack and port buffers stay open (run 010).
The top is placed and its clock tree is built by regions, but its insertion delay is over target, shift-mode hold repair breaks its functional setup, and global routing overflows on the readout nets (runs 012 and 013); it is not routed in detail, and flat timing of the block has not run.
Each figure below names the run that gave it (`runs/`).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_smp` | 115.2 MHz (8.68 ns), slow corner | partition -0.046 ns at sign-off (4 endpoints); top -2.47 ns after its tree, on paths padded by shift-mode hold repair | 010, 013 |
| Hold at every corner | met, within the hold-buffer budget | partition -0.031 ns `func` and -0.034 ns `shift` at the fast corner (one scan head); top not routed | 010 |
| Hold buffers | under 10% of cell area per level and as placed | partition 1.36% plus 7 cells in `shift`; top not measured | 010 |
| Placed cells | about 83,000 | 118,725 (4 x 19,222 + 41,837) | 003 |
| SRAMs | 17 | 17 | 003 |
| Outline | rectangle of at least 5:1 | 8,968.32 x 684.18 um, 13.1:1 | 012 |
| Partition utilization | 52% | 48.7% at placement, sized for 52% finished | 010 |
| Channels between partitions | at most 30 um | 19.7 um | 012 |
| Layers | partitions Metal1 to Metal5, grid Metal5 and TopMetal1; top adds TopMetal1 | as specified (floorplan check) | CI |
| Static IR drop | within 3% per rail, 1.5% per level | partition 0.05% (supplies ideal at its TopMetal1 pins); top not measured | 010 |
| Insertion delay | at most 5.1 ns (plan: 3.3 top, 1.8 partition) | partition 2.12 ns; block about 5.4 ns mean and 5.6 ns worst at the top's registers, over target | 010, 012 |
| Skew | 0.5 ns in a partition, 0.8 ns across the block | partition 0.39 ns; top registers within 0.27 ns, partitions aligned to their mean; flat figure not measured | 010, 012 |
| `clk_smp` to `clk_rpt` at the history | at most 0.3 ns | partition: `clk_rpt` registers 0.05 ns from the `clk_smp` mean; flat not measured | 010 |
| Port budgets | met at all four placements, both modes and corners | partition budgets met at sign-off but for the one setup miss; flat timing not run | 010 |
| Scan | four balanced chains per partition and four at the top | partition 4 x 562 flops; top 4 x 1,819 or 1,820, asynchronous registers on one chain | 010, 012 |
| Routing | no overflow, no DRC marker | partition: 0 overflow, 0 markers, DRC and LVS clean; top 2,002 global-route overflows, 80 in the strip | 010, 013 |
| Bursts reported | ratio of reported to planned bursts exactly 1.0 | 512 of 512 (top bench, `test=workload`) | CI |
| Testbench | mutants: 26 of 30 and 14 of 20 | partition 26 of 30 and 17 of 20; top 25 of 30 (open, listed) and 16 of 20 | CI |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.3% and 99.2% | CI |

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `/opt/pdk`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): sign-off lock, testbenches, coverage and mutants of both levels, the partition through global placement, early sign-off of both levels, and the floorplan and scan target check |
| `make part` | partition to GDS and its views, written from the finished partition |
| `make top` | top through placement, with the partition's views (`VIEW_STAGE=5_cts` lets the top start before the partition is routed) |
| `make check` | floorplan and scan targets of both placed levels |
| `make part-route`, `make top-route` | each level through scan stitching, clock tree, global and detailed routing |
| `make part-final`, `make top-final` | each level through fill and GDS |
| `make signoff` | every level to GDS, the sign-off command on each level and the project's own checks (hours; not yet run to the end) |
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
