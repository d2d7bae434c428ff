Slice budgets from the closure run, tried and set back
======================================================

Run 33 started as ``make signoff`` on commit 850db49 on a new machine with
an empty build folder. Both levels gave run 31's routed figures to the last
digit: the slice +32.5 ps of setup at SS and +20.9 ps of hold at FF, the top
+26.6 ps and +15.3 ps (flow). Both slice sign-offs passed again::

   SIGNOFF PASS counter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS counter_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

We stopped the run at the start of the top's sign-off, which would have
repeated run 31, to free the machine for the trials below. The build stayed
in place and carries the release runs of the top (*Release 1.0: the release
bars on the build of run 31*).

Budgets set from run 31
-----------------------

On run 31 four budgets of the slice did not hold its worst instance
(``signoff/pending``, ``slice_port_budgets``): the request inputs of
``u_slice_3`` at 718.7 ps against 660 ps, its ``fill_req_credit`` at
612.3 ps against 570 ps, the far row's scan input minimum and the minimum of
``fill_credit``. Each trial changed the slice's constraints and its
sign-off configuration, laid out the slice and then the top on it, and ran
``make port-budgets``.

Trial A took the rule of the integration notes: each budget is the worst
figure of run 31 with 30 ps on setup and 20 ps on hold, rounded outward to
5 ps, without the clock-change allowance, since the top's own tree now
balances its flops against the slices' (1.1 ps at SS). Trial B set each
budget halfway between the worst figure of run 31 and trial A and the
largest that trial A's slice met alone, so that both sides kept a margin.
Trial C kept trial B's slice and moved the top's north clock gates (below).

.. list-table:: The fill data input of ``u_slice_3``, SS (ps)
   :header-rows: 1

   * - layout
     - budget
     - top's figure
     - the slice alone, slack
   * - run 31
     - 760
     - 734.6
     - not read
   * - trial A
     - 765
     - 766.9
     - +61.0
   * - trial B
     - 795
     - 782.9
     - +9.4
   * - trial C
     - 795
     - 803.4
     - +9.4

Every trial broke a budget that the layout before it had met. Trial A left
four interfaces over their new budgets (the far row's ``req_credit`` at
499.9 ps against 450 ps, ``fill_credit`` at 531.8 ps against 500 ps, fill
data at 766.9 ps against 765 ps, and the ``wb_credit`` minimum at 27.4 ps
against 30 ps). Trial B met all of them but put ``u_slice_3``'s
``fill_req_credit`` at 710.9 ps against 705 ps, where run 31 had 612.3 ps
and trial A 585.7 ps.

The cause is in the way the top is laid out. It is timed against the
slice's timing views, which hold the slice's real delays behind each pin,
not its budgets. A higher input budget makes the slice faster behind that
pin, its view then asks less of the top, and the top's repair stops earlier:
in the table the top's figure climbs with the budget and keeps the sum near
the cycle. A budget that follows the measured figures can therefore never
settle, and the single-wire interfaces such as the credits move by 100 ps
or more from one top layout to the next, because no constraint of the top
holds them. The fix is a timing model of the slice for the top's layout made
from the budgets, so that the top's repair works to them, with the real
views kept for sign-off and flat timing. It was not written in this run.

The constraints went back to commit 850db49, and ``slice_port_budgets``
stays pending with run 31's figures. Flat timing across both levels, which
is what the budgets stand in for, passes on run 31.

The north clock gates
---------------------

In trial B the top missed setup at one endpoint, the enable of the hot-page
queue's north clock gate from ``hot_ready``, by 53.2 ps. The same path is
the top's worst in run 31 (+26.6 ps). Behind the gate the tree's delay
chains balance its registers, so the gate's own clock arrives about 300 ps
before theirs, and an input counted from the port registers' mean arrival
has only about 50 ps to reach it. The placement works on ideal clocks and
does not see this. In run 31 the gate stood 55 um east of the pin, in trial B
232 um.

A step in the top's placement, after the timing-driven global placement,
moved each clock gate with a port in its enable next to that port, and
later also the cells of that enable path. The gates of ``hot_ready``,
``fill_req_ready`` and ``wb_ready`` were found by the query.

.. list-table:: ``hot_ready`` to the hot-page queue's clock gate, SS
   :header-rows: 1

   * - layout
     - gate from pin
     - slack (flow)
   * - run 31
     - 55 um
     - +26.6 ps, routed
   * - trial B
     - 232 um
     - -53.2 ps, routed
   * - trial C, the gate moved
     - 16 um, path 182 um long
     - -49.2 ps, routed
   * - trial D, gate and enable moved, trial B's slice
     - not read
     - +25.1 ps, clock tree
   * - trial E, the same on run 31's slice
     - 50 um
     - -0.2 ps, clock tree
   * - trial F, moved to the north edge
     - 52 um
     - -1.5 ps, routed

Legalization put the gate of trial F 43 um east of the pin, because the port
registers of the hot-page report and the sample lanes fill the rows there.
None of the trials beat run 31 on this path, so the step was not kept. A
fix that holds has to give the gate a later clock, with its delay chain in
front of the gate rather than behind it, which changes the balance script
and was not tried.

Not run
-------

The top's sign-off, the own checks and the ECO's part of ``make signoff`` on
this build, and any sign-off of the trials' layouts.
