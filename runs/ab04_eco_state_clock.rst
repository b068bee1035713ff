===========================================================
ab03 to ab05: revision ab's ECO round, AES state clock
===========================================================

Run ab02 left revision ab at -0.374 ns of setup and two slew misses at A_DIN[44] of the tag
ways. The runs here repeat only the ECO stage on ab02's final stage (the release build of
commit 89369c9, whose earlier stages did not change), with the round of run r12. Run ab04
also has the edit file ``eco/ab/eco_edits.tcl``, which ``make ab-eco`` now passes to the
round. Run ab03 ran through ``make ab-eco``; run ab04 ran the ECO stage script with the
same settings in a folder of its own (4,950 s, eight routing threads), and its outputs and
stage stamp were then placed in ab's build folder, where ``make ab-eco`` finds the stage
up to date.

ab03: rebuffer chains
=====================

In ab02 the worst path ran through 19 rebuffer cells in series within 30 um, 2.4 ns at the
slow corner, all of them inserted by the round's own setup repair. The round now takes out
a rebuffer cell on a failing path whose input comes from another rebuffer cell alone, and
sizes those paths again without buffering. It also repairs slew once more after the setup
repair::

    wire and rebuffer cells removed from failing paths: 796
    chained rebuffer cells removed from failing paths: 44
    [INFO RSZ-0038] Inserted 16 buffers in 15 nets.
    slow: wns -0.661 ns, tns -9.82 ns, hold wns 0.053 ns, hold tns 0.00 ns
    ECO router DRC markers: 0
    slow: wns -0.520 ns, tns -4.98 ns, hold wns 0.042 ns, hold tns 0.00 ns

``signoff run signoff/nusakan_xip_ab.toml -D stage=ab03/eco --only
slack,electrical,clocks`` on a copy of the layout: the two slew misses are gone (worst
0.488 ns against 0.595 ns), and setup stays at -0.353 ns, 17 endpoints, from
``u_sequencer.target`` into ``u_aes.state``. Taking the chains out gave 0.026 ns on global
routes; the paths themselves bind.

ab04: AES state clock
=====================

On ab02's extraction the AES state registers take their gated clock 0.39 ns before the
register-tree registers that feed them (1.929 against 2.319 ns at the slow corner). Their
own paths out leave at least 0.467 ns, and hold into them at least 0.149 ns. Three buf_8
cells ahead of the state's clock gate take the state clock about 0.3 ns later, and the
round's hold repair covers the paths that this shortens::

    wire and rebuffer cells removed from failing paths: 700
    slow: wns -0.293 ns, tns -2.19 ns, hold wns 0.012 ns, hold tns 0.00 ns
    ECO cells new, resized or moved: 1248
    ECO router DRC markers: 0
    slow: wns -0.253 ns, tns -1.61 ns, hold wns 0.046 ns, hold tns 0.00 ns

.. image:: pictures/ab04_route.png

The same check on ab04: the AES paths pass (worst -0.067 ns in the flow's extraction,
passing at the sign-off), and the worst paths are now the fetch port's address into the
line ways::

    fail setup/func/slow_1p08V_125C: -0.16994 ns (at least 0), fetch_haddr[10] to u_line_cache.g_way[2].u_sram.u_macro/A_ADDR[7]; 10 of 11090 endpoints miss, by 0.9459 ns in all
    hold/func/fast_1p32V_m40C pass 0.041405 ns (at least 0), u_aes.round_key[114]$_DFF_P_/Q to u_aes.state[117]$_DFF_P_/SCD
    clocks slew/func/typ_1p20V_25C pass 112.25 ps (at most 150); 0 of 5154 pins over

The fetch address reaches the line-way SRAMs through two select stages that placement put
350 um apart, one in channel C3 beside its select's other loads and one in the east
region, and 13 wire buffers carry it on to the SRAM pin: 4.2 ns from the port. A global
route of ab04's own layout reads this path at -0.035 ns and the AES state paths at -0.396
ns, against -0.168 ns and -0.067 ns in the flow's extraction. The round's repair works on
global routes, so it chased the AES paths and stopped short on the port paths. Both next
steps are open: placing the select stages beside the line ways' pins, or repairing the port
paths on their extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - ab02
     - ab03
     - ab04
   * - setup, func, slow corner (sign-off)
     - -0.374 ns, 19 endpoints
     - -0.353 ns, 17 endpoints
     - -0.170 ns, 10 endpoints
   * - worst path
     - u_sequencer.target to u_aes.state[1]
     - u_sequencer.target to u_aes.state[76]
     - fetch_haddr[10] to A_ADDR[7] of line way 2
   * - global route after repair, flow's extraction
     - -0.687 ns, -0.557 ns
     - -0.661 ns, -0.520 ns
     - -0.293 ns, -0.253 ns
   * - slew misses (slow)
     - 2 (A_DIN[44] of both tag ways, 1.156 ns)
     - 0
     - 0
   * - hold (sign-off, every corner)
     - +0.058 ns
     - +0.033 ns
     - +0.041 ns

Sign-off of ab04
================

``make ab-signoff SIGNOFF_ARGS="-j 6"`` on the content of commit e4e5e38 (the ECO stage
and views up to date), after a record run of its own::

    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed, 1000 s
    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  frozen       3 of 3 items passed, 322 s
    PASS  electrical   19 of 19 items passed, 325 s
    OPEN  slack        41 of 42 items passed, 328 s
    SIGNOFF OPEN nusakan_xip_ab (not signed off): 31 passed; open: slack; not applicable: levels, faults
    MAKE AB-SIGNOFF FAIL 3: base-eco PASS, ab-eco PASS, ab-views PASS, signoff OPEN, check-grid-frozen PASS, check-clock-plan FAIL, check-layout FAIL, check-topmetal2 PASS

Static IR drop is 0.079% (0.95 mV), power 28.98 mW on the workload. In that run
``check-clock-plan`` and ``check-layout`` failed before measuring anything, because the
target passed no RTL list and ab's flow settings refuse the base's; the target now passes
ab's list, and both checks were run again with it on the same layout:

- ``check-layout``: utilization 62.1% against ab's 58%, east region 70.9% against 64%,
  channels from 26.4% to 68.2%;
- ``check-clock-plan``: the ``clk_core`` registers spread from 2.082 to 2.641 ns (0.559
  ns, passes), and the worst clock-tree slew is 0.454 ns against 0.15 ns.

ab05: SRAM clocks of channels C1 to C3 (not kept)
=================================================

On ab04's extraction the line ways' read paths leave at least 2.10 ns and hold into their
address pins at least 0.62 ns, against -0.168 ns of setup into those pins, so three more
buf_8 cells each were put ahead of the SRAM clock buffers of channels C1, C2 and C3 (line
ways, line tags and tag tags), with ab04's edit kept. The edit file of this try was not
committed. It read::

    source eco/ab/eco_edits.tcl
    foreach channel {C1 C2 C3} {
        foreach index {0 1 2} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins sram_clock_$channel/A] \
                -buffer_name sram_clock_${channel}_delay_$index -net_name sram_clock_${channel}_delay_net_$index
        }
    }

From the stage log::

    wire and rebuffer cells removed from failing paths: 544
    slow: wns -0.145 ns, tns -0.65 ns, hold wns 0.038 ns, hold tns 0.00 ns
    ECO router DRC markers: 0
    slow: wns -0.320 ns, tns -0.97 ns, hold wns 0.005 ns, hold tns 0.00 ns

``signoff run -D stage=ab05/eco --only slack,electrical,clocks``::

    fail setup/func/slow_1p08V_125C: -0.20866 ns (at least 0), u_line_cache.state_capture[22]$_DFF_P_/Q to u_fetch_port.fetch_hrdata[6]$_DFF_P_/D; 4 of 11090 endpoints miss, by 0.5427 ns in all
    hold/func/fast_1p32V_m40C 0.001193 ns (at least 0), u_sequencer.tag_request_value[30]$_SDFF_PP0_/Q to u_tag_cache.u_tag_tags.u_macro/A_DIN[62]

The port paths improved (line way 1 at -0.114 ns, 2 of the 4 endpoints), but the round's
repair left a hit path into ``fetch_hrdata`` with a NAND2 driving 295 fF (1.04 ns, 1.44 ns
of slew, inside its Liberty limit) and a path out of the AES state at -0.156 ns, and the
tag tags' data inputs kept 1 ps of hold. The worst slack is below ab04's, so ab04 stays
the signed layout of ab.
