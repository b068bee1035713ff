=====================================================
ab11: shared registers, fence rule and split clock tap
=====================================================

Revision ab from synthesis on commit 0c6dc5a, whose flow inputs up to the ECO round are
7e55313's, with its timing ECO run again on 7e55313 (antenna rounds, added when its first
run stopped), in a folder of its own, four threads a stage and eight for detailed routing: the register sharing, the
corrected fence rule, the sign-off's Liberty, the SDC read after the extraction, the east
gate tap's split tree and the layout check at 56%. Stage times::

    synth 90 s, floorplan 17 s, pdn 3 s, place 493 s, cts 486 s, route 2740 s,
    final 98 s, eco 3042 s, ecofix 1458 s (second run)

Placement left no net between channels after its last legalization (ab08: 13, ab10: 39),
and the first global route had no overflow (ab08: 2, ab10: 33).

.. list-table::
   :header-rows: 1

   * - figure
     - ab08
     - ab11
   * - cells after synthesis, cell area
     - 30,924, 517,702 um2
     - 30,972, 505,690 um2
   * - placement density
     - 53.9%
     - 52.0%
   * - tree stage, setup WNS / TNS (ns)
     - -1.158 / -6.23
     - -0.794 / -2.42
   * - final stage (extracted), setup WNS / TNS (ns)
     - -0.579 / -14.22
     - -0.753 / -14.77
   * - ECO round (extracted), setup WNS / TNS (ns), flow
     - -0.075 / -0.08 (kit's Liberty)
     - -0.227 / -1.60 (sign-off's Liberty)
   * - ``make check-layout`` on the ECO round
     - 59.0% (793,570 um2), east 68.3%
     - 56.8% (764,102 um2), east 65.6%
   * - ``make check-clock-plan`` on the ECO round, slow corner
     - tree slew 0.151 ns (fail)
     - pass: tree slew 0.147 ns, spread 0.398 ns, clk_cfg -0.085 ns from clk_core

The ECO round's worst paths run from ``fetch_hready`` into ``A_MEN`` of line ways 2 and
3 (-0.227 and -0.214 ns) and from ``slot_region_flag`` of slot 0 into the AES state
(-0.223 ns). With the sign-off's Liberty and the SDC read after the extraction, the flow
now reads what the sign-off reads, where in ab08 it read about 0.07 ns worse; the round's
repair therefore stops closer to zero on the sign-off's scale, and this round did not
close.

On the final stage the worst clock pin read 0.156 ns, at a register of slot 1's beat 2
fill data whose leaf buffer drives four registers spread over 350 by 396 um: the builder's
leaves below the sequencer's fill clocks span up to 746 um in ab11 (14 clock nets over
500 um, none in ab08), since those registers stand beside the channels' mouths that their
data goes to. After the ECO round the same pin reads 0.147 ns.

Timing ECO
==========

The first run of the timing ECO took no cell out of a fence (the corrected fence rule
leaves none east-bound in a channel) and sized 15 cells up, from -0.227 to -0.163 ns on
the extraction, and its antenna guard then stopped it::

    [INFO ANT-0001] Found 1 pin violations.
    [ERROR FLW-0072] ecofix: antenna violations, see build/nusakan_xip_ab/reports/ecofix_antennas.rpt

(net ``net28414`` into ``A_MEN`` of line way 3, Metal2 and Metal3 over the cumulative
ratio after the sized cells' nets were routed again). The stage now repairs antennas after
its route as the route stage does (commit 7e55313), and was run again.

The second run sized the same 15 cells, repaired the one antenna net in one round, and
ended at -0.216 ns (TNS -0.96 ns) on the flow's extraction, hold +0.016 ns at the fast
corner, flow density 56.8% with 65.0% in the east region, no antenna violation::

    input: wns -0.227 ns, tns -1.600 ns, fast hold wns 0.016 ns
    after sizing: wns -0.216 ns, tns -0.961 ns, fast hold wns 0.016 ns
    ECO fix cells changed: 15

What was not run: the sign-off on ab11 (the flow's extraction now reads the sign-off's
Liberty in the sign-off's order, but the sign-off's own figure was not taken), the area
recovery on ab11, the views and the record. The checks above were run on the ECO round's
layout, which the timing ECO changes only in 15 cells and their nets.

.. image:: pictures/ab11_eco.png
   :width: 600
