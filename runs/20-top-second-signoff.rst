Top: second whole sign-off
==========================

Run 20 signed off the routed top of run 19 (commit 263d802) with the
configuration and bench of commit eb23909, on six cores with ``--record``,
after the slice's own whole sign-off had passed (run 17). It took 2 hours 35 minutes and ended:

::

   SIGNOFF FAIL counter_engine (not signed off): 27 passed; failed: ir; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 16 (layout of run 14)
     - run 20 (layout of run 19)
   * - setup, func, SS (sign-off's views of the slices)
     - +7.8 ps
     - +1.6 ps (``hot_ready`` to the hot queue's count)
   * - hold, func, FF
     - +13.5 ps
     - +12.6 ps (``hot_ready`` to the hot queue's count)
   * - slew misses, SS / TT / FF
     - 92 / 61 / 54
     - 80 / 51 / 35
   * - port skew of the clock reset synchroniser
     - 88.4 ps (at most 50), failed
     - passed (clocks, 16 of 16)
   * - mutants, all
     - 25 of 30, failed
     - 26 of 30, passed
   * - structure, crossings
     - failed for missing entries
     - passed
   * - static drop, VDD / VSS
     - 0.72% / 0.45%
     - 2.34% (failed) / 1.46%
   * - DRC, routing, levels
     - not finished
     - passed; DRC on 501 of the die's 2,501 windows, 0 markers outside
       the 16 rules that stock blocks break too

The four surviving mutants are 0 (a pseudo-LRU bit of one set in slice 6),
7 (the last grant of a write-back merge arbiter), 18 (``TAG_ERROR`` bit 3)
and 20 (the reset bypass in scan mode). The one of run 16 that the longer
``one_page`` now catches is 4, the request queue's same-counter match in
slice 0. Mutant 20 cannot be caught in sign-off's runs, because Verilator
releases the reset synchroniser's two flops on one edge (see the bench's
README); ``make bench`` catches it in the simulator. The equivalence proofs
of the survivors were stopped by the machine's memory again (``yosys exited
with -9``), so none of them was set aside as equivalent.

The static drop of VDD failed:

::

   FAIL  ir           drop/VDD: 2.3423 % (at most 2), 16.4 mV at u_slice_6 (376.272, 91.617)
                      drop/VSS: 1.463 % (at most 2), 10.2 mV at u_slice_4 (72.144, 91.233)

Run 16 read 0.72% and 0.45% on the same grid. This is the first run of the
top with a PASS report of the slice, and its power check notes that each
slice now counts with the 44.54 mW of its own run (362.6 mW in all). The
worst nodes lie at the far slices' supply pins, so the top's M7 and M8/M9
grid carries too little to the far row for that current. The grid has not
been changed yet, and run 16's total power was not recorded, so the cause is
inferred, not measured.

The slew misses are the open group:

::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 80 pins over; worst channel_drive_2331/A 0.4117 ns (at most 0.32),
              u_slice_7/fill_data[310] 0.3966 ns (at most 0.3197)

Their cause is in the record of run 19. Run 21 (commit 94e48d8) kept the
far-row buffers' nets from the routed repair; it gained setup but had 179
slew misses, and was reverted.
