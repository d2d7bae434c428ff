Closure run with the slice budget models and late-clocked gates
===============================================================

Run 34 is ``make signoff`` on a clean checkout of commit 0b793c4 with an
empty build folder, on 8 layout threads and 6 sign-off cores. Against run
31 it changes two things in the top's layout and nothing in the slice.

- The top's placement, clock tree, routing and fill time the slices by
  budget models instead of the slice's timing views (*Top-level layout*,
  Slice budget models). Run 33 had shown that budgets set from one layout
  break on the next, because the top's repair takes whatever the slice's
  real views leave.
- Each clock gate's balance chain stands in front of its clock input. With
  the chain behind the gate, the gate was clocked about 300 ps before its
  registers, and ``hot_ready`` had about 50 ps to reach the hot-page
  queue's gate: the top's worst path in run 31, and a miss of 53.2 ps in
  one of run 33's trials (design review R53).

Both were tried first on the build of run 33's trials (trials G and H, in
that order), where the models alone left the gate path at -0.9 ps and the
other budgets met, and the two together gave the figures of the layout
below to the last digit.

Layout
------

The slice came out as in run 31, since none of its inputs changed. The
top's flow figures count the slices by the budget models, so they are the
budgets' slack, not the real one.

.. list-table::
   :header-rows: 1

   * - figure
     - run 31
     - run 34
   * - top setup at SS, flow, routed
     - +26.6 ps
     - +55.2 ps (against the models)
   * - top hold at FF, flow, routed
     - +15.3 ps
     - +15.2 ps (against the models)
   * - ``hot_ready`` to the hot-page queue's clock gate, flow
     - +26.6 ps, gate 55 um from the pin
     - +78.9 ps, gate 64 um from the pin
   * - delay buffers of the ``clk`` balance
     - 213 in run 26
     - 231, six of them common to the slices
   * - placed cells of the top
     - 77,620
     - 78,105 (1,164 clock, 14,057 hold, 23,789 repeaters)
   * - slice budgets missed (``make port-budgets``)
     - 4
     - 0; least setup slack 55.2 ps, least hold slack 21.1 ps

The clock gates' branches end within -8.2 and +5.6 ps of the balance
mark. Seventeen branches changed by one threshold step one way and back in
each of the last five rounds, so the balance stopped at its round limit,
as the ``apb_clk`` balance does.

Sign-off
--------

::

   SIGNOFF PASS counter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS counter_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN counter_engine (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN counter_engine-eco (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run started at 05:42 and ended at 08:56. The slices' figures are run
31's, and the engine with the ECO slice has the top's to 0.01 ps and 0.01%
(setup +72.5 ps, hold +4.5 ps, drop 1.02%, DRC 0, the same slew pins). The
top, timed in sign-off by the slice's
real views, has more setup slack and less hold slack than in run 31, and
the same open group::

   fail slew/func/SS: 92 pins over; worst rebuffer2045/A 0.4521 ns (at most 0.32), rebuffer1845/A 0.4431 ns (at most 0.32)
   fail slew/func/TT: 53 pins over; worst rebuffer2045/A 0.4397 ns (at most 0.32), rebuffer1845/A 0.4309 ns (at most 0.32)
   fail slew/func/FF: 47 pins over; worst rebuffer2045/A 0.4339 ns (at most 0.32), rebuffer1845/A 0.4254 ns (at most 0.32)

``rebuffer2045`` is the band-side buffer of a far-row output net that runs
164 um north from its channel repeater (``channel_drive_273``, a BUFx16f)
in column 0. The worst pin is 0.121 ns better than in run 31, where the
router had taken the worst nets 300 um and more around the columns, but
the count is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - run 31
     - run 34
   * - top setup at SS, sign-off
     - +26.7 ps
     - +72.5 ps
   * - top hold at FF, sign-off
     - +9.5 ps
     - +4.5 ps
   * - flat setup at SS, both levels extracted
     - +28.4 ps
     - +38.9 ps
   * - flat hold at FF
     - +8.5 ps
     - +3.7 ps
   * - flat setup at SS with the ECO slice
     - +14.3 ps
     - +14.3 ps
   * - slew pins over at SS, TT, FF
     - 93, 51, 44
     - 92, 53, 47
   * - static drop of VDD
     - 1.02%
     - 1.02%
   * - DRC violations
     - 0
     - 0
   * - ``clk`` skew over the top's flops, top against slices
     - 28.8 ps, 0.6 ps
     - 22.7 ps, 1.0 ps
   * - ``apb_clk`` skew
     - 14.0 ps
     - 19.3 ps

The top's hold at FF lost 5 ps. Its worst paths are write-back outputs of
``u_slice_7`` into the top's write-back merge registers (+4.5 ps for
``record[411]``), outputs whose 0 ps minimum the min model leaves at the
real view; why their margin fell was not read.

Own checks: every check passed but plain channels (2,570 cells between the
slice rows, against 2,568 in run 31), as in run 31. ``make port-budgets``
and ``make report-cells`` ran on the build after the top's layout and are
not part of ``make signoff``.

Not run: the release runs on this build.
