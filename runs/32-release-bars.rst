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

Not run
-------

The release runs of the top and of the engine with the ECO slice. Each
takes about 70 minutes and could not be run in this session after the
failed attempts. Both would fail: their one open group, slew, is an open
item, and an open item fails a release run.
