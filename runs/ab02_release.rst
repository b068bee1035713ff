=============================================
ab02: release build of revision ab, ECO round
=============================================

This is revision ab built for release 1.0 beside the base (run r11): ``make ab-eco`` from
an empty build folder in the same clean checkout, with the ECO stage on commit 89369c9 as
r11 describes. Its route and final stages repeat ab01's (-0.848 ns at the final stage's
aligned extraction, against ab01's -0.753 ns at the sign-off). The views were built with
the view targets outside make's stage chain (``VIEWS_SOURCE=./build/nusakan_xip_ab``),
because the ab stages hash every base block file, the ECO script too, and the checkout had
moved to a new ECO script after ab's early stages ran. Stage times::

    synth 99 s, floorplan 22 s, pdn 4 s, place 714 s, cts 456 s, route 4671 s,
    final 104 s, eco 3306 s

ECO round
=========

::

    slow: wns -0.848 ns, tns -26.40 ns, hold wns 0.029 ns, hold tns 0.00 ns
    wire and rebuffer cells removed from failing paths: 796
    ECO nets rerouted: 50694
    [INFO RSZ-0038] Inserted 706 buffers in 348 nets.
    [INFO RSZ-0040] Inserted 204 buffers.
    [INFO RSZ-0051] Resized 412 instances: 408 up, 4 up match, 0 down, 0 VT
    slow: wns -0.687 ns, tns -10.68 ns, hold wns 0.053 ns, hold tns 0.00 ns
    ECO cells new, resized or moved: 1192
    global routing overflow: 0
    ECO router DRC markers: 0
    slow: wns -0.557 ns, tns -6.46 ns, hold wns 0.071 ns, hold tns 0.00 ns

Unlike the base's, ab's repair did not reach zero on global routes. The hit path is gone
from the worst paths, and the AES engine's state select from the sequencer now binds.

.. image:: pictures/ab02_route.png

Sign-off
========

``signoff run signoff/nusakan_xip_ab.toml --record --only
placement,routing,power,slack,constrained,exceptions,size,electrical,clocks``::

    OPEN  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.37422 ns (at least 0), u_sequencer.target$_DFF_PN0_/Q to u_aes.state[1]$_DFF_P_/D; 19 of 11090 endpoints miss, by 2.904 ns in all
    FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tag_cache.g_way[0].u_sram.u_macro/A_DIN[44] 1.156 ns (at most 0.5952)
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - ab01 (final stage)
     - ab02 (ECO stage)
   * - setup slack, func, slow corner
     - -0.753 ns, 71 endpoints
     - -0.374 ns, 19 endpoints
   * - hold slack
     - +0.016 ns
     - +0.058 ns
   * - slew misses (slow)
     - 0
     - 2 (A_DIN[44] of both tag ways)
   * - cell area, utilization (flow's report)
     - 830,779 um2, 61.7%
     - 835,562 um2, 62.1%
   * - east region (``make check-layout``)
     - 70.4%
     - 70.9%
   * - wire length, power
     - 3,389,440 um, 28.77 mW
     - 3,366,751 um, 28.91 mW

``make check-grid-frozen`` finds ab02's TopMetal1 straps and feed points equal to r11's
(21 and 22 straps, 189 and 176 feed points).

The electrical miss is new: ab01's route-stage repair held that net under the limit, and
the ECO round's repair on global routes did not. The release run,
``signoff run signoff/nusakan_xip_ab.toml --release`` (started on commit 5b3d61f, which
differs from fa1de4e only in the base's configuration; 984 s on eight cores)::

    PASS  frozen       3 of 3 items passed, 369 s
    PASS  gatesim      24 of 24 items passed, 503 s
    SIGNOFF FAIL nusakan_xip_ab (not signed off): 30 passed; failed: slack, electrical; not applicable: levels, faults

``frozen`` holds pins, pin order and outline to the base's ECO stage, and ``gatesim`` runs
the base testbench, with the ab tests chained in, on the ECO stage's netlist. DRC, LVS, IR
drop (0.079%, 0.95 mV), the clock checks, rebuilt and record pass too.

An ordinary run of the same configuration on the same checkout, which reads the pending
list, ends::

    SIGNOFF OPEN nusakan_xip_ab (not signed off): 30 passed; open: slack, electrical; not applicable: levels, faults
