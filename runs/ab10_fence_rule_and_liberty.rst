=========================================================
ab09 and ab10: register sharing, fence rule and Liberty
=========================================================

Two builds of revision ab from synthesis with this session's first changes, each in a folder
of its own (four threads a stage, eight for detailed routing). Both were stopped before the
ECO round, ab09 to free the machine for ab10 and ab10 once its final stage showed the fault
below, so neither has a sign-off run.

* ab09 (commit f57078c): the register sharing of the specification's sections *Regions*
  and *Key select* (505,690 um2 after synthesis, 12,012 less), the first form of the fence
  rule (``fence_by_nets``), and the layout check at 56%. Stopped in detailed routing.
* ab10 (commit 333b75a): ab09 with the sign-off's Liberty (``cell_liberty_dir``, the flow
  platform's revision 0.1.3). Stopped after the final stage.
* A third build, ab10 with a first form of the east gate tap's split tree (each part's
  buffer at its part's centroid, which raised the tree's latency by 0.21 ns), was stopped in
  detailed routing for the same fault, and its figures are not used.

.. list-table::
   :header-rows: 1

   * - figure
     - ab08
     - ab09
     - ab10
   * - placement density
     - 53.9%
     - 52.3%
     - 52.1%
   * - tree stage, setup WNS / TNS (ns)
     - -1.158 / -6.23
     - -1.724 / -2.69
     - -1.050 / -17.68
   * - final stage (extracted), setup WNS / TNS (ns)
     - -0.579 / -14.22
     - not reached
     - -1.805 / -49.21
   * - final stage utilization, east region
     - 58.3%, 66.9%
     - not reached
     - 56.7%, 64.9%

Stage times of ab10: synth 95 s, floorplan 21 s, pdn 5 s, place 549 s, cts 685 s, route
6,521 s and final 104 s, on a machine shared with three other runs.

Fault
=====

The final stage's worst path runs from ``u_sequencer.beat_register[14]`` into ``A_DIN[14]``
of tag way 0 through 30 buffers and 8.8 ns::

    beat_register[14]/Q      3.481   (1613, 595) east
    wire10091/X              4.690   ( 172, 716) C2
    wire28729/X              5.011   (  62, 716) C2
    channel_feed27516/X      5.620   ( 804, 456) east
    channel_feed27971/X      6.702   ( 798, 459) east
    channel_feed25933/X      7.735   ( 835, 229) east
    channel_feed27984/X      8.412   ( 798, 716) east
    channel_feed27523/X      8.943   ( 798, 713) east
    wire28551/X             10.552   ( 414, 478) C3
    channel_feed27538/X     11.689   ( 816, 164) east
    A_DIN[14] of tag way 0  11.932                    -1.805 slack

The placement log counts the nets that join two channels after each legalization, and the
flow gives each a channel feed at the column's east edge::

    ab08  placement: 54, 62, 0, 13, 0     clock tree: 0, 0, 1
    ab10  placement: 42, 64, 0, 39, 0     clock tree: 0, 18, 0

The first form of the rule gave a new cell to the fence of the channel that held most of
the other pins on its nets, where the nearest channel's fence had taken it before. Under
that rule a repair buffer beside C2 whose loads stand beside C3 goes to C3, its input net
then joins two channels, and the feed that follows is itself repaired and fenced again.
The beat register's net, which reaches the line ways in C1 and C2 and the tag ways in C4,
ended as a chain through C2, C3 and C4 with six feeds. The individual moves behind this
chain were not traced.

Fix
===

The rule now never chooses a fence other than the nearest: a new cell joins the nearest
channel's fence only where another pin on its nets lies in that channel, and goes east of
the column otherwise (commit 62fa828). It can therefore only move cells east where the
nearest fence would have taken them, and adds no net between channels.

What was not checked
====================

* Neither build reached the ECO round, so the register sharing and the Liberty have no
  sign-off figure here. The bench passes on the shared RTL (16 of 16 items, with coverage
  98.9% and 98.1% and mutants 27 of 30 and 19 of 20).
* ab09 and ab10 differ in the Liberty only, and ab09 never reached the final stage, so the
  Liberty's own effect on the routed area is not separated.

.. image:: pictures/ab10_final.png
   :width: 600
