Top: far-row nets held through the routed repair
================================================

In run 19 about ten of the far-slice inputs over the slew limit had a small
repair buffer (``load_slew`` or ``rebuffer``, down to BUFx2) between their
BUFx16f and the 165 um wire. The far-row buffers' nets were held from repair
only until the global route, where the routed repair then buffered them for
setup on the fill station's paths, which the global route's estimate had
at up to -263.6 ps. Run 21 (commit 94e48d8) keeps those nets held to the
end, so the repair works on the paths ahead of the BUFx16f instead.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 21
   * - setup at SS, flow, routed
     - +7.8 ps
     - +24.7 ps
   * - hold at FF, flow, routed
     - +12.8 ps
     - +15.1 ps
   * - global route over what detailed routing can fill
     - 8% of the die
     - 5% of the die
   * - detailed route violations
     - 0
     - 0
   * - cells (final report)
     - 80,805
     - 79,149
   * - flat setup and hold at SS
     - +27.0 / +14.0 ps
     - +37.6 / +30.4 ps
   * - flat hold at FF
     - +15.1 ps
     - +15.1 ps
   * - skew over the top's flops at SS
     - 67.0 ps
     - 59.9 ps
   * - top's flops against the slices' flops at SS
     - 39.7 ps
     - 39.4 ps

Run 21 was built on four threads while run 20 signed off run 19. Sign-off's
timing and electrical groups alone (``--only electrical,slack``) then gave:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 19 (run 20)
     - run 21
   * - setup at SS / hold at FF
     - +1.6 / +12.6 ps
     - +23.5 / +13.0 ps
   * - slew misses, SS / TT / FF
     - 80 / 51 / 35
     - 179 / 138 / 124
   * - worst slew
     - 0.412 ns (channel_drive_2331/A)
     - 0.489 ns (u_slice_7/fill_data[234])

::

   fail slew/func/SS: 179 pins over; worst u_slice_7/fill_data[234] 0.4889 ns (at most 0.3171)

So the routed repair's buffers on these nets, small as some were, had
mended more slews than they broke, against an extraction that reads the
long nets better than the placement estimate. Holding the nets trades slew
for setup, and slew is the open item, so the change was reverted and the
flow is that of run 19 again.
