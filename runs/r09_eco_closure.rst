=====================================================
r09: frozen pins, gates in their channels, ECO round
=====================================================

This run is ``make eco`` on the flow of commit 4a8d222 from synthesis: the pins copied
from the freeze run's pin file, clock gates fenced with their registers, the rows shared
out so that none is left below the column, 20% repair margins, buffered scan inputs, and
the ECO round as the last stage. The ECO round's detailed routing did not converge in two
attempts, so the full sign-off run, ``signoff run signoff/nusakan_xip.toml -D stage=final
--record``, read the final stage's layout, and its figures are in ``runs/signoff.csv``.

Flow
====

From the stage logs::

    pins copied from flow/nusakan_xip/pins.txt: 393 ports
    slow: wns -0.027 ns, tns -0.06 ns, hold wns 0.112 ns, hold tns 0.00 ns
    global routing overflow: 0
    [INFO RSZ-0040] Inserted 124 buffers.
    [INFO RSZ-0032] Inserted 66 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    routed cells moved by the diodes: 0
    router DRC markers: 0
    slow: wns -0.719 ns, tns -4.92 ns, hold wns 0.034 ns, hold tns 0.00 ns
    fast: wns 2.186 ns, tns 0.00 ns, hold wns -0.025 ns, hold tns -0.14 ns

The lines after the tree are placement estimates, and the last two are the final stage's
extraction before the ECO round. The stage took 54 minutes on eight threads, sharing the
machine with the routing of revision ab. Before the ECO round the routed utilization is
53.6%, with 59.2% in the east region and at most 62.9% in a channel (C3).

Clock plan on the final stage's extraction (``scripts/check_clock_plan.tcl``, ns):

.. list-table::
   :header-rows: 1

   * - group, slow corner
     - r08
     - r09
   * - ``clk_core`` gated registers
     - 1.78 to 2.40
     - 2.05 to 2.69
   * - channel gated registers
     - 2.25 to 3.73
     - 2.22 to 2.58
   * - channel registers without a gate
     - 2.41 to 2.75
     - 2.46 to 3.07
   * - SRAM clock pins
     - 1.40 to 1.55
     - 1.52 to 1.75
   * - worst clock-pin slew
     - 1.532
     - 0.686

The gated capture trees are now within the plan. Two budgets of the plan still fail at
the slow corner: the ``clk_core`` spread (2.05 to 3.07 ns, against 0.6 ns) and the tree
slew (0.686 ns at ``clkbuf_leaf_32_clk_core_regs/A``). Both come from one branch: the
branch buffer ``clkbuf_4_7_0_clk_core_regs`` stands in C3 and drives three registers'
leaf buffer in C1, 590 um to the north across the macros. The tree builder put the branch
point over the macros, and legalization moved it into the nearest channel fence. The
sign-off's own clock checks judge only the sinks and the port registers.

.. image:: pictures/r09_route.png

.. image:: pictures/r09_clock.png

Global routing left no overflow before or after its repair, so the router wrote no
congestion map.

Sign-off
========

::

    SIGNOFF OPEN nusakan_xip (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2517 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The run started before the views were listed under ``[[rebuilt]]``, so rebuilt is N/A
here; ``signoff run --only rebuilt -D stage=final`` then passed on the committed views
(4 of 4 items). The sign-off reads the worst setup path 0.39 ns slower than the flow's extraction
(-1.111 ns against -0.719 ns). Its failing lines on the final stage::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_line_cache.g_way[3].u_sram.u_macro/A_DIN[29] 1.222 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_cache.u_line_tags.u_macro/A_DOUT[34] 65.21 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 2 pins over; worst u_line_cache.g_way[3].u_sram.u_macro/A_DIN[29] 0.9944 ns (at most 0.476)
    fail setup/func/slow_1p08V_125C: -1.1108 ns (at least 0), u_line_cache.state_capture[17]$_DFF_P_/Q to u_fetch_port.fetch_hrdata[21]$_DFF_P_/D; 83 of 9291 endpoints miss, by 16.92 ns in all

Hold passes at every corner in both modes, and so do the clock checks, DRC (the NW.b1
markers of r05 and r08 are gone), LVS, IR drop (0.089% on each rail, 1.07 mV, at 28.0 mW
on the workload) and the bench on the RTL and on the final netlist. The project's checks on the final stage: scan shift through all eight chains
passes (583 x 6, 582, 191), TopMetal2 passes, the clock-slew check passes, and the layout
check fails on the east region (59.7% against 59.0%).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r08
     - r09
   * - setup WNS, slow corner
     - -1.238 ns, 66 endpoints
     - -1.111 ns, 83 endpoints
   * - hold WNS
     - -0.052 ns (slow), 5 endpoints
     - passes
   * - slew, capacitance, fanout misses at the slow corner
     - 7, 1, 0
     - 4, 1, 0
   * - port buffers
     - ``scan_in[1]`` unbuffered
     - passes
   * - DRC
     - 260 NW.b1
     - clean
   * - routed utilization, east region
     - 51.7%, 57.0%
     - 53.6%, 59.7%

ECO round
=========

Both rounds read the final stage with its SPEF, repaired and routed the changed nets::

    first round (setup margin 0.3 ns, hold margin 0.1 ns): 116 repair buffers, 216 resized, 325 hold buffers, 1,320 nets rerouted
      Number of violations = 6453, 1148, 1048, 110, 104, 104, ... 100, 100, 310 (stopped)
    second round (setup margin 0.4 ns, no hold margin): 116 repair buffers, 287 resized, 11 hold buffers, 786 nets rerouted
      Number of violations = 6516, 814, 708, 171, 154, 154, 151, 151, 149 (stopped)

In the flow's timing the repair reached -0.325 ns of setup. The detailed router settled at
100 to 150 violations that later iterations did not clear, as r08's round did at 9
(all of them in the first row at the column's east edge, beside the south pins), and
both rounds were stopped so that the sign-off could run. The ECO round therefore does not
yet give a layout, and the setup and electrical misses stand on the final stage.

Not run or not done
===================

* A sign-off of an ECO layout, and ``make signoff`` from an empty build folder. r09 came
  from ``make eco``, which reran every stage from synthesis because the settings had
  changed, and the second ECO round ran ``flow/lib/eco.tcl`` directly with the margins of
  the next commit.
* The layout and clock-plan checks name their misses above; both are listed as open.
