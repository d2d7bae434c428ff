Top: our own clock trunk, the far row's M7 tracks back, and scan_mode buffered
==============================================================================

Run 26 built the top from synthesis on the slice of commit 6b2f046 with
three changes against run 25. The M7 supply pairs went back to 0.288 um on
the slices' centre lines. ``scan_mode``, which buffer_ports leaves out
because it is held by case analysis, got a buffer at its pin, so that the
strip and channel drivers take it like any other net from the strip. The
clock distribution is our own trunk and slice H-tree with balanced branches,
and the ``clk`` scan chains are stitched again in leaf order with 581 DLLx1
lockup latches (*Top-level layout*, Clock tree). The layout was made on four
threads from the working files that became commits 472c42e and 24f9a88.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - run 26
   * - setup, SS (flow, routed)
     - +15.9 ps
     - +26.1 ps
   * - hold, FF (flow, routed)
     - +15.0 ps
     - +15.3 ps
   * - pins at or over a limit, flow's extraction
     - 66
     - 7
   * - detailed route violations
     - 0
     - 0
   * - sign-off slack group, every mode and corner
     - 48 of 48 items
     - 48 of 48 items
   * - slew over the limit, SS / TT / FF (sign-off)
     - 129 / 100 / 91
     - 69 / 46 / 40
   * - worst slew (sign-off, SS)
     - 0.735 ns at ``load_slew43676/A`` (``scan_mode``)
     - 0.591 ns at ``rebuffer1610/A``
   * - skew over the top's flops, SS (own check, bound 30 ps)
     - 59.6 ps
     - 26.1 ps
   * - top's flops against the slices' flops, SS (bound 30 ps)
     - 18.2 ps
     - 0.2 ps
   * - mean clk insertion at the top's flops, SS
     - 650.1 ps
     - 548.0 ps
   * - placed cells of the top, final (hold cells)
     - 84,106 (20,294)
     - 77,960 (13,673)
   * - cells between the slices
     - 2,380
     - 2,565

Sign-off ran its slack, electrical and clocks groups alone (``--only
slack,electrical,clocks``, four cores). Slack passed and electrical stayed
open::

   fail slew/func/SS: 69 pins over; worst rebuffer1610/A 0.5908 ns (at most 0.32)

The clocks group was stopped before it reported, because the whole
sign-off of the top that had started beside it needed the memory. The port
registers' spread in sign-off is therefore still to be seen on this tree.

Slew
----

We read the routes of the 69 nets over the limit at SS from sign-off's DEF.
Of them, 32 are far-slice inputs (``fill_data``) behind their BUFx16f in the
band, and 37 are band-side inputs on the far slices' write-back outputs
behind the channel's repeaters. Fifteen of the second kind, the worst among
them, run less than 100 um on M7: they climb the channels between the slice
columns on M3 and M5 (``channel_drive_53_net``: 143 um of M3, 68 um of M5
and 21 um of M7 from the channel's BUFx16f at x = 89.4 um to the band).
The rest run 160 to 225 um on M7 and then 40 to 110 um on M6
along the foot of the band to the repair's buffer. Run 18 closed the
channels between the columns to M2 to M6 and detailed routing did not
converge, so the next attempt must leave those channels some vertical
capacity and take the band-side legs off M6 instead.

Not run on this layout: the other groups of a whole sign-off, and the
clocks group to its end.
