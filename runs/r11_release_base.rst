==================================================
r11: release build of the base, ECO round signed
==================================================

This is the base revision built for release 1.0: a clean checkout of commit cc2b887 with an
empty build folder, ``make eco`` from synthesis. While the route stage ran, the checkout
was moved to commit 89369c9, whose only flow change is the ECO round's repair on global
routes (run record r10, try x4); no input of synthesis to the final stage differs between
the two commits, and the ECO stage ran on 89369c9. Revision ab was built beside it (run
ab02). Stage times on the shared machine::

    synth 87 s, floorplan 22 s, pdn 4 s, place 641 s, cts 344 s, route 3814 s,
    final 106 s, eco 2989 s

The route and final stages repeat r09 exactly (15,752 violations at the first detailed
iteration, and -1.202 ns at the final stage's extraction as the sign-off extracts).

ECO round
=========

From the stage log::

    slow: wns -1.202 ns, tns -29.58 ns, hold wns 0.004 ns, hold tns 0.00 ns
    wire and rebuffer cells removed from failing paths: 436
    ECO nets rerouted: 45715
    slow: wns -3.981 ns, tns -755.73 ns, hold wns 0.095 ns, hold tns 0.00 ns
    [INFO RSZ-0038] Inserted 421 buffers in 249 nets.
    [INFO RSZ-0040] Inserted 123 buffers.
    [INFO RSZ-0051] Resized 177 instances: 177 up, 0 up match, 0 down, 0 VT
    slow: wns 0.019 ns, tns 0.00 ns, hold wns 0.095 ns, hold tns 0.00 ns
    ECO cells new, resized or moved: 820
    global routing overflow: 0
    ECO router DRC markers: 0
    slow: wns -0.096 ns, tns -0.10 ns, hold wns 0.077 ns, hold tns 0.00 ns
    fast: wns 2.260 ns, tns 0.00 ns, hold wns 0.011 ns, hold tns 0.00 ns

The lines are the aligned extraction of the final stage, the global-route estimate once
the buffers were out, the repair on global routes, and the aligned extraction of the
routed round. Detailed routing converged in the first pass and in two antenna rounds.

.. image:: pictures/r11_route.png

Sign-off
========

``signoff run signoff/nusakan_xip.toml --record --only
placement,routing,power,slack,constrained,exceptions,size`` on the ECO stage wrote the
figures of ``runs/signoff.csv``. Setup passes at every corner and mode, so the setup
pending row was removed (the run's ``slack`` item failed only on that row).

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (final stage)
     - r11 (ECO stage)
   * - setup slack, func, slow corner
     - -1.111 ns, 83 endpoints
     - +0.027 ns
   * - hold slack
     - +0.012 ns
     - +0.036 ns
   * - slew, capacitance misses (slow)
     - 4, 1
     - 1, 0 (A_DIN[13] of line way 2, 0.758 ns against 0.595)
   * - clock-pin slew, typical corner
     - passes
     - 1 of 4,271 pins at 172 ps against 150
   * - cell area, utilization (flow's report)
     - 720,634 um2, 53.6%
     - 724,368 um2, 53.8%
   * - east region (``make check-layout``)
     - 59.7%
     - 60.0% (limit 59.0%)
   * - clk_core spread and worst slew, slow (``make check-clock-plan``)
     - 1.02 ns, 0.686 ns
     - 0.812 ns, 0.444 ns
   * - wire length, power
     - 3,054,072 um, 28.04 mW
     - 3,011,263 um, 28.15 mW

``signoff run --only electrical,clocks`` on the same layout::

    OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_cache.g_way[2].u_sram.u_macro/A_DIN[13] 0.7581 ns (at most 0.5952)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 172.33 ps (at most 150), u_line_cache.g_plru[58].bits[0]$_DFFE_PN0P_/CLK; 1 of 4271 pins over

The clock miss is new. The ECO round takes up every signal wire, the clock nets' too, and
routes them again, and this leaf net came out longer than in the route stage. Keeping the
clock nets' wires through the round is the next change; it was not made in this session.

``make signoff`` ran its project checks on this layout: ``check-clock-plan`` and
``check-layout`` fail as in the table above, and the clock-slew, scan, floorplan,
TopMetal2 and four-state reset checks and every bad case pass.

The release run, ``signoff run signoff/nusakan_xip.toml --release`` on commit fa1de4e
(928 s on six cores), fails the two pending items, as a release run must::

    PASS  drc          3 of 3 items passed, 866 s
    PASS  lvs          11 of 11 items passed, 719 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  gatesim      24 of 24 items passed, 777 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL nusakan_xip (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, levels, faults

The same run on commit 0c76bd8 failed ``rebuilt`` too, because the base's pattern for its
Liberty views took revision ab's as well; fa1de4e names them one by one.

An ordinary run of the same configuration on the same checkout, which reads the pending
list, ends::

    SIGNOFF OPEN nusakan_xip (not signed off): 29 passed; open: clocks, electrical; not applicable: frozen, levels, faults
