ECO: first whole sign-off at both levels
========================================

Run 29 is ``make signoff-eco`` on commit 7233cfd, on a copy of the closure
run's build (run 27), so that the frozen slice and top were those that run
27 signed off and were not rebuilt. The ECO stage, its views and the
equivalence proof ran first (eqcheck: ``EQUIVALENT``), then the slice's ECO
sign-off and the top's, each on six cores with ``--record``.

Slice
-----

::

   SIGNOFF FAIL counter_slice-eco (not signed off): 26 passed; failed: power, ir, parasitics
   fail SS: 9 of 37071 loaded nets have no or partial parasitics (unrouted or open?): _02358_, _06466_, clknet_leaf_82_clk, eco_amount5_18, eco_read_amount5_26 and 4 more
   error run: the parasitics do not fit the layout (net u_counter_update.read_amount\[5\]$_DFF_P_ not found)

The frozen check passed (868 cells added, 8 removed, none moved or
resized), as did the bench with writes counting twice (3,125 increments per
1,000 cycles), coverage (100% and 100%), mutants (29 of 30, 20 of 20), gate
simulation, equivalence, DRC, LVS and timing (setup +17.4 ps, hold
+10.2 ps). Two faults of the ECO stage remain.

- In sign-off's parasitics the net ``eco_amount5_18`` reaches its driver
  and the new register, but the input of the repair buffer
  ``eco_repair_731`` on it has no capacitance, so the extraction did not
  join that pin to the wire. The other eight nets were not read. The
  buffers that the stage's repair round adds on routed wires are the
  likely cause.
- The spare flops that take the new registers are renamed to the
  registers' names, and the DEF writes them unescaped
  (``u_counter_update.read_amount[5]$_DFF_P_``, where the frozen registers
  read ``read_amount\[0\]``). The parasitics and the layout then disagree
  on the name, so the power analysis, and with it the drop analysis,
  stopped.

Top
---

::

   FAIL  structure    6 of 7 items passed
         fail latch: 581 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 77 pins over; worst u_slice_7/fill_data[311] 0.4162 ns (at most 0.3198)

The top's ECO configuration had been written before the leaf-order scan
stitch, and its structure check failed on the 581 lockup latches, which the
frozen top's configuration allows. Commit f2aed14 adds the same entry. The
slew misses are those of the frozen top (run 27), whose layout the ECO
keeps. The levels check failed because the ECO slice's report failed.
Bench with writes counting twice, coverage, mutants, gate simulation,
equivalence, the RTL check, timing (48 of 48 slack items), clocks, power,
drop, DRC, LVS and routing passed with the ECO slice's views and GDS::

   SIGNOFF FAIL counter_engine-eco (not signed off): 26 passed; failed: structure, electrical, levels

``runs/signoff.csv`` holds the ECO's figures of this run beside the frozen
design's of run 27.

Not run: flat timing across both levels on the ECO, and a second ECO round
with the two faults above mended.
