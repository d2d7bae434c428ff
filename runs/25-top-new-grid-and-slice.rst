Top: the new grid on the slice of run 23
========================================

The top was laid out from synthesis with the grid of run 22 (M7 pairs of
0.544 um on the slices' centre lines, bump columns there) and the slice of
run 23 (its port budgets from flat timing, and spare cells), with the flow
of commit a737f34. The clock tree is still the stock tree builder's with its
skew bound, as in run 19.

Routing
-------

The wider M7 pairs take 9.3% of the M7 tracks against 5.3%, and the far
row's nets felt it. The detailed route started at 140,796 violations
against 47,900 on run 19's grid and converged to none, and the routed
repair then took 39 rounds, each with its own reroute, to bring the pins at
or over a limit by the flow's extraction from 250 to 66. The routing stage
took 85 minutes on six threads, about twice run 19's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (sign-off run 20)
     - run 25
   * - setup, SS (flow)
     - +7.8 ps
     - +15.9 ps
   * - hold, FF (flow)
     - +12.8 ps
     - +15.0 ps
   * - setup and hold in sign-off, every mode and corner
     - pass, +1.6 ps and +12.6 ps
     - pass, 48 of 48 items
   * - slew over the limit, SS / TT / FF (sign-off)
     - 80 / 51 / 35
     - 129 / 100 / 91
   * - flat setup, SS; flat hold, SS and FF
     - +27.0 ps; +14.0 and +15.1 ps
     - +38.9 ps; +34.2 and +10.7 ps
   * - clk at the top's flops, mean and skew (SS)
     - 753.1 ps, 67.0 ps
     - 650.1 ps, 59.6 ps
   * - top's flops against the slices' flops (SS)
     - 39.7 ps
     - 18.2 ps
   * - placed cells of the top (hold cells)
     - 84,657 (20,877)
     - 84,106 (20,294)
   * - cells between the slices
     - 2,427
     - 2,380

The tree builder's tree came out about 100 ps shorter, to the top's flops
and to the slices' pins alike, on the slice view of run 23; the cause was
not looked into. The top's flops are now within 18.2 ps of the slices'
flops, which the own check ``clk-insertion`` accepts (bound 30 ps). The
skew over the top's flops still fails its bound.

Slew got worse. Of the 129 pins over at SS, 66 are band-side inputs on the
far slices' outputs behind the channel's repeaters and 52 are far-slice
inputs behind their BUFx16f, against 23 and 49 in run 20, so the far row's
wires lost to the wider pairs. The worst pin is new: ``scan_mode`` runs
from its south pin over 340 um of M7 and 91 um of M6 to the clk reset
synchroniser in the band with no buffer on the way, 0.735 ns at
``load_slew43676/A``. The drop analysis takes its current at the centre
lines, and run 22 found the 0.288 um VSS strap that happened to lie there
enough for 0.9%, so the pairs can go back to 0.288 um on the same lines,
which gives the far row its tracks back. That and a repeater on
``scan_mode`` are for the next layout.

The own checks on this layout: scan shift through 37 chains, outputs known
after reset on the routed top, outline, channels' widths, pins and SLVT
pass; ``plain-channels`` and ``clk-skew`` fail as listed in
``signoff/pending``. ``make port-budgets`` found every interface within the
slice's budgets (*Integration notes*).

Sign-off ran its timing, electrical, clock and drop groups alone
(``--only ir,slack,electrical,clocks``): slack passed 48 of 48 items,
clocks 16 of 16, and electrical stayed open on slew. Its drop analysis gave
every slice 0 W::

    "u_slice_0" "0.0"  ...  "u_slice_7" "0.0"

The slice's GDS had been written again at 06:15 by the make of this
layout, which named the slice's folder by another path, so the slice's
report of 05:51 no longer matched its GDS (the same DEF, with a new date in
the header), and the top's analysis did not take the slice's power from
it. Its drop figures are therefore not used; the grid's figure stays that
of run 22. The merge now writes no date, so a rebuild from the same DEF
gives the same file.

Not run on this layout: the other groups of a whole sign-off.
