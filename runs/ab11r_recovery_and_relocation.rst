=====================================================================
ab11r and ab11m: area recovery and a relocation trial on ab11's layout
=====================================================================

Both runs start from run ab11's databases (commit 0c6dc5a, timing ECO on 7e55313), copied
into folders of their own. On commit 925ebe4 every stage of ab11 up to its timing ECO
hashes equal (checked with the stage stamps), so ab11's files stand for those stages.

ab11r: area recovery, removal only
==================================

``make ab-recover`` on commit 925ebe4 (``flow/lib/recover.tcl`` with
``recover_size_down 0``: buffer removal only, every buffer ahead of an SRAM pin kept,
setup margin 0.10 ns on the estimate scaled by 1.3, 30% electrical margin), four threads
and eight for detailed routing, 4,047 s. Log excerpt::

    limits: setup margin 0.100 ns, slew 0.525 ns, 70% of max_capacitance, fanout 8, wire 600 um
    input: wns -0.216 ns, tns -0.961 ns, fast hold wns 0.016 ns, cell area 764323 um2, utilization 56.80%, power 425.49 mW
    buffers tried: 10343
    buffers removed: 1614, 25844 um2
    remove: nets routed again: 4856
    area recovery: 1614 buffers removed, 0 cells sized down, 25670 um2 (764323 to 738653 um2), utilization 56.80% to 54.89%
    area recovery: wns -0.216 to -0.254 ns, tns -0.961 to -0.708 ns, fast hold wns 0.016 to 0.011 ns, power 425.49 to 419.43 mW

Two antenna rounds added diodes for 174 um2 (27 and then 2 violations after the first
routes). Power is the flow's figure at the slow corner with OpenSTA's default activity, not
the sign-off's workload figure.

The project's checks on the recovery stage (``SIGNOFF_STAGE=recover``, ab's settings)::

    PASS utilization: 54.9% (738653 um2 of cells over 1345649 um2)
    PASS density_east: 63.4% of 1017322 um2 of rows
    LAYOUT PASS
    PASS tree_slew: worst slew 0.145 ns on 9889 clock pins, at u_sequencer.g_slot[1].g_beat[2].fill_word[5]$_DFF_P_/CLK
    PASS core_spread: clk_core registers 2.772 to 3.145 ns, spread 0.373 ns
    PASS column: 0 of 2410 clock nets cross the macro column
    CLOCK PLAN PASS          (slow; typical and fast pass too)

So on ab11's layout the recovery reaches the requirements' 56% and the east region's 64%,
and the clock plan passes after it. Setup does not: the worst path on the flow's extraction
went from -0.216 to -0.254 ns, from ``slot_region_flag`` of slot 0 into ``u_aes.state[38]``
(-0.116 ns before). Its last gate (``_43348_``, xnor2_1, into the register's D) saw
0.033 pF where the timing ECO's extraction read 0.025 pF, and the capture clock arrived
0.040 ns earlier (2.826 against 2.866 ns), both on nets that the recovery did not change:
the 4,856 nets routed again move their neighbours' coupling. The guards time only the
changed nets and their paths, so a path already short of slack loses a few tens of ps
around them. The other paths improved (``fetch_hready`` into line way 3 from -0.216 to
-0.187 ns, TNS from -0.961 to -0.708 ns).

.. image:: pictures/ab11r_recover.png
   :width: 600

ab11m: moving path cells to their nets' best point (not kept)
=============================================================

A third move of the timing ECO was tried on ab11's layout after its sizing: each logic cell
and repair buffer on the paths under 0.05 ns that stood more than 20 um from the point of
least half-perimeter wire length of its nets was moved there, and kept where the worst
slack or the TNS improved, its nets timed on the placement estimate (wire values times
1.3) and the rest on the extraction. Two findings on the way:

- ``est::estimate_parasitic_net`` stops OpenROAD with signal 11 until one whole
  ``estimate_parasitics`` has run, and new parasitics reach the delays only once the cells
  around the net change: a full ``sta::delays_invalid`` takes 8.2 s on this layout.
- With the paths' nets on the estimate, the worst slack read -0.632 ns where the extraction
  read -0.216 ns; the estimate with the scale of the area recovery is far from the routed
  wires on these long nets.

25 cells moved (estimate: -0.632 to -0.215 ns), 43 nets routed again, and the extraction
then read -0.290 ns (TNS -1.811 ns), worse than before: moving ``wire28868`` 89 um south,
which the estimate counted as a gain, gave the port's ``nor3_2`` gate a 0.059 pF wire and
0.607 ns of slew. The move is not in the flow. It also showed the cause behind ab11's worst
path: the cells of ``fetch_hready`` into the line ways stand far apart (the port at
y = 1,243 um, the line cache's gate at y = 435 um, line way 3 at y = 588 to 797 um, and a
fenced wire buffer 410 um west of its loads), and with the clocks ideal the placement read
that path at +0.215 ns, where the tree's SRAM lead makes it -0.585 ns (run ab13's record).
