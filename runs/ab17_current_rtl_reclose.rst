==========================================================
ab17: revision ab of 678566f, reclose stage at -0.166 ns
==========================================================

Revision ab's RTL of commit 678566f (the prefetch candidate probed in idle fetch-port
cycles, the demand preemption of a prefetch probe, a miss waiting on its line's slot) laid
out from synthesis with ``make ab-reclose``, started on commit 399c880's files (four
threads a stage, eight for detailed routing). Stage times::

    synth 95 s, floorplan 17 s, pdn 3 s, place 491 s, cts 396 s, route 3180 s,
    final 102 s, eco 3021 s, ecofix 2493 s, recover 4351 s, reclose 1082 s

Synthesis gave 30,991 cells. The router ended clean at each routed stage, with 0 antenna
violations after the reclose stage. No sign-off run was made, since the signed stage
misses setup, and ab's RTL changed after this run.

Timing by stage
===============

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - worst fetch input into a line way (ns)
     - TNS (ns)
     - hold WNS (ns)
     - utilization
   * - place
     - +0.001
     - +0.019
     -
     -
     -
   * - cts
     - -0.607
     - -0.058
     -
     -
     -
   * - final
     - -0.715
     - -0.568
     -
     -
     -
   * - eco
     - -0.304
     - -0.304
     - -1.44
     - +0.026
     -
   * - ecofix
     - -0.139
     - -0.139
     - -0.58
     - +0.026
     - 57.2% (east 66.0%)
   * - recover
     - -0.191
     - -0.191
     - -0.65
     - +0.025
     - 54.8%
   * - reclose
     - -0.166
     - -0.166
     - -0.37
     - +0.025
     - 54.8% (east 63.0%)

The worst paths of the tree and final stages start at ``slot_region_flag`` of a slot
(into ``u_ghash.pass_flag`` and the tag ways' pins), and the ECO round repairs them. From
the ECO round on, every miss is a fetch input into a line way's ``A_MEN`` or ``A_ADDR``.
The reclose stage's worst, from its timing report::

    Startpoint: fetch_htrans[1] (input port clocked by clk_core)
    Endpoint: u_line_cache.g_way[2].u_sram.u_macro
      3.170    3.170   clock network delay (propagated)
      3.000    6.170 v input external delay
      0.107    6.552 ^ _27102_/Y (sg13g2_nand3_1)
      0.089    7.089 v _27354_/Y (sg13g2_inv_16)
      0.310    7.399 ^ u_line_cache._5015_/Y (sg13g2_o21ai_1)
      0.229    8.549 v u_line_cache._5023_/Y (sg13g2_nand2_2)
      0.027    8.976 v u_line_cache.g_way[2].u_sram.u_macro/A_MEN
      2.025    9.525   clock network delay (propagated)
     -0.495    8.810   library setup time
                      -0.166   slack (VIOLATED)

Ways 3, 1 and 0 follow at -0.142, -0.043 and -0.020 ns. Of the 2.81 ns from the input to
the pin, 1.9 ns are wire buffers (``buf_8`` and ``buf_16``, nine of them) from the input
pins on the north edge into the channels between the line ways. The timing ECO sized
fifteen of them up (-0.304 to -0.139 ns), and no larger ``o21ai`` exists in the kit.

Cause
=====

The SRAM clock pins stand 1.15 ns ahead of the fetch inputs' reference in the sign-off's
timing, where the plan's lead is 0.8 ns. The clock plan check reads ab17's line ways at
0.82 to 0.90 ns of lead against a clk_core mean of 3.11 ns at the slow corner, within its
tolerance, and the rest is the derates: 5% late on the registers' clock, which sets the
input reference, and 5% early on the macros'. The placement timed the SRAM clock pins with
the plan's lead alone (``sram_lead_at_placement``), so its repair stopped at +0.019 ns on
these paths. The larger loss came with routing: the tree stage, on placement parasitics,
read -0.058 ns, and the final stage's extraction -0.568 ns, on wires of 300 um and more
from the north edge into the channels. That loss was not analysed further in this run.

The area recovery then lost 0.052 ns (-0.139 to -0.191 ns) on the same paths while it took
buffers out elsewhere to bring utilization from 57.2% to 54.8%.

Next
====

Revision ab's RTL changed after this run (repair of a region-1 fetch after ``rst_cfg_n``
alone), so it needs a new layout in any case. That run's placement times the SRAM clock
pins at the lead as the sign-off reads it on the routed tree, the plan's 0.8 ns plus the
derates' spread, 1.07 ns (``sram_placement_lead``, ab's setup), so that its repair works
on these paths with 0.27 ns less slack than ab17's. It does not address the loss at
routing.

Not checked: no sign-off run, no project check other than the clock plan on the ecofix
stage (spread 0.427 ns, tree slew 0.120 ns, no clock net over the column), no scan shift
or layout check on the reclose stage.

The picture is the reclose stage's layout.

.. image:: pictures/ab17_reclose.png
