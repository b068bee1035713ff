===============================================================
ab13: SRAM clock lead at placement, with the area recovery stage
===============================================================

Revision ab from synthesis on commit 0ae4d85 (the placement times the eight SRAM clock
pins 0.8 ns ahead of the ideal clock, and repeaters join a channel fence by their output
nets; both switches off for the base), with the area recovery as the last stage
(``recover_size_down 0``, commit 925ebe4's ``flow/lib/recover.tcl``). Own folder, four
threads a stage and eight for detailed routing. The run's make was stopped by mistake
during the ECO round; the round's OpenROAD session ran to its end on its own (its
database, GDS and reports were written at 06:41, 2,900 s after its start), and ``make
ab-recover`` then took the round as up to date and went on. Stage times::

    synth 100 s, floorplan 26 s, pdn 4 s, place 466 s, cts 487 s, route 2821 s,
    final 95 s, eco about 2900 s, ecofix 1780 s, recover 3197 s

Synthesis gave 30,973 cells and 505,651 um2 (ab11: 30,972 and 505,690 um2 from the same
RTL; the synthesis stage hashes the block's settings file, which gained the switch).

The placement reads the SRAM paths as the tree will time them
=============================================================

With ideal clocks the placement had no view of the plan's SRAM lead. On ab11's placement
the same database reads::

    ideal: fetch_hready into A_MEN of line way 3   +0.215 ns
    lead:  fetch_hready into A_MEN of line way 3   -0.585 ns
    lead:  worst -0.790 ns, fetch_hsel into A_MEN of line way 0

With the lead in the placement's own timing, ab13's placement read -0.035 ns on that
scale, its worst paths from ``slot_region_flag`` of slot 0 into the AES state.

.. list-table::
   :header-rows: 1

   * - figure
     - ab11
     - ab12
     - ab13
   * - placement, setup WNS
     - -0.315 ns (ideal clocks; -0.790 ns with the lead)
     - -0.470 ns (ideal clocks)
     - -0.035 ns (with the lead)
   * - tree stage, setup WNS / TNS
     - -0.794 / -2.42 ns
     - -1.350 / -7.76 ns
     - -1.377 / -2.25 ns
   * - route stage, setup WNS (global routes)
     - -0.098 ns
     - -0.145 ns
     - -0.294 ns
   * - final stage, setup WNS / TNS (extracted)
     - -0.753 / -14.77 ns
     - -0.724 / -33.61 ns
     - -0.871 / -15.34 ns
   * - ECO round, setup WNS / TNS (extracted, flow)
     - -0.227 / -1.60 ns
     - -0.829 / -4.56 ns
     - -0.089 / -0.24 ns
   * - timing ECO, setup WNS / TNS (extracted, flow)
     - -0.216 / -0.96 ns
     - not run
     - -0.076 / -0.26 ns
   * - ECO round, flow density, east region
     - 56.8%, 65.6%
     - 57.3%, 66.1%
     - 57.1%, 65.8%

The tree stage's worst path (-1.377 ns, ``u_config.enable_flag[1]`` into
``u_sequencer.key_region``, a falling-edge register) ran through a string of over 40
``rebuffer`` cells from the tree stage's own setup repair, which takes out no chains; the
route stage and the ECO round brought it back out of the failing paths. After the ECO round
no path from the fetch port fails: every failing path starts at
``u_sequencer.g_slot[0].slot_region_flag``, the region flag of slot 0, which drives the
region selects of keys and addresses through 1.06 ns of buffers and one inverter before its first
gate, then into the tag burst address adder (a ripple of 14 ``nand3`` stages), the AES
state and the tag store's address. Worst path of the timing ECO::

    -0.076  u_sequencer.g_slot[0].slot_region_flag$_DFF_P_ -> u_sequencer.g_view[0].tag_burst_address[26]$_DFF_P_
    -0.061  u_sequencer.g_slot[0].slot_region_flag$_DFF_P_ -> u_aes.state[54]$_DFF_P_
    -0.059  u_sequencer.g_slot[0].slot_region_flag$_DFF_P_ -> u_sequencer.g_view[0].tag_burst_address[24]$_DFF_P_
    -0.054  u_sequencer.g_slot[0].slot_region_flag$_DFF_P_ -> u_sequencer.g_view[0].tag_burst_address[25]$_DFF_P_
    -0.008  u_sequencer.g_slot[0].slot_region_flag$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro

The launch clock of the flag arrives at 2.988 ns and the adder's registers at 2.776 ns
(0.080 ns of reconvergence credit), so 0.13 ns of the miss is skew. The timing ECO sized six
cells up (-0.089 to -0.076 ns) and routed their nets in two antenna rounds.

Area recovery and checks
========================

``make ab-recover`` (removal only)::

    area recovery: 1689 buffers removed, 0 cells sized down, 27250 um2 (768669 to 741418 um2), utilization 57.12% to 55.10%
    area recovery: wns -0.076 to -0.083 ns, tns -0.257 to -0.265 ns, fast hold wns 0.013 to 0.016 ns, power 363.59 to 360.65 mW

(power: the flow's figure, slow corner, OpenSTA's default activity.) The project's checks on
the recovery stage, ab's settings::

    PASS utilization: 55.1% (741418 um2 of cells over 1345649 um2)
    FAIL density_east: 64.0% of 1017322 um2 of rows, limit 64.0%
    LAYOUT FAIL 1
    FAIL tree_slew: worst slew 0.172 ns on 9831 clock pins, at u_aes.result[43]$_DFF_P_/CLK, limit 0.15 ns
    FAIL column: 2 of 2384 clock nets cross the macro column, first clknet_1_0__leaf_clk_tap_C1_regs_net (C1 east), limit none
    PASS core_spread: clk_core registers 2.763 to 3.193 ns, spread 0.430 ns
    CLOCK PLAN FAIL 2        (slow corner; typical and fast pass)

The sign-off on the timing ECO and on the recovery, ``signoff run
signoff/nusakan_xip_ab.toml -D stage=STAGE --only placement,electrical,slack,routing,power``
(no full sign-off was run; the committed ab views and recorded figures are still ab08's)::

    ecofix:  FAIL slack      setup -0.075915 ns, slot_region_flag of slot 0 to tag_burst_address[26]; 5 of 10577 endpoints miss
             FAIL electrical 2 pins over: A_WEN of line way 2 0.6434 ns, of line way 0 0.6176 ns (at most 0.5952)
             PASS placement, power (28.503 mW), routing; hold +0.01378 ns
    recover: FAIL slack      setup -0.083432 ns, same path; 4 of 10577 endpoints miss
             FAIL electrical 1 pin over: A_WEN of line way 2 0.6207 ns (at most 0.5952)
             PASS placement, power (28.052 mW), routing; hold +0.016884 ns

The sign-off reads the flow's figures to the picosecond on both stages (-0.0759 against
-0.076 ns, -0.0834 against -0.083 ns). Each ``A_WEN`` net is driven by a ``buf_2`` wire
buffer at x = 406 to 408 um in the channel with 0.13 pF of wire and four loads; the repair
read them under the limit on global routes. The removal keeps buffers ahead of SRAM pins,
so its route changed that net's slew only through its neighbours.

What this run decides: the SRAM lead at placement removes the fetch port's paths from the
failing set (ab11: -0.216 ns into ``A_MEN`` of line way 3 after the timing ECO; ab13: no
fetch path under 0.013 ns), and the recovery costs only 7 ps on ab13's input and lowers the sign-off's workload power from 28.503 to 28.052 mW (typical corner). What it
leaves: the region flag of slot 0 (setup -0.083 ns), two SRAM write-enable slews, the east
region just over its limit (64.0% printed) after the recovery, and a clock tree whose worst pin reads
0.172 ns with two leaf nets of C1's register tap crossing the column; ab11's tree, with the
same clock stage inputs, passed after its recovery. Clock trees of ab11, ab12 and ab13 come
from different placements, so the tree slew moves from run to run by more than the plan's
margin.

.. image:: pictures/ab13_recover.png
   :width: 600
