Slice: fifth whole sign-off, passed
===================================

Run 17 signed off the slice of commit 25b467b (one SRAM a clock leaf, on a
BUFx24) with the configuration of commit 21ac4ba, on six cores with
``--record``, and nothing else heavy on the machine beside it. It ended
after 46 minutes with the verdict:

::

   SIGNOFF PASS counter_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures, which it wrote to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - item
     - run 13
     - run 17
   * - setup at SS, inside the slice (ps)
     - not read
     - +45.0
   * - hold at FF (ps)
     - not read
     - +17.7
   * - clock slew
     - failed (83.1 ps)
     - passed
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - static drop, VDD and VSS
     - 0.84%, 0.79%
     - 0.84%, 0.79%
   * - power (TT, workload activity)
     - 44.5 mW
     - 44.5 mW

Run 13 was made on the slice before its clock fix (commit a193bc5). The
surviving mutants are the same as there: line bit 15 of the
write-back buffer's match against a lookup (17 of the draw ``all``), and the
tag sequencer's read-done flag held at 1 in reset (98 of ``control``). The
DRC deck ran on 48 of the die's 240 windows, as the command draws them, with
0 markers outside the 11 rules that stock blocks break too (22,009 markers
there, not judged). The SRAMs are black boxes in the DRC and LVS, taken as
their LEF pins, and their power and the drop rest on the stated 4 mW and
1.5 mW, so those figures are estimates.

The top's level check reads this report.
