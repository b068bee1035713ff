==================================================================
ab14: electrical and clock moves in the timing ECO, on ab13's round
==================================================================

Revision ab's timing ECO (``flow/lib/ecofix.tcl``) with four new moves, run on run ab13's
ECO round, then the area recovery. Stages synthesis to the ECO round were not run again:
their input hashes on this commit are ab13's (each stage's hash computed again and compared),
so ab13's databases are this commit's. Own folders, four threads a stage and eight for
detailed routing. Two runs:

* ab14a: the four moves in one pass ahead of the sizing, with the clock advance once.
* ab14: as ab14a, and the clock advance once more after the sizing, on its extraction
  (the commit's flow).

A first try of ab14a stopped OpenROAD (signal 6) in the clock advance: it read a path end
of the timing graph after a clock pin had changed nets. The launch registers are now named
before any change.

Stage times (ab14)::

    ecofix 2933 s, recover 4916 s

The moves
=========

From ``build/nusakan_xip_ab/logs/ecofix.log`` of ab14 (ab14a is the same up to the
sizing)::

    input: wns -0.089 ns, tns -0.239 ns, fast hold wns 0.015 ns
    dummy load clkload197 (sg13g2_inv_1) from 816.0 400.7 into C3 at 96.0 425.3
    dummy load clkload198 (sg13g2_buf_2) from 812.6 1024.4 into C1 at 496.1 1048.7
    ...   (12 in all)
    sized clkbuf_5_28_0_u_aes.result_clock sg13g2_buf_4 to sg13g2_buf_8 for slew: 0.190 to 0.108 ns (limit 0.135 ns)
    sized clkbuf_2_0__f_u_sequencer.araddr_clock sg13g2_buf_4 to sg13g2_buf_8 for slew: 0.173 to 0.097 ns (limit 0.135 ns)
    ...   (37 in all)
    sized wire9002 sg13g2_buf_2 to sg13g2_buf_4 for slew: 0.618 to 0.325 ns (limit 0.536 ns)
    sized wire9010 sg13g2_buf_2 to sg13g2_buf_4 for slew: 0.645 to 0.338 ns (limit 0.536 ns)
    clock advance of u_sequencer.g_slot[0].slot_region_flag$_DFF_P_ ... gain 0.183 ns slow, 0.067 ns fast; setup in 5.725 ns, hold out 0.222 ns: taken
    clock advance of u_line_cache.state_capture[13]$_DFF_P_ ... gain 0.155 ns slow, 0.059 ns fast; setup in 2.190 ns, hold out 0.299 ns: taken
    clock advance of u_ghash.operand_y[6]$_DFF_P_ ... gain 0.168 ns slow, 0.062 ns fast; setup in 0.745 ns, hold out 0.170 ns: taken
    electrical: nets routed again: 87
    after the electrical and clock moves: wns 0.001 ns, tns 0.000 ns, fast hold wns 0.015 ns
    sized wire27518 sg13g2_buf_2 to sg13g2_buf_4: wns 0.013 ns, tns 0.000 ns
    after sizing: wns -0.011 ns, tns -0.015 ns, fast hold wns 0.015 ns
    clock advance of u_sequencer.target$_DFF_PN0_ ... gain 0.209 ns slow, 0.077 ns fast; setup in 3.947 ns, hold out 0.182 ns: taken
    clock advance of u_sequencer.engine[4]$_DFF_PN0_ ... gain 0.208 ns slow, 0.077 ns fast; setup in 3.977 ns, hold out 0.151 ns: taken
    after the second clock advance: wns 0.025 ns, tns 0.000 ns, fast hold wns 0.015 ns

The sizing's one cell read +0.013 ns before its route and -0.011 ns after it, on a path
from ``u_sequencer.target`` into ``u_aes.state[54]`` that the first advance had not found
under the margin; the stage keeps a sizing by its reading before the route.

Area recovery and checks
========================

``make ab-recover``::

    ab14a: area recovery: 1770 buffers removed, 28392 um2 (769006 to 740614 um2), utilization 57.15% to 55.04%
           area recovery: wns -0.011 to -0.013 ns, fast hold wns 0.015 to 0.017 ns, power 363.56 to 358.40 mW
    ab14:  area recovery: 1778 buffers removed, 28590 um2 (769006 to 740417 um2), utilization 57.15% to 55.02%
           area recovery: wns 0.025 to -0.041 ns, tns 0.000 to -0.041 ns, fast hold wns 0.015 to 0.016 ns, power 363.56 to 358.61 mW

(power: the flow's figure, slow corner, OpenSTA's default activity.) The project's checks on
the recovery stage with ab's settings (``make check-layout``, ``make check-clock-plan``)::

    ab14:  PASS utilization: 55.0% (740417 um2 of cells over 1345649 um2)
           PASS density_east: 63.9% of 1017322 um2 of rows
           LAYOUT PASS
           PASS core_spread: clk_core registers 2.740 to 3.197 ns, spread 0.457 ns
           PASS tree_slew: worst slew 0.126 ns on 9831 clock pins, at u_tag_cache.g_way[0].capture[16]$_DFF_P_/CLK
           PASS column: 0 of 2384 clock nets cross the macro column
           CLOCK PLAN PASS     (slow, typical and fast)
    ab14a: LAYOUT PASS (55.0%, east region 63.9%); CLOCK PLAN PASS (tree slew 0.127 ns, spread 0.436 ns)

The sign-off on the recovery, ``signoff run signoff/nusakan_xip_ab.toml -D stage=recover
--only placement,electrical,slack,routing,power`` (no full sign-off was run; the committed
ab views and recorded figures are still ab08's)::

    ab14a: OPEN slack      setup -0.013267 ns, u_config.enable_flag[0] to u_aes.state[54]; 1 of 10577 endpoints miss
           PASS electrical (the row nusakan_xip_ab:electrical has nothing left to fail)
           PASS placement, routing, power (27.928 mW); hold +0.017147 ns
    ab14:  OPEN slack      setup -0.041446 ns, u_config.enable_flag[0] to u_aes.state[54]; 1 of 10577 endpoints miss
           PASS electrical (as ab14a)
           PASS placement
           PASS routing, power (27.910 mW); hold +0.015965 ns

The sign-off reads the flow's figures to the picosecond (-0.0133 against -0.013 ns, -0.0414
against -0.041 ns).

What this run decides
=====================

The electrical and clock moves close ab13's open planning items: the east region is under
its limit after the recovery (63.9%), the clock plan passes at every corner with no clock
net over the column, and no SRAM input slew is over. Setup is not closed: the timing ECO
ends at +0.025 ns, and the recovery's merged nets take 66 ps of it in ab14 (2 ps in ab14a),
on a path from ``u_config.enable_flag[0]`` into ``u_aes.state[54]`` through an
``o21ai_1`` that drives 39 fF (slew 0.61 ns), a path that the recovery did not change
cell by cell (the cell and its nets are the same in the ECO's and the recovery's
netlists). The recovery's setup guard times the paths through the nets it changes on an
estimate; the paths next to them, whose coupling the route changes, are not guarded.

Worst path of ab14 after the recovery (slow corner)::

    2.977  u_config.enable_flag[0]$_DFFE_PN0P_/CLK
    ...    through _42911_, wire28130, fanout6145, _43330_, wire6012, _43842_, wire5869
    8.641  _43849_/Y (sg13g2_o21ai_1, 0.039 pF, slew 0.610 ns)
    9.742  u_aes.state[54]$_DFF_P_/D
    required 9.701 (capture clock 2.817 ns)    slack -0.041 ns

The clock picture of this run was not made: ``scripts/save_clock_picture.tcl`` marked no
clock nets on the recovery database (``clock nets: 0``), so its picture would show none.

The timing ECO once more, after the recovery (run ab14r)
========================================================

A trial of the stage that this record leads to: ``flow/lib/ecofix.tcl`` run by hand on
ab14's recovery database, in a copy of ab14's folder, with its input stage and extraction
files changed from the ECO round's to the recovery's (the commit after this record reads
them from ``ECOFIX_STAGE`` and writes ``reclose`` instead of ``ecofix``; its moves are
the same). From its log::

    input: wns -0.041 ns, tns -0.041 ns, fast hold wns 0.016 ns
    sized clkbuf_4_5__f_u_tag_cache.g_way\[0\].capture_clock sg13g2_buf_8 to sg13g2_buf_16 for slew: 0.154 to 0.103 ns (limit 0.135 ns)
    ...   (3 tree buffers)
    sized wire9012 sg13g2_buf_2 to sg13g2_buf_4 for slew: 0.550 to 0.291 ns (limit 0.536 ns)
    clock advance of u_config.enable_flag[0]$_DFFE_PN0P_ ... gain 0.128 ns slow, 0.049 ns fast: taken
    after the electrical and clock moves: wns -0.035 ns, tns -0.035 ns, fast hold wns 0.016 ns
    sized wire28130 sg13g2_buf_8 to sg13g2_buf_16: wns -0.023 ns, tns -0.023 ns
    after sizing: wns 0.030 ns, tns 0.000 ns, fast hold wns 0.010 ns
    clock advance of u_config.enable_flag[1]$_DFFE_PN0P_ ... gain 0.151 ns slow, 0.057 ns fast: taken
    after the second clock advance: wns 0.051 ns, tns 0.000 ns, fast hold wns 0.010 ns

Checks on its layout::

    PASS utilization: 55.0% (740489 um2 of cells over 1345649 um2)
    PASS density_east: 63.9% of 1017322 um2 of rows
    LAYOUT PASS
    PASS cfg_spread: clk_cfg registers 2.842 to 3.038 ns, spread 0.196 ns
    PASS tree_slew: worst slew 0.123 ns on 9831 clock pins
    PASS column: 0 of 2384 clock nets cross the macro column
    CLOCK PLAN PASS     (slow, typical and fast)

    signoff run signoff/nusakan_xip_ab.toml -D stage=ecofix --only placement,electrical,slack,routing,power
    PASS  placement, electrical (19 of 19), power (27.912 mW), routing
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row nusakan_xip_ab:slack: remove the row
    figures: cell_area_um2=7.4049e+05 power_mw=27.912 setup_slack_ns=0.051046 hold_slack_ns=0.010094

Setup passes at the sign-off (+0.051 ns) and the slack check fails only on the pending row,
which this trial does not close: the row stays until a build of the committed stage by
``make`` is signed. No full sign-off was run, and no picture was made of this trial.

.. image:: pictures/ab14_recover.png
   :width: 600
