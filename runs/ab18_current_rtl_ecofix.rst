==============================================================
ab18: revision ab of 959c64e, stopped after the timing ECO
==============================================================

Revision ab's current RTL (commit 678566f with ab's control-reset repair, commit 959c64e)
laid out from synthesis with ``make ab-reclose`` on commit c025c60's flow, whose placement
times the SRAM clock pins 1.07 ns ahead of the ideal clock instead of 0.8 ns (four threads
a stage, eight for detailed routing). Stage times::

    synth 86 s, floorplan 16 s, pdn 3 s, place 485 s, cts 550 s, route 3307 s,
    final 101 s, eco 3275 s, ecofix 3181 s

Synthesis gave 30,978 cells. Global routing ended with no overflow, and the detailed
router ended with 0 violations at the routing, ECO and timing ECO stages. The run was
stopped in its area recovery: the timing ECO ended at -0.439 ns, and the recovery can
only lose setup slack (ab17: -0.139 to -0.191 ns). No sign-off run was made.

Timing by stage
===============

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - worst fetch input into the line cache (ns)
     - TNS (ns)
     - utilization
     - ab17 WNS (ns)
   * - place
     - +0.004
     - +0.010
     -
     - 52.1%
     - +0.001
   * - cts
     - -0.620
     - +0.05 (probe)
     -
     -
     - -0.607
   * - final
     - -0.594
     - -0.486
     - -25.20
     - 56.2% (east 64.8%)
     - -0.715
   * - eco
     - -0.690
     - -0.690
     - -4.74
     - 57.1%
     - -0.304
   * - ecofix
     - -0.439
     - -0.439
     - -2.70
     - 57.1% (east 65.7%)
     - -0.139

Hold at the fast corner stays at +0.034 ns or more. The probe is
``scripts/probe_stage_paths.tcl`` on the tree stage's database, on placement parasitics.

The placement's lead moved the fetch inputs from the head of the tree stage's list (ab17:
-0.058 ns) to +0.05 ns, but the routed extraction reads them 0.5 ns worse than the tree
stage, as in ab17, and the ECO round's repair left them worse than ab17's. From the ECO
round on, all of the worst paths start at ``fetch_hsel`` and end at ``A_MEN`` of the line
ways and the line state store. The timing ECO's worst, from its report::

    Startpoint: fetch_hsel (input port clocked by clk_core)
    Endpoint: u_line_cache.g_way[1].u_sram.u_macro
    slack -0.439 (VIOLATED)

The ECO round's worst, the same path at -0.690 ns, placed (``eco.odb``):

.. list-table::
   :header-rows: 1

   * - cell
     - role
     - x, y (um)
   * - ``fetch_hsel``
     - input pin, north edge
     - 968, 1266
   * - ``_27216_`` (``nand3_1``)
     - AHB start decode
     - 973, 1247
   * - ``wire28426`` to ``wire28421``
     - four wire buffers south
     - 973 to 976, 1130 to 541
   * - ``_27441_`` (``inv_16``)
     - ``port_start``, beside the fetch port's state registers
     - 968, 454
   * - ``u_line_cache._5015_`` (``o21ai_1``)
     - line way enable with ``port_retry``
     - 820, 457
   * - ``wire28095`` to ``wire28083``
     - eight wire buffers north and east
     - 875 to 1244, 465 to 1036
   * - ``u_line_cache._5020_`` (``nand2_2``)
     - way 1's enable stage
     - 1316, 1036
   * - ``wire27780``, ``wire28731``
     - two wire buffers west to the pin
     - 1189, 1077 and 964, 1081

Cause
=====

The AHB start runs from the north pins 800 um south to ``port_start``'s inverter beside
the fetch port's state registers (``port_retry`` at 972, 457), through the line cache's
enable gate there, and back 580 um north to channel C1. On the way it runs to way 1's own
enable stage 520 um east of the macros' pin edge (x = 795 um) and back west to the pin. 2.4 ns of the path's 3.4 ns are wire
buffers. The placement's estimate and the tree stage read the path as passing, so neither
moved these cells, and the detailed route reads the long nets 0.5 ns slower than the
estimate. The placement lead of commit c025c60 does not reach this cause.

Trial: address and enable stages at the channel mouths
=======================================================

Switch ``mouth_address_pins`` holds the last select stage ahead of each line way's
``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN`` at its channel's mouth with the way merge
gates (placement stage; run record ab07, try 6). A copy of this commit's tree with
``set mouth_address_pins {^A_(ADDR|MEN|WEN|REN)}`` added to ab's setup, in a build folder
of its own, ran ``make ab-final`` (ten stages held per way). The fetch inputs into the
line cache, read with the flow's slow-corner extraction of each final stage (the same
query on ab18's final stage gives -0.49 ns, as its own report):

.. list-table::
   :header-rows: 1

   * - stage
     - ab18
     - trial
   * - place, WNS
     - +0.004
     - -0.068
   * - cts, fetch inputs (probe)
     - +0.05
     - +0.12
   * - final, WNS
     - -0.594
     - -0.755
   * - final, fetch inputs into the line cache
     - -0.49 (``A_ADDR[2]`` of way 1)
     - -0.37 (``A_MEN`` of way 0), then -0.12
   * - final, utilization
     - 56.2%
     - 56.1%

The trial's worst final paths are those that ab18's ECO round repaired (``slot_region_flag``
into the tag ways, the hit path into HRDATA). The switch gains 0.12 ns on the worst fetch
input and more on the others, but it leaves the start decode's way south to ``port_start``,
so it does not remove the cause above. It was not run through the ECO round for want of
time, and it stays off.

Not checked: no sign-off run, no area recovery or reclose stage, no project check.

The picture is the timing ECO stage's layout.

.. image:: pictures/ab18_ecofix.png
