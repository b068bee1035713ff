=============================================
r17: base layout of the probe request split
=============================================

The base built with ``make eco`` from synthesis on commit 678566f, whose RTL takes the AHB
start off the SRAM enable paths that failed in run r16 (the probe request drives the
enables, the start only selects the line state store's address). Four threads a stage,
eight for detailed routing. The flow inputs other than the RTL are r16's. Stage times::

    synth 93 s, floorplan 18 s, pdn 3 s, place 449 s, cts 431 s, route 2513 s,
    final 82 s, eco (running when this record was written)

Synthesis gave 28,555 cells (28,535 without buffers and ties).

Result up to the final stage
============================

Placement read -0.384 ns with ideal clocks, on the hit path (``state_capture`` into
``fetch_hrdata``), and no ``fetch_htrans`` path among the worst. Routing was clean:
global routing overflow 0, 0 router DRC markers, 0 antenna violations, utilization
51.8%. The flow's own timing after each stage (slow corner for setup, fast for hold)::

    route, repaired on global routes:  slow: wns -0.108 ns, tns -0.55 ns
    route, detailed:                   slow: wns -0.094 ns, tns -0.46 ns, hold wns -0.272 ns
    final, on its extraction:          slow: wns -0.913 ns, tns -21.15 ns
                                       fast: hold wns 0.007 ns

At the final stage nine of the ten worst paths are the hit path, from the line state
capture to ``fetch_hrdata``, and one runs from a slot address into a tag cache SRAM. None
of the report's 39 paths starts at ``fetch_htrans``, where r16's ECO round failed. The
ECO round of r16 read -0.980 ns on its first extraction of the final layout.

The ECO round was still running when this record was written. Its repair step had
brought the slow corner to -0.093 ns (tns -0.20 ns) and hold at the fast corner to
+0.009 ns, before its routing and extraction. At the same step r16 read -0.557 ns on
``A_MEN`` of the line state store.

Not done
========

The ECO round's end, the views, the sign-off run and the project's checks were not run on
this layout, so it is not signed off. Revision ab was not laid out with this RTL. The
picture is the final stage's layout.

.. image:: pictures/r17_final.png
