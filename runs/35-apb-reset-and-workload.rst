Closure run with the APB reset mend and the restored workload
=============================================================

Run 35 is ``make signoff`` on a clean checkout with an empty build folder,
on 8 layout threads and 6 sign-off cores. It started from commit ddfaac5 at
23:38 and was moved to commit 4524840 during the slice's placement and to
a2b5d1e before the top's sign-off; the three differ only in documents and
in ``signoff/pending``, which no stage reads before the sign-off command.
Against run 34 it changes the top's RTL, constraints and scan restitch and
the testbench, and nothing in the slice.

The changes
-----------

An APB access whose acknowledge was crossing when ``rst_n`` fell ended
inside the reset. The ``clk`` side had already cleared ``THRESHOLD`` and its
acknowledge, but the acknowledge in the synchroniser still reached the APB
side, which ended the access and dropped the request, so the write was lost.
The bench's new part of ``reset_apb`` drops ``rst_n`` at four points of
every ``apb_clk`` cycle of a write and of a read. On the RTL of be2705c it
fails::

   apb_pready rose at an apb_clk edge at which rst_n was held: an APB access ended inside the reset
   THRESHOLD reads 0x0000ffff after the reset, expected 0x0000a201 (the write was lost)

(the simulator: 6 writes lost, 7 accesses ended inside the reset, 7 reads
with the value from before). The mend (ef8b68f) adds a ``reset_sync`` of
``rst_n`` in the ``apb_clk`` domain, placed in the south strip, whose output
gates the end of an access. The run passes on it in both simulators, the
ECO's bench too.

Two faults of the first layout of the mend were fixed before this run.

- Sign-off's crossing check failed the APB request's synchroniser, whose
  first stage had come to end a clock leaf of a top scan chain and fed the
  lockup latch to the next leaf::

     fail synchroniser/u_apb_slave.request: ... stage 1 of 2 (u_registers.u_request_sync.first) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_140, u_registers.u_request_sync.second

  The restitch after the clock tree now keeps a first stage off the end of
  every leaf, not only off the chain's end (1646b4c).
- In shift mode ``scan_mode`` hands ``rst_n`` past the new synchroniser to
  the APB slave, and sign-off timed that path to the crossing bound of one
  ``clk`` period, of which the port's input delay takes about 700 ps::

     fail setup/shift/SS: -0.4157 ns (at least 0), rst_n to u_apb_slave.apb_prdata[29]$_DFFE_PP_/D; 33 of 38322 endpoints miss

  The tester holds ``rst_n`` while it shifts, so the path keeps 5 ns in
  shift mode, as ``scan_en`` does (612bdaa). The slack group then passed 48
  of 48 items on the same layout.

The workload run had put its working lines in first, so each sat in way 0
and installs only went to ways 1 to 3, where no hit waited for them. Its hot
lines now sit in every way (d6fa103), and the figure fell from 3,125 to
2,429 per 1,000 cycles, the rate that review R24's cycle model predicted.
The design is unchanged for it, and the miss is listed under the goals of
the engine, the engine with the ECO slice and the ECO slice.

Sign-off
--------

::

   SIGNOFF PASS counter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL counter_slice-eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN counter_engine (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL counter_engine-eco (not signed off): 26 passed; failed: levels; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The run started at 23:38 and ended at 02:58. The ECO slice has a throughput
goal of its own, which the pending list did not hold when it ran::

   fail bench_sustained_increments_per_1000_cycles: 2429 (at least 3000)

and the engine with the ECO slice then failed its levels check on that
verdict alone (``build/signoff/counter_slice-eco/report.json says FAIL``).
The row ``counter_slice-eco:goals`` was added in commit a2b5d1e, after the
ECO slice's sign-off had run, and that sign-off was run again on the same
build with the pending list of commit d30778f (below).

The top's slew is worse than in run 34 on a layout that differs from it
only by the synchroniser in the south strip and the scan order::

   fail slew/func/SS: 141 pins over; worst rebuffer2310/A 0.5422 ns (at most 0.32), rebuffer2316/A 0.4753 ns (at most 0.32)
   fail slew/func/TT: 92 pins over; worst rebuffer2310/A 0.5321 ns (at most 0.32), rebuffer2316/A 0.4635 ns (at most 0.32)
   fail slew/func/FF: 86 pins over; worst rebuffer2310/A 0.5275 ns (at most 0.32), rebuffer2316/A 0.4579 ns (at most 0.32)

The failing pins are the far row's nets as before, with the fill data
inputs of ``u_slice_5`` to ``u_slice_7`` among them; why this layout's
router detours cost 49 more pins was not read.

.. list-table::
   :header-rows: 1

   * - figure
     - run 34
     - run 35
   * - sustained increments per 1,000 cycles (workload, seed 11)
     - 3,125, hot lines in way 0
     - 2,429, hot lines in every way
   * - top setup at SS, sign-off
     - +72.5 ps
     - +47.4 ps
   * - top hold at FF, sign-off
     - +4.5 ps
     - +6.9 ps
   * - flat setup at SS, hold at FF
     - +38.9 ps, +3.7 ps
     - +38.8 ps, +15.1 ps
   * - flat with the ECO slice, setup at SS, hold at FF
     - +14.3 ps, +3.7 ps
     - +14.3 ps, +15.0 ps
   * - slew pins over at SS, TT, FF
     - 92, 53, 47
     - 141, 92, 86
   * - static drop of VDD
     - 1.02%
     - 1.02%
   * - DRC violations
     - 0
     - 0
   * - ``clk`` skew over the top's flops, top against slices
     - 22.7 ps, 1.0 ps
     - 18.6 ps, 12.6 ps
   * - ``apb_clk`` skew
     - 19.3 ps
     - 27.5 ps
   * - placed cells of the top
     - 78,105
     - 79,900 (1,149 clock, 14,950 hold, 24,552 repeaters)
   * - lockup latches in the top's chains
     - 581
     - 643
   * - least slice budget slack, setup and hold
     - 55.2 ps, 21.1 ps
     - 45.8 ps, 24.0 ps

The ECO slice's sign-off, run again at 03:00 on the same build with that
row, and the levels check of the engine with the ECO slice alone
(``--only levels``, its own output folder) then gave::

   SIGNOFF OPEN counter_slice-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   OPEN  levels       0 of 1 items passed, 24 s
           fail counter_slice: build/signoff/counter_slice-eco/report.json says OPEN [open: listed at the block's level]

The whole sign-off of the engine with the ECO slice was not run again.

Own checks: every check passed but plain channels (2,722 cells between the
slice rows). ``make port-budgets``, ``make report-cells`` and the picture
ran on the build after the run and are not part of ``make signoff``.

Not run: the release runs on this build. ``.ci/run`` passed 7 of 7 steps on
commit 7b5ffc0 in 1,911 s.
