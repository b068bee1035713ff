=====================================================
ab01: revision ab routed in the base's outline
=====================================================

This run is ``make ab-eco`` on commit 4a8d222 (with the ab stages hashing all of the
base's block files, as committed in 4a8d222): the ab RTL from ``make ab-rtl``, the base's
flow and settings with ab's own floorplan targets, and the pins copied from the frozen pin
file. Its ECO round was stopped in detailed routing, like the base's in r09, and the
sign-off ran on the final stage (``signoff run signoff/nusakan_xip_ab.toml -j 5 --record``).

Result
======

From the stage logs and the layout check (``scripts/check_layout.tcl`` with ab's
settings)::

    pins copied from flow/nusakan_xip/pins.txt: 393 ports
    slow: wns -0.524 ns, tns -5.61 ns, hold wns 0.064 ns, hold tns 0.00 ns
    fast: wns 2.209 ns, tns 0.00 ns, hold wns -0.031 ns, hold tns -0.44 ns
    FAIL utilization: 61.7% (830779 um2 of cells over 1345649 um2), limit 58.0%
    FAIL density_east: 70.4% of 1017322 um2 of rows, limit 64.0%
    PASS density_C3: 68.0% of 77083 um2 of rows
    PASS signal_routing: 51490 of 51490 connected nets have routed wires

The timing lines are the final stage's own extraction. The sign-off run ends::

    SIGNOFF FAIL nusakan_xip_ab (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.7534 ns (at least 0), u_line_cache.state_capture[17]$_DFF_P_/Q to u_fetch_port.fetch_hrdata[7]$_DFF_P_/D; 71 of 11090 endpoints miss, by 14.93 ns in all

DRC, LVS, IR drop, power (28.8 mW on the workload), electrical, hold, the clock checks,
the frozen pins, pin order and outline against r09, the bench on the RTL and on the
final netlist, equiv and rtl pass, and the figures are in ``runs/signoff.csv``. The
pending row for ab's setup was written while the run was going, so it counts as a
failure here rather than an open item. Global routing left no overflow
and detailed routing no violation. The grid check (``make check-grid-frozen``) finds ab's
21 VDD and 22 VSS TopMetal1 straps and its 189 and 176 feed points equal to r09's.

.. list-table::
   :header-rows: 1

   * - figure
     - base (r09)
     - ab (ab01)
   * - cells after synthesis
     - 28,506
     - 30,924
   * - routed cell area, um2
     - 720,634
     - 830,779
   * - utilization, east region
     - 53.6%, 59.7%
     - 61.7%, 70.4%
   * - setup WNS, flow's extraction
     - -0.719 ns
     - -0.524 ns

Revision ab fills 61.7% of the outline, above the 56% that the requirements plan for the
final revision and the 58% of its own floorplan target. Two causes add up: the base itself
routes at 53.6% rather than the 51.5% that the outline was sized for, after the repair
margins and the hold buffers of r09, and ab's cells grow by 15% in area for 8.5% more
cells, since most of them are flip-flops (the second region's H, H^2, L * H and keys).

Not run or not done
===================

* The ECO round (stopped in detailed routing), the clock plan check and the views of ab.
