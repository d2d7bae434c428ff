Release 1.0: the release bars on the build of run 31
=====================================================

Run 32 is ``signoff run --release`` on the build of run 31 (commit
0b9c409), each configuration with its own output folder under
``build/release``, so that the reports of run 31 stay in place. A release
run applies every check of a sign-off and fails on an open item.

::

   SIGNOFF PASS counter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice passed every release bar from 01:02 to 01:23, with one check
more than run 31: ``record``, which compares the run's figures with
``runs/signoff.csv`` (19 of 19 items). The ECO slice passed them too, from
01:23 to 01:47::

   SIGNOFF PASS counter_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

First attempt
-------------

The first attempt ran the slice's release beside the ECO top's sign-off of
run 31, on two cores. The kernel stopped it at 22:42, when the two runs
together reached the machine's 47 GB; the ECO top's sign-off was not
affected. The second attempt ran all four configurations one after the
other from 23:17, but a dry run of ``make signoff`` in another checkout
(``make -n`` still runs every recipe line that calls make, and the
sign-off target's lines do) started the whole sign-off again on an old
build at the same time, and the kernel stopped each release run within
five to twenty minutes. That stray run was stopped at 01:01, and its
reports are not used anywhere.

The top
-------

The top's release ran from 04:33 to 05:40 on the build of run 33, which
gave run 31's layouts to the last digit (*Slice budgets from the closure
run, tried and set back*), from commit 850db49, whose design files are
those of 0b9c409. It failed on the one open item, as expected::

   SIGNOFF FAIL counter_engine (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
   fail slew/func/SS: 93 pins over; worst rebuffer2127/A 0.5733 ns (at most 0.32), rebuffer1846/A 0.5483 ns (at most 0.32)

Every other group passed, ``record`` with 20 of 20 figures equal to
``runs/signoff.csv``. The slew figures are run 31's to the last digit. The
mutant search's equivalence proofs were stopped by the kernel for memory,
as in run 31, and the group passed with one survivor listed, mutant 91:
``cmp_way == way`` stuck at 1 in way 2 of ``u_slice_2``'s
``counter_update``, which makes every hit of that slice read way 2's data
SRAM as well. The read has no effect at any port, so the bench cannot see
it; an assertion on each data SRAM's chip enable would.

Not run
-------

The release run of the engine with the ECO slice. It would fail on the same
slew item, which the ECO top shares with the frozen top, and the machine
went to the next closure run (run 34) instead.
