Top: grid and bumps on the slices' centre lines
===============================================

Sign-off run 20 failed the top's static drop of VDD: 2.34% (16.4 mV) at
slice 6, against the 2% that the specification gives the top's grid. VSS
read 1.46%. Run 16 had read 0.72% on the same grid, but with the slices
counted at a fraction of their power. Run 20 was the first to count each
slice with the 44.5 mW of its own sign-off.

Cause
-----

The drop was not spread over the die. The band's and the strip's cells read
at most 5.3 mV in run 20, but every slice read 15.7 to 16.4 mV on VDD. The
current file of run 20 shows why. Sign-off's analysis charges a slice's
current at one node on each of its M6 supply stripes, at the slice's centre
line (x = 376.272 um for slice 6), and the M6 segments beside that node
carried 1.1 mA each::

    M6 16.017: 370.98 -> 376.272  1.136 mA
    M6 16.017: 376.272 -> 381.78  1.103 mA
    M6 16.017: 360.18 -> 370.98   0.175 mA

The nearest VDD M7 strap, and with it the nearest V6 via, stood 5.3 um from
the centre line, so that current crossed 5.3 um of the slice's 0.288 um M6
pin, about 7 ohm and 7.7 mV, before it reached the top's grid at all. The
VDD bumps were also 25 um from every centre line, because the bump lattice
went through the die's centre and the slice columns sit half a pitch off it.
VSS, whose bumps and straps lay by chance within 0.4 um of the centre lines
of slices 2 and 6, read 6.3 mV there and 10.2 mV at slice 4, where both were
about 2 to 4 um off.

Fix
---

``power_grid.tcl`` and ``bumps.tcl`` now take the slices' centre lines
from the placed slices:

* The M7 straps come in VDD and VSS pairs of 0.544 um, 0.096 um apart, every
  12.672 um, which is the column step of the slices divided by twelve, so a
  pair straddles every slice's centre line. The pairs take 9.3% of the M7
  tracks against 5.3% before.
* The bumps stand in columns on the centre lines (the mean of the slices'
  offsets from the 50 um lattice, so within 3.1 um of each), VDD and VSS
  alternating every 25 um along a column.
* The M9 mesh puts VDD straps 2.5 um west and VSS straps 2.5 um east of each
  bump column, so two straps of either net lie under every bump.
* The M6 to M7 vias are spaced 0.34 um along a strap, since the wider straps
  take two cuts of 0.288 um side by side.

The new grid was first judged on the routed top of run 19: its supply nets
were ripped up and rebuilt by the new ``power_grid.tcl`` in a scratch
session, the new bumps were written for it, and sign-off ran its drop
analysis alone (``--only ir``, 45 minutes). The signal wires of run 19 were
left as they were, so this DEF has shorts where the wider M7 pairs cross
them. No check but the drop was read from it.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, worst
     - VSS, worst
   * - run 19's grid (sign-off run 20)
     - 2.34% (16.4 mV), slice 6
     - 1.46% (10.2 mV), slice 4
   * - pairs and bump columns on the centre lines
     - 1.10% (7.7 mV), slice 7
     - 1.04% (7.3 mV), slice 4

Every slice now reads 6.2 to 7.7 mV on either rail. Sign-off also reported
that the pending row of the VDD drop no longer covers a failure. The row
goes once a routed top with this grid has been signed off.

Not checked here: the routing of a top with the new grid (run 23) and its
DRC, which the shorts of the scratch DEF could not show.
