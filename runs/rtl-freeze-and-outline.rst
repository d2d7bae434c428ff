RTL freeze and the die outline
==============================

The RTL is frozen at commit 5f0f484, the last change to the top's reset.
From there an RTL change needs a reason from a report, a review or a
failing test. The third whole sign-off of the slice (run 13) ran that RTL
and passed the bench (15 runs), coverage (100% of 321 lines and of 194
branches), gate simulation from four starts and the mutants (29 of 30, 19
of 20); the reset change had passed all twelve bench runs in Verilator
before.

The outline follows from the routed slice and the floorplan rules of
*Top-level layout*: four slices and three channels of at most 12 um across,
two rows and the channel between them, the south strip, and a north band of
at least 56 um, in a 3:2 rectangle whose sides fall on the site and the row.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - slice (routed, abstract)
     - 140.832
     - 158.76
     - 22,358.5
   * - die of ``counter_engine``
     - 601.83
     - 401.22
     - 241,466.2

The slice's cells, taps and six SRAMs fill 52.6% of its core on the routed
layout of commit 25b467b (``make check-targets-slice``), against the target
of 53%. The outline is 3:2 with the long side north, and the channels are
11.232 um between columns and 9.72 um between the rows. It is stated here so
that it can join the limits; the limits in ``signoff/`` do not carry it yet.
