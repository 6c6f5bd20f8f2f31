========================================
011 Partition ECO on the routed database
========================================

Run 010 left three misses on the routed partition: 81 ports without a buffer of their own, setup -0.046 ns at the slow corner and hold -0.034 ns at the fast one.
An ECO stage was written for the routed database (commits ``f4bc9e0`` to ``ac05695``): a session of its own extracted the routed nets with the kit flow's OpenRCX rules, and the ECO session read that SPEF for both corners, buffered every port but the clocks, repaired setup and hold with 0.05 ns margins, legalized, and destroyed the wires of every net on a new, resized or moved cell before an incremental global route and a detailed route.

The edits themselves went through in each attempt::

    port buffers: 224
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
        final |       0 |       7 |            0 |    +0.0% |   0.051 |   0.000 | u_history/u_sram/u_macro/A_BM[15]
    eco: 1077 nets rerouted

The incremental global route then stopped every time, after 20 to 40 minutes::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

==================================================  ===========================
Attempt                                             Result
==================================================  ===========================
buffers at the port pins, incremental route only    ``GRT-0232``
buffers at the cells on each net                    ``GRT-0232``
the same, with a full global route of the session   ``GRT-0232``
first, at the global route stage's adjustments
==================================================  ===========================

The first placement put 224 buffers in the north pin gap, which was a likely cause, but moving them to their loads changed nothing, and a fresh global route of the unchanged database (0 overflow at the global route stage) came first in the third attempt.
The cause has not been found.
The stage was taken out of the flow again, so that ``make part-final`` rebuilds the partition of run 010, and the three misses stay on the pending list.

Next steps
==========

* Buffer the ports in the main flow at placement, with each buffer at its loads, so that routing sees them from the start.
* Retry the ECO routing on a database whose global routes are kept from the global route stage, or route the changed nets with the detailed router alone.
