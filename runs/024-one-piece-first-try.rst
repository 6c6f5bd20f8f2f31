=======================================
Run 024: make signoff, first attempt
=======================================

``make signoff`` started from an empty ``build/`` on a clean checkout of commit ``bd7fcc8``, at 8 threads.
Scratch runs shared the machine for most of it, so the stage times below are longer than on an idle machine.

==========================  ========
Partition stage             Time (s)
==========================  ========
synthesis                   490
global placement            80
clock tree                  115
global route                214
detailed route              1,424
finishing                   941
to GDS (``part_final``)     3,341
views                       79
==========================  ========

The partition's sign-off failed on setup::

    FAIL  slack        38 of 39 items passed, 95 s
            fail setup/func/slow_1p08V_125C: -0.24321 ns (at least 0), cfg_carrier_en[3] to u_cfar/noise[92]_reg/D; 42 of 5049 endpoints miss, by 4.829 ns in all

Every other check that had run by then passed, LVS among them; DRC was still running.

The cause was the shift ECO's new hold repair, which the previous commit had added for the top's APB outputs.
In the partition it read shift hold at +0.012 ns on its own timing and padded the 56 endpoints under its 0.1 ns margin::

    [INFO RSZ-0046] Found 56 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.

One of them, ``hold8850``, drove 58 fF on a ``cfg_carrier_en`` cone and took 0.97 ns at the slow corner.
Finishing's timing ECO then read ``func`` setup at -0.371 ns, and sizing alone brought it only to -0.243 ns.
Run 022's partition, without that repair, had passed sign-off with +0.192 ns of setup and +0.072 ns of hold, shift hold at the fast corner being +0.053 ns.

The shift ECO now repairs hold only where ``eco_shift_hold_margin`` is set, which is the top alone.
The run was stopped with the top through detailed placement, and ``make signoff`` started again on the fixed flow as run 026.
