==================================
017 Partition with wider margins
==================================

The partition's global route, detailed route and finish were run again from the clock tree of run 014 with the margins that run 014's sign-off asked for (commits ``5e4753f`` and ``e9cd6a1``, 8 threads):

* repair at global routing keeps 35% of capacitance, 0.1 ns of hold and 0.05 ns of setup;
* finish gives each port's net the port's name before it writes the netlist;
* finish adds up to three rounds of diodes and rerouting while any antenna violation is left.

Global routing had no overflow and took 3,041 s, most of it in repair with the wider margins; setup read -0.078 ns there (13 endpoints, all behind ``cfg_carrier_en[0]``).
Detailed routing took 1,257 s.
It left two SRAM input nets (``u_history`` ``A_ADDR[6]`` and one of ``u_window``) over the antenna ratio after its own round, with a Metal3 ratio of 352 against 200, and one round in finish cleared them.

A full sign-off run was stopped when its DRC was still running.
By then every other check but one had passed, the capacitance misses of run 014 among them; only the pending rows for ``electrical`` and ``slack`` failed as stale, and one item was left open:

    setup/func/slow_1p08V_125C: -0.038032 ns, cfg_carrier_en[0] to u_input/entry[4][9]_reg/D; 4 of 5049 endpoints miss

Hold repair had put a four-stage delay cell (``u_input/hold8615``, 0.77 ns at the slow corner into 27.8 fF of wire) on that pin's branch into the carrier decode.
With the finished partition's parasitics its hold slack at the fast corner was 0.37 ns, so it could give up delay.
