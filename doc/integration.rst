=============================
Nusakan-XIP integration notes
=============================

``nusakan_xip`` is a flat hard block of 1,632.96 x 1,266.30 um with eight SRAM macros. It
sits between the core's instruction fetch and the octal-SPI flash controller, and is
configured over AXI4-Lite with keys from the key manager. These notes list what the chip
must provide around it and what the block hands over. Port behaviour is specified in the
document *Nusakan-XIP interface*, and the floorplan and budgets in the document
*Nusakan-XIP specification*.

The layout figures below come from run r18 for the ``base`` (rebuilt byte for byte by
runs r19 and r20) and from run ab19 for revision ``ab`` (whose views run ab20 builds
again byte for byte, with equal figures). Section *Status* gives which views are committed.

Clocks
======

* ``clk_core`` is 133 MHz (7.5 ns). ``clk_cfg`` is 66.5 MHz (15 ns) and must be
  ``clk_core`` divided by two at the clock generator, with its rising edges aligned to
  those of ``clk_core`` at the block's clock pins.
* The block times the two clocks as one synchronous group and has no synchronizer between
  them. The skew between the two clock pins therefore counts against the 7.5 ns paths
  between the domains and must be balanced by the chip's clock tree. Both pins are on the
  south edge, ``clk_core`` at x = 805.44 um and ``clk_cfg`` at x = 1,249.44 um.
* The AXI4-Lite interconnect must be clocked by the same ``clk_cfg``, or by a phase of it
  aligned at the block boundary, because the control port's budget refers to that clock.
* In the ``shift`` mode both clocks come from the tester at 25 MHz (40 ns), in phase.
* Both clocks must run while either reset is low.

The port budgets count from the mean clock arrival at the block's registers. The chip's
tree must therefore clock the chip registers on each interface at the block's mean
insertion delay after the edge at the block's clock pin, that is, reach the block's pin
earlier than its own sinks by that delay. The earliest and latest clock pins (registers
and SRAMs) are in each Liberty view as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the mean is printed by the same session. Rising edges,
``func`` mode, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - ``clk_core`` earliest
     - ``clk_core`` mean
     - ``clk_core`` latest
     - ``clk_cfg`` earliest
     - ``clk_cfg`` mean
     - ``clk_cfg`` latest
   * - slow
     - 1.924
     - 2.811
     - 2.961
     - 2.653
     - 2.719
     - 2.812
   * - typical
     - 1.201
     - 1.745
     - 1.835
     - 1.665
     - 1.707
     - 1.764
   * - fast
     - 0.813
     - 1.165
     - 1.220
     - 1.133
     - 1.160
     - 1.196

In ``ab`` (run ab19's views, from its ``reclose`` stage, with the tree laid out from the
floorplan as in the ``base``), in the same order:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - ``clk_core`` earliest
     - ``clk_core`` mean
     - ``clk_core`` latest
     - ``clk_cfg`` earliest
     - ``clk_cfg`` mean
     - ``clk_cfg`` latest
   * - slow
     - 2.084
     - 3.010
     - 3.163
     - 2.854
     - 2.897
     - 3.035
   * - typical
     - 1.299
     - 1.868
     - 1.959
     - 1.792
     - 1.816
     - 1.898
   * - fast
     - 0.876
     - 1.245
     - 1.301
     - 1.219
     - 1.233
     - 1.289

The first table's figures are those of run r18's views, which runs r19 and r20 build again
byte for byte, and the second those of run ab19's views, which run ab20 builds again byte
for byte. The chip's tree is balanced to the revision that it carries. The earliest and
latest clock pins include the SRAM clock pins (planned 0.8 ns ahead of the registers) and
the clock gates. Like the model, the means count from the clock pin without a driving cell.
The ``clk_cfg`` registers clock within 0.10 ns of the ``clk_core`` registers in ``base``
and within 0.12 ns in ``ab`` (the tables' means, at the slow corner). That offset is inside
the block and is part of its own timing, so the edges must still be aligned at the pins.
The ``clk_core`` pin drives one trunk buffer 10 um inside the block, and the tree is
balanced to its latest group of registers.

The clock plan check (``make check-clock-plan``) reads the same layout with the
``sg13g2_buf_4`` drivers and the 5% late derate of the ``func`` constraints, so its
arrivals are later than the table's. At the slow corner it finds the ``clk_core``
registers between 2.755 and 3.075 ns in run r18 (spread 0.320 ns) and between 2.911 and
3.272 ns in run ab19 (spread 0.361 ns), against 0.6 ns in the plan. The clock pins load the
chip's tree with 0.010 to 0.011 pF (``clk_core``) and 0.011 to 0.012 pF (``clk_cfg``) in
run r18's views, wire included, and with 0.0096 to 0.0105 pF and 0.0131 to 0.0133 pF in
run ab19's. The block's own sign-off drives each clock pin with an ``sg13g2_buf_4``.

Resets
======

* ``rst_core_n`` and ``rst_cfg_n`` are active low. The chip's reset controller must assert
  them asynchronously and release each synchronously to its own clock, as AHB and AXI
  require. The release is timed from the port.
* Minimum low time: 4 ``clk_core`` cycles for ``rst_core_n`` and 3 ``clk_cfg`` cycles for
  ``rst_cfg_n``.
* The flash controller must share ``rst_core_n``, because outstanding bursts are forgotten
  by the block at a core reset.
* A core reset gives no release for lines that were in flight. The core's fetch unit must
  therefore be reset with ``rst_core_n``, or discard every poisoned beat it holds when
  ``rst_core_n`` is asserted.
* The port registers clear at the second edge of a reset, so in its first two cycles the
  port outputs (HREADYOUT, ARVALID, RREADY, the AXI4-Lite READY and VALID outputs) can
  still show a transfer in progress. The masters on these ports must ignore them while
  they are in reset themselves.
* In the ``shift`` mode the tester holds both resets inactive.
* After ``rst_core_n`` the block sweeps its tag stores (64 cycles) and holds fetches with
  wait states. Software must load the keys and write 1 to CTRL.ENABLE0 after every core
  reset, because the core reset clears the keys and stops the region.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 18 32

   * - interface
     - edge
     - clock
     - budget
     - connects to
   * - fetch (AHB-Lite)
     - north
     - ``clk_core``
     - 3.0 ns
     - core instruction fetch, adjacent
   * - flash (AXI4)
     - east
     - ``clk_core``
     - 3.75 ns
     - flash controller near the pads
   * - control (AXI4-Lite)
     - south
     - ``clk_cfg``
     - 6.75 ns of 15 ns
     - peripheral interconnect
   * - key bus, alarm
     - south
     - ``clk_core``
     - 4.1 ns
     - key manager in the far corner
   * - clocks, resets, scan
     - south
     - own clock
     - half the period
     - clock generator, reset controller, test controller

The budget is the external part of each path, as the maximum input or output delay from
the mean clock arrival at the block's registers. The minimum delay is 0 ns on every port.
Scan chain 7 and ``rst_cfg_n`` belong to ``clk_cfg`` (7.5 ns), the other scan pins,
``scan_en``, ``scan_mode`` and ``rst_core_n`` to ``clk_core`` (3.75 ns). In ``shift``
every port has 20 ns. Every output comes from a register. The block's sign-off drives its
inputs with ``sg13g2_buf_2`` (clocks with ``sg13g2_buf_4``) and loads every output with
10 fF. The Liberty views leave drivers and loads to the chip.

Pins
====

The signal pins lie on Metal2 along the north and south edges and on Metal3 along the east
edge, as the LEF abstract gives them. The west edge, along the macro column, has none.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 30 10

   * - pins
     - edge
     - layer
     - span along the edge (um)
     - count
   * - fetch port
     - north
     - Metal2
     - x 805.44 to 1,611.84
     - 133
   * - flash port
     - east
     - Metal3
     - y 20.58 to 1,146.18
     - 103
   * - control port, key bus, alarm, clocks, resets, scan
     - south
     - Metal2
     - x 805.44 to 1,448.64
     - 157

* A pin is 0.20 um wide and reaches 0.72 um into the block. Pins stand at least 2.4 um
  apart on the north and south edges and 2.1 um apart on the east edge.
* The order along each edge is the pin placer's, chosen for wire length, so the bits of a
  bus are not in index order and interfaces on the south edge interleave. The chip must
  take every position from the LEF.
* On the south edge, ``scan_in``, ``scan_out`` and ``scan_en`` lie at x = 812.64 to
  865.44 um, ``scan_mode`` at 1,251.84 um, ``rst_core_n`` at 1,172.64 um, ``rst_cfg_n``
  at 1,285.44 um and ``alarm`` at 1,448.64 um. The control
  port spans 807.84 to 1,441.44 um and the key bus 1,122.24 to 1,446.24 um.

Key manager
===========

* The key bus is write-only with no handshake. ``key_valid`` writes ``key_data`` to the
  word that ``key_sel[1:0]`` selects, one 32-bit word a cycle, with ``key_data[31:24]`` as
  key byte 4w.
* All four words must be written after each core reset and before ENABLE0 is set. Words
  written while the region is running or H is being computed are ignored without notice,
  so software should check STATUS.KEYS0_LOADED and STATUS.REFUSED0.
* Words sampled at the first two ``clk_core`` edges after ``rst_core_n`` rises are also
  dropped without notice, since the key store leaves reset through the synchronizer. From
  the third edge on they are kept, also during the sweep.
* ``key_sel[2]`` selects region 1, which is ignored in the ``base`` revision and used by
  ``ab``.
* ``alarm`` is a registered level on ``clk_core``, set by a tag mismatch of a demanded line
  and cleared by software (STATUS.ALARM, write 1) or by ``rst_core_n``.

Flash controller
================

The flash controller must be an AXI4 read slave that meets these rules:

* Bursts return in the order in which they were issued. The block uses one ID, so ARID is tied
  at the interconnect.
* Every burst is INCR of four 8-byte beats (ARLEN = 3, ARSIZE = 3, ARBURST = INCR), tied
  at the interconnect, at a 32-byte aligned address. ARADDR is the line's own address or
  the tag address. The block does not translate addresses.
* Up to three bursts may be outstanding (interface document, section *Flash port*). The
  block issues them one at a time, with ARVALID low for at least one cycle between them.
* RREADY is low whenever no burst is outstanding. After the last beat of a burst it stays
  high only when the next burst is a tag burst or is being dropped.
* RREADY is paced by the block. Beat 0 and beat 2 of a data burst may wait for tens of
  cycles while the keystream is computed, so the controller must hold RVALID and RDATA
  through long RREADY-low periods and stall the flash or buffer the line.
* An RRESP other than OKAY on any beat fails that burst's line or lines. They are released
  with error and not cached, and a later fetch tries again.
* At the flash's 100 MB/s a line arrives every 43 cycles, below the block's 36-cycle
  line rate, so the flash sets the sustained rate.

Core obligations
================

* The core must not execute or commit a beat delivered with ``fetch_hpoison`` = 1 until
  ``fetch_release`` names its line (``fetch_release_line`` = HADDR[31:5]) with
  ``fetch_release_error`` = 0. A release with error means the poisoned beats of that line
  must be discarded and the fetch treated as a bus error.
* The release strobe can come in the same cycle as the line's last poisoned beat
  completes, and never before it.
* Releases of lines that the core holds no poisoned beat of must be ignored. Prefetched
  lines are released this way.
* The fetch port is read-only. A write gets ERROR.
* HREADYOUT can be low for long stretches: a miss, the sweep after a core reset, H
  computation after an enable, and the drain after a disable.

Registers
=========

The control registers are 32-bit words on the 8-bit AXI4-Lite byte address, in the
``clk_cfg`` domain. Their fields and behaviour are specified in the interface document,
sections *Registers* and *Revision ab*. Region 1 is reserved in the ``base`` revision and
live in ``ab``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 30 30

   * - offset
     - name
     - access
     - ``base``
     - ``ab``
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE0, [1] ENABLE1 reserved
     - [0] ENABLE0, [1] ENABLE1
   * - 0x04
     - STATUS
     - RO, W1C
     - [0] RUNNING0, [2] KEYS0_LOADED, [4] BUSY, [5] ALARM, [6] REFUSED0, [1] and [3]
       reserved
     - adds [1] RUNNING1, [3] KEYS1_LOADED, [7] REFUSED1
   * - 0x08
     - FAULT_COUNT
     - RO
     - demanded tag mismatches, saturating at 0xFFFF
     - counts both regions
   * - 0x10, 0x14
     - NONCE0_HI, NONCE0_LO
     - RW
     - region-0 nonce bytes 0 to 7
     - as ``base``
   * - 0x18, 0x1C
     - WINDOW0_BASE, WINDOW0_MASK
     - RW
     - region-0 flash window
     - as ``base``
   * - 0x20
     - TAG0_BASE
     - RW
     - region-0 tag region base
     - as ``base``
   * - 0x40 to 0x4C
     - none
     -
     - reserved
     - read 0, writes ignored
   * - 0x50, 0x54
     - NONCE1_HI, NONCE1_LO
     - RW
     - reserved
     - region-1 nonce bytes 0 to 7
   * - 0x58, 0x5C
     - WINDOW1_BASE, WINDOW1_MASK
     - RW
     - reserved
     - region-1 flash window
   * - 0x60
     - TAG1_BASE
     - RW
     - reserved
     - region-1 tag region base

Every other address reads 0 and ignores writes, and every response is OKAY. In ``base``
software must not write a reserved register or bit, nor a key word with ``key_sel[2]``
= 1, and their read value is undefined. In ``ab`` a CTRL write sets both enable bits, so
software that enables or disables one region writes the other bit with its current
value. With region 1 never written, ``ab`` behaves as ``base``, except that H starts one
cycle later after an enable.

Scan
====

Every flip-flop is on one of eight full-scan chains, stitched in placement order. Chains
0 to 6 hold the ``clk_core`` flip-flops and chain 7 the ``clk_cfg`` flip-flops, so no
chain changes clock and there is no lockup latch. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The ``base`` lengths are those of the release build's chain report (run
r14, the same as runs r05, r06, r09, r11, r13 and r20), which the ECO rounds keep.
``make check-scan`` shifted every chain of run r20's signed netlist. The ``ab`` lengths
were traced from each scan input to its scan output on run ab20's signed database, with
the trace of ``make check-scan``, which shifted every chain, and every flip-flop on a chain
is clocked from that chain's clock. Chains 0 to 6 are shorter than in release 1.1 (run ab08: 688 on chains 0 to 5 and
684 on chain 6), because the GHASH registers shared between the regions after that release
take out 255 flip-flops. Chain 7 is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - chains
     - clock
     - flip-flops each, ``base``
     - flip-flops each, ``ab``
   * - 0 to 5
     - ``clk_core``
     - 583
     - 651
   * - 6
     - ``clk_core``
     - 582
     - 651
   * - 7
     - ``clk_cfg``
     - 191
     - 342

* Shift: ``scan_en`` = 1 and ``scan_mode`` = 1, both clocks from the tester at 25 MHz in
  phase, both resets held inactive. A full load takes 583 shift cycles, 23.3 us (651 and
  26.0 us in ``ab``), and the totals are 4,271 flip-flops (``ab`` 4,899).
* ``scan_en`` is also the test enable of every clock gate, and ``scan_mode`` bypasses the
  two reset synchronizers to their ports.
* In the ``func`` mode the chip must hold ``scan_en`` and ``scan_mode`` at 0. The block's
  timing and its Liberty views assume both are 0.
* The chain order follows placement and can change with each layout. The test controller
  needs only the lengths, and the order is in the flow's chain report.

Power and grid
==============

The block grid has Metal1 followpins, Metal5 straps running east-west and TopMetal1
straps running north-south. The TopMetal1 straps are the block's supply pins, 2.2 um wide,
with VDD and VSS alternating every 37.8 um. Positions are strap centres in block
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - net
     - straps
     - x (um)
     - y (um)
   * - VDD
     - 21
     - 61.48 to 1,573.48, every 75.6
     - 11.12 to 1,255.59
   * - VSS
     - 22
     - 23.68 to 1,611.28, every 75.6
     - 10.71 to 1,255.18

TopMetal2 is left to the chip grid, and the block draws nothing on it. Over the block the
chip's TopMetal2 must provide:

* Straps running east-west, VDD and VSS alternating, each net every 151.2 um (two block
  strap pitches). VDD straps are centred at y = 37.80 + 151.2k um (k = 0 to 8) and VSS
  straps at y = 113.40 + 151.2k um (k = 0 to 7).
* A TopVia2 array at every crossing with a block strap of the same net: 189 VDD and 176 VSS
  feed points. These are the feed points of the block's IR analysis, as listed in the
  sign-off configuration by ``make feed-points``.
* 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for
  over 50 um (the kit's TM2.bR).

The block takes the whole 3% static IR budget from its TopMetal1 pins inward, so the chip
grid's own drop must be budgeted on top of it.

Hand-off views
==============

``make views`` builds every view into ``build/nusakan_xip/views/`` from the signed stage's
database, netlist and GDS (the timing ECO's, ``ecofix.odb``, ``ecofix.v`` and ``ecofix.gds``), and
``make ab-views`` builds revision ab's into ``build/nusakan_xip_ab/views/`` from its
``reclose`` stage (``reclose.odb``, ``reclose.v`` and ``reclose.gds``). Each view also
has a target of its own. ``VIEWS_SOURCE`` can name another folder holding the stage's
files, such as a recorded run, and ``VIEWS_STAGE`` another stage; the views then go to the
folder's ``views/`` folder.

.. list-table::
   :header-rows: 1
   :widths: 18 38 16 28

   * - view
     - files
     - target
     - corners or modes
   * - GDS
     - ``nusakan_xip.gds``
     - ``views-gds``
     -
   * - LEF abstract
     - ``nusakan_xip.lef``
     - ``views-lef``
     -
   * - Liberty timing model
     - ``nusakan_xip_slow.lib``, ``nusakan_xip_typical.lib``, ``nusakan_xip_fast.lib``
     - ``views-lib``
     - slow, typical, fast; ``func``
   * - netlist
     - ``nusakan_xip.v``
     - ``views-netlist``
     -
   * - parasitics
     - ``nusakan_xip_slow.spef``, ``nusakan_xip_typical.spef``, ``nusakan_xip_fast.spef``
     - ``views-spef``
     - slow, typical, fast
   * - constraints
     - ``nusakan_xip_func.sdc``, ``nusakan_xip_shift.sdc``
     - ``views-sdc``
     - ``func``, ``shift``
   * - sign-off timing reports
     - ``reports/nusakan_xip_MODE_CORNER_setup.rpt`` and ``_hold.rpt``
     - ``views-reports``
     - ``func``, ``shift``; slow, typical, fast
   * - static IR drop reports
     - ``reports/nusakan_xip_ir_VDD.rpt``, ``reports/nusakan_xip_ir_VSS.rpt``
     - ``views-reports``
     -
   * - sign-off record
     - ``reports/nusakan_xip_signoff.txt``
     - ``views-reports``
     -

The corners are the kit's: slow is 1.08 V and 125 C, typical 1.20 V and 25 C, and fast
1.32 V and -40 C (-55 C for the SRAMs).

* The GDS is the signed stage's, with filler cells and the SRAMs merged.
* The LEF abstract is a CLASS BLOCK macro of the die's size with the 393 signal pins and
  the VDD and VSS straps on TopMetal1. Metal1 to TopMetal1 are obstructed over the
  block's bounding box, which starts at x = 3.215 um in the committed ``base`` LEF and
  at x = 6.575 um in the committed ``ab`` LEF and covers the rest of the outline, so the
  chip routes over the block on TopMetal2 alone.
* Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its
  own, with only that corner's libraries, the corner's SPEF and the ``func`` constraints.
  With the slow and fast corners loaded in one session, run r06's fast model had
  clock-to-output arcs of 3.78 to 6.19 ns, the slow corner's figures, against 1.71 to
  2.70 ns from a session of its own. The constraints are read without their driving
  cells, because the model adds a port's driver into every arc of that port: on
  ``clk_core`` the ``sg13g2_buf_4`` added 0.146 ns at the typical corner (run r06).
* A model holds setup and hold checks on 200 inputs (145 on ``clk_core``, 55 on
  ``clk_cfg``), clock-to-output arcs on 171 outputs (133 and 38), and the clock tree paths
  of both clocks. ``scan_en`` and ``scan_mode`` have no arcs, since ``func`` holds them at
  0, and nor do the nine unread inputs and the nine constant outputs that the sign-off
  configuration lists. VDD and VSS are pg_pin groups. Derates, port delays and loads are
  not in the model, so the chip applies its own.
* The netlist is the signed stage's Verilog, without filler cells and without supply ports.
* The three SPEF files are extracted as the block's sign-off extracts (the specification,
  section *Parasitics*): the kit's reference rules, which are nominal only, with the cut
  resistances of the sign-off, and the capacitance unit of each file scaled by 1.12 (slow),
  1.0 (typical) and 0.88 (fast). The kit's open-source min, nom and max rule sets gave 3.2,
  2.9 and 2.6 times the reference set's 522 pF of wire capacitance on run r06, so they are
  not used.
* The SDC files are the block's own constraints. They source the sign-off's port-budget
  procedure, which finds the mean clock arrival in the loaded layout, so they are read with
  the block's netlist and SPEF.

The LEF and the three Liberty files of each revision are also kept in the repository under
``views/``, built from the stages that section *Status* names, and the sign-off's rebuilt
check compares them with a fresh build (``make signoff`` and ``make ab-signoff`` build them
ahead of the sign-off run). The timing and IR drop reports of each revision are kept under
``views/reports/``; section *Status* names the sign-off run that wrote them.

* The timing and IR drop reports are the sign-off run's own (``signoff run``, the
  project's sign-off command), copied by ``views-reports`` with
  ``scripts/copy_signoff_reports.py``: for each mode and corner, the worst setup and hold
  paths of each path group on the signed layout with the sign-off's own extraction, and
  for each supply the static drop summary (worst and average drop, total power). The copy
  runs only when the sign-off run read the signed stage's database as it stands (the
  SHA-256 in the run's ``report.json``), so the reports always belong to the layout of the
  other views; ``reports/DESIGN_signoff.txt`` gives that run's verdict and the hash of
  every input it read. ``make signoff`` and ``make ab-signoff`` copy them after the
  sign-off run, and ``make views`` and ``make ab-views`` need that run to have been made.
  ``views-reports-bad`` shows the copy refusing a database that the run did not read, and
  a missing run.

Status
======

* The ``base`` views are those of main's RTL, which changes how a prefetch candidate is
  probed and how a missed fetch meets a line that a prefetch has allocated (design review,
  rows P1 and P2). Ports, pins and every rule of the interface document stay as they are.
  They were built from the timing ECO stage (``ecofix``) of run r18, whose sign-off run
  ends SIGNOFF PASS and which passes every step of ``make signoff``: setup +0.018 ns and
  hold +0.030 ns at every corner and mode, no slew, capacitance or fanout miss, 66 ps of
  clock-pin slew at the typical corner, and the clock plan of the specification (spread
  0.320 ns, tree slew 0.112 ns, no clock net over the macro column). Run r20 (commit
  b9dd6ef, clean checkout, empty build folder, ``make signoff`` under the release bars)
  builds them again byte for byte and passes every step. They are not a release (README,
  section *Status*). Release 1.2's ``base`` views were built from the ECO stage of run r15
  (setup +0.055 ns, hold +0.049 ns).
* The ``ab`` views are those of main's RTL, with the mends of design review rows C1, P1
  and P2. They were built from the ``reclose`` stage of run ab19, whose sign-off run ends
  SIGNOFF PASS and which passes every step of ``make ab-signoff``: setup +0.051 ns and hold
  +0.026 ns, DRC, LVS and IR drop clean, and the frozen pins, pin order, outline and grid
  equal to the base's. Run ab20 (commit b9dd6ef, clean checkout, empty build folder,
  ``make ab-signoff`` under the release bars) builds them again byte for byte and passes
  every step. They are not a release (README, section *Status*).
* The timing and IR drop reports and the sign-off records under ``views/reports/`` are
  those of the sign-off runs of runs r20 (``base``) and ab20 (``ab``), on the layouts of
  the committed views. The ``base`` timing and IR drop reports are byte for byte those of
  run r18's sign-off run.
* The outline is frozen at RTL freeze: the die is 1,632.96 x 1,266.30 um (core 1,612.80 x
  1,243.62 um, inset 10.08 um and 11.34 um from the die edges), set for 51.5% utilization
  of the routed ``base``. The outline, pin positions and layers and the grid connection
  points are the same in ``ab``.
* The pins are frozen: both revisions copy them from ``flow/nusakan_xip/pins.txt``, which
  ``make frozen-pins`` wrote from the routed layout of the freeze run r06.
