Top: far-row buffers and closed margins
=======================================

Run 19 (commit 263d802) is run 18 with only the west and east margins
closed to M2 to M6, and the channels between the columns open. It went from
synthesis to GDS in about 45 minutes on eight threads. The global route had
8% of the die over what detailed routing can fill (6% in run 14), and
detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 19
   * - setup at SS, flow, routed
     - +19.0 ps
     - +7.8 ps
   * - hold at FF, flow, routed
     - +15.1 ps
     - +12.8 ps
   * - cells (final report)
     - 86,373
     - 80,805
   * - hold cells
     - 22,840
     - 20,877
   * - flat setup at SS, both levels extracted
     - -12.7 ps
     - +27.0 ps
   * - flat hold at SS and FF
     - +23.8 / +13.8 ps
     - +14.0 / +15.1 ps
   * - skew over the top's flops at SS
     - 126.9 ps
     - 67.0 ps
   * - top's flops against the slices' flops at SS
     - 15.4 ps
     - 39.7 ps
   * - slew misses by sign-off's extraction, SS / TT / FF
     - 92 / 61 / 54 (run 16)
     - 80 / 51 / 35

The clock reset synchroniser is now clocked at 784 ps at SS, against a mean
of 753 ps over the top's flops, where the strip had it 88 ps early. Its
recovery and removal checks pass by +373.6 ps and +215.0 ps; the path from
``rst_n`` to ``SETN`` is 406 ps at SS. Scan through all 37 chains and the
four-state reset run on the routed top pass, as do the outline, channel,
pin and SLVT checks (6.9% at the top).

The slew misses moved rather than went. By sign-off's parasitics, 49 are
far-slice inputs. Most are driven by their BUFx16f over 180 to 210 um of
M7 plus 20 to 60 um of M4 to M6 on the way, and most of each net's load is
coupling to its neighbours (27 of 35 fF on a typical one in run 16's
parasitics); about ten have a
small repair buffer between their BUFx16f and the wire, because the
routed repair was free to buffer those nets once they were released at the
global route. 23 more are band-side inputs on the far slices' output wires.
The worst are:

::

   channel_drive_2331/A      0.4117 ns (at most 0.32)
   u_slice_7/fill_data[310]  0.3966 ns (at most 0.3197)

The clock skew over the top's flops and the top's balance against the
slices' flops are over their 30 ps bounds, and are listed as open. The
top's whole sign-off of this layout is run 20.
