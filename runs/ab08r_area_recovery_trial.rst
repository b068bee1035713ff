===========================================
ab08r: area recovery on ab08's signed layout
===========================================

Trials of the area recovery stage (``flow/lib/recover.tcl``, ``make ab-recover``) on copies
of run ab08's timing ECO layout, in folders of their own. The stage takes repair buffers out
and sizes cells down on paths with slack, on the flow's extraction for the nets it leaves
alone and a placement estimate for the nets it merges, and routes only the changed nets
again. The trials ran on the flow of release 1.1 (the kit's Liberty, the SDC read before
the extraction), so their flow figures read setup about 0.07 ns worse than the sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ab08 (input)
     - trial 1, removal only
     - trial 2, removal and sizing
   * - estimate of merged nets
     - 
     - fitted wire values
     - fitted values times 1.3
   * - buffers taken out
     - 
     - 3,861 (52,681 um2)
     - 2,537 (36,912 um2)
   * - cells sized down
     - 
     - not run
     - 3,284 (19,643 um2)
   * - cell area, utilization (flow)
     - 793,570 um2, 58.97%
     - 740,889 um2, 55.08%
     - 737,962 um2, 54.84%
   * - setup WNS, flow's extraction
     - +0.048 ns
     - -0.007 ns
     - -0.210 ns (TNS -0.929 ns)
   * - fast hold WNS, flow's extraction
     - +0.019 ns
     - -0.011 ns
     - +0.010 ns
   * - power, slow corner, the flow's default activity
     - 537.72 mW
     - 
     - 519.40 mW
   * - sign-off, ``--only placement,routing,electrical,slack``
     - all pass
     - slack pass; electrical: 5 SRAM inputs over their slew limit (worst ``A_ADDR[0]`` of
       line way 2, 0.666 ns against 0.595 ns)
     - slack: -0.148 ns, 3 endpoints (``beat_register[6]`` into ``A_DIN[6]`` of line way
       0); electrical: 17 SRAM inputs over (worst ``A_DIN[19]`` of the tag ways, 0.760 ns)

Trial 2 after removal alone read +0.023 ns of setup and +0.009 ns of hold on the flow's
extraction at 756,913 um2 (56.25%). Its run took 6,801 s on a shared machine; trial 1 was
stopped after removal. The power figures are the stage's own report at the slow corner
with the flow's default activity, not the workload's activity of the sign-off's power
check.

Cause of the misses
===================

* Slew: the guard holds each merged net's slew to the flow's limit less 30% (0.525 ns) on
  the placement estimate, but the SRAM inputs' own Liberty limit is 0.595 ns, and the
  routed wire of a merged net reads up to 28% more capacitance than the estimate at the
  90th percentile. The SRAM input nets of the line and tag ways are long channel nets,
  so they are the first to cross their limit.
* Setup after sizing: each cell is sized down against the estimate's slack, and a path
  whose cells were sized down one after another loses more than each step's check saw
  once the whole path is routed and extracted.

What follows
============

* The stage is in the flow as ``make ab-recover`` after the timing ECO, but revision ab's
  signed stage stays the timing ECO until the stage ends clean.
* Next: keep every buffer that drives an SRAM input (or hold such nets to the SRAM pin's
  own limit with the 30% margin on the extraction), and end the stage with a repair pass
  on the extraction (the timing ECO's sizing on the paths under its margin) before the
  final extraction. Trial 1's sign-off shows that the removal alone holds setup.
