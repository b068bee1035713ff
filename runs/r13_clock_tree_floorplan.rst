====================================================================
r13: clock trees laid out from the floorplan, shared tie cells, base
====================================================================

Run r12 left two of the project's planning checks failing on the signed base: the clock
plan (``clk_core`` registers spread over 0.849 ns against 0.6 ns, 0.446 ns of slew at a
leaf buffer's input against 0.15 ns) and the east region's density (60.0% against 59.0%).
This run builds the base again from synthesis with two changes to the flow, from a clean
checkout of commit 7fe3d9e with ``build/`` linked to an empty folder, by ``make signoff
SIGNOFF_ARGS="-j 8"`` (synthesis to the ECO stage on four threads a stage and eight for
detailed routing).

Clock trees from the floorplan
==============================

Cause, from run r12's layout: given the whole ``clk_core`` net, the tree builder put a
branch point of the register tree over the macros, legalization moved its buffer into
channel C3, and that buffer drove a leaf buffer in C1, 310 um away across the macro column.
The clock plan check now lists such nets: on r12's layout (ECO stage, its extraction) it
finds 11 of 1,864 clock nets with pins in two channels, or with a channel pin and a pin
east of the column outside that channel's rows and none at its mouth, the first
``clknet_4_0_0_clk_core_regs`` (C2 and C3), and names the worst slew pin,
``clkbuf_leaf_32_clk_core_regs/A`` (0.446 ns).

``flow/nusakan_xip/clock.tcl`` now lays the trees out from the floorplan (specification,
section *Clock tree*):

- the loads of each clock port are sorted by region (each channel fence, found by query,
  and the east region) and by kind (clock gates, registers), and each group gets a tap
  buffer: a channel's at its east mouth, the east region's at the column's edge between
  the mouths of C2 and C3, ``clk_cfg``'s beside its port;
- a trunk of ten ``sg13g2_buf_8`` runs north from the ``clk_core`` port along the column's
  east edge, a buffer at each mouth and at the east taps, none more than 150 um apart;
- the tree builder builds a subtree below each tap and each gate (``-clk_nets``) and
  nothing above them; the taps are held in place while it runs, since it moved each tap to
  the middle of its loads in a first try (the trunk then drove 445 um of wire to the east
  gates' tap, 0.149 ns of slew on placement parasitics);
- the builder balances nothing across the nets it is given, so each gate's registers and
  each register tap's registers form a group, and a group more than 0.15 ns ahead of its
  clock's latest group gets a chain ahead of its gate or tap: ``sg13g2_dlygate4sd3_1``
  cells (0.61 ns each here) for the bulk of the gap, then ``sg13g2_buf_2`` (0.10 ns). A
  first try with buffers alone and a tolerance of 0.1 ns took 430 buffers; this one takes
  205 cells;
- each SRAM pair is fed from the trunk at its channel's mouth through one buffer there and
  a chain beside the pair's buffer, sized to the planned lead (a first try that picked an
  existing tree net, as before, found none early enough in C2 and C4, 0.52 to 0.57 ns of
  lead against 0.8 +- 0.25);
- ``clk_cfg``'s alignment chain ends in a tree buffer, since a delay cell driving both taps
  read 0.217 ns of slew in a first try.

Shared tie cells
================

Cause of the east region's density, from run r12's layout split by cell kind: the east
region held 21,969 um2 of tie cells, one ``sg13g2_tiehi`` or ``sg13g2_tielo`` of 7.26 um2
for each tied pin (5,073 in the block, 36,818 um2), since every flip-flop of the kit has a
reset pin and the flow's tie repair gives each tied pin a cell of its own. The east region
grew from 54.3% at placement to 60.0% after the ECO round: the clock tree (35,938 um2 in
the east region at the tree stage), repair buffers and hold buffers.

Placement (``flow/lib/place.tcl``, step ``tie_sharing``) now lets one tie cell serve up to
eight loads (the kit's fanout limit) within 20 um of it in the same fence, and takes the
others out before legalization. In this run it kept 1,326 tie cells and took out 3,747
(27,200 um2).

The flow
========

Times on this machine (15 cores; revision ab's run ab06 ran beside it from placement on):
synthesis 93 s, floorplan 18 s, power grid 4 s, placement 581 s, tree 481 s, routing
3,476 s, final 78 s, ECO round 3,530 s. From the stage logs::

    place:  tie cells kept: 1326, taken out: 3747
    cts:    clk_core trunk: 10 buffers
            clock balance round 0: 13 groups delayed, 0.611 ns a cell
            clock balance round 1: 57 groups delayed, 0.096 ns a cell
            clock balance round 2: 9 groups delayed, 0.103 ns a cell
            clock delay cells and buffers: 205
            clk_core: 55 groups, mean arrivals 2.725 to 2.869 ns
            sram_clock_C1: A_CLK at 2.029 ns against 1.990   (C2 1.973, C3 1.989, C4 2.006)
            clk_cfg alignment: 8 delay cells and buffers, clk_core later by 0.012 ns at the slow corner
            slow: wns -0.065 ns, tns -0.14 ns, hold wns 0.102 ns, hold tns 0.00 ns
    route:  global routing overflow: 0
            slow: wns -0.694 ns, tns -1.99 ns, hold wns 0.124 ns (repaired on global routes)
    final:  slow: wns -1.343 ns, tns -26.15 ns, hold wns 0.111 ns (extracted)
    eco:    clock buffers sized up: 0 ()
            wire and rebuffer cells removed from failing paths: 485
            [INFO RSZ-0038] Inserted 426 buffers in 249 nets.
            slow: wns -0.006 ns, tns -0.01 ns, hold wns 0.180 ns, hold tns 0.00 ns
            ECO cells new, resized or moved: 804
            global routing overflow: 0
            ECO router DRC markers: 0
            slow: wns 0.016 ns, tns 0.00 ns, hold wns 0.145 ns, hold tns 0.00 ns
            fast: wns 2.229 ns, tns 0.00 ns, hold wns 0.027 ns, hold tns 0.00 ns

The route stage read -0.694 ns on global routes against r12's -0.130 ns, through the hit
path from ``u_fetch_port.line_tag[8]`` into ``fetch_hrdata[16]`` (a ``sg13g2_nand4_1`` of
the way select at 1.26 ns before a chain of eleven ``sg13g2_buf_2`` wire buffers); the ECO
round took that chain out and repaired the path, as in r12 (final -1.202 ns there).

.. image:: pictures/r13_route.png

Clock plan
==========

``make check-clock-plan`` on the ECO stage with its extraction (``eco.odb``,
``eco.spef``), slow corner, against run r12's layout read by the same check:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``clk_core`` group (sinks)
     - r12 min to max (ns)
     - r12 slew (ns)
     - r13 min to max (ns)
     - r13 slew (ns)
   * - registers, east, free (312)
     - 2.385 to 2.641
     - 0.155
     - 2.671 to 2.853
     - 0.096
   * - registers, east, gated (3,019)
     - 2.059 to 2.534
     - 0.092
     - 2.703 to 2.978
     - 0.089
   * - registers, channels, free (275)
     - 2.410 to 2.908
     - 0.110
     - 2.854 to 2.995
     - 0.078
   * - registers, channels, gated (474)
     - 2.215 to 2.585
     - 0.082
     - 2.833 to 3.030
     - 0.080
   * - clock gates (51)
     - 1.142 to 2.052
     - 0.193
     - 1.693 to 2.460
     - 0.093
   * - SRAM clock pins (8)
     - 1.499 to 1.759
     - 0.068
     - 2.010 to 2.108
     - 0.054

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - budget (slow corner)
     - plan
     - r12
     - r13
   * - ``clk_core`` register spread
     - 0.6 ns
     - 0.849 ns
     - 0.359 ns
   * - worst clock-tree slew (8,579 pins in r13)
     - 0.15 ns
     - 0.446 ns
     - 0.117 ns
   * - clock nets over the macro column
     - none
     - 11 of 1,864
     - 0 of 2,048
   * - SRAM lead over the registers' mean
     - 0.8 +- 0.25 ns
     - 0.56 to 0.82 ns
     - 0.765 to 0.863 ns
   * - ``clk_cfg`` spread, mean against ``clk_core``
     - 0.6 ns, +-0.15 ns
     - 0.124 ns, +0.067 ns
     - 0.180 ns, -0.014 ns

The register mean L is 2.87 ns at the slow corner (r12: 2.32 ns for ``clk_core``): every
group is brought to within 0.15 ns of the latest, whose gates sit at the far side of the
east region from the port. The worst tree slew is at the input of the builder's first
buffer below the C3 register tap (``clkbuf_0_clk_tap_C3_regs_net/A``), and the earliest
and latest registers are ``u_ghash.setup_flag`` and ``u_tag_cache.state_capture[2]``. The
typical and fast corners pass as well (spread 0.228 and 0.155 ns, slew 0.085 and
0.068 ns).

The clock picture shows the clock nets of both trees over the floorplan: the trunk along
the column's east edge, each channel's subtree entering at its east mouth, and no clock
wire over a macro.

.. image:: pictures/r13_clock.png

East region
===========

``make check-layout`` on the ECO stage: utilization 51.5% (693,199 um2 of cells, the
floorplan's 51.5%; r12: 53.9%), the east region 58.0% of its 1,017,322 um2 of rows against
the floorplan's 59.0% (r12: 60.0%), channels C1 25.6%, C2 29.6%, C3 64.3%, C4 22.5%.
In the east region the tie cells went from 21,969 to 5,625 um2 and the clock tree from
35,938 to 37,825 um2 (trunk, taps and the balancing chains).

Sign-off
========

The first ``make signoff SIGNOFF_ARGS="-j 8"`` reached its sign-off run with the
committed views and figures of r12, which its ``rebuilt`` and ``record`` checks must fail,
and was stopped there. The views of r13 were copied into the checkout and
``signoff run signoff/nusakan_xip.toml -D stage=eco --record --only
placement,routing,power,slack,constrained,exceptions,size,electrical,clocks,rebuilt -j 10``
wrote the figures of ``runs/signoff.csv`` (all ten checks passed)::

    figures: cell_area_um2=6.932e+05 wire_length_um=3.0197e+06 power_mw=28.411 setup_slack_ns=0.054856 hold_slack_ns=0.04941

Views, figures and pending rows were committed (fb54015, no input of the flow changed) and
``make signoff SIGNOFF_ARGS="-j 12"`` was run on that checkout; every stage was found up to
date::

    PASS  drc          3 of 3 items passed, 2332 s
    PASS  lvs          11 of 11 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  gatesim      24 of 24 items passed, 569 s
    PASS  clocks       16 of 16 items passed, 410 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF REPORTS PASS: 14 reports from a SIGNOFF PASS run
    MAKE SIGNOFF FAIL 1: eco PASS, views PASS, signoff PASS, views-reports PASS, check-clock-slew PASS, check-clock-plan PASS, check-scan FAIL, check-floorplan PASS, check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS, reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS, check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS

``check-scan`` failed in its trace, not in its shift: it followed each flip-flop's clock
back to its port through buffers, inverters and clock gates, and stopped at the tree's new
delay cells (``TRACE FAIL chain 0: ... is clocked from clock_delay23575
(sg13g2_dlygate4sd3_1), not clk_core``). Commit 3791023 lets the trace pass through them;
on the same build ``make check-scan`` then ends ``SCAN PASS chains=8
lengths=583,583,583,583,583,583,582,191`` and ``make check-scan-bad`` still fails its broken
database as it must. ``make signoff SIGNOFF_ARGS="-j 12"`` was run again on that commit:

::

    PASS  drc          3 of 3 items passed, 2117 s
    PASS  lvs          11 of 11 items passed, 865 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  slack        42 of 42 items passed, 197 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF REPORTS PASS: 14 reports from a SIGNOFF PASS run
    MAKE SIGNOFF PASS: eco PASS, views PASS, signoff PASS, views-reports PASS, check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS, check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS, reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS, check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS

Its timing and IR drop reports are committed with the views (``views/reports/``).

Figures of the sign-off run, against r12:

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup slack, func, slow corner
     - +0.072 ns
     - +0.055 ns (``fetch_haddr[5]`` into line way 3)
   * - hold slack, every corner
     - +0.035 ns
     - +0.049 ns (fast corner)
   * - clock-pin slew, typical corner
     - 108 ps
     - 64 ps (``u_sequencer.alarm``)
   * - port skew, slow corner
     - pass
     - 0.183 ns (``clk_core``) and 0.135 ns (``clk_cfg``) against 0.5 ns
   * - worst slew against its limit (slow)
     - 0.526 ns of 0.595
     - 0.527 ns of 0.595 (``A_ADDR[5]`` of the line tags)
   * - cell area, wire length, power
     - 724,822 um2, 3,016,500 um, 28.17 mW
     - 693,199 um2, 3,019,700 um, 28.41 mW (clock 8.35 mW)
   * - static IR drop
     - 0.092%
     - 0.080% (0.96 mV, VSS)
   * - bench, coverage, mutants
     - 12 of 12; 98.7%, 97.2%; 28 of 30, 20 of 20
     - 12 of 12 on the RTL and the ECO stage's netlist; 98.7%, 97.2%; 28 of 30, 20 of 20

The five worst setup and hold paths of the ``func`` mode at each corner (sign-off run;
shift mode: setup +14.75 ns, hold +0.049 ns)::

    func slow_1p08V_125C setup:
        +0.055  fetch_haddr[5] -> u_line_cache.g_way[3].u_sram.u_macro  (clk_core)
        +0.089  fetch_haddr[5] -> u_line_cache.g_way[2].u_sram.u_macro  (clk_core)
        +0.092  fetch_haddr[5] -> u_line_cache.g_way[0].u_sram.u_macro  (clk_core)
        +0.101  fetch_haddr[6] -> u_line_cache.g_way[2].u_sram.u_macro  (clk_core)
        +0.106  fetch_haddr[5] -> u_line_cache.g_way[1].u_sram.u_macro  (clk_core)
    func slow_1p08V_125C hold:
        +0.173  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.173  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.174  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.174  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.174  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
    func typ_1p20V_25C setup:
        +1.557  flash_rvalid -> u_sequencer.g_slot[0].g_beat[3].u_fill_gate.u_cell  (clk_core)
        +1.568  flash_rvalid -> u_sequencer.g_slot[0].g_beat[1].u_fill_gate.u_cell  (clk_core)
        +1.584  flash_rvalid -> u_sequencer.g_slot[0].g_beat[0].u_fill_gate.u_cell  (clk_core)
        +1.597  flash_rvalid -> u_sequencer.g_slot[0].g_beat[2].u_fill_gate.u_cell  (clk_core)
        +1.633  flash_rvalid -> u_sequencer.g_slot[1].g_beat[0].u_fill_gate.u_cell  (clk_core)
    func typ_1p20V_25C hold:
        +0.099  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.099  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.100  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.100  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.100  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
    func fast_1p32V_m40C setup:
        +2.261  flash_rvalid -> u_sequencer.g_slot[0].g_beat[3].u_fill_gate.u_cell  (clk_core)
        +2.267  flash_rvalid -> u_sequencer.g_slot[0].g_beat[1].u_fill_gate.u_cell  (clk_core)
        +2.280  flash_rvalid -> u_sequencer.g_slot[0].g_beat[0].u_fill_gate.u_cell  (clk_core)
        +2.287  flash_rvalid -> u_sequencer.g_slot[0].g_beat[2].u_fill_gate.u_cell  (clk_core)
        +2.304  flash_rvalid -> u_sequencer.g_slot[1].g_beat[0].u_fill_gate.u_cell  (clk_core)
    func fast_1p32V_m40C hold:
        +0.049  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.050  u_sequencer.probe_victim_way[1]$_DFF_PN0_ -> u_line_cache.state_capture[63]$_DFF_P_  (clk_core)
        +0.050  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.051  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
        +0.051  u_sequencer.tag_request_ways[1]$_DFF_P_ -> u_tag_cache.u_tag_tags.u_macro  (clk_core)
