Slice: first whole sign-off
===========================

Run 4, the first whole sign-off of the slice, on the routed layout of run 2
(commit ec3dbb9, configuration of that commit), took 56 minutes on six
cores. It ended with 24 checks passed and four failed:

::

   FAIL  sdc          16 of 20 items passed, 1286 s
           fail input_delay/shift: fill_data[0], fill_data[100], fill_data[101] and 545 more: no [[timing.port]] gives input_ns
   FAIL  ir           0 of 2 items passed, 2729 s
           fail drop/VDD: 1.2531 % (at most 1), 8.77 mV at u_tag_lookup.u_tag_high.u_ram (85.939, 100.32)
           fail drop/VSS: 1.2639 % (at most 1), 8.85 mV at u_tag_lookup.u_tag_low.u_ram (54.403, 99.936)
   FAIL  mutants      1 of 2 items passed, 3350 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for counter_slice
   SIGNOFF FAIL counter_slice (not signed off): 24 passed; failed: mutants, ir, sdc, record

Passed, among others: bench (14 runs), coverage, gatesim (22 runs on the
synthesized and the final netlist from random starts), equiv, rtl,
structure, crossings, placement, routing, macros, grid, lvs, drc (on 48 of
240 windows; 21,742 markers in 11 rules that stock blocks break too),
parasitics, slack (setup +68.8 ps, hold +14.6 ps), electrical, clocks and
power (44.5 mW on the workload).

The sdc failure is a configuration fault: the slice's port entry named only
func mode, while the constraints give the same 650 ps budgets in shift mode.
Commit 885c57f made the entry cover both modes.

The static drop is worst at the two tag SRAMs, which stand in the middle of
the slice, about 55 um from the nearest supply pins on its edges. Their M4
rails reach the grid only through the M5 straps that cross them. The fix
belongs in the slice's power grid (straps over the tag SRAMs).

The mutant survivors are per-set logic of the tag lookup (dirty bits, the
hit's set select and the pseudo-LRU update of single sets), one bit of the
write-back buffer's line match, the saturation of an install's sum and one
bit of one partial count. Each needs a test that reaches that set, bit or
entry; a bench change to add them is under way.

``record`` needs a run with ``--record`` and the file committed; that waits
for a run without failures.
