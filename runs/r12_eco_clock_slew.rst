=====================================================
r12: ECO round with clock-driver sizing, base closed
=====================================================

Run r11 left two sign-off misses on the base, both made by its ECO round: one register
clock pin at 172 ps of slew against 150 ps at the typical corner, and A_DIN[13] of line
way 2 at 0.758 ns against 0.595 ns at the slow corner. This run repeats the ECO stage on
r11's final stage with three changes to the round (``flow/nusakan_xip/eco.tcl``). The
stages from synthesis to final are r11's, from the release build of commit 89369c9; no
input of them changed, so their stage stamps stood and only the ECO stage ran (3,388 s,
eight routing threads).

Cause and fix
=============

The clock pin sits on ``clknet_4_0_0_clk_core_regs``, a register-tree net that drives six
leaf buffers and one register near its driver, and a seventh leaf buffer 310 um away across
the macro column (the branch that the clock plan check reports). The round routes every
net again, clock nets too, and this net came out longer than in the route stage.

We first tried to keep the clock nets' wires through the round. A probe on r11's layout
showed why that does not serve: the global router skips a net that has wires, and the
estimate on global routes then gives it no wire at all (the register tree's arrival at
that pin read 1.61 ns against 2.62 ns extracted). Reading the clock nets' extracted
parasitics back replaced the estimate of every other net too (setup went from -0.58 ns to
+1.20 ns), and ``write_spef -nets`` stopped OpenROAD with a heap error. Clock nets are
therefore routed again, and their drivers are made strong enough for the new routes:

- a clock buffer whose register or SRAM clock pins read more than 0.20 ns at the slow
  corner on the round's input extraction is sized from buf_8 to buf_16 (on r11's
  extraction this took the pin from 0.307 ns to 0.149 ns). The sizing comes ahead of the
  global routing, since the estimate on global routes stops with EST-0104 once a cell has
  been replaced after it (the first attempt of this run stopped so);
- setup repair is followed by a second electrical repair on the same global routes, for
  the drivers that the setup repair sized down or unbuffered;
- chained rebuffer cells on failing paths are taken out after the setup repair, and a
  second setup repair without buffering sizes those paths again (none on the base; see
  run ab03).

From the stage log::

    clock buffers sized up: 2 (clkbuf_4_0_0_clk_core_regs 0.252, delaybuf_23_clk_core 0.314)
    wire and rebuffer cells removed from failing paths: 458
    slow: wns -4.028 ns, tns -780.90 ns, hold wns 0.056 ns, hold tns 0.00 ns
    [INFO RSZ-0038] Inserted 430 buffers in 247 nets.
    chained rebuffer cells removed from failing paths: 0
    [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
    slow: wns -0.053 ns, tns -0.05 ns, hold wns 0.056 ns, hold tns 0.00 ns
    ECO cells new, resized or moved: 869
    global routing overflow: 0
    ECO router DRC markers: 0
    slow: wns 0.026 ns, tns 0.00 ns, hold wns 0.040 ns, hold tns 0.00 ns
    fast: wns 2.250 ns, tns 0.00 ns, hold wns 0.008 ns, hold tns 0.00 ns

The last two lines are the flow's extraction aligned to the sign-off's (r11: -0.096 ns).
Detailed routing converged in its first pass and two antenna rounds.

.. image:: pictures/r12_route.png

Sign-off
========

``signoff run signoff/nusakan_xip.toml --record --only
placement,routing,power,slack,constrained,exceptions,size,electrical,clocks`` wrote the
figures of ``runs/signoff.csv``; the clocks and electrical items failed only because
their pending rows had nothing left to cover, and the rows were removed::

    clocks slew/func/typ_1p20V_25C pass 108.24 ps (at most 150), u_sequencer.fill_way[0]$_DFF_P_/CLK; 0 of 4271 pins over
    electrical slew/func/slow_1p08V_125C pass 0 pins over; worst u_line_cache.u_line_tags.u_macro/A_DIN[56] 0.5256 ns (at most 0.5952)
    slack setup/func/slow_1p08V_125C pass 0.071971 ns (at least 0), fetch_hready to u_line_cache.g_way[1].u_sram.u_macro/A_MEN
    slack hold/func/slow_1p08V_125C pass 0.086784 ns (at least 0), u_key_store.bus_data[26]$_DFF_P_/Q to u_aes.round[2]$_DFFE_PN0P_/SCD

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - setup slack, func, slow corner
     - +0.027 ns
     - +0.072 ns
   * - hold slack, every corner
     - +0.036 ns
     - +0.035 ns
   * - slew, capacitance misses (slow)
     - 1, 0
     - 0, 0 (worst 0.526 ns against 0.595)
   * - clock-pin slew, typical corner
     - 172 ps (1 pin over 150)
     - 108 ps
   * - cell area (sign-off), wire length, power
     - 724,370 um2, 3,011,300 um, 28.15 mW
     - 724,820 um2, 3,016,500 um, 28.17 mW

``make signoff SIGNOFF_ARGS="-j 7"`` on the content of commit 2ec5301, which is commit
70e6324 with r12's views and pending rows (the ECO stage and the views were found up to
date), ran the full sign-off and the
project's checks::

    PASS  drc          3 of 3 items passed, 2544 s
    PASS  lvs          11 of 11 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 1051 s
    PASS  gatesim      24 of 24 items passed, 767 s
    PASS  clocks       16 of 16 items passed, 619 s
    PASS  electrical   19 of 19 items passed, 255 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults
    MAKE SIGNOFF FAIL 2: eco PASS, views PASS, signoff PASS, check-clock-slew PASS, check-clock-plan FAIL, check-scan PASS, check-floorplan PASS, check-layout FAIL, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS, reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS, check-layout-bad PASS, check-topmetal2-bad PASS

Static IR drop is 0.092% (1.10 mV) on VSS and 0.08% on VDD, and the bench passes on the
RTL and on the ECO stage's netlist, with 98.7% of lines and 97.2% of branches covered and
28 of 30 mutants caught. The two project checks that fail are the planning budgets that
stay open in ``signoff/pending``, with r12's figures:

- ``check-layout``: utilization 53.9%, east region 60.0% against the floorplan's 59.0%;
- ``check-clock-plan``: ``clk_core`` registers from 2.059 to 2.908 ns at the slow corner
  (spread 0.849 ns against 0.6 ns) and a worst tree slew of 0.446 ns against 0.15 ns; the
  ``clk_cfg`` spread (0.124 ns) and alignment (0.067 ns) pass.

``signoff run signoff/nusakan_xip.toml -D stage=eco --release -j 12`` on the checkout of
commit 8a2f545 and r12's build folder applies the release bars::

    PASS  drc          3 of 3 items passed, 830 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults

r12's stages up to final are those of the release-1.0 build and its ECO stage was run in a
build folder that was not empty, so this run is no release.
