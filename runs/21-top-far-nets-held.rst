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

Run 21 was built on four threads while run 20 signed off run 19, and has
not been signed off. Its slews under sign-off's extraction, the figure
that it was made for, are unchecked.
