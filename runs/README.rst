Runs
====

Each row is a layout run that decided something. Times are in ps, slack at
SS with 5% OCV, the SRAMs' 10% derate and the specification's uncertainty;
hold is the worse of SS and FF. "Commit" is the commit whose files the run
was made from. Area is the standard-cell area without fill; the slice's six
SRAMs add 5,793.5 um2.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 16 9 8 9 9 8 15

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 1
     - 93f1f39
     - slice
     - placement, ideal clock
     - +14.9
     - 0
     - not timed
     - not run
     - not run
     - 5,050
   * - 2
     - ec3dbb9
     - slice
     - routed, filled, GDS
     - +60.6
     - 0
     - +20.1
     - 0
     - 0
     - 5,294

   * - 3
     - e880267
     - top
     - placement, ideal clock
     - -62.6
     - -331.7
     - not timed
     - not run
     - not run
     - not read

   * - 4
     - ec3dbb9
     - slice
     - whole sign-off
     - +68.8
     - 0
     - +14.6
     - 0
     - 0
     - 5,294

   * - 5
     - 5b939d1
     - slice
     - routed, outputs loaded with 35 fF
     - +33.6
     - 0
     - +20.1
     - 0
     - 0
     - 5,350
   * - 6
     - 252edad
     - top
     - placement, ideal clock
     - +56.8
     - 0
     - not timed
     - not run
     - not run
     - not read
   * - 7
     - 252edad
     - top
     - routed, filled, GDS
     - -0.9 (sign-off -85.7)
     - -0.9
     - +15.4
     - 0
     - 0
     - not read
   * - 8
     - e470306
     - slice
     - routed, tag SRAM straps
     - +43.8
     - 0
     - +20.0
     - 0
     - 0
     - 5,362

   * - 9
     - 58f8ef5
     - slice
     - routed, SRAM clocks on free leaves
     - +40.4
     - 0
     - +20.2
     - 0
     - 0
     - not read

   * - 10
     - 58f8ef5
     - slice
     - whole sign-off (second)
     - +45.2
     - 0
     - +11.7
     - 0
     - 0
     - 5,306
   * - 11
     - 5f0f484
     - top
     - detailed route, stopped with 3,117 violations
     - +50.0 (placed)
     - 0
     - not timed
     - 0
     - 3,117
     - not read
   * - 12
     - 0b763c7
     - top
     - routed, filled
     - +10.4 (sign-off -17.0)
     - 0 (sign-off -3,158)
     - +15.1
     - 0
     - 0
     - not read
   * - 13
     - a193bc5
     - slice
     - whole sign-off (third)
     - +54.7
     - 0
     - +9.2
     - 0
     - 0
     - 5,339

   * - 14
     - 1040c17
     - top
     - routed, filled, GDS
     - +19.0 (flat -12.7)
     - 0 (flat -158.5)
     - +15.1
     - 0
     - 0
     - not read

   * - 15
     - 25b467b
     - slice
     - whole sign-off (fourth), stopped at the mutants
     - +45.0
     - 0
     - +17.7
     - 0
     - 0
     - not read

   * - 16
     - 1040c17
     - top
     - whole sign-off (first)
     - +7.8
     - 0
     - +13.5
     - 0
     - see record
     - not read

   * - 17
     - 25b467b
     - slice
     - whole sign-off (fifth), SIGNOFF PASS
     - +45.0
     - 0
     - +17.7
     - 0
     - 0
     - 5,352

   * - 18
     - c200a00
     - top
     - detailed route, stopped (8,602 violations)
     - +1.6 (tree)
     - 0
     - +10.0 (tree)
     - 25% of the die over
     - not finished
     - not read

   * - 19
     - 263d802
     - top
     - routed, filled, GDS, views
     - +7.8
     - 0
     - +12.8
     - 8% of the die over, none after detailed routing
     - 0
     - 12,466

   * - 20
     - 263d802
     - top
     - whole sign-off (second), failed on the static drop
     - +1.6
     - 0
     - +12.6
     - 0
     - 0 (501 of 2,501 windows)
     - not read

   * - 21
     - 94e48d8
     - top
     - routed, filled; sign-off timing and electrical only (179 slew misses)
     - +24.7
     - 0
     - +15.1
     - 5% of the die over, none after detailed routing
     - 0
     - 12,354
   * - 22
     - 6e2719d
     - top
     - run 19's routing with the grid rebuilt; sign-off drop only (VDD 1.10%, VSS 1.04%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,354
   * - 23
     - 6c35151
     - slice
     - whole sign-off, ``SIGNOFF PASS`` (28 checks)
     - +35.6
     - 0
     - +19.7
     - 0
     - 0
     - 5,320
   * - 24
     - d913ec7
     - top
     - detailed route, stopped (3,228 shorts)
     - not timed
     - not timed
     - not timed
     - 0 with the rule after global routing
     - 9,857
     - not read
   * - 25
     - a737f34
     - top
     - routed, filled, GDS; sign-off timing, electrical, clock and drop groups (129 slew misses at SS)
     - +15.9
     - 0
     - +15.0
     - 0 after detailed routing
     - 0
     - 12,387
   * - 26
     - 24f9a88
     - top
     - routed, filled, GDS; sign-off slack and electrical groups (69 slew misses at SS)
     - +26.1
     - 0
     - +15.3
     - 0 after detailed routing
     - 0
     - 12,149
   * - 27
     - 218bce0
     - both
     - ``make signoff`` from a clean checkout: slice ``SIGNOFF PASS``, top ``SIGNOFF OPEN`` on slew (77 pins at SS)
     - +24.0
     - 0
     - +4.1
     - 0 after detailed routing
     - 0
     - 12,197 (top)
   * - 28
     - 41e31ff
     - slice
     - ECO of the late change on the frozen slice: routed, filled, GDS, views
     - +14.3
     - 0
     - +20.5
     - 57 after incremental global routing, 0 after its reroute
     - 0
     - 5,403
   * - 29
     - 7233cfd
     - both, ECO
     - ECO whole sign-off: slice failed parasitics, power and drop; top failed structure and slew
     - +17.4 (slice)
     - 0
     - +10.2 (slice)
     - not read
     - 0 (slice)
     - 5,403 (slice)
   * - 30
     - bacd535
     - both
     - ECO stage with escaped names (slice parasitics, power and drop pass); top clock stage with balanced APB leaves, routed (``apb_clk`` skew 14.0 ps)
     - +17.3 (slice), +26.6 (top)
     - 0
     - +19.2 (slice), +15.3 (top)
     - 0 after detailed routing
     - 0
     - not read
   * - 31
     - 0b9c409
     - both, ECO included
     - ``make signoff`` from a clean checkout: slice and ECO slice ``SIGNOFF PASS``, top and ECO top ``SIGNOFF OPEN`` on slew (93 pins at SS)
     - +26.7
     - 0
     - +9.5
     - 0 after detailed routing
     - 0
     - 12,133 (top)
   * - 33
     - 850db49
     - both
     - ``make signoff`` on a new machine, stopped after the slice sign-offs (both ``SIGNOFF PASS``), with run 31's figures; slice budgets set from run 31 in six trial layouts of the top, set back
     - +26.6 (top, flow)
     - 0
     - +15.3 (top, flow)
     - 0 after detailed routing
     - not run
     - 12,133 (top)
   * - 34
     - 0b793c4
     - both, ECO included
     - ``make signoff`` from a clean checkout, the top laid out against the slice budget models with late-clocked gates: slice and ECO slice ``SIGNOFF PASS``, top ``SIGNOFF OPEN`` on slew (92 pins at SS); every slice budget held
     - +72.5
     - 0
     - +4.5
     - 0 after detailed routing
     - 0
     - 12,179 (top)
   * - 35
     - a2b5d1e
     - both, ECO included
     - ``make signoff`` from a clean checkout, with the APB side holding an access through ``rst_n`` and the workload's hot lines in every way: slice ``SIGNOFF PASS``, top ``SIGNOFF OPEN`` on slew (141 pins at SS) and the throughput goal (2,429 against 3,000); the ECO slice failed that goal before its pending row, and gave ``SIGNOFF OPEN`` with it when run again
     - +47.4
     - 0
     - +6.9
     - 0 after detailed routing
     - 0
     - 12,266 (top)

``runs/signoff.csv`` holds the main figures of a whole sign-off, which the
sign-off command writes with ``--record`` and compares on later runs. Its
figures are those of run 34 for all four configurations.

Records
-------

- *Slice: first placement* (run 1)
- *Slice: first routed layout* (run 2)
- *Workload at twelve merge entries*
- *Top: first placement* (run 3)
- *Slice: first whole sign-off* (run 4)
- *Top: first routed layout* (runs 6 and 7)
- *Slice: straps over the tag SRAMs* (run 8)
- *Own checks on the routed layouts*
- *Slice: an SRAM clock behind a clock gate* (run 9)
- *Slice: second whole sign-off* (run 10)
- *Top: repeater rows in the channel* (runs 11 and 12)
- *Slice: third whole sign-off* (run 13)
- *Top: routed on the fixed slice* (run 14)
- *Slice: fourth whole sign-off, stopped at the mutants* (run 15)
- *Top: first whole sign-off* (run 16)
- *Slice: fifth whole sign-off, passed* (run 17)
- *Top: far-row buffers, and the gaps beside the slices closed* (run 18)
- *Top: far-row buffers and closed margins* (run 19)
- *Top: second whole sign-off* (run 20)
- *Top: far-row nets held through the routed repair* (run 21)
- *Top: grid and bumps on the slices' centre lines* (run 22)
- *Slice: port budgets from flat timing, and spare cells* (run 23)
- *Top: twice the spacing for the far row's inputs, stopped* (run 24)
- *Top: the new grid on the slice of run 23* (run 25)
- *Top: our own clock trunk, the far row's M7 tracks back, and scan_mode buffered* (run 26)
- *Closure run: make signoff from a clean checkout* (run 27)
- *Slice: the late change as an ECO* (run 28), with *Slice: changed
  instances of the ECO (run 28)*
- *ECO: first whole sign-off at both levels* (run 29)
- *ECO names and the APB clock leaves* (run 30)
- *Closure run with the ECO: make signoff from a clean checkout* (run 31)
- *Release 1.0: the release bars on the build of run 31* (run 32)
- *Slice budgets from the closure run, tried and set back* (run 33)
- *Closure run with the slice budget models and late-clocked gates* (run 34)
- *Closure run with the APB reset mend and the restored workload* (run 35)
- *RTL freeze and the die outline*
