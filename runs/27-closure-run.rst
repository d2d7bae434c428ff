Closure run: make signoff from a clean checkout
===============================================

Run 27 is ``make signoff`` on commit 218bce0, from a clean checkout with an
empty ``build/``: both levels built from synthesis to GDS and their views,
the slice's whole sign-off beside the top's layout, the top's whole
sign-off, and the project's own checks. It ran on one machine from 15:48 to
17:23 with the thread counts of the Makefile (eight for the layout, six for
each sign-off). Both sign-offs ran with ``--record``, and
``runs/signoff.csv`` is the file that they wrote.

Two earlier starts of the same target were stopped. The first, on commit
6b2f046, was stopped during the top's sign-off to take in the clock trunk
of run 26. The second, on commit 24f9a88, gave the slice ``SIGNOFF PASS``
and failed the top's equivalence and gate simulations::

   FAIL  gatesim      12 of 24 items passed
   FAIL  equiv        5 of 6 items passed
         fail registers: 6 of 16656 registers' next states differ from the
         synthesised netlist: u_registers.data[1], u_registers.sweep_base[1], ...

The leaf-order scan stitch had walked back from each ``scan_out`` gate
through repair buffers that also drove logic (``rebuffer630``, whose output
feeds ``u_registers``, and ``rebuffer15433`` on a write-back merge bit), and
moved such a buffer's input to the chain's new last flop. The stitch now
cuts the old tail in front of the first net with another load (commit
218bce0, review row R47).

Result
------

::

   SIGNOFF PASS counter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN counter_engine (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 77 pins over; worst u_slice_7/fill_data[311] 0.4162 ns (at most 0.3198), rebuffer2596/A 0.4057 ns (at most 0.32)

The own checks passed but for three::

   FAIL plain-channels: 2556 placed cells between the slices
   FAIL apb_clk-skew: 30.9 ps over the top's flops, bound 30 ps
   PASS clk-skew: 26.0 ps over the top's flops, bound 30 ps
   PASS clk-insertion: top flops 552.2 ps, slice flops 546.9 ps in mean, apart by 5.3 ps, bound 30 ps

The design is therefore not signed off. The slew and the repeater rows are
the misses that runs 19, 21, 24 and 26 did not close. The ``apb_clk`` skew
is new: the tree builder's tree of the 72 APB registers came out 0.9 ps
over its own bound, where run 26's came out at 29.3 ps from the same
scripts before the stitch fix changed the placement around it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (last whole sign-off of the top)
     - run 27
   * - slice sign-off
     - ``SIGNOFF PASS`` (run 17)
     - ``SIGNOFF PASS``, setup +35.6 ps, hold +19.7 ps, drop 0.84%
   * - top sign-off
     - 27 passed, drop and electrical failed
     - 28 passed, electrical open
   * - top setup at SS, hold at FF (sign-off)
     - +1.6 ps, +12.6 ps
     - +24.0 ps, +4.1 ps
   * - top static drop, VDD and VSS
     - 2.34%, not read
     - 1.02%, 0.94%
   * - slew over the limit, SS / TT / FF
     - 80 / 51 / 35
     - 77 / 59 / 52
   * - DRC beyond a stock block's classes
     - 0
     - 0
   * - mutants caught, all and control
     - 26 of 30, 16 of 20
     - 100%, 95%
   * - skew over the top's flops, SS (own check)
     - 67.0 ps
     - 26.0 ps
   * - top's flops against the slices' flops (own check)
     - 39.7 ps
     - 5.3 ps
   * - flat timing, setup at SS, hold at SS and FF
     - +27.0, +14.0 and +15.1 ps
     - +29.5, +39.0 and +10.0 ps
   * - placed cells of the top (hold cells), ``make report-cells``
     - 80,805 (20,877)
     - 78,033 (13,971)

Sign-off's hold at FF (+4.1 ps) is less than the flow's own (+15.2 ps) and
flat timing's (+10.0 ps). We did not look into the path behind it.

Not run in this record: the ECO's sign-off (``make signoff-eco``), which
``make signoff`` does not call yet.
