Slice: fourth whole sign-off, stopped at the mutants
====================================================

Run 15 signed off the slice of commit 25b467b (one SRAM a clock leaf, on a
BUFx24) with the configuration of commit 1040c17, on six cores with
``--record``. After 52 minutes, 26 checks had passed, among them the clock
slew that run 13 had failed:

::

   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed

Its timing reports give setup +45.0 ps at SS (an SRAM's write data) and
hold +17.7 ps at FF (a landing buffer) on the paths inside the slice.

The run did not end. While its mutant proofs ran, a rehearsal of the
continuous integration ran beside it, whose proof of a top-level mutant held
about 27 GB, and the kernel's out-of-memory killer stopped the sign-off
process itself (17.6 GB). It left no verdict, no ``report.json`` and no
record, so the mutants and the record of this layout are unchecked. The
mutants passed in run 13 on the same RTL and bench (29 of 30 and 19 of
20), and the layout does not enter them. ``runs/signoff.csv`` still holds
the figures that run 13 wrote with ``--record``.

The lesson is the one the machine's notes give: one whole sign-off at a
time, and nothing else heavy beside it.
