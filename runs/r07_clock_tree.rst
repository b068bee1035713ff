=====================================================
r07: rebuilt clock tree, stopped at global routing
=====================================================

This run is ``make final`` on the flow of commit 45720e4 without its C3 row shift, from
synthesis: the clock tree rebuilt at its cause, repair after the tree, and the macro pairs
at least 3 um apart. It stopped at global routing with 251 gcells of overflow, so nothing
after the tree was measured on wires.

Cause in r06
============

r06 clocked the ``clk_core`` registers between 2.7 and 5.1 ns at the slow corner. Its
worst path shows why: the launch clock passes 29 ``delaybuf`` cells, the capture clock
25, and the latency balancer of the tree builder inserted 144 such cells in all::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 144 delay buffers
    [WARNING CTS-0105] Net "u_tag_cache.g_way\[0\].capture_clock" already has clock buffer channel_feed10820. Skipping...

Placement had put channel feed buffers on two gated capture clocks of the tag ways. The
tree builder skips a net that already has a buffer, so those registers hung on one long
wire, and the balancer then delayed every other sink towards them. The same nets gave the
445 ps clock slew of r06, and its skew at the port registers.

Fix
===

* Feed buffers leave every net with a clock pin alone (``clock_net`` in the flow library).
* The SRAM clock pins are taken off before the tree and each macro pair is fed by one
  buffer in its channel from the ungated tree, at a lead of 0.8 ns over the registers
  (specification, section *Clock tree*).
* ``repair_design`` runs after the tree, on global routes and in the ECO round.

Trials of the tree alone on r06's placement, with the feed buffers taken off the clock
nets (placement estimate, slow corner, latency in ns):

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk_core`` registers
     - SRAM clock pins
     - delay buffers
   * - r06's tree (from its report after the tree)
     - 2.83 to 4.76
     - 2.83 and later
     - 144
   * - feeds off clock nets, SRAMs in the tree
     - 1.95 to 2.53
     - 2.12 to 2.29
     - 67
   * - same, ``-no_insertion_delay``
     - 1.55 to 2.86
     - 1.57 to 1.88
     - 0
   * - feeds off, SRAMs fed after the tree (adopted)
     - 1.89 to 2.34
     - 1.22 to 1.29
     - 33

``-delay_buffer_derate 0`` changed nothing, and ``-no_insertion_delay`` leaves the gated
registers 0.9 ns after the others, so the balancer stays.

Result
======

The tree of r07 after repair, on placement estimates::

    sram_clock_C1: fed from clknet_leaf_0_clk_core, A_CLK at 1.261 ns against 1.282
    clk_cfg alignment: 12 buffers, clk_core later by -0.055 ns at the slow corner
    slow: wns -0.010 ns, tns -0.01 ns, hold wns 0.195 ns, hold tns 0.00 ns
    fast: wns 2.018 ns, tns 0.00 ns, hold wns 0.050 ns, hold tns 0.00 ns

Global routing then stopped the stage::

    global routing overflow: 251
    [ERROR FLW-0050] global routing left 251 gcells of overflow, above 100

Every overflowing gcell lies between x = 650 and 794 um and y = 350 and 530 um, at the
east end of channel C3, in horizontal congestion on the nets of the tag stores' state
logic, the channel feeds and the register tree. The pair gaps took a row from each
channel (98.28 to 94.50 um), and C3, filled to 59.1% at placement against about 22% in
the others, holds the tag stores' state and pseudo-LRU logic besides its capture
registers. The next run (r08) gives C3 three more rows, one from each other channel.
