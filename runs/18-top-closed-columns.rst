Top: far-row buffers, and the gaps beside the slices closed
===========================================================

Run 16's sign-off read slews of up to 0.461 ns at far-slice north pins
against their limit of 0.319 ns. The routed database of run 14 (from which
run 16 was signed off) showed two causes. First, the nets to 114 far pins
ran 150 um or more on M3 or M5 beside the slices instead of on M7 over
them: 33 in the west margin, which is 1.7 um wide, and the rest in the
channels between the columns. Packed side by side there, they carried up to
21 fF of coupling each, and 22 of the pins over the limit were on west
margin routes, for example:

::

   u_slice_4/fill_data[38]  0.461 ns  net62108, M3 at x = 0.909 um from y = 180.2 to 345.7 um, 168 um

Second, the M7 nets that failed were driven by whatever the repair had
left at the head of the wire, in some cases a BUFx2, in others a buffer up
to 90 um to one side, so that 60 um of M6 in the band came on top of the
165 um of M7.

Run 18 (commit c200a00 with the flow changes not yet committed) gave each
of the 2,192 far-slice inputs fed from the band its own BUFx16f at the foot
of the band above its pin, moved the ``clk`` reset synchroniser from the
strip into the band (port skew, see below), and closed M2 to M6 over both
margins and the three channels between the columns for the height of each
slice row. Placement and the clock tree met timing (+1.6 ps at SS after the
tree). The global route then had 25% of the die over what detailed routing
can fill, against 6% in run 14, with its tightest spots at the foot of the
near row (159% at 456.0, 182.4 um and 154% at 21.7, 182.4 um). Detailed
routing did not converge:

::

   Number of violations = 8597.
   Number of violations = 8601.
   Number of violations = 8602.

The markers were shorts between M7 wires over the near slices (strip, band,
channel and far-row buffer nets), so the over-slice M7 had too few tracks
once the channels were closed. The run was stopped after five passes. Run 19
closes only the two margins.
