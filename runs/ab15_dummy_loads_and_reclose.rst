=====================================================================
ab15: dummy loads fenced at the tree stage, and the reclose stage by make
=====================================================================

The development build of revision ab's present flow, with its signed stage ``reclose`` (the
timing ECO once more after the area recovery) built by ``make`` and signed by a full
sign-off run with ``--record``. It adds one change to the fence rule: a repeater whose
output drives nothing, as the tree builder's dummy loads, counts its input net's pins
(``net_in_channel`` in ``flow/lib/common.tcl``, under ``fence_by_nets``, so for ab only).

The stages from the floorplan to the ECO round were built in one folder from a checkout of
commit 65841b7 with that change (synthesis, whose inputs it does not change, was ab13's).
They were then copied beside a checkout of eb83c10 with the same change, whose flow files
equal those of the commit that lands this record, and every stage's input hash was
computed again and matched. ``make ab-reclose`` then ran the timing ECO, the recovery and
the reclose stage there, and ``make ab-views`` built the views. Four threads a stage, eight
for detailed routing. Stage times::

    floorplan 19 s, pdn 3 s, place 568 s, cts 456 s, route 3906 s, final 124 s, eco 4710 s
    ecofix 3078 s, recover 3933 s, reclose 1356 s

The dummy loads
===============

In run ab13 the tree stage left 20 dummy loads east of the column, since the rule counted
only a repeater's output net and a dummy load has none. The timing ECO of run ab14 then
moved 12 of them back into their channels. With the input net counted, the tree stage's
log (``build/nusakan_xip_ab/logs/cts.log``)::

    ab13: cells adopted by fences: 287, moved east of the column: 12
    ab15: cells adopted by fences: 299, moved east of the column: 0
          nets between channels: 0, buffers feeding a second channel: 0

and the timing ECO found none to move (``dummy loads moved: 0``) in both of its runs. The
rule is read only under ``fence_by_nets``, which is off for the base: the base built
with this change to the tree stage (``make cts``) has a synthesized netlist byte for byte
run r13's, and placed and tree databases equal to r13's when written as DEF.

From the ECO round to the signed stage
======================================

Flow figures on the flow's extraction (``build/nusakan_xip_ab/logs``)::

    eco:      wns -0.176 ns, tns -0.24 ns, hold wns 0.015 ns; utilization 57.2%, east 65.9%
    ecofix:   tree buffers sized for slew: 38, SRAM drivers sized for slew: 3, clock advances: 3
              after the electrical and clock moves: wns -0.154 ns
              cells sized up: 3; after sizing: wns -0.021 ns
              second clock advance (u_config.enable_flag[0], gain 0.129 ns): wns -0.002 ns
    recover:  2976 buffers removed, 38687 um2 (769649 to 730962 um2), utilization 57.20% to 54.32%
              wns -0.002 to -0.002 ns, fast hold wns 0.017 to 0.027 ns, power 363.33 to 349.14 mW
    reclose:  clock advance of u_config.enable_flag[1] (gain 0.151 ns slow, 0.057 ns fast): wns 0.016 ns
              sized input85, _27108_, wire28879: wns 0.071 ns, tns 0.000 ns, fast hold wns 0.027 ns

(Power here is the flow's figure, slow corner, OpenSTA's default activity.) Compared with
ab13's round, the recovery took out 1,198 more buffers (2,976 against 1,778) and lost no
setup slack, and the reclose stage needed one advance and three sizings where ab14r needed
two advances, four electrical sizings and one more.

A recovery straight after the ECO round, without the first timing ECO, was also tried on
the same round (to shorten the flow by one stage, about 50 minutes): it took 2,980 buffers
out (730,820 um2) but ended the reclose stage at +0.001 ns on the flow's extraction against
+0.071 ns, so the flow keeps the timing ECO ahead of the recovery.

Sign-off
========

``signoff run signoff/nusakan_xip_ab.toml -D stage=reclose --record -j 10`` (an ordinary
run, not a release run; the checkout had no locked copy beside it, so ``lock`` read N/A)::

    PASS  slack        42 of 42 items passed
    PASS  electrical, clocks, placement, routing, power, ir, drc, lvs, frozen, gatesim,
          coverage, mutants, bench, equiv, rtl, structure, crossings, size, rebuilt, ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=30965 cell_area_um2=7.3099e+05 wire_length_um=3.2652e+06 power_mw=27.741
             setup_slack_ns=0.071103 hold_slack_ns=0.027885 timed_endpoints=23626
    SIGNOFF PASS nusakan_xip_ab: 30 passed; not applicable: lock, levels, faults, record

    setup   0.071103 ns  u_config.g_region1[12].value[7] (clk_cfg) to u_sequencer.g_view[1].tag_burst_address[25]
    hold    0.027885 ns  cfg_wdata[15] to u_config.g_tag1_base[1].value[7] (fast corner)
    slew    0 pins over; worst A_WEN of tag way 1, 0.514 ns (0.595)
    clock   96.74 ps (150) at the typical corner
    IR      0.075% (0.898 mV) on VDD

The worst path now runs from a region-1 configuration word through the tag burst address
adder (22 ``nand2`` and ``nand3`` gates in series) into the sequencer, with 6.58 ns from
the register's clock pin to the endpoint on a 7.5 ns period.

The project's checks of ``make ab-signoff`` on this build, each run alone, since the
base's ECO stage that the target builds first was taken from run r13's folder (whose
layout r14 repeats byte for byte) rather than built again::

    make check-layout       PASS utilization 54.3% (730,991 um2), east region 63.1%
    make check-clock-plan   PASS tree slew 0.125 ns, clk_core spread 0.456 ns, clk_cfg offset -0.002 ns,
                            0 of 2384 clock nets over the column (slow, typical and fast)
    make check-topmetal2    PASS
    make check-grid-frozen  PASS (189 and 176 feed points, straps equal, against r13's ECO stage)
    make route-guards-bad   PASS (FLW-0071 and FLW-0072 stop on the bad copies of this layout)
    make ab-views-reports   PASS (14 reports from a SIGNOFF PASS run)

``make ab-signoff`` was not run as one target on this build, and no release run was made.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - ab08 (release 1.1)
     - ab14r (trial)
     - ab15
   * - signed stage
     - timing ECO
     - timing ECO after the recovery
     - timing ECO after the recovery
   * - setup at the sign-off
     - +0.128 ns
     - +0.051 ns
     - +0.071 ns
   * - hold at the sign-off
     - +0.041 ns
     - +0.010 ns
     - +0.028 ns
   * - cell area
     - 793,570 um2
     - 740,489 um2
     - 730,991 um2
   * - utilization, east region
     - 59.0%, 68.3%
     - 55.0%, 63.9%
     - 54.3%, 63.1%
   * - clock plan tree slew (0.15 ns)
     - 0.151 ns (fail)
     - 0.123 ns
     - 0.125 ns
   * - power, workload, typical corner
     - 29.02 mW
     - 27.91 mW
     - 27.74 mW
   * - full sign-off
     - release run, SIGNOFF PASS
     - not run
     - ordinary run, SIGNOFF PASS

What is not closed
==================

* The release bars were not applied. Release 1.2 is a clean build of the landing commit at
  the start of a session, both revisions side by side.
* The leaf buffer rule of the tree stage still reads fewer leaves over 0.10 ns than the
  tree stage's end does. The timing ECO sized 38 tree buffers for slew here.
* The clock picture was not made.

.. image:: pictures/ab15_reclose.png
   :width: 600
