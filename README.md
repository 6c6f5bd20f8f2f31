# Tukums-BPD

Tukums-BPD is the burst preamble detector of an MF-TDMA return-link demodulator chip.
It takes 32 carriers of 1.8 Msym/s from the channelizer, one sample a cycle at 115.2 MHz, finds the 32-symbol unique word of every burst at every half-symbol offset in four frequency bins, matches each detection to the burst time plan and reports it to the demodulator that owns the slot.
The demodulators then fetch the burst from a 256-sample history over a readout port per partition.
It is built in IHP SG13G2 as four copies of one hardened partition (`bpd_part`, eight carriers each) and a top (`bpd_top`), with 17 SRAMs.

![Block at global route (run 023), 8,780 x 779 um: top column with the time plan on the west, four partitions shown as their abstracts, the relay strip along the north edge, clock lines and taps in green](runs/pictures/bpd_top_groute_023.png)

**Status: release 1.1 is made, and the block is not signed off.** Release 1.1 is the build of run 033 at commit `d31c02c` (the flow of main), with the figures recorded from it in `runs/signoff.csv`: both levels end `SIGNOFF PASS` in their release runs (`make release`: partition 29 checks in 571 s, top 30 checks in 1,136 s). The block still fails the project's flat timing check, with 7 misses listed in `signoff/pending`. Release 1.0 (run 028, commit `61a2fa8`) had 33. RTL freeze is declared at commit `0845a9a`: later RTL changes need a reason from a report, a review or a failing test.

- `make signoff` ran in one piece from an empty `build/` (run 028, 8 threads) in 3 h 59 min: the partition to GDS in 58 minutes, the top to GDS in a further 2 h 19 min with the partition's sign-off beside it, then the top's sign-off (18 min) and the project's checks (23 min).
- The partition (`bpd_part`, 1,688.64 x 601.02 um, 52.6% finished) ends `SIGNOFF PASS` in that run (29 checks, DRC with the kit's extra rules and LVS among them) and in its release run (`make release-bpd_part`, 29 checks). Its layout is run 022's, byte for byte.
- The top (`bpd_top`, 8,780.16 x 778.68 um) passes 29 checks in that run, DRC (1,046 s) and LVS (948 s) among them, and fails one, `record`: the figures in `runs/signoff.csv` had been recorded from run 027's layout, which is the same byte for byte, but in a folder without the partition's sign-off, so its power figure left the partitions out (73.2 mW against 207.3 mW). The figures were recorded again from run 028, and the top's release run (`make release-bpd_top`) ends `SIGNOFF PASS bpd_top: 30 passed`.
- Flat timing of the finished block (`checks/flat_timing.tcl`) meets setup in both modes (`func` +0.166 ns, `shift` +0.338 ns at the slow corner) and every `cfg`, `smp` and `rd` budget of the partitions at all four placements. It misses hold at the `clk_rpt` to `clk_smp` hand-offs inside the partitions at the fast corner (-0.201 ns), one `clk_smp` to `clk_rpt` offset (0.322 ns at partition 3), `scan_clk` insertion and skew at the slow corner (5.19 and 0.92 ns), the 24 `scan_in` maximums in `func` (a budget that no longer fits the chain steps) and three `det_carrier` maximums of partition 3 (up to 4.876 ns against 4.6).
- `make signoff` at `d31c02c` (run 033, 8 threads, beside two other runs, 2 h 22 min): the partition ends `SIGNOFF PASS` (29 checks, setup +0.122 ns, hold +0.065 ns); the top passes 29 checks (setup +0.262 ns, hold +0.120 ns, DRC and LVS clean) and fails `record` only (15,265 excepted endpoints against 15,226 recorded), recorded from that build. Flat timing leaves 7 misses: `scan_clk` block skew 1.096 ns at the slow corner, five `shift` input minimums of partition 0 (down to -0.156 ns against -0.1) and `func` hold -0.007 ns at the slow corner on one report output. `func` setup (+0.080 ns), `scan_clk` insertion (5.067 ns) and every `clk_smp` to `clk_rpt` offset (0.154 to 0.221 ns) are met. The partition's trunk buffers now stand 400 um apart (its insertion 2.37 ns where it was 2.55), the top's `scan_clk` root buffer is gone, the partition's `clk_rpt` registers aim at the history macro, and the top's shift hold repair reads shift views of the partition (`runs/033-part-tree-scan-root.rst`, `runs/032-partition-clock-targets.rst`).
- `make signoff` on main at `d016967` (run 030, 8 threads, on a faster machine) took 1 h 51 min. The partition ends with every check passing but `record`, which then was recorded from that build; the top passes 28 checks (setup +0.028 ns, hold +0.104 ns) and failed `record` on its lower setup slack, recorded from that build too. Flat timing of that block leaves 10 misses, listed in `signoff/pending`: `func` setup -0.241 ns, the offset at partition 3 (0.308 ns), `scan_clk` insertion and block skew (5.33 and 1.07 ns at the slow corner) and six `shift` input minimums of partition 0. Hold is met flat in both modes at both corners (+0.069 ns `func` fast), every `det_carrier` budget is met, and hold buffers are 2.26% (partition), 2.60% (top) and 2.39% as placed.

Each figure below names the run that gave it (`runs/`).
The open items are in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_smp` | 115.2 MHz (8.68 ns), slow corner | partition +0.122 ns; top +0.262 ns; flat +0.080 ns (`func`), +0.308 ns (`shift`) | 033 |
| Hold at every corner | met, within the hold-buffer budget | partition +0.065 ns, top +0.120 ns (sign-off, every mode and corner); flat +0.016 ns (`func`, fast), +0.058 ns (`shift`, fast), -0.007 ns (`func`, slow, the `m_rpt_tdata[26]` output against its minimum) | 033 |
| Hold buffers | under 10% of cell area per level and as placed | partition 2.32%, top 2.67%, 2.45% as placed (`make hold-report`, `runs/hold_report_033.txt`) | 033 |
| Placed cells | about 83,000 | 140,276 (4 x 23,140 + 47,716) | 028 |
| SRAMs | 17 | 17 | 028 |
| Outline | rectangle of at least 5:1 | 8,780.16 x 778.68 um, 11.3:1, 6,836,930 um2 (goal 7,000,000) | 028 |
| Partition utilization | 52% | 52.5% finished; die 1,014,906 um2 (goal 1,030,000) | 033 |
| Channels between partitions | at most 30 um | 19.7 um (partition origins 1,708.32 um apart, partitions 1,688.64 um wide) | 028 |
| Layers | partitions Metal1 to Metal5, grid Metal5 and TopMetal1; top adds TopMetal1 | as specified (floorplan check) | CI |
| Static IR drop | within 3% per rail, 1.5% per level | partition 0.076%, top 0.113% (supplies ideal at the TopMetal pins) | 028 |
| Insertion delay | at most 5.1 ns (plan: 3.3 top, 1.8 partition) | flat timing, slow: 3.80 ns `clk_smp`, 3.78 ns `clk_rpt`, 5.07 ns `scan_clk`; fast 1.91, 1.82 and 2.63 ns; partition alone 2.37 ns to its latest `clk_smp` register (over the plan's 1.8 ns share) | 033 |
| Skew | 0.5 ns in a partition, 0.8 ns across the block | flat timing, slow: block 0.72 / 0.75 / 1.10 ns (`clk_smp`, `clk_rpt`, `scan_clk`; `scan_clk` over target), fast 0.34 / 0.23 / 0.47 ns; in a partition 0.25 to 0.29 / 0.25 / 0.43 ns at all four placements | 033 |
| `clk_smp` to `clk_rpt` at the history | at most 0.3 ns | 0.154 to 0.221 ns at the four partitions in flat timing (slow), 0.051 to 0.153 ns (fast); the partition alone puts its readout registers 0.19 to 0.28 ns after the macro, so the margin is the top's | 033 |
| Port budgets | met at all four placements, both modes and corners | partition met alone at sign-off; flat timing finds 5 misses, all `shift` input minimums of partition 0 (`smp_data[5]`, `[12]`, `[18]`, down to -0.156 ns against -0.1); every `func` budget is met | 033 |
| Scan | four balanced chains per partition and four at the top | block chains of 4,068, 4,063, 4,068 and 4,063 flops shift clean on the final netlists | 028 |
| Routing | no overflow, no DRC marker | 0 overflow and 0 router markers at both levels; DRC and LVS clean at both levels (the top's without the kit's extra rules) | 033 |
| Bursts reported | ratio of reported to planned bursts exactly 1.0 | 512 of 512 (top bench, `test=workload`) | 028 |
| Testbench | mutants: 26 of 30 and 14 of 20 | partition 26 of 30 and 17 of 20; top 26 of 30 and 16 of 20 | 028 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.3% and 99.2% | 028 |

Run 033 is release 1.1 (commit `d31c02c`, whose flow is that of main); run 028 is release 1.0 (commit `61a2fa8`).

Open besides `signoff/pending`: the stricter reading of the kit's antenna rule (`signoff help closing`) finds 5 gates of run 033's top at cumulative ratios of 201.5 to 237.9 against 200, two over 220 (9 gates, 200.0 to 264.7, in run 032's), where the kit's deck and sign-off pass them; no diodes have been added for them. Two flow changes are held back in the history (commits `bebdc95` and `21b38ca`, run 034): a finishing ECO that brings the partition's readout registers to the history macro's clock arrival on the routed extraction, and a 0.3 ns setup margin for the top's finishing repair. Run 034 showed that the top's lines bring partition 3's `clk_rpt` pin about 0.2 ns ahead of its `clk_smp` pin on the routed layout, which run 033's late partition registers happened to cancel; with the partition mended, the offset there was 0.407 ns, so the partition ECO waits for a matching trim of the top's pins on the routed extraction.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `/opt/pdk`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.
The top's sign-off leaves out the kit deck's extra rules (`[decks] extra_rules = false` in `signoff/bpd_top.toml`), as a release run over 10,000 cells does: with them the top's DRC alone took 8,747 s (run 021), which put `make signoff` over its 5.5 hour bound. The main, back-end and well rules run in full; the extra rules (272 rules that the command runs flat in six parts, among them the metal slit, filler, seal ring, pad, MIM and device rules) are checked on the partition only, in `make signoff` (run 026: clean).
Flow stages run at 8 threads (`THREADS`, default 8), and a stage repeats exactly only at the same count; the runs in `runs/` from 014 on used 8, except run 020, whose stages up to global route ran at 6 (`make THREADS=6 build/bpd_top/6_grt.odb` repeats them, and the later stages ran at 8).

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): sign-off lock, testbenches, coverage and mutants of both levels, the partition through global placement, early sign-off of both levels, and the floorplan and scan target check |
| `make part` | partition to GDS and its views, written from the finished partition |
| `make top` | top through placement, with the partition's views (`VIEW_STAGE=5_cts` lets the top start before the partition is routed) |
| `make check` | floorplan and scan targets of both placed levels |
| `make part-route`, `make top-route` | each level through scan stitching, clock tree, global and detailed routing |
| `make part-final`, `make top-final` | each level through fill and GDS |
| `make top-clocks` | clock arrivals of the top per mode and corner, with the partitions estimated from their views (`CLOCK_STAGE`, default `6_grt`) |
| `make signoff` | every level to GDS, the sign-off command on each level (the partition's beside the top's flow) and the project's own checks, with stage and wall times in `build/signoff_times.txt` (run 028: 3 h 59 min in all) |
| `make release`, `make release-LEVEL` | after `make signoff`: the sign-off command's release bars on each level in `build/release/LEVEL/` (`-j2` runs both side by side); a release run can't write `runs/signoff.csv`, so figures are recorded first by `signoff run signoff/LEVEL.toml --record` |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/`: GDS, abstract with antenna figures, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make hold-report`, `make hold-report-part` | hold cells by type and region, and hold timing per mode at the slow, typical and fast corners, per level and as placed |
| `make -f checks/checks.mk checks-bad` | shows each of the project's own checks failing on its bad input |

Open items stand in `signoff/pending`, the sign-off command's own under `LEVEL:CHECK` keys and the project's own checks under their script names.
The project's own checks in `checks/` cover what `signoff` does not measure: a four-state simulation (no control output unknown after reset), a scan shift simulation through every chain, flat timing of the block with the partition's port budgets at all four placements, the hold-buffer share and the north strip's overflow.
Each is shown failing on a bad input in `tests/cases/checks` by `make -f checks/checks.mk checks-bad`.
The flat timing check counts every partly annotated driver as a miss, since on run 025's layout it had timed 102 open clock line nets without an error. It also reports drivers with no parasitics at all, which it does not count as misses: they drive nets with no load, which the extraction leaves out. Release 1.0 has 686: three unread APB inputs, two unused SRAM outputs, and the 681 leaves of buffer trees (2,321 buffers in all) that scan stitching left driving nothing (run 029). Stitching now removes such buffers, and `make ci-flow` fails on any cell that drives nothing.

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
