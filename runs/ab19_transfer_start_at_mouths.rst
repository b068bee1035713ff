====================================================================
ab19: revision ab of main's RTL with the transfer start at the mouths
====================================================================

Revision ab's current RTL (``rtl/`` of commit 678566f with ab's patch of commit 959c64e)
laid out from synthesis with ``make ab-reclose`` on commit 4ab01e6, in a clean checkout
with an empty build folder (four threads a stage, eight for detailed routing). The base's
release-bar run r19 ran beside it in the same build folder. Stage times::

    synth 89 s, floorplan 16 s, pdn 3 s, place 449 s, cts 459 s, route 2752 s,
    final 94 s, eco 3461 s, ecofix 2430 s, recover 3367 s, reclose 1997 s

Synthesis gave 30,970 cells (ab18: 30,978). Global routing ended with no overflow and the
detailed router with 0 violations at every routing stage.

Placement
=========

Run ab18 ended its timing ECO at -0.439 ns on ``fetch_hsel`` into ``A_MEN`` of the line
ways, because the AHB start ran 800 um south to ``port_start`` beside the fetch port's
registers and about 580 um back north into the channels (run record ab18). Commits
093456c and 4ab01e6 hold two placement changes for ab (specification, section *Macro
column and channels*):

- The transfer start (``mouth_start_ports``). The combinational cells between
  ``fetch_hsel``, ``fetch_htrans`` and ``fetch_hready`` and the line cache's ``A_MEN``
  pins are found by a forward and a backward walk and held at the mouth of the nearest
  served channel while global placement runs. The last address stages ahead of the line
  ways' pins are held there as well (``mouth_address_pins``). From the placement log::

      u_line_cache.g_way\[1\].u_sram.u_macro: 64 way merge gates and 10 address stages held at the mouth of C1
      start cell u_line_cache._5015_ (sg13g2_o21ai_1) held at (804.4, 1086.8), serving 5 macros
      start cell _27441_ (sg13g2_inv_1) held at (808.4, 1086.8), serving 5 macros
      start cell _27216_ (sg13g2_nand3_1) held at (812.4, 1086.8), serving 4 macros
      start cell u_line_cache._5032_ (sg13g2_nand2_1) held at (804.4, 464.9), serving 1 macros

- Select trees per channel fence. In a first try of this run, stopped at the tree stage in
  an earlier session, the transfer start's enable net (ten loads in C1, C2 and C3) got one
  tree buffer for eight loads at y = 764 um, between C3 and C1, so line way 1's enable ran
  from the mouth of C1 down and back (+0.06 ns at the tree stage on placement parasitics).
  Each channel's loads now get their own tree buffers (``way merge: 415 repair buffers
  taken out, 53 select nets given 43 tree buffers``).

A trial of the address stages alone (``mouth_address_pins`` without the start cells, on
commit 17966b9's flow, in an earlier session, build folder not kept) read -0.755 ns at the
final stage and -0.081 ns (TNS -0.16 ns, hold +0.020 ns, 56.9%) after its ECO round. Its
timing ECO did not finish before that session ended.

Timing by stage
===============

Flow figures at the slow corner (the tree stage on placement parasitics, later stages on
the flow's extraction), hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - worst path
     - hold (ns)
     - utilization
     - ab18 WNS (ns)
   * - place
     - -0.005
     - -0.00
     - 
     - +0.300
     - 
     - +0.004
   * - cts
     - -1.000
     - -1.43
     - ``slot_region_flag`` of slot 0 into ``tag_burst_address[2]``
     - +0.050
     - 
     - -0.620
   * - final
     - -0.559
     - -17.83
     - ``slot_region_flag`` of slot 1 into ``A_MEN`` of tag way 0
     - +0.011
     - 56.1%
     - -0.594
   * - eco
     - -0.100
     - -0.17
     - ``fetch_haddr[9]`` into ``A_ADDR`` of line way 0
     - +0.022
     - 56.8%
     - -0.690
   * - ecofix
     - -0.052
     - -0.05
     - ``fetch_haddr[9]`` into ``A_ADDR`` of line way 0
     - +0.022
     - 56.8%
     - -0.439
   * - recover
     - +0.001
     - 0
     - 
     - +0.027
     - 54.2% (2,635 buffers, 35,388 um2 out)
     - 
   * - reclose
     - +0.052
     - 0
     - 
     - +0.027
     - 
     - 

At the tree stage the fetch inputs into the line cache read -0.07 ns at the line tags'
``A_MEN`` and +0.31 ns at line ways 2 and 3 (``scripts/probe_stage_paths.tcl``). The tree
stage's worst path runs through 45 ``rebuffer`` cells of ``sg13g2_buf_1`` in series, which
the tree stage's setup repair strung between ``_27812_`` (``xor2_1``) and the register
(5.4 ns of the path). The routing stage's repair took the path to -0.553 ns at the final
stage, and the ECO round repaired it. The same endpoint read -0.62 ns at ab18's tree stage.
The placement stage removes such chains after its own repair, and the tree stage does not.

From the final stage on, no path from ``fetch_hsel``, ``fetch_htrans`` or ``fetch_hready``
is among the misses. The ECO round's misses are five paths: ``fetch_haddr[8]`` and ``[9]``
into the address pins of line ways 0 and 1 (-0.100 to -0.001 ns), and one GHASH operand
path (-0.035 ns).

Sign-off
========

The reclose stage's LEF and Liberty views were built (``make ab-views-lef ab-views-lib``)
and copied into ``views/``, and ``make ab-signoff SIGNOFF_ARGS="--record -j 12"`` ran on
the same checkout and build. Its sign-off run ended::

    PASS  bench        16 of 16 items passed
    PASS  frozen       3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=30970 cell_area_um2=7.2967e+05 power_mw=28.097
      setup_slack_ns=0.051133 hold_slack_ns=0.02593 ...
    SIGNOFF PASS nusakan_xip_ab: 31 passed; not applicable: levels, faults, record

``record`` is not applicable in a run that writes the figures. The target passed all 22
of its steps::

    MAKE AB-SIGNOFF PASS: ab-reclose PASS, ab-views PASS, base-ecofix PASS, signoff PASS,
      ab-views-reports PASS, check-grid-frozen PASS, check-clock-slew PASS,
      check-clock-plan PASS, check-scan PASS, ab-check-floorplan PASS, check-layout PASS,
      check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS, reset-x-bad PASS,
      ab-check-floorplan-case PASS, check-clock-plan-bad PASS, check-layout-bad PASS,
      check-topmetal2-bad PASS, ab-views-reports-bad PASS, check-grid-frozen-bad PASS,
      route-guards-bad PASS

Project checks on the reclose stage: clock plan spread 0.361 ns (``clk_core`` registers
2.911 to 3.272 ns), tree slew 0.125 ns on 9,843 clock pins; routed utilization 54.2% in the
layout check's count, east region 62.7% (as run ab20 reads them on the same layout; this
record first gave the floorplan check's figures below in their place); floorplan check on the placed database 51.9%
(limit 56%), east region 59.7% (limit 64%); scan shift through chains of
651 (seven) and 342 flip-flops. The gatesim check ran every ab test, ``ab_reset_cfg``,
``ab_reset_sweep`` and ``ab_key_select`` included, on the synthesized and signed netlists.

Not run: a second sign-off run comparing the recorded figures, and a release run of the
target from an empty build folder on a commit that holds these views and figures (row
``make-ab-signoff-release`` in ``signoff/pending``). No layout picture was drawn for this
record for want of time.

Run ab20 made the release run, which builds this layout's views again byte for byte with
equal figures, and drew its picture (record ab20).

