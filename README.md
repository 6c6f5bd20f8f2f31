# Tukums-BPD

Tukums-BPD is the burst preamble detector of an MF-TDMA return-link demodulator chip.
It takes 32 carriers of 1.8 Msym/s from the channelizer, one sample a cycle at 115.2 MHz, finds the 32-symbol unique word of every burst at every half-symbol offset in four frequency bins, matches each detection to the burst time plan and reports it to the demodulator that owns the slot.
The demodulators then fetch the burst from a 256-sample history over a readout port per partition.
It is built in IHP SG13G2 as four copies of one hardened partition (`bpd_part`, eight carriers each) and a top (`bpd_top`), with 17 SRAMs.

![Release 1.4's routed block (`make pictures` on run 050's build, the same bytes as run 049's), 8,940 x 779 um: the four partitions outlined in blue, the time-plan SRAM in the south-west, the top's clock lines and stages in red over the relay strip and the column, taps and roots in green](runs/pictures/bpd_top_049.png)

Close views of the same layout: [column](runs/pictures/bpd_top_column_049.png), [strip entrance](runs/pictures/bpd_top_strip_entrance_049.png), [partition 1 with its neighbours](runs/pictures/bpd_top_partition1_049.png).

**Status: `make signoff` from an empty `build/` at commit `48c45f6` (run 050, 8 threads, 3 h 3 min) ended `SIGNOFF PASS` at both levels in the run itself (partition 29 checks, top 30, DRC and LVS among them), every one of the project's own checks passed, and the release runs on its build passed too (partition 29 checks in 321 s, top 30 in 701 s). This is release 1.4. One target stays open in `signoff/pending`: the placed-cell count (below).** Run 050 rebuilt the same finished databases and netlists as run 049, which had first made release 1.4 from kept stages (`runs/048-column-spread.rst`), MD5 for MD5 at both levels (`runs/050-release-from-empty.rst`). RTL freeze is declared at commit `0845a9a`: later RTL changes need a reason from a report, a review or a failing test.

- Release 1.4 carries two mends of the top RTL after release 1.3, which the bench tests (`test=skip`, and the write pulses in `test=resets` and `test=capture`): the matcher lost the valid slot behind invalid plan entries, and an `rst_n` pulse shorter than a `pclk` cycle let a write that ended with `apb_pslverr` take effect (commits `b2e8f3c`, `1ddb369`, `f9ce71e`; runs 045 and 046).
- Flat timing now passes: the matcher's worst endpoint reads +0.312 ns (`func`, slow corner) where release 1.3 read -0.139 ns on `u_matcher/g_lane[0].h2_count_late[16]_reg`. The stricter antenna deck flags no gate on either level's GDS (release 1.3: the window SRAM's `A_BIST_ADDR[5]` at 237.9).
- The top's placement spreads the matcher cells that it moves back into the column (commit `328e3f2`), and the top's whole detailed route, antenna round included, took 51 minutes in run 049 beside other runs and 41 in run 050 alone, where run 046's first route alone took 3 h 16 min. Finishing keeps 1.6 um of Metal2 open below three neighbouring time-plan SRAM inputs (commit `7d96d7d`), where 0.8 um left two markers that the router never cleared.
- Wall time of `make signoff` from empty at 8 threads: 3 h 3 min for run 050 (11,022 s) alone on the 15-core, 48 GB machine, of which the top's detailed route took 41 minutes and its finishing 65, three runs of the stricter antenna deck included; run 041 took 3 h 26 min beside a second build.
- Flat timing reads top paths 2 to 3% slower than the top's sign-off, because sign-off reads the flow platform's copy of the standard-cell Liberty (revision 0.1.3) and the flow and flat timing read the kit's own (revision 0.1.4). The flow keeps the kit's, the slower of the two.

Each figure below names the run that gave it (`runs/`).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_smp` | 115.2 MHz (8.68 ns), slow corner | partition +0.195 ns; top +0.462 ns (sign-off, `shift` +0.564 ns); flat +0.312 ns (`func`), +0.531 ns (`shift`) | 050 |
| Hold at every corner | met, within the hold-buffer budget | partition +0.069 ns, top +0.122 ns (sign-off, every mode and corner); flat +0.102 ns at the fast corner in both modes, +0.338 ns (`func`) and +0.335 ns (`shift`) at the slow corner | 050 |
| Hold buffers | under 10% of cell area per level and as placed | partition 2.19%, top 2.10%, 2.15% as placed (`make hold-report`, `runs/hold_report_050.txt`) | 050 |
| Placed cells | about 83,000 | 142,604 (4 x 22,883 + 51,072, sign-off's count) | 050 |
| SRAMs | 17 | 17 | 050 |
| Outline | rectangle of at least 5:1 | 8,939.52 x 778.68 um, 11.5:1, 6,961,025 um2 (goal 7,000,000) | 050 |
| Partition utilization | 52% | 52.4% finished (46.7% placed); die 1,014,906 um2 (goal 1,030,000) | 050 |
| Channels between partitions | at most 30 um | 19.7 um (partition origins 1,708.32 um apart, partitions 1,688.64 um wide) | 028, 047 (floorplan) |
| Layers | partitions Metal1 to Metal5, grid Metal5 and TopMetal1; top adds TopMetal1 | as specified (floorplan check) | CI |
| Static IR drop | within 3% per rail, 1.5% per level | partition 0.071%, top 0.095% (supplies ideal at the TopMetal pins) | 050 |
| Insertion delay | at most 5.1 ns (plan: 3.3 top, 1.8 partition) | flat timing, slow: 3.96 ns `clk_smp`, 3.78 ns `clk_rpt`, 5.04 ns `scan_clk`; fast 1.86, 1.75 and 2.53 ns; partition alone 2.31 ns to its latest `clk_smp` register (over the plan's 1.8 ns share, run 041) | 050 |
| Skew | 0.5 ns in a partition, 0.8 ns across the block | flat timing, slow: block 0.52 / 0.34 / 0.57 ns (`clk_smp`, `clk_rpt`, `scan_clk`), fast 0.26 / 0.17 / 0.33 ns; in a partition 0.25 to 0.30 / 0.23 to 0.26 / 0.35 ns at all four placements | 050 |
| `clk_smp` to `clk_rpt` at the history | at most 0.3 ns | 0.143 to 0.186 ns at the four partitions in flat timing (slow), 0.078 to 0.123 ns (fast) | 050 |
| Port budgets | met at all four placements, both modes and corners | met in flat timing; narrowest margin 0.038 ns (`smp_data[0]` of partition 2, `shift` input minimum, fast) | 050 |
| Scan | four balanced chains per partition and four at the top | block chains of 4,233, 4,229, 4,233 and 4,229 flops shift clean on the final netlists | 050 |
| Routing | no overflow, no DRC marker | 0 overflow and 0 router markers at both levels; DRC and LVS clean at both levels (the top's without the kit's extra rules) | 050 |
| Antennas | kit rule; stricter deck no gate over 200 | kit deck clean (sign-off); stricter deck: no gate on either level's GDS (`make check-antenna` in `make signoff`) | 050 |
| Liberty clock tree paths | equal to the block's register arrivals | all 128 paths of the slow and fast views within 0.050 ns of flat timing (`checks/lib_clocks.py`) | 050 |
| Bursts reported | ratio of reported to planned bursts exactly 1.0 | 512 of 512 (top bench, `test=workload`) | 050 |
| Testbench | mutants: 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 at both levels | 050 |
| Coverage | 90% of lines and branches | partition 100% and 100% (041); top 100% and 99.8% | 041, 050 |

Run 050 is release 1.4 (built from empty at commit `48c45f6`, with the same databases as run 049 at `7d96d7d`); run 041 is release 1.3 (commit `8a715cf`), run 036 release 1.2 (commit `86b6be1`), run 033 release 1.1 (commit `d31c02c`) and run 028 release 1.0 (commit `61a2fa8`).

Open: the placed-cell count, over the specification's 83,000 since release 1.0 (the count includes the tree, repair, scan and tie cells); the partition's insertion delay (2.31 ns to its latest `clk_smp` register, run 041), over the plan's 1.8 ns share although the block's total is within 5.1 ns.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `/opt/pdk`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.
The top's sign-off leaves out the kit deck's extra rules (`[decks] extra_rules = false` in `signoff/bpd_top.toml`), as a release run over 10,000 cells does: with them the top's DRC alone took 8,747 s (run 021), which put `make signoff` over its 5.5 hour bound. The main, back-end and well rules run in full; the extra rules (272 rules that the command runs flat in six parts, among them the metal slit, filler, seal ring, pad, MIM and device rules) are checked on the partition only, in `make signoff` (run 026: clean).
Flow stages run at 8 threads (`THREADS`, default 8), and a stage repeats exactly only at the same count; the runs in `runs/` from 014 on used 8, except run 020, whose stages up to global route ran at 6 (`make THREADS=6 build/bpd_top/6_grt.odb` repeats them, and the later stages ran at 8).

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): sign-off lock, testbenches, coverage and mutants of both levels, the partition through global placement with the flow check (`make ci-flow`) and its bad input (`make ci-flow-bad`, one unconstrained endpoint from `tests/cases/flow_check`), early sign-off of both levels, and the floorplan and scan target check |
| `make part` | partition to GDS and its views, written from the finished partition |
| `make top` | top through placement, with the partition's views (`VIEW_STAGE=5_cts` lets the top start before the partition is routed) |
| `make check` | floorplan and scan targets of both placed levels |
| `make part-route`, `make top-route` | each level through scan stitching, clock tree, global and detailed routing |
| `make part-final`, `make top-final` | each level through fill and GDS |
| `make top-clocks` | clock arrivals of the top per mode and corner, with the partitions estimated from their views (`CLOCK_STAGE`, default `6_grt`) |
| `make signoff` | every level to GDS, the sign-off command on each level (the partition's beside the top's flow) and the project's own checks, with stage and wall times in `build/signoff_times.txt` (run 035: 1 h 59 min alone; run 041: 3 h 26 min on a shared machine); the stricter antenna deck runs beside the top's sign-off |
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
