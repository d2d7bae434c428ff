Top: repeater rows in the channel
=================================

Run 7 left 379 pins over the slew limit at SS, on wires that cross the
slices with no row on the way. Of the 274 nets behind them, 204 were far
slices' outputs to the band (0.39 to 0.48 ns), 59 ran between the strip
and the band (0.43 to 0.59 ns behind a BUFx16f), and one was the top's only
tie cell, whose net ran 338 um to the apb_clk synchroniser (1.21 ns). The
limit is 0.32 ns. Runs 11 and 12 put 20 rows of cells in the middle of the
channel between the slice rows, as a region for repeaters alone, and gave
every net across it one repeater (commit 0b763c7). Each constant pin got
its own tie cell, and both reset synchronisers moved to the strip.

Run 11 (commit 5f0f484 with the flow changes not yet committed) let the
placement's electrical repair work on the repeaters' nets. It priced their
M7 wires by the kit's average estimate, about two and a half times M7's
resistance, and added about 6,400 buffers at the foot of the band. Global
routing then had 6.7% of the die above capacity, and detailed routing still
had 3,117 violations after 29 minutes, 3,800 of the first 3,801 markers at
the foot of the band (y = 340 um). The run was stopped there.

Run 12 (commit 0b763c7) held those nets from repair until the global route.
It routed in 45 minutes with no overflow and no DRC marker:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - cells
   * - placement
     - +36.7
     - not timed
     - 64,929
   * - clock tree
     - -48.3
     - +19.8 / +9.9
     -
   * - global route
     - -231.9
     -
     -
   * - routed, extracted
     - +10.4
     - +37.8 / +15.1
     - 92,407

The clock-tree and global-route misses were the reset pin's artefact (a
bound that ended inside a gate) and a far-row fill station's output, which
the routed repair closed. The routed run added 13,695 hold buffers, most of
them on scan paths between registers whose clocks differ by up to 40 ps.

Sign-off's timing groups on run 12 (``--only slack,electrical,clocks``,
after the fill stage was run by hand on the routed database):

::

   OPEN  electrical   slew/func/SS: 165 pins over; worst load_slew58078/A 0.5091 ns (at most 0.32),
                      u_slice_4/fill_data[54] 0.4659 ns (at most 0.3196)
                      slew/func/TT: 79 pins over; slew/func/FF: 71 pins over
   OPEN  slack        setup/func/SS: -0.017044 ns (at least 0), hot_ready to
                      u_sweep.u_hot_queue.count[3]$_DFF_P_/D; 373 of 37641 endpoints miss, by 3.158 ns in all

The slew misses fell from 379 to 165 pins. The worst of the rest are band
drivers into the far slices' inputs, which have no repeater, repeater
outputs whose routes left M7 (one ran 166 um of M5 down the die's east
margin, 4.0 kohm and 55 fF by both extractions), and 18 band-to-strip nets
whose repeater had been pulled into the strip (review row R33). The flow's
own extraction agreed with sign-off's on these nets within 4%, but the flow
counted only 25 pins over, because its repair works on the global route's
estimate. Every setup miss is an input port into its first register (fill response
285, sample lanes 81, ``hot_ready`` 5, ``fill_req_ready`` 2). The flow had
the worst of them at +10.4 ps. The reset paths of run 7 pass.

What followed, in run 14: repeaters kept out of the strip and wide nets
left to repair (review rows R33 and R34), BUFx16f repeaters, a slew margin
of 20% in the top's electrical repair and a setup margin of 40 ps.
