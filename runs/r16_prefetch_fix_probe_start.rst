==============================================================
r16: first layout of the prefetch and miss fix, start path
==============================================================

The base built with ``make eco`` from synthesis on commit 72aade5, the first RTL with the
prefetch and miss fixes (specification, section *Verification*, tests ``prefetch_idle``
and ``miss_beat_latency``): a probe may take the line state store in an idle fetch-port
cycle in which no transfer starts, and a demand miss preempts a prefetch probe that has
not decided. Four threads a stage, eight for detailed routing, beside revision ab's build
of the same commit (stopped in its ECO round once this run's result was read). Stage
times::

    synth 73 s, floorplan 15 s, pdn 3 s, place 442 s, cts 454 s, route 2370 s,
    final 84 s, eco 2451 s

Result
======

Routing was clean (global routing overflow 0 after the second pass, 0 router DRC markers,
0 antenna violations, utilization 51.9%), but the ECO round ended at -0.463 ns on its own
extraction, against +0.055 ns for run r15 on the RTL before the fix::

    final |  32 |  333 |  204 |  0 |  175 | +0.3% | -0.882 | -3.4 | -11.0 | 22 | u_line_cache.u_line_tags.u_macro/A_MEN
    [WARNING RSZ-0062] Unable to repair all setup violations.
    slow: wns -0.463 ns, tns -3.65 ns, hold wns 0.158 ns, hold tns 0.00 ns
    fast: wns 2.277 ns, tns 0.00 ns, hold wns 0.036 ns, hold tns 0.00 ns

All 17 failing endpoints were SRAM enables (``A_MEN``) of the line state store and the
tag cache ways, and every path started at ``fetch_htrans[1]``::

    Startpoint: fetch_htrans[1] (input port clocked by clk_core)
    Endpoint: u_line_cache.u_line_tags.u_macro
      5.996 ^ input external delay
      6.405 v _21111_/Y (sg13g2_nand3_1)          transfer start
      7.731 v _21127_/Y (sg13g2_a21oi_2)          probe issue
      9.127 v u_line_cache.u_line_tags.u_macro/A_MEN
      9.171   A_CLK (clock network delay 1.891)
     -0.463   slack (VIOLATED)

Cause and fix
=============

The fix made the probe issue depend on the AHB start in the same cycle, so that a probe
does not take the store from a transfer that starts. The issue drove the SRAM enables of
the line state store and the tag cache and the probe line's clock gate. Those SRAMs are
clocked about 1.1 ns ahead of the flops (the SRAM lead of the specification's *Clock
tree*), and the 3.0 ns input budget left too little for the start, the probe logic and
the enable fan-out.

Commit 678566f splits the request from the issue. The SRAM enables and the probe line
register follow the probe request, which is formed from registers alone. A start in an
idle port cycle only selects the bus address for the line state store (as HADDR already
reaches it through one multiplexer) and keeps the probe out of the pipeline, so a request
in that cycle reads the tag cache without effect. The testbench passes on both commits
(16 of 16 items, line 36, beat 2, release 9 cycles). Run r17 lays out 678566f.

Not done
========

No sign-off run was made on this layout, and its views were not written. Revision ab was
not laid out past its final stage with this RTL. The picture is the ECO round's layout.

.. image:: pictures/r16_eco.png
