====
Runs
====

Slacks are at the slow corner for ``clk_smp``, hold at the fast corner, with 5% OCV and the specification's uncertainty.
Areas are standard-cell areas. A dash means the stage did not produce the figure.

===  ============================  ====  ========  ==============  ========  ========  =================  ========  =======  ===================  ==================================================================================================
Run  Record                        Bins  Level     Stage           WNS (ns)  TNS (ns)  Hold (ns)          Overflow  DRC      Area (um2)           Note
===  ============================  ====  ========  ==============  ========  ========  =================  ========  =======  ===================  ==================================================================================================
001  001-first-synthesis           8     both      synthesis       -         -         -                  -         -        343,944 / 589,100    counts at 4, 8 and 16 bins; 4 chosen
002  002-partition-outline         8     bpd_part  global route    -2.49     -         -                  3,314     -        -                    two bands; one band: 0 overflow, -0.38 ns
003  003-placement                 4     bpd_part  placement       +0.875    0         -1.02              -         -        302,475              utilization 48.2%
003  003-placement                 4     bpd_top   placement       -0.039    -0.152    -0.38              -         -        753,043              die 8,920 x 684 um
004  004-top-matcher-pipeline      4     bpd_top   placement       +0.191    0         -                  -         -        620,675 (synthesis)  matcher pipelined; die 8,968 x 684 um
005  005-partition-clock-tree      4     bpd_part  clock tree      -0.020    -0.020    0 (4.08% cells)    114       -        348,434              global route congested in the north pin gap
006  006-top-clock-tree-first-try  4     bpd_top   clock tree      -33.7     -10,680   -28.9              -         -        -                    tree unusable (clk_smp latency up to 33 ns); stopped
007  007-partition-routed          4     bpd_part  detailed route  met       0         met (1.50% cells)  0         0        339,520              north hold padding moved to the top
008  008-partition-first-signoff   4     bpd_part  sign-off        -         -         -0.237 (shift)     0         -        -                    netlist unreadable (name clash); stopped
009  009-partition-signoff-rerun   4     bpd_part  sign-off        +0.023    0         -0.237 (shift)     0         0        339,520              23 checks pass; rtl, slack, electrical, structure, record fail
010  010-partition-rtl-freeze      4     bpd_part  sign-off        -0.046    -0.150    -0.034 (shift)     0         0        337,692              26 checks pass; slack, port buffers, record open
011  011-partition-eco-attempt     4     bpd_part  ECO             -         -         +0.051 (estimate)  GRT-0232  -        -                    224 port buffers, 7 hold cells; incremental route stopped
012  012-top-clock-regions         4     bpd_top   clock tree      -2.455    -14.008   met (repair)       -         -        -                    trees by region; insertion 5.4 to 5.6 ns; shift padding
013  013-top-shift-balance         4     bpd_top   global route    -2.474    -13.947   met (repair)       2,002     -        -                    80 in the strip; readout nets in the south margin
014  014-partition-port-buffers    4     bpd_part  sign-off        met       0         -0.010 (fast)      0         -        -                    port buffers; netlist named each output port twice
015  015-top-trunk-and-margins     4     bpd_top   global route    met       0         met (repair)       0         -        -                    five trials: trunk, shift balance, 15 um margins
016  016-top-routed                4     bpd_top   sign-off        -0.596    -75.38    -3.078 (shift)     0         0        848,419              routed; slack, shift skew, port buffers fail
017  017-partition-margins         4     bpd_part  sign-off        -0.038    -0.120    met                0         -        -                    wider repair margins; one setup path left
018  018-partition-signoff         4     bpd_part  sign-off        +0.089    0         +0.036             0         0        342,622              SIGNOFF PASS after an in-place ECO swap
019  019-top-shift-from-centre     4     bpd_top   shift session   -         -         met (repair)       -         -        -                    scan_clk from the centre: 3 and 6 pad buffers
020  020-top-second-pass           4     bpd_top   detailed route  met       0         met (repair)       0         -        839,915 (tree)       0 router markers after 9 passes (4 h); raised partitions, readout buffers, 109.62 um strip
021  021-top-eco                   4     bpd_top   sign-off        -0.280    -1.621    +0.005             0         -        -                    run 020 without the ECO: 8 setup, 10 shift recovery, 2 capacitance misses
021  021-top-eco                   4     bpd_top   sign-off        +0.114    0         +0.114             0         0        853,071              timing ECO at finish; every check passes but mutants (open)
022  022-partition-at-52-percent   4     bpd_part  sign-off        +0.192    0         +0.072             0         0        343,366              SIGNOFF PASS; core for 52% finished (52.6%), hold repair at global route on the placement estimate
023  023-top-clock-lines           4     bpd_top   sign-off        +0.317    0         -0.019 (shift)     0         -        861,764              clock lines; routed in 66 min; output hold in shift, DRC not run
024  024-one-piece-first-try       4     bpd_part  sign-off        -0.243    -4.829    -                  0         -        -                    make signoff stopped: shift ECO hold repair broke partition setup
025  025-top-budget-views          4     bpd_top   finish          +0.109    0         +0.119             0         0 (DRT)  -                    budget views, line rule; figures on split line nets (run 026), do not stand
026  026-one-piece                 4     bpd_part  sign-off        +0.192    0         +0.072             0         0        343,366              make signoff in one piece: SIGNOFF PASS, release run PASS
026  026-one-piece                 4     bpd_top   sign-off        +0.109    0         +0.119             0         1        867,460              102 line nets open after finishing (parasitics, routing); line rule taken out
027  027-top-budget-views-whole    4     bpd_top   finish          +0.371    0         +0.125             0         -        -                    budget views, no line rule; flat 33 misses, every cfg and smp minimum met
028  028-release-1.0               4     bpd_part  sign-off        +0.192    0         +0.072             0         0        343,366              release 1.0: make signoff 3 h 59 min; SIGNOFF PASS, release run PASS
028  028-release-1.0               4     bpd_top   sign-off        +0.371    0         +0.125             0         0        870,328              run 027's layout; record failed (power recorded without partitions), release run PASS; flat 33 misses
029  029-partition-hand-offs       4     bpd_part  sign-off        +0.189    0         +0.089             0         0        342,350              hand-off hold 0.5 ns, scan_in unclocked in func, unloaded buffers removed; flat 4 misses with run 028's top
030  030-one-piece-at-main         4     bpd_part  sign-off        +0.189    0         +0.089             0         0        342,346              make signoff in one piece in 1 h 51 min on a faster machine; record open, then recorded
030  030-one-piece-at-main         4     bpd_top   sign-off        +0.028    0         +0.104             0         0        864,190              28 checks pass, record failed then recorded; flat 10 misses: setup -0.241, scan_clk 5.33 / 1.07 ns
032  032-partition-clock-targets   4     bpd_part  sign-off        +0.143    0         +0.095             0         0        342,010              clk_rpt aimed at the history macro; shift views; record fails on the new layout
032  032-partition-clock-targets   4     bpd_top   sign-off        -0.078    -0.142    +0.098             0         -        -                    matcher setup miss; flat 6 misses (setup -0.359, offset 0.396, scan_clk 5.161 / 1.014 ns)
033  033-part-tree-scan-root       4     bpd_part  sign-off        +0.122    0         +0.065             0         0        342,690              release 1.1: SIGNOFF PASS, release run PASS; trunk buffers 400 um apart
033  033-part-tree-scan-root       4     bpd_top   sign-off        +0.262    0         +0.120             0         0        863,858              release 1.1: record failed then recorded, release runs PASS; flat 7 misses (scan_clk skew 1.096)
034  033-part-tree-scan-root       4     bpd_part  sign-off        +0.128    0         +0.067             0         0        342,240              SIGNOFF PASS; clk_rpt offset ECO at finishing (held back)
034  033-part-tree-scan-root       4     bpd_top   sign-off        +0.144    0         +0.099             0         0        863,910              29 checks pass, record fails; flat 20 misses (offset 0.407 at partition 3, 18 shift minimums)
035  035-clock-eco                 4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,240              SIGNOFF PASS; clk_rpt chain trimmed to the history macro on the routed extraction
035  035-clock-eco                 4     bpd_top   sign-off        +0.135    0         +0.105             0         0        861,440              views latency fixed, clock ECO; slack fails (shift rst_n -0.352); flat 2 misses, clocks met
036  035-clock-eco                 4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,240              run 035 layout, SIGNOFF PASS
036  035-clock-eco                 4     bpd_top   sign-off        +0.336    0         +0.105             0         0        861,630              reset tree sized in the shift ECO; record failed then recorded; flat timing PASS, 0 misses
037  035-clock-eco                 4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,240              release 1.2: make signoff on run 036 build, SIGNOFF PASS; release run PASS
037  035-clock-eco                 4     bpd_top   sign-off        +0.336    0         +0.105             0         0        861,630              release 1.2: SIGNOFF PASS, release run PASS; all project checks pass, flat timing 0 misses
038  038-antenna-and-clock-paths   4     bpd_part  finish          -         -         -                  0         -        -                    run 035 layout, stricter deck: window SRAM input 237.9 left after 4 diodes; views within 0.045 ns
038  038-antenna-and-clock-paths   4     bpd_top   finish          -         -         -                  0         -        -                    run 035 layout, stricter deck: 6 of 7 gates cleared by diodes, time-plan SRAM B_ADDR[6] 269.1 left
039  040-release-1.3               4     bpd_part  finish          -         -         -                  0         -        -                    make signoff from empty at 479d96a: stopped on the antenna deck's relative report path
040  040-release-1.3               4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,259              release 1.3 from empty at ebc1455: SIGNOFF PASS, release run PASS; stricter deck 1 gate (237.9)
040  040-release-1.3               4     bpd_top   sign-off        -0.648    -4.347    +0.114             0         0        861,920              slack fails on 16 matcher endpoints, record fails; 28 checks pass; stricter deck 0 own gates
041  041-release-1.3               4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,259              release 1.3 from empty at 8a715cf: SIGNOFF PASS, release run PASS; stricter deck 1 gate (237.9)
041  041-release-1.3               4     bpd_top   sign-off        +0.125    0         +0.114             0         0        861,969              release 1.3: record re-recorded, release run PASS (30); flat -0.139 ns, 1 miss; own gates 0
042  041-release-1.3               4     bpd_top   finish          +0.125    0         +0.114             0         -        -                    run 040 layout: sizing on routed wire, sign-off slack only; flow timing -0.139 ns
042  041-release-1.3               4     bpd_part  finish          -         -         -                  0         -        -                    run 040 layout: Metal2 obstruction below the SRAM input, stricter deck 0 gates (was 237.9)
043  041-release-1.3               4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,254              from empty at 60cb401: SIGNOFF PASS, antenna check PASS; top stopped in detailed route
044  041-release-1.3               4     bpd_top   finish          +0.260    0         -                  0         -        -                    run 041 final: second sizing round on final extraction, 6 cells; flow timing +0.260 ns
045  045-entries-and-resets        4     bpd_part  final           -         -         -                  0         0        -                    c4663c9 partition for main's mends; top at 1ddb369 stopped in detailed route
046  045-entries-and-resets        4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,259              f9ce71e, run 045's partition: SIGNOFF PASS, release run PASS, stricter deck 0 gates
046  045-entries-and-resets        4     bpd_top   detailed route  -         -         -                  0         0        -                    main's RTL: 0 markers after 25 passes (3 h 13 min); 2nd route after diodes not finished
047  047-strip-entrance            4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,254              832b4bb, same 8_final.odb as run 045: SIGNOFF PASS, stricter deck 0 gates
047  047-strip-entrance            4     bpd_top   global route    -         -         -                  0         -        -                    Metal2 by 0.65: 1st detailed route 6 markers after 28 passes (run 046: 0 after 25); not finished
048  048-column-spread             4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,254              33ef84e, run 046 files re-dated: SIGNOFF PASS, stricter deck 0 gates
048  048-column-spread             4     bpd_top   detailed route  -         -         -                  0         -        -                    run 046 repeated pass for pass: 556 markers after 11 passes; stopped for run 049
049  048-column-spread             4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,254              328e3f2 and 7d96d7d, run 048 partition: SIGNOFF PASS, release run PASS
049  048-column-spread             4     bpd_top   sign-off        +0.462    0         +0.122             0         0        938,382              release 1.4: rtl and record fixed, release runs PASS (29, 30); flat +0.312 ns; own gates 0
050  050-release-from-empty        4     bpd_part  sign-off        +0.195    0         +0.069             0         0        342,254              48c45f6 from empty at 8 threads: SIGNOFF PASS in the run; 8_final.odb MD5 as run 045
050  050-release-from-empty        4     bpd_top   sign-off        +0.462    0         +0.122             0         0        938,382              release 1.4 from empty: SIGNOFF PASS (30) and all own checks in the run; same 8_final as 049
===  ============================  ====  ========  ==============  ========  ========  =================  ========  =======  ===================  ==================================================================================================
