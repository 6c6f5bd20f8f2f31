# Tukums-BPD

Tukums-BPD is the burst preamble detector of an MF-TDMA return-link demodulator chip.
It takes 32 carriers of 1.8 Msym/s from the channelizer, one sample a cycle at 115.2 MHz, finds the 32-symbol unique word of every burst at every half-symbol offset in four frequency bins, matches each detection to the burst time plan and reports it to the demodulator that owns the slot.
The demodulators then fetch the burst from a 256-sample history over a readout port per partition.
It is built in IHP SG13G2 as four copies of one hardened partition (`bpd_part`, eight carriers each) and a top (`bpd_top`), with 17 SRAMs.

![Placed block, 8,968 x 684 um: top column with the time plan on the west, four partitions, the relay strip along the north edge](runs/pictures/bpd_top_place.png)

**Status: not signed off.** The partition is routed clean through its own flow, and its first full sign-off run passes 23 checks, DRC and LVS among them, and fails five (run 009). The top is placed with its chains stitched.
The top's clock tree and routing, the full sign-off run of either level and the flat timing of the block are still open.
Each figure below names the run that gave it (`runs/`); the latest, run 009, is from commit `c37595d`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_smp` | 115.2 MHz (8.68 ns), slow corner | partition met after the clock tree and global route (estimated parasitics); top at placement -0.001 ns with chains stitched | 007, 006 |
| Hold at every corner | met, within the hold-buffer budget | partition met at slow and fast before extraction; top not yet | 007 |
| Hold buffers | under 10% of cell area per level and as placed | partition 1.50%; the top must add the north padding (up to about 6% of the strip) | 007 |
| Placed cells | about 83,000 | 118,725 (4 x 19,222 + 41,837) | 003 |
| SRAMs | 17 | 17 | 003 |
| Outline | rectangle of at least 5:1 | 8,968.32 x 684.18 um, 13.1:1 | 004 |
| Partition utilization | 52% | 48.2% at placement, sized for 52% finished | 003 |
| Channels between partitions | at most 30 um | 19.7 um | 003 |
| Layers | partitions Metal1 to Metal5, grid Metal5 and TopMetal1; top adds TopMetal1 | as specified (floorplan check) | 003 |
| Static IR drop | within 3% per rail, 1.5% per level | partition within 1.5% on VDD and VSS (sign-off `ir`); top not measured | 009 |
| Insertion delay | at most 5.1 ns (plan: 3.3 top, 1.8 partition) | partition 1.96 to 2.20 ns, over its 1.8 ns share; the top's first tree was unusable (up to 33 ns) | 005, 006 |
| Skew | 0.5 ns in a partition, 0.8 ns across the block | partition 0.49 ns (`clk_smp`), 0.30 ns (`clk_rpt`); block not built | 005 |
| `clk_smp` to `clk_rpt` at the history | at most 0.3 ns | 0.064 ns in the partition | 005 |
| Port budgets | met at all four placements, both modes and corners | met in a placement estimate with ideal clocks only | own check, estimate |
| Scan | four balanced chains per partition and four at the top | partition 4 x 562 flops, shift simulation passes; top stitched, its `func` crossings at chain clock changes not yet bounded | 005, 006 |
| Routing | no overflow, no DRC marker | partition: 0 overflow, 0 router markers, 0 antenna violations, DRC and LVS clean; top not routed | 007, 009 |
| Bursts reported | ratio of reported to planned bursts exactly 1.0 | 512 of 512 (top bench, `test=workload`) | CI |
| Testbench | mutants: 26 of 30 and 14 of 20 | partition 25 of 30 (open, listed) and 17 of 20; top 26 of 30 and 15 of 20 | CI |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.3% and 99.2% | CI |

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `/opt/pdk`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): sign-off lock, testbenches, coverage and mutants of both levels, the partition through global placement, early sign-off of both levels, and the floorplan and scan target check |
| `make part` | partition through placement and its views |
| `make top` | top through placement, with the partition's views |
| `make check` | floorplan and scan targets of both placed levels |
| `make part-route`, `make top-route` | each level through scan stitching, clock tree, global and detailed routing |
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
