Slice: first placement
======================

Run 1, from commit 93f1f39, the first full-size slice through placement.

Synthesis at SS with registers kept by name gave 27,532 cells: 7,175
registers, 12 clock gates and 20,344 logic cells, of which 4.6% are SLVT.
With scan flops and taps the cell area grew from 4,018 to 4,763 um2, and to
5,050 after placement. We sized the outline from that figure and the
specification's 53% (cells, taps and SRAMs over the core): the die is
140.832 x 158.76 um and the core 138.24 x 154.44 um, a little larger than the
plan's 137 x 153 um because the cell area came out about 6% above its
estimate. Placed utilization is 50.8%.

Placed timing with an ideal clock met the period:

::

   Placed timing, SS, ideal clock, 5% OCV, SRAM derate 10%
   worst setup slack       14.9 ps
   total negative           0.0 ps
   failing endpoints          0

The worst paths run from a data SRAM's read data through the way select, the
counter select and the saturating add to the write data of all four data
SRAMs, 16 to 21 cells deep. They cross from the west logic column to the
east one, because one hit word feeds every way's write port.

The placer put the partial counts and most of the counter logic in the
middle band above the SRAMs, not in the two logic columns between the SRAM
pairs. The columns' southern halves stay nearly empty. A trial global route
outside the flow showed overflow on M6 at the pin edge of way 2's SRAM,
which run 2 took up.

Not checked in this run: hold, the clock tree and routing.
