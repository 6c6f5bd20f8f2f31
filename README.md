# Tukums-BPD

Tukums-BPD is the burst preamble detector of an MF-TDMA return-link demodulator chip.
It takes 32 carriers of 1.8 Msym/s from the channelizer, one sample a cycle at 115.2 MHz, finds the 32-symbol unique word of every burst at every half-symbol offset in four frequency bins, matches each detection to the burst time plan and reports it to the demodulator that owns the slot.
The demodulators then fetch the burst from a 256-sample history over a readout port per partition.
It is built in IHP SG13G2 as four copies of one hardened partition (`bpd_part`, eight carriers each) and a top (`bpd_top`), with 17 SRAMs.

![Release 1.2's routed block (run 036, `make pictures`), 8,780 x 779 um: the four partitions outlined in blue, the time-plan SRAM in the south-west, the top's clock lines and stages in red over the relay strip and the column, taps and roots in green](runs/pictures/bpd_top_release_036.png)

Close views of the same layout: [column](runs/pictures/bpd_top_release_column_036.png), [strip entrance](runs/pictures/bpd_top_release_strip_entrance_036.png), [partition 1 with its neighbours](runs/pictures/bpd_top_release_partition1_036.png).

**Status: signed off. Release 1.2 is the build of run 036 (commit `86b6be1`), and `make signoff` on it (run 037, commit `b40886f`) ends `SIGNOFF PASS` at both levels with every project check of that release passing.** The partition passes 29 checks and the top 30, DRC and LVS among them, in that run and in both release runs (`make -j2 release`: partition 501 s, top 963 s). `signoff/pending` is empty. RTL freeze is declared at commit `0845a9a`: later RTL changes need a reason from a report, a review or a failing test.

Release 1.3 is being built. Its flow adds a stricter antenna deck to finishing and to the project's checks, sets the Liberty views' clock tree paths to the block's register arrivals, and corrects flat timing, whose fast sessions had read the slow corner's SPEF (run 038). Its first `make signoff` from empty (run 039, commit `479d96a`) stopped at the partition's finishing on a relative report path of the antenna deck. Run 040 is the same from empty at commit `ebc1455`, the fix: the partition ends `SIGNOFF PASS` (29 checks, setup +0.195 ns, hold +0.069 ns) and its release run passes; the top reached GDS after 8,447 s with none of its own gates left under the stricter deck. The top's sign-off fails `slack` and `record` (28 checks pass, DRC and LVS among them): setup in `func` at the slow corner reads -0.648 ns on 16 matcher endpoints (`u_matcher/g_lane[0].h1_carrier[2]_reg` to `h2_count_late[16]_reg`, a logic path of 8.6 ns behind a chain of four fanout buffers), where release 1.2 had +0.336 ns. The top's layout moved with the new views, whose clock tree paths the tree builder reads for the partitions' pins, and that path's repair came out worse; release 1.3 is therefore not signed off, and release 1.2 stays the signed-off release. The stricter deck on run 040's final GDS flags one gate at each level, the partition's own window SRAM input at 237.9 (in all four partitions), where run 036's top had eight.

- Run 036 is `make signoff` on run 035's build, restarted at the top's shift ECO, so release 1.2 was not made from an empty `build/` at its own commit: run 035 was, at `8e5f482`, which differs only in the top's shift ECO and finishing margin.
- Wall time of `make signoff` from empty at 8 threads: 1 h 59 min for run 035, alone on a 15-core, 48 GB machine; a clean checkout of `d612661` on another machine of the same size took 3 h 46 min, with the top's detailed route and finishing each about twice as long.
- Flat timing of release 1.2's layout, with each corner's own SPEF (run 038): setup +0.156 ns (`func`) and +0.627 ns (`shift`) at the slow corner, hold +0.103 ns at the fast corner in both modes; block skew 0.47 / 0.42 / 0.54 ns (`clk_smp`, `clk_rpt`, `scan_clk`, slow), insertion 3.95 / 3.87 / 4.86 ns, every `clk_smp` to `clk_rpt` offset 0.151 to 0.218 ns, and every port budget met at all four placements in both modes and corners. Run 036's fast figures had been read with the slow SPEF.
- Flat timing reads top paths 2 to 3% slower than the top's sign-off, because sign-off reads the flow platform's copy of the standard-cell Liberty (revision 0.1.3) and the flow and flat timing read the kit's own (revision 0.1.4). The flow keeps the kit's, the slower of the two.

Each figure below names the run that gave it (`runs/`).
`signoff/pending` is empty; what is still open is listed under the table.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_smp` | 115.2 MHz (8.68 ns), slow corner | partition +0.195 ns; top +0.336 ns; flat +0.156 ns (`func`), +0.627 ns (`shift`) | 036 |
| Hold at every corner | met, within the hold-buffer budget | partition +0.069 ns, top +0.105 ns (sign-off, every mode and corner); flat +0.103 ns at the fast corner in both modes (run 038), +0.323 ns (`func`) and +0.338 ns (`shift`) at the slow corner | 036 |
| Hold buffers | under 10% of cell area per level and as placed | partition 2.19%, top 2.35%, 2.25% as placed (`checks/hold_buffers.py`) | 036 |
| Placed cells | about 83,000 | 140,276 (4 x 23,140 + 47,716) | 028 |
| SRAMs | 17 | 17 | 028 |
| Outline | rectangle of at least 5:1 | 8,780.16 x 778.68 um, 11.3:1, 6,836,930 um2 (goal 7,000,000) | 028 |
| Partition utilization | 52% | 52.4% finished (46.7% placed); die 1,014,906 um2 (goal 1,030,000) | 036 |
| Channels between partitions | at most 30 um | 19.7 um (partition origins 1,708.32 um apart, partitions 1,688.64 um wide) | 028 |
| Layers | partitions Metal1 to Metal5, grid Metal5 and TopMetal1; top adds TopMetal1 | as specified (floorplan check) | CI |
| Static IR drop | within 3% per rail, 1.5% per level | partition 0.071%, top 0.125% (supplies ideal at the TopMetal pins) | 036 |
| Insertion delay | at most 5.1 ns (plan: 3.3 top, 1.8 partition) | flat timing, slow: 3.95 ns `clk_smp`, 3.87 ns `clk_rpt`, 4.86 ns `scan_clk`; fast 1.87, 1.79 and 2.42 ns (run 038); partition alone 2.31 ns to its latest `clk_smp` register (over the plan's 1.8 ns share) | 036 |
| Skew | 0.5 ns in a partition, 0.8 ns across the block | flat timing, slow: block 0.47 / 0.42 / 0.54 ns (`clk_smp`, `clk_rpt`, `scan_clk`), fast 0.29 / 0.23 / 0.33 ns (run 038); in a partition 0.26 to 0.29 / 0.25 to 0.27 / 0.35 ns at all four placements | 036 |
| `clk_smp` to `clk_rpt` at the history | at most 0.3 ns | 0.151 to 0.218 ns at the four partitions in flat timing (slow), 0.068 to 0.129 ns (fast, run 038); the partition alone puts its readout registers 0.033 ns before the macro | 036 |
| Port budgets | met at all four placements, both modes and corners | met in flat timing; narrowest margin 0.051 ns (`det_power[2]` of partition 3, `func` output minimum, fast, run 038) | 036 |
| Scan | four balanced chains per partition and four at the top | block chains of 4,068, 4,063, 4,068 and 4,063 flops shift clean on the final netlists | 036 |
| Routing | no overflow, no DRC marker | 0 overflow and 0 router markers at both levels; DRC and LVS clean at both levels (the top's without the kit's extra rules) | 036 |
| Bursts reported | ratio of reported to planned bursts exactly 1.0 | 512 of 512 (top bench, `test=workload`) | 028 |
| Testbench | mutants: 26 of 30 and 14 of 20 | partition 26 of 30 and 17 of 20; top 26 of 30 and 16 of 20 | 028 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.3% and 99.2% | 028 |

Run 036 is the build of commit `86b6be1`; run 033 is release 1.1 (commit `d31c02c`) and run 028 release 1.0 (commit `61a2fa8`).

Open, with release 1.2's layout: the stricter antenna deck (`signoff help closing`), which the kit's deck and sign-off do not apply, flags 8 gates over its ratio of 200, the worst at 269.1 (run 038). Finishing now puts diodes beside such gates, which cleared six of them on that layout; two SRAM inputs stay, the time-plan SRAM's `B_ADDR[6]` at 269.1 and a window SRAM's address input inside each partition at 237.9, because the SRAM's own Metal2 on the pin fills most of the ratio and the router joins the diodes on Metal3 (`doc/backend.rst`). The project's antenna check fails on both levels until they are repaired.
Release 1.2's hand-off Liberty carries `write_timing_model`'s clock tree paths, which leave out the SDC's derates and, at the top, the partitions' own trees (top `clk_rpt` 1.167 / 1.399 ns against 3.87 ns of insertion); release 1.3's views carry the register arrivals, within 0.045 ns of flat timing on release 1.2's layout (run 038, `checks/lib_clocks.py`).
Also open: the partition's insertion delay (2.31 ns to its latest `clk_smp` register) is over the plan's 1.8 ns share, although the block's total is within 5.1 ns.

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
| `make signoff` | every level to GDS, the sign-off command on each level (the partition's beside the top's flow) and the project's own checks, with stage and wall times in `build/signoff_times.txt` (run 035: 1 h 59 min in all); the stricter antenna deck runs beside the top's sign-off |
| `make release`, `make release-LEVEL` | after `make signoff`: the sign-off command's release bars on each level in `build/release/LEVEL/` (`-j2` runs both side by side); a release run can't write `runs/signoff.csv`, so figures are recorded first by `signoff run signoff/LEVEL.toml --record` |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/`: GDS, abstract with antenna figures, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make hold-report`, `make hold-report-part` | hold cells by type and region, and hold timing per mode at the slow, typical and fast corners, per level and as placed |
| `make -f checks/checks.mk checks-bad` | shows each of the project's own checks failing on its bad input |
| `make pictures` | pictures of the finished block in `build/pictures/`: the whole block and close views of the column, the strip entrance and partition 1 |

Open items stand in `signoff/pending`, the sign-off command's own under `LEVEL:CHECK` keys and the project's own checks under their script names.
The project's own checks in `checks/` cover what `signoff` does not measure: a four-state simulation (no control output unknown after reset), a scan shift simulation through every chain, flat timing of the block with the partition's port budgets at all four placements, the Liberty views' clock tree paths against flat timing (`checks/lib_clocks.py`), the stricter antenna deck on both levels' GDS (`make check-antenna`), the hold-buffer share and the north strip's overflow.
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
