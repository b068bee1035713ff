==============================================================================
ab06: revision ab on the tree laid out from the floorplan, with shared tie cells
==============================================================================

Revision ab built again from synthesis on the flow of run r13 (clock trees laid out from
the floorplan, shared tie cells) and without the AES state clock edit of run ab04, from a
clean checkout of commit c45e198 with ``build/`` linked to an empty folder, by ``make
ab-eco`` alone: every stage ran from make in ab's build folder. It ran beside the base's
run r13 from placement on, so its routing took 6,311 s (r13's 3,476 s).

Times: synthesis 94 s, floorplan 22 s, power grid 4 s, placement 686 s, tree 582 s,
routing 6,311 s, final 126 s, ECO round 3,667 s. From the stage logs::

    place:  tie cells kept: 1397, taken out: 4257
    cts:    clock delay cells and buffers: 265
            clk_core: 64 groups, mean arrivals 2.770 to 2.916 ns
            sram_clock_C1: A_CLK at 2.128 ns against 2.022   (C2 2.072, C3 2.088, C4 2.006)
            clk_cfg alignment: 7 delay cells and buffers, clk_core later by -0.032 ns at the slow corner
            slow: wns -0.845 ns, tns -2.69 ns, hold wns 0.056 ns (a chain of 40 rebuffer cells
                  on u_sequencer.g_view[1].tag_burst_address[4], which the ECO round takes out)
    route:  global routing overflow: 0
            slow: wns -0.518 ns, tns -4.50 ns (repaired on global routes)
    final:  slow: wns -1.425 ns, tns -30.96 ns, hold wns 0.138 ns (extracted)
    eco:    wire and rebuffer cells removed from failing paths: 737
            chained rebuffer cells removed from failing paths: 14
            slow: wns -0.309 ns, tns -2.33 ns (repaired on global routes)
            slow: wns -0.508 ns, tns -2.90 ns, hold wns 0.088 ns, hold tns 0.00 ns
            fast: wns 2.221 ns, tns 0.00 ns, hold wns 0.021 ns, hold tns 0.00 ns

Project checks on the ECO stage, with ab's settings (as ``make ab-signoff`` runs them):

- ``make check-clock-plan``: ``clk_core`` registers 2.786 to 3.184 ns at the slow corner,
  spread 0.398 ns (ab04: 0.559 ns), no clock net over the column (0 of 2,484), SRAM leads
  and ``clk_cfg`` (0.044 ns from ``clk_core``) pass; the worst tree slew is 0.157 ns against
  0.15 ns (ab04: 0.454 ns), at ``clkbuf_0_u_sequencer.g_slot[1].ks1_clock/A``, the input of
  the first buffer below a 128-register clock gate (``sg13g2_slgcp_1``, a weak driver):
  the flow gives a gate a drive buffer only when its loads lie further than one cluster
  away, and here the builder's first buffer stood within that distance;
- ``make check-layout``: utilization 59.9% (ab04: 62.1%), east region 69.0% (ab04: 70.9%),
  against ab's floorplan targets of 58% and 64%.

Sign-off, partial
=================

ab06 was not given ``make ab-signoff``: its setup result decided that it would not become
ab's signed layout, so its views were not committed, and the time went to the base's
run. ``signoff run signoff/nusakan_xip_ab.toml -D stage=eco --only
slack,electrical,clocks,placement,routing,power,size,frozen,constrained -j 3`` on ab06's
build, with the base's build of run r13 beside it for the ``frozen`` check::

    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  frozen       3 of 3 items passed, 144 s
    PASS  routing      6 of 6 items passed, 613 s
    PASS  power        4 of 4 items passed, 675 s
    PASS  electrical   19 of 19 items passed, 698 s
    OPEN  slack        41 of 42 items passed, 699 s
            fail setup/func/slow_1p08V_125C: -0.3992 ns (at least 0), u_line_cache.state_capture[17]$_DFF_P_/Q to u_fetch_port.fetch_hrdata[6]$_DFF_P_/D; 14 of 11090 endpoints miss, by 1.662 ns in all
    PASS  constrained  19 of 19 items passed, 1017 s
    PASS  clocks       16 of 16 items passed, 1017 s
    SIGNOFF PARTIAL nusakan_xip_ab (not signed off): 8 passed; open: slack; not run: ...

Hold passes at every corner (+0.042 ns at the fast corner), the worst clock pin reads
71.7 ps at the typical corner (150), port skew 0.169 ns (``clk_core``) and 0.085 ns
(``clk_cfg``) at the slow corner (0.5), cell area 805,615 um2 (ab04: 836,212) and power
30.00 mW on the workload. DRC, LVS, IR drop, the bench, gatesim and the rest were not
run on ab06.

Cause of the setup miss, from the sign-off's path: the capture register
``u_line_cache.state_capture[17]`` (in C3, clocked at 2.975 ns through the C3 gate tap's
subtree and a chain of one delay cell and three buffers ahead of its gate) launches the
hit path, which passes the tag compare and the way select and ends in
``u_line_cache._4904_`` (``sg13g2_nand2_2``) driving 209 fF at 1.02 ns of slew, 0.78 ns
for that cell alone, on its way to the HRDATA registers at the north-east. ab05 read the
same kind of path (a NAND2 driving 295 fF). The ECO round's repair on global routes left
-0.309 ns, and the flow's extraction read -0.508 ns. The fetch port's address paths,
ab04's worst, are not among the failing endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - ab04
     - ab06
   * - setup, func, slow corner (sign-off)
     - -0.170 ns, 10 endpoints
     - -0.399 ns, 14 endpoints
   * - clock plan: spread, tree slew, nets over the column
     - 0.559 ns, 0.454 ns, not checked
     - 0.398 ns, 0.157 ns, 0 of 2,484
   * - utilization, east region
     - 62.1%, 70.9%
     - 59.9%, 69.0%
   * - tie cells (cells, um2)
     - 5,654, 41,034
     - 1,397, 10,139

Try: fetch select strip (not routed)
====================================

ab04's worst paths ran from ``fetch_haddr[10]`` (north edge, x = 805 um) through a first
select stage that the fence walk had put in C3 (it feeds the line tags), a second one
that placement put 350 um east of the column (the way merge), and back west into C2 to
``A_ADDR[7]`` of line way 2: about 2,350 um of wire against 886 um between the two points.
A try on a worktree of c45e198 (not committed) finds by query the cells on combinational
paths from the fetch port's inputs to the address and enable pins of the line cache's
macros (102 cells of ab's synthesized netlist, 18 of them from channel fences) and places
them in an inclusive region along the column's east edge, 60 um wide, from the mouth of C3
to that of C1. ``make ab-place`` and ``make ab-cts`` on ab06's synthesis (two threads):

.. list-table::
   :header-rows: 1

   * - worst slack from the fetch port into the line ways (slow corner)
     - ab06
     - with the strip
   * - placement (ideal clocks, placement parasitics)
     - +0.094 ns (``A_ADDR[2]`` of way 0); address paths +0.09 to +0.35
     - +0.328 ns (``A_MEN`` of way 0); address paths +1.13 and more
   * - tree stage (propagated clocks, after its repair)
     - -0.15 ns (``A_MEN`` of way 2); ``A_ADDR`` +0.10
     - -0.06 ns (``A_MEN`` of way 0); ``A_ADDR`` +0.13
   * - hit paths into ``fetch_hrdata`` at the tree stage
     - -0.03 ns
     - -0.10 ns
   * - line tags' ``A_MEN`` and ``A_ADDR`` at placement
     - +0.64 ns, +1.89 ns
     - +1.20 ns, +1.69 ns

The strip shortens the port's paths, but at the tree stage the gain on them is about
0.1 ns, the hit paths into HRDATA, which share the column's edge, lose about as much, and
the tree stage's worst endpoint was elsewhere in both (-0.85 ns and -1.52 ns, chains of
rebuffer cells that the ECO round takes out). It is kept out of the flow until a routed
run shows its effect on the extraction, where ab04's port paths lost their slack.
