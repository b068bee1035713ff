=========================================================
ab12: repeaters fenced by their output nets (not closing)
=========================================================

Revision ab from placement on commit 925ebe4 with one change in a working copy: a buffer or
inverter beside the column joins a channel fence only where a pin of its output net lies
in that channel (its driver's pin no longer counts). The synthesized netlist is ab11's
(same RTL and synthesis inputs). Own folder, four threads a stage and eight for detailed
routing. Stage times::

    floorplan 17 s, pdn 3 s, place 598 s, cts 516 s, route 3113 s, final 79 s, eco 4353 s

The run was stopped at the start of its timing ECO, since the ECO round read worse than
ab11's on every figure:

.. list-table::
   :header-rows: 1

   * - figure
     - ab11
     - ab12
   * - placement, setup WNS (ideal clocks)
     - -0.315 ns
     - -0.470 ns
   * - tree stage, setup WNS / TNS
     - -0.794 / -2.42 ns
     - -1.350 / -7.76 ns
   * - route stage, setup WNS (global routes)
     - -0.098 ns
     - -0.145 ns
   * - final stage, setup WNS / TNS (extracted)
     - -0.753 / -14.77 ns
     - -0.724 / -33.61 ns
   * - ECO round, setup WNS / TNS (extracted, flow)
     - -0.227 / -1.60 ns
     - -0.829 / -4.56 ns
   * - ECO round, flow density, east region
     - 56.8%, 65.6%
     - 57.3%, 66.1%

Worst path of the ECO round: ``slot_region_flag`` of slot 0 into
``u_sequencer.g_view[0].tag_burst_address[6]``, through 27 ``rebuffer`` cells, most of them
in series with a fanout of one. The round's chain removal acts on the paths that fail on
its global routes right after its first repair (it took 27 other cells out), and left
these. The tree stage's worst path
(-1.350 ns, ``u_config.enable_flag[1]`` into ``slot_mask_request`` of slot 0) likewise
runs through a string of rebuffer cells from the tree stage's setup repair, which, unlike
the placement's, takes out no chains.

The change is kept in the flow together with the SRAM lead at placement (run ab13), where
its own effect cannot be separated; by itself it did not improve ab11.

.. image:: pictures/ab12_eco.png
   :width: 600
