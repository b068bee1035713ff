==================================================================
ab07: revision ab with its way merge at the channel mouths
==================================================================

Run ab06 left revision ab at -0.399 ns of setup at the sign-off, on the hit path from
``u_line_cache.state_capture[17]`` into ``fetch_hrdata[6]``, with a clock tree slew of
0.157 ns against the plan's 0.15 ns and 59.9% utilization (69.0% in the east region). The
runs here change ab's placement and clock tree at the causes read on ab06's layout. The
base is not changed: on the same commit its synthesized netlist, placed DEF and tree
stage's DEF are those of run r13, compared byte for byte after writing both databases.

Cause of the hit path's miss
============================

On ab06's ECO stage the path ran through ``u_line_cache._4904_``, an ``sg13g2_nand2_2``
of the way merge at x = 104 um in channel C1, beside the DOUT capture register that
drives its other input. Its select input came from ``_29604_`` at the mouth of C3
(809, 506 um) through a chain of six ``sg13g2_buf_16`` fanout buffers laid along C1 from
x = 707 to 116 um (2.18 ns), and its output drove 209 fF at 1.02 ns of slew back east to
the next merge stage at the column's edge through buffers at x = 817, 137 and 439 um
(1.86 ns in all). Each capture register drives exactly one merge gate (256 gates, 64 for
each line way, found by query), and the register's output is ready early in the cycle, so
the wire along the channel belongs to it and the gates belong at the mouth.

Runs
====

Each run is a worktree of this repository built by ``make ab-cts`` (``make ab-eco`` for
ab07) in a build folder of its own, four threads for placement and the tree and eight for
routing:

- try 1: the merge gates moved to the mouths after global placement (stopped in the tree
  stage: the early repair's buffers stayed where the gates had been);
- try 2: the merge gates held at the mouths through global placement (40 um deep, eight
  to a row, on the rows nearest each way's pin edge), and a clock gate's drive buffer from
  20 um of reach (ab06: 60 um);
- try 3: try 2 with the tree's buffers that drive only register clock pins made
  ``sg13g2_buf_4`` where their loads stay within 0.10 ns of slew;
- ab07 (commit 5d682a6): try 3 with the select trees: the early repair's buffers on the
  select nets and on the two stages after the merge gates taken out once the gates have
  their places, and one ``sg13g2_buf_4`` for every eight of a select net's loads;
- try 5 (commit 7739f1d's switch): ab07 with the fetch select strip of run ab06's try.

From the stage logs and a probe of the tree stage's database (slow corner, placement
parasitics, propagated clocks, after the stage's repair):

.. list-table::
   :header-rows: 1

   * - run
     - tree stage WNS, TNS (ns)
     - hit paths into HRDATA
     - fetch port into the line ways
     - placed utilization, east region
   * - ab06
     - -0.845, -2.69
     - -0.03
     - -0.15
     - 54.3%, 62.3%
   * - try 2
     - -1.378, -8.09
     - 0.00
     - -0.08
     - 54.0%, 62.1%
   * - try 3
     - -1.277, -6.70
     - +0.01
     - -0.24
     - 54.0%, 62.1%
   * - ab07
     - -1.158, -6.23
     - +0.16
     - -0.22
     - 53.9%, 62.0%
   * - try 5
     - -1.838, -7.07
     - +0.06
     - -0.11
     - 53.1%, 61.1%

The tree stage's worst endpoints lie elsewhere in every run: chains of rebuffer cells on
``u_sequencer.g_view[*].tag_burst_address`` and the slot request flags, which the ECO
round takes out (as in ab06). On try 2's placement the select of way 0 still ran through
ten buffers in series, four ``sg13g2_buf_1`` among them, from the mouth of C3 to the
gates (3.3 ns on placement parasitics), and the merged bit of one way through eight
``sg13g2_buf_2`` within 60 um (0.77 ns), all from the early repair, which strings its
buffers before any cell has a place; ab07's select trees remove both.

At try 3's tree stage the fetch port's worst path ran from ``fetch_hready`` to ``A_MEN``
of line way 3 in 2.85 ns against a budget of 2.66 ns (specification, section *Clock tree*):
an ``and3`` at the port, an ``o21ai_1`` driving 29 fF in 0.49 ns, a channel feed, a
``buf_1`` rebuffer driving 52 fF in 0.36 ns and the way's enable gate.

Routing and extraction
======================

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - ab06
     - ab07
     - try 5
   * - route stage, repair on global routes
     - -0.518 ns, TNS -4.50 ns
     - -0.130 ns, TNS -0.42 ns
     - -0.229 ns, TNS -2.81 ns (stopped)
   * - final stage, flow's extraction
     - -1.425 ns, TNS -30.96 ns
     - -0.579 ns, TNS -14.22 ns
     - not run

ab07's routing took 3,460 s with no global routing overflow and no router violation. Try 5
read worse on global routes than ab07 on both figures and was stopped there, so the fetch
select strip stays off.

ECO round and sign-off
======================

``make ab-eco`` on ab07's final stage (the round of run ab06, no edit file), 3,493 s::

    slow: wns -0.579 ns, tns -14.22 ns, hold wns 0.130 ns   (final stage's extraction)
    wire and rebuffer cells removed from failing paths: 362
    chained rebuffer cells removed from failing paths: 5
    slow: wns -0.187 ns, tns -0.84 ns   (after the repair on global routes)
    ECO router DRC markers: 0
    slow: wns -0.235 ns, tns -0.36 ns, hold wns 0.129 ns   (the round's extraction)
    fast: wns 2.234 ns, hold wns 0.008 ns

``signoff run signoff/nusakan_xip_ab.toml -D stage=eco --only
slack,electrical,clocks,placement,routing,power,size,frozen,constrained -j 6`` on ab07's
build, with the base's build of run r13 beside it for the ``frozen`` check (the base of
this commit builds the same layout up to its tree stage, compared above)::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_cache.g_way[2].u_sram.u_macro/A_WEN 0.6469 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_line_cache.g_way[2].u_sram.u_macro/A_WEN 0.6469 ns (at most 0.5952)
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.18793 ns (at least 0), fetch_haddr[6] to u_line_cache.g_way[1].u_sram.u_macro/A_ADDR[3]; 3 of 11090 endpoints miss, by 0.2041 ns in all
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    figures: ... cell_area_um2=7.9109e+05 ... power_mw=28.978 ... setup_slack_ns=-0.18793 hold_slack_ns=0.029005
    SIGNOFF FAIL nusakan_xip_ab (not signed off): 7 passed; failed: electrical; open: slack; not run: ...

DRC, LVS, IR drop, the bench, gatesim and the other items were not run on ab07.

The three failing endpoints are all from the fetch port into the line ways' addresses
(``fetch_haddr[6]`` to ``A_ADDR[3]`` of way 1, -0.188 ns; to way 0, -0.011 ns;
``fetch_haddr[7]`` to way 1, -0.005 ns). No hit path into HRDATA misses: the way merge
at the mouths removed the cause of ab06's worst path. The worst path takes 4.03 ns from
the port: the address reaches the first select stage at the mouth of C3
(``u_line_cache._4961_``, an ``o21ai_1`` at 0.48 ns of slew), runs through six wire
buffers, one of them ``load_slew8721`` of the early repair at x = 413 um in C2, 400 um
west of both its driver and its load, back to the column's edge and on to the second
select stage ``u_line_cache._5002_`` at x = 1,121 um, 330 um east of the column (a cell
that the fence walk leaves free because it serves two channels), and from there through
six more wire buffers west along C1 to the pin.

The slew miss is at ``A_WEN`` of line way 2, driven by ``wire9496``, an ``sg13g2_buf_2``
of the early repair at x = 405 um that also drives a load at the column's edge, 410 um
away. The round's repair on global routes had left that pin within its 20% margin
(0.476 ns).

Project checks on the ECO stage, with ab's settings (as ``make ab-signoff`` runs them):

- ``make check-clock-plan``: passes at every corner. ``clk_core`` registers 2.751 to
  3.307 ns at the slow corner, spread 0.557 ns (0.6; ab06 0.398 ns), no clock net over the
  column (0 of 2,455), SRAM leads 0.793 to 0.839 ns, ``clk_cfg`` -0.016 ns from
  ``clk_core``, worst tree slew 0.149 ns (0.15; ab06 0.157 ns) at ``clock_delay27388/A``,
  0.101 ns at the typical corner. Five clock gates got a drive buffer (ab06: one).
- ``make check-layout``: utilization 58.8% (791,091 um2 of cells; ab06 59.9%), east region
  68.1% (ab06 69.0%), against ab's floorplan targets of 58% and 64%.

.. list-table::
   :header-rows: 1

   * - figure
     - ab04
     - ab06
     - ab07
   * - setup, func, slow corner (sign-off)
     - -0.170 ns, 10 endpoints, TNS -0.946 ns
     - -0.399 ns, 14 endpoints, TNS -1.662 ns
     - -0.188 ns, 3 endpoints, TNS -0.204 ns
   * - hold (sign-off)
     - +0.041 ns
     - +0.042 ns
     - +0.029 ns
   * - slew misses (sign-off)
     - 0
     - 0
     - 1 (``A_WEN`` of line way 2)
   * - clock plan: spread, tree slew
     - 0.559 ns, 0.454 ns
     - 0.398 ns, 0.157 ns
     - 0.557 ns, 0.149 ns
   * - utilization, east region
     - 62.1%, 70.9%
     - 59.9%, 69.0%
     - 58.8%, 68.1%
   * - cell area (sign-off)
     - 836,212 um2
     - 805,615 um2
     - 791,091 um2

Area
====

The tree's leaf buffers: 914 of the 1,028 tree buffers that drive only register clock
pins became ``sg13g2_buf_4`` (114 stayed ``sg13g2_buf_8``, a load over 0.10 ns), 8,317 um2
less. The clock cells of the final stage come to 44,304 um2 against ab06's 52,220 (the
drive buffers and delay cells follow the new delays). With the rest of ab07's changes the
cell area at the sign-off is 14,524 um2 below ab06's, 1.1 points of utilization and 0.9 in
the east region; the area by unit of ab07 is in the specification, section *Area by unit*.

Area recovery in the ECO round (try on ab06)
--------------------------------------------

``repair_timing -recover_power 100 -setup_margin 0.1`` after the round's setup repair and
ahead of its electrical and hold repairs (switch ``eco_recover_area``), on ab06's final
stage in a folder of its own (the ECO stage script with ab's settings, eight routing
threads)::

    area recovery: cell area 804915 to 798280 um2
    slow: wns -0.315 ns, tns -20.31 ns   (after the repair on global routes; ab06 -0.309, -2.33)
    slow: wns -0.552 ns, tns -8.58 ns    (the round's extraction; ab06 -0.508, -2.90)

``make check-layout`` on it: utilization 59.7% (803,347 um2; ab06 59.9%), east region
68.7% (ab06 69.0%). The recovery took 6,635 um2 out, and the round ended 2,268 um2 below
ab06's (805,615 um2), while the paths that it slowed cost 5.7 ns of TNS on the extraction. With setup still open
it gains 0.2 points and costs timing, so the switch stays off.

Sizing on the extraction (try on ab07, stopped)
-----------------------------------------------

A first pass of ``repair_timing -setup -sequence sizeup,swap`` on the round's input
extraction, ahead of its buffer removal and new global routing, meant to repair the fetch
port's paths on the parasitics that the sign-off reads. OpenROAD stopped with signal 11
in its first move both times: in ``grt::GlobalRouter::addDirtyNet`` from
``odb::dbITerm::disconnect`` (pin swap) and, with ``-sequence sizeup`` alone, from
``odb::dbInst::swapMaster`` (cell sizing), also with the round's early global routing
layer adjustments taken out. The switch was taken out of the flow again.

Try 6: the address stages at the mouths (stopped at global routing)
--------------------------------------------------------------------

The last select stage of each line way's address and enables is one cell a pin
(``o21ai_1`` for the address bits), serving that way alone; the fence walk leaves these
cells free, because their inputs are shared with the other ways' stages, and in ab07's
placement they stood 270 to 390 um east of the column (``u_line_cache._5002_`` at
x = 1,121 um on the worst path). Switch ``mouth_address_pins`` (commit after 7739f1d)
finds them by query, ten for each way, adds them to their way's channel fence and holds
them at the mouth with the merge gates; the early repair's buffers on their nets are taken
out with the select nets'. A worktree of this switch on ab07's settings, ``make
ab-route``:

- tree stage (probe as above): the fetch port into the line ways -0.02 ns (ab07
  -0.22 ns; ``A_MEN`` of ways 1 to 3 +0.13 to +0.27 ns), hit paths into HRDATA -0.01 ns
  (ab07 +0.16 ns), WNS -1.728 ns, TNS -6.12 ns;
- route stage, after the repair on global routes: -0.655 ns, TNS -5.75 ns (ab07 -0.130 ns,
  -0.42 ns), the worst at ``u_sequencer.g_view[1].tag_burst_address[14]``, the region
  view's tag burst adder (a 27-bit sum behind the region select, about 35 gates deep).

Not converging at global routing, the run was stopped before detailed routing. The switch
stays in the flow, off for both revisions: it takes the fetch port's paths to within
0.02 ns at the tree stage, and the tag burst adder, which ab07's ECO round closed, binds
first on this placement.

ab07e: the round with slew buffers drawn again and a 30% electrical margin
==========================================================================

Two causes read on ab07's layout are in the ECO round: the stale slew buffer
``load_slew8721`` on the worst fetch path, which the round's buffer removal did not take
because it takes only ``wire`` and ``rebuffer`` cells, and the ``A_WEN`` slew that the
repair on global routes read 36% below the extraction. ab's round
(``flow/nusakan_xip_ab/eco.tcl``) now also takes the failing paths' ``load_slew`` cells
out and keeps a 30% margin in its electrical repairs. ``make ab-eco`` on ab07's final
stage in a folder of its own (worktree of commit 5d682a6 with this commit's two ECO
files), 3,825 s::

    wire, rebuffer, load_slew cells removed from failing paths: 379
    slow: wns -0.244 ns, tns -1.51 ns   (after the repair on global routes; ab07 -0.187, -0.84)
    ECO cells new, resized or moved: 1763
    ECO router DRC markers: 0
    slow: wns -0.075 ns, tns -0.08 ns, hold wns 0.142 ns   (the round's extraction; ab07 -0.235, -0.36)
    fast: wns 2.211 ns, hold wns 0.009 ns

The same partial sign-off run as for ab07 (``-j 8``)::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.020019 ns (at least 0), fetch_htrans[1] to u_line_cache.g_way[3].u_sram.u_macro/A_MEN; 1 of 11090 endpoints miss, by 0.02002 ns in all
    PASS  frozen       3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=7.9353e+05 ... power_mw=29.019 ... setup_slack_ns=-0.020019 hold_slack_ns=0.041223
    SIGNOFF PARTIAL nusakan_xip_ab (not signed off): 8 passed; open: slack; not run: ...

.. image:: pictures/ab07e_route.png
   :width: 100%
   :alt: ab07e's routed layout after the ECO round: the macro column to the west, the four
         channels between its pairs, the east region

Setup misses on one endpoint by 0.020 ns, from ``fetch_htrans[1]`` to ``A_MEN`` of line
way 3; the slew miss is gone; hold passes at +0.041 ns. DRC, LVS, IR drop, the bench,
gatesim and the other items were not run.

- ``make check-layout``: utilization 59.0% (793,526 um2), east region 68.3%: the wider
  margin costs 2,435 um2 against ab07.
- ``make check-clock-plan``: fails on tree slew alone, 0.152 ns against 0.15 ns at
  ``clock_delay27388/A`` (ab07's round: 0.149 ns at the same pin); spread 0.537 ns, no net
  over the column, SRAM leads 0.79 to 0.84 ns, ``clk_cfg`` -0.020 ns from ``clk_core``.
  ``clock_delay27388`` heads the delay chain ahead of one clock gate of the east region;
  the ``sg13g2_buf_8`` that drives it, ``clkbuf_3_4_0_clk_tap_east_gates_net``, drives
  seven such chains spread over 470 um, and on ab07's final stage the pin already read
  0.155 ns. The round's clock driver sizing counts register and SRAM clock pins only, at
  0.20 ns.

Try 7: clock driver sizing on every tree input (stopped after the round)
------------------------------------------------------------------------

ab07e's round with one more setting in ``flow/nusakan_xip_ab/eco.tcl``: the round's
clock driver sizing counts every input on a clock net, tree buffers and delay cells too
(switch ``eco_clock_slew_all_pins``), against 0.14 ns instead of 0.20 ns. On ab07's final
stage it sized one buffer, ``clkbuf_3_4_0_clk_tap_east_gates_net`` (0.170 ns on the round's
input extraction), to ``sg13g2_buf_16``. ``make ab-eco`` in a folder of its own, 2,987 s::

    clock buffers sized up: 1 (clkbuf_3_4_0_clk_tap_east_gates_net 0.170)
    slow: wns -0.244 ns, tns -1.42 ns   (after the repair on global routes; worst u_aes.state[43])
    ECO router DRC markers: 0
    slow: wns -0.234 ns, tns -0.75 ns, hold wns 0.066 ns   (the round's extraction; ab07e -0.075, -0.08)
    fast: wns 2.212 ns, hold wns 0.000 ns

``scripts/check_clock_plan.tcl`` at the slow corner on its ECO stage: tree slew 0.129 ns
(passes), spread 0.554 ns. The larger buffer brings the east gates' subtree earlier, and
the paths into the AES state, whose gate hangs below it, lose what the tree slew gains;
with setup at -0.234 ns on the flow's extraction the run was not taken to the sign-off,
and the switch stays off.
