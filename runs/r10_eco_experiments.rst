=============================================
r10: the ECO round on r09's layout, five tries
=============================================

These runs took the final stage of r09 (and, for the route stage, its clock tree) into
scratch build folders and ran one stage on it with the flow as it stood, to find why the
flow's slack read 0.4 ns better than the sign-off's and why the ECO round did not route.
None of them was signed off. The release runs r11 and ab02 build on what they found.

Cause
=====

Two things made the flow optimistic. The sign-off gives every cut 20 ohm (the platform's
estimate 2 ohm) and scales the capacitance by 1.12 at the slow corner, and the platform's
Metal5 capacitance is less than half of the extracted value. A fit of r09's routed wires
to the sign-off's typical extraction (``scripts/fit_layer_rc.py``) gave::

    nets fitted: 14404
    Metal2 4.375e-04 kohm/um 1.574e-04 pF/um
    Metal3 4.408e-04 kohm/um 1.900e-04 pF/um
    Metal4 4.349e-04 kohm/um 1.674e-04 pF/um
    Metal5 4.410e-04 kohm/um 1.989e-04 pF/um
    cut 20.1 ohm

With the sign-off's extraction the flow read r09 at -1.202 ns, against the sign-off's
-1.111 ns. The worst path itself was a placement leftover: the way merge of bit 21 sat at
x = 805 um, nine ``wire`` buffers of an earlier repair ran out to x = 359 um in C2, and the
HRDATA register sat at x = 906 um. The nand4 at the start of that chain drove 121 fF with
2.16 ns of slew.

Tries
=====

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - x1
     - ECO repair on the aligned extraction, every net routed again
     - repair to -0.659 ns (rebuffering failed on the long nets); stopped in detailed
       routing at 4,114 violations to free the machine
   * - x2
     - route stage from r09's tree with the fitted wire values
     - repair to -0.310 ns on global routes with 680 more buffers; detailed routing kept
       14 to 28 shorts of one net that its global route had taken across line way 3 on
       the SRAM view's open Metal2 and Metal4 tracks, and a reroute of that net kept 11;
       the route stage went back to the platform's values
   * - x3
     - x1 with the ``wire`` and ``rebuffer`` cells of the failing paths taken out first,
       and global routing kept off Metal2 and Metal4 over the macros
     - +0.078 ns before routing, detailed routing clean (0 violations), but -4.178 ns on
       the routed layout: the merged nets had kept the short parasitics of one old piece,
       so the removed buffers were never put back
   * - x4
     - x3 with the repair on a fresh global route and the fitted values
     - +0.019 ns on global routes (421 buffers from the slew repair, 123 from the timing
       repair), no overflow; see below

The same x3 repair on revision ab's ab01 layout took out 796 cells, among them 40
``rebuffer`` cells in a row on a region 1 tag burst address that held its only miss at
-0.443 ns, and read +0.105 ns before routing.

x4 was stopped in detailed routing to free the machine for the release build. The release
run r11 runs the same round on the same final stage (its route and final stages repeat
r09's exactly: 15,752 violations at the first iteration and -1.202 ns at the final stage's
extraction, as here), and its record gives the routed result.
