Top: twice the spacing for the far row's inputs, stopped
========================================================

Sign-off run 20 left 80 pins over the slew limit at SS (51 at TT, 35 at FF)
on the routed top of run 19. Most are far-slice inputs behind their
BUFx16f at the foot of the band, and the rest are band-side inputs on the
far slices' outputs behind the channel's repeaters. The net of
``u_slice_7/fill_data[309]`` shows the load: 168 um of M7 straight down over
the near slice, 2.5 kohm and 35.2 fF in sign-off's SS parasitics, 28.5 fF of
it coupling to the next wires. The worst pin, ``u_slice_7/fill_data[310]``
(0.397 ns against 0.320 ns), has the same M7 run plus 17 um of M5 and M6
jogs in the band and 13 um of M6 in the channel, because the M7 track above
its pin was taken.

The idea was to halve the coupling of the 2,192 far-row input nets with a
non-default rule of twice the M7 spacing. Over a near slice that takes about
1,100 of the 2,000 M7 tracks that the supply pairs of run 22 leave, for 548
such nets, beside the 548 unruled nets of the far slice's outputs. The top
was laid out with the grid of run 22 (``build/top_g``, flow of commit
d913ec7 with the grid and the rule).

What happened
-------------

Given to the global router with the rule on M4 to M7, the first global route
was short of 469,560 tracks on 187,760 gcell edges, against 136,768 on
30,931 without the rule, and the extra iterations did not bring it down
(323,310 after three). With the rule on M7 alone the figures were the same
to the track. The same database without the rule routed globally as before
(538 tracks short after the first iteration), so the rule alone caused it,
far out of proportion to the tracks it takes.

Given to the detailed router alone, after the global route, the rule gave
228,105 violations in the first iteration against 47,900 without it, and
the first detailed route ended at 12,591, with 90,403 um of the ruled wire
(on 831 nets) written as taper because the rule could not be kept. The
routed repair's own reroute ended at 9,857 violations, and the extraction
then stopped on 3,228 shorts::

    [WARNING DRT-9919] 89965.1 um of wire of 831 nets could not keep their
      non-default rule away from pins and are written as taper.
    [ERROR RCX-0577] 3228 faults of the layout; no parasitics are kept.

Result
------

.. list-table::
   :header-rows: 1

   * - far-row inputs
     - first global route, tracks short
     - detailed route
   * - default rule (run 22 grid)
     - 538 after one iteration
     - not run in this run
   * - twice the spacing, M4 to M7, in both routers
     - 323,310 after three iterations
     - not run
   * - twice the spacing on M7, detailed router only
     - 538 after one iteration
     - 9,857 violations, 3,228 shorts, not extracted

The rule is taken out again. This was the third well-founded attempt on the
far row's slew after the buffers at the foot of the band (run 19, 80 pins
over) and holding those nets out of the routed repair (run 21, 179 pins
over), so slew stays in the pending list with run 20's figures, and the
channel's repeater rows stay, because the far slices' outputs would drive the
same wires with weaker cells than the repeaters (run 7: 379 pins over
without them).

Not run: sign-off on any part of this layout.
