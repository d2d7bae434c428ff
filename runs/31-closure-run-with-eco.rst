Closure run with the ECO: make signoff from a clean checkout
============================================================

Run 31 is ``make signoff`` on a fresh checkout of commit 0b9c409 with an
empty build folder, on 8 layout threads and 6 sign-off cores. It is the
first whole run that takes the ECO with it: both levels of the frozen
design from the sources to GDS and views, the ECO stage on the routed
slice, the sign-off command on all four configurations with ``--record``,
the project's own checks on the frozen design and on the ECO. It started
at 20:39 and ended at 23:14, after 155 minutes.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - slice, synthesis to GDS and views
     - 20:39 to 20:40
     - setup +32.5 ps at SS, hold +20.9 ps at FF (flow)
   * - ECO stage, views, equivalence proof
     - 20:40 to 20:41
     - eqcheck ``EQUIVALENT``
   * - slice and ECO slice sign-off, side by side
     - 20:40 to 21:05
     - ``SIGNOFF PASS`` both
   * - top, synthesis to GDS and views, beside them
     - 20:41 to 21:03
     - setup +26.6 ps at SS, hold +15.3 ps at FF (flow)
   * - top sign-off
     - 21:05 to 22:11
     - ``SIGNOFF OPEN``, electrical
   * - own checks, frozen and ECO
     - 22:11 to 22:17
     - all pass but plain channels
   * - ECO top sign-off
     - 22:17 to 23:14
     - ``SIGNOFF OPEN``, electrical

Sign-off
--------

::

   SIGNOFF PASS counter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS counter_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN counter_engine (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN counter_engine-eco (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures equal run 27's to the last digit, since its sources and
scripts did not change. The ECO slice now passes parasitics, power and drop
(review R51), with setup +17.3 ps at SS, hold +19.2 ps at FF and 0.84%
drop. The engine with the ECO slice has the frozen top's figures within
0.1 ps and 0.01%: setup +26.7 ps, hold +9.5 ps, 1.02% drop, DRC 0, and the
same slew misses. The top's one open group is slew::

   fail slew/func/SS: 93 pins over; worst rebuffer2127/A 0.5733 ns (at most 0.32), rebuffer1846/A 0.5483 ns (at most 0.32)
   fail slew/func/TT: 51 pins over; worst rebuffer2127/A 0.5645 ns (at most 0.32), rebuffer1846/A 0.5394 ns (at most 0.32)
   fail slew/func/FF: 44 pins over; worst rebuffer2127/A 0.5607 ns (at most 0.32), rebuffer1846/A 0.5356 ns (at most 0.32)

Run 27 had 77 pins at SS with a worst of 0.416 ns. The top's placement is
the same as run 27's, and the clock tree stage differs only by the delay
chains of the APB leaves in the south strip, but the global and detailed
routes that follow differ all over the die. The four worst pins are the
band-side buffers of write-back nets of ``u_slice_4``. Lengths summed from
the routed DEF:

.. list-table::
   :header-rows: 1

   * - net (``u_slice_4`` pin)
     - run 27
     - run 31
   * - ``channel_drive_315_net`` (``wb_data[275]``)
     - 198 um, 165 on M7
     - 307 um, 48 on M7, 144 on M3
   * - ``channel_drive_177_net`` (``wb_data[137]``)
     - 294 um, 209 on M7
     - 322 um, 20 on M7, 133 on M3, 71 on M5
   * - ``channel_drive_237_net`` (``wb_data[197]``)
     - 169 um, 165 on M7
     - 309 um, 214 on M7
   * - ``channel_drive_254_net`` (``wb_data[214]``)
     - 285 um, 208 on M7
     - 304 um, 36 on M7, 146 on M5

Three of them left M7 over slice 0 for the channel between columns 0 and
1, on M3 and M5, which is the cause already found in runs 18 and 26: where
M7 over a near slice has no free track, the router climbs the column
channels. The count of misses follows such detours from layout to layout
(69, 77 and 93 pins at SS in runs 26, 27 and 31), so it is not a figure
of merit for any change to the clock. The pending row keeps run 26's best
figure.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 27
     - run 31
   * - setup at SS, hold at FF
     - +24.0 ps, +4.1 ps
     - +26.7 ps, +9.5 ps
   * - slew misses at SS, TT, FF
     - 77, 59, 52
     - 93, 51, 44
   * - static drop
     - 1.02%
     - 1.02%
   * - DRC
     - 0
     - 0

Own checks
----------

::

   PASS scan-top: 37 chains of counter_engine shifted and read back as their order gives
   PASS clk-skew: 28.8 ps over the top's flops, bound 30 ps
   PASS clk-insertion: top flops 547.9 ps, slice flops 547.3 ps in mean, apart by 0.6 ps, bound 30 ps
   PASS apb_clk-skew: 14.0 ps over the top's flops, bound 30 ps
   FAIL plain-channels: 2568 placed cells between the slices
   PASS flat-setup-ss: worst setup slack 28.4 ps at SS
   PASS flat-hold-ff: worst hold slack 8.5 ps at FF

On the ECO (``make checks-eco``): the 4 chains of the ECO slice and the 37
of the engine with it shift and read back, and flat timing of the top with
the ECO slice gives +14.3 ps of setup at SS and +8.5 ps of hold at FF.
Scan, outputs known after reset, outline, channels, pins and SLVT pass as
in run 27. ``runs/signoff.csv`` holds this run's figures for all four
configurations.

Memory
------

The two slice sign-offs ran side by side beside the top's layout, and
their checks of the RTL took the machine's 47 GB together: the kernel
stopped two of their synthesis processes, of 12 and 11 GB, at 20:44 and
20:45. Both slices still passed every check, but ``make signoff`` now runs
the two slice sign-offs one after the other (commit 932e5f4). The top's
sign-off reached 47.6 GB on its own, and the kernel stopped two of its
synthesis processes, of 17 and 27 GB, at 21:12 and 21:26; every check but
slew still passed. The top's mutant proofs are known to run out of memory
(README, known weaknesses).

Not run in this run: ``make port-budgets`` and ``make report-cells``, which
are not part of ``make signoff``; both were run afterwards on its build
(*Targets* in the README).
