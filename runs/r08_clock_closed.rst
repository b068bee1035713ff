=====================================================
r08: routed base with the rebuilt clock tree
=====================================================

This run is ``make final`` on the flow of commit 10623f6 (the rebuilt clock tree, repair
after every stage, macro pair gaps, C3 three rows taller), followed by the full sign-off
run ``signoff run signoff/nusakan_xip.toml`` on its ``final.odb`` and an ECO round on the
flow's extraction. Its first antenna round after detailed routing stopped the router with
DRT-0206, and the stage was restarted from the kept detailed routes with the fix below.

Result
======

From the stage logs::

    global routing overflow: 5
    [INFO RSZ-0040] Inserted 122 buffers.
    [INFO RSZ-0032] Inserted 299 hold buffers.
    global routing overflow: 0
    [INFO DRT-0199]   Number of violations = 0.
    routed cells moved by the diodes: 4
    router DRC markers: 0
    slow: wns -1.014 ns, tns -7.38 ns, hold wns -0.066 ns, hold tns -0.23 ns
    fast: wns 2.172 ns, tns 0.00 ns, hold wns -0.047 ns, hold tns -0.91 ns

Routed utilization is 51.7% (east region 57.0%, C3 62.1%). The pictures show the routed
layout and the clock nets:

.. image:: pictures/r08_route.png

.. image:: pictures/r08_clock.png

Clock plan (``scripts/check_clock_plan.tcl`` on the flow's extraction, ns):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` gated registers
     - channel gated registers
     - SRAM clock pins
     - worst clock-pin slew
   * - slow
     - 1.78 to 2.40
     - 2.25 to 3.73
     - 1.40 to 1.55
     - 1.532
   * - typical
     - 1.15 to 1.58
     - 1.40 to 2.44
     - 0.91 to 1.03
     - 1.003
   * - fast
     - 0.78 to 1.10
     - 0.93 to 1.67
     - 0.61 to 0.74
     - 0.662

``clk_cfg`` lies within 0.035 ns of ``clk_core``'s mean, and the SRAM clock pins lead the
registers by 0.68 to 0.83 ns, as planned. The plan fails on the channels' gated registers:
the tag ways' capture gates stood in C3 while their registers were in C4, and each gated
clock crossed two macros to the root buffer of its subtree (1.53 ns of slew there). The
fence walk reaches a gate only through its enable, since the gate's output net has more
than 64 pins.

Sign-off
========

The full run ends ``SIGNOFF FAIL``: 25 checks pass, among them LVS, IR drop, power
(27.0 mW on the workload), gatesim, equiv, rtl, crossings, routing, antenna and the
outline goals; drc, slack and electrical stay open, clocks fails only on its pending row,
and record fails because ``runs/signoff.csv`` still held r05's figures (this run was not
recorded). The NW.b1 markers of the pair gaps and of the macros' arrays are gone; 260
remain along the south edge (518 items in the well report)::

    fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (696.00, 16.41) in nusakan_xip, (600.47, 16.41) in nusakan_xip, ...

The stacking counted the last pair gap twice and left 5.96 um below the column, which
held a row of cells 2.18 um below the last macro's back edge. The floorplan of r09 shares
the rows out until less than a row is left there.

The sign-off's own clock checks pass: clock slew at the typical corner and port skew, so
its pending row is removed. Its lines that fail::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_tag_cache.u_tag_tags.u_macro/A_MEN 0.8489 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tag_cache.u_tag_tags.u_macro/A_DOUT[40] 68.73 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 3 pins over; worst u_line_cache.g_way[2].u_sram.u_macro/A_DIN[20] 0.5873 ns (at most 0.476)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
    fail setup/func/slow_1p08V_125C: -1.2382 ns (at least 0), u_fetch_port.line_tag[7]$_DFF_P_/Q to u_fetch_port.fetch_hrdata[8]$_DFF_P_/D; 66 of 9291 endpoints miss, by 16.02 ns in all
    fail hold/func/slow_1p08V_125C: -0.052284 ns (at least 0), u_sequencer.g_slot[1].slot_address[3]$_DFF_P_/Q to u_fetch_port.line_match[1]$_DFF_PN0_/SCD; 5 of 9291 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r06
     - r08
   * - setup WNS, slow corner
     - -1.223 ns, 156 endpoints
     - -1.238 ns, 66 endpoints, TNS -16.02 ns
   * - hold WNS, slow / fast
     - -0.561 / -0.379 ns
     - -0.052 ns, 5 endpoints / passes
   * - clock slew at typical, port skew
     - 84 pins, 1.116 ns
     - pass
   * - slew, capacitance, fanout at the slow corner
     - 8, 2 and 5 pins
     - 7, 1 and 0 pins

Causes and fixes
================

* The worst setup path runs from the fetch port's line tag through the hit compare to a
  way-select gate at the west end of C2 and back east to ``fetch_hrdata``. The ECO round on
  the flow's extraction took it from -0.881 to -0.024 ns by resizing 100 gates, and the
  sign-off's extraction reads this path 0.22 ns worse than the flow's, so the ECO now works
  to a setup margin of 0.3 ns and a hold margin of 0.1 ns.
* Clock gates join the channel of their registers in the floorplan (r09).
* The slew and capacitance misses show in the flow's own extraction too (``A_MEN`` of
  ``u_tag_tags`` at 0.76 ns, against the sign-off's 0.85 ns), since the last repair ran
  on global routes. The ECO round repairs them on the extracted layout (112 nets in r08's
  round), and repair keeps a 20% margin on slew and capacitance from r09 on. The DOUT
  capture register of ``u_tag_tags`` bit 40 stands 217 um from its pin.
* The scan inputs get their buffers after the chains are stitched; ``scan_in[1]`` fed its
  first flop directly (r09).
* The antenna rounds after detailed routing moved four routed cells and the router then
  stopped on their loose wires (DRT-0206). Every routed cell that a round moves now loses
  its nets' wires, and ``ROUTE_RESTART=detailed`` restarts the stage from the kept
  detailed routes.
* Pins had moved since the freeze: r08 placed 384 of the 393 signal pins elsewhere than
  r06, because the pin placer follows each run's first placement. The pins of r06 are now
  a committed pin file (``flow/nusakan_xip/pins.txt``, ``make frozen-pins``) that both
  revisions copy (r09).
