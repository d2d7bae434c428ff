Slice: port budgets from flat timing, and spare cells
=====================================================

The slice of run 17 was laid out with 650 ps outside every port and a 0 ps
minimum, and held no spare cells although the specification places them
for the late change. This run rebuilds it from synthesis (commit 6c35151)
with both.

Budgets
-------

``make port-budgets`` timed the routed top of run 19 flat with the routed
slice of run 17 in all eight places, and the slice alone, at SS and FF. For
each pin it gives the budget at which the slice alone sees the slack that
the flat engine has through that pin. The largest use of the top's side is
725.8 ps on the far row's fill data at ``u_slice_7``, and every slice input
sees the top's data at least 47 ps after the edge at FF, where the slice had
assumed 0 ps. The new budgets (*Integration notes*, section *Slice port
budgets*) hold the worst instance of each interface with 30 ps of setup and
20 ps of hold margin, plus an allowance for the top's clock rebalance.

A first trial took the output minima from flat timing too. The write-back
outputs' minimum of -115 ps (the top's capturing registers are clocked up
to 35 ps after the slices' at SS, and the near row's wires are short) left
531 slice outputs failing hold at FF by up to 30.0 ps after routing, because
the same paths must meet 635 ps of maximum at SS::

    FF        110.3          0.0      -30.0     -10712.5
    failing setup endpoints 1, hold endpoints 531

Output minima therefore stay at 0 ps where the flat engine asks for more,
and the top's own hold repair delays those paths once where a row needs it,
instead of eight times inside the slices.

Spares
------

``flow/slice/spares.tcl`` places two groups of 24 LVT spare cells, one in
each logic column between the data SRAMs, right after global placement.
Every input has its own tie cell. With these budgets the placer moved
``counter_update`` above the SRAMs, so the groups stand at the tops of their
columns, 35.1 um and 24.3 um from the centres of the nearest
``counter_update`` cells. The floorplan check passed on the placed, routed
and final databases (48 of 48, 104 inputs tied, outputs open).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 23
   * - setup, SS (sign-off)
     - +45.0 ps
     - +35.6 ps, ``fill_data[59]`` to its landing register
   * - hold, FF (sign-off)
     - +17.7 ps
     - +19.7 ps
   * - placed cells (sign-off)
     - 36,013
     - 35,143
   * - hold cells (``make report-cells``)
     - 5,191
     - 4,029
   * - static drop, VDD and VSS
     - 0.84%, 0.79%
     - 0.84%, 0.79%
   * - power
     - 44.5 mW
     - 44.5 mW
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - wire length
     - 308,490 um
     - 299,216 um

The first whole sign-off of this slice passed 28 checks and failed only
``record``, because the wire length moved by 3% from the recorded run 17 and
the run was made without ``--record``::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 2.9922e+05, recorded as 3.0849e+05 (within 6.17e+03)

It was run again with ``--record`` on the same layout and the bench of
commit 521b2ea, which catches the top's mutants 0, 7, 18 and 20 and leaves
the slice's mutant 17, and ended::

    SIGNOFF PASS counter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures.

The hold cells fell by 1,162 a slice. Traced forward to the pin they
delay, they sit as follows (run 17, then run 23): 1,567 and 924 before a
flop's D pin, where the fill data's landing registers are, 3,201 and 2,937
before a scan flop's SI pin, 348 and 88 before other logic, and 73 and 80
before an SRAM pin. Most of the slice's hold cells are therefore on its own
scan paths, between flops that the chain order puts on different clock
leaves, and a chain order that follows the clock tree would remove most of
them. That is not done in this run.
