Slice: third whole sign-off
===========================

Run 13 signed off the slice rebuilt with its tree aimed at 65 ps of clock
slew (commit a193bc5), with the top's new reset register in the bench
(commit 5f0f484), on six cores in 60 minutes. No source was edited while it
ran. It passed 26 checks and failed one:

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     100 % (at least 90), 321 of 321 covered; 100 % (at least 90), 194 of 194 covered
   PASS  gatesim      24 of 24 items passed (passes from seed1, seed2, seed3, ones)
   PASS  mutants      29 of 30 caught; 19 of 20 caught (1 set aside)
   PASS  ir           drop/VDD: 0.84 % (at most 1); drop/VSS: 0.79043 % (at most 1)
   PASS  power        44.51 mW on the run test=workload,seed=11, mode func, corner TT
   FAIL  clocks       slew/func/TT: 83.102 ps (at most 60), u_fill_install.new_tag[0]$_DFFE_PP_/CLK; 35 of 7175 pins over

So the reset change passes the bench, coverage and gate simulation from
every start, and the coverage and gate simulation failures of run 10 came
from the sources changing under that run.

The clock slew got worse. With the tree aimed at 65 ps, the tree builder's
own report had its largest slew at a register at 37.4 ps, but the stage
hangs each SRAM's clock pin (25 fF) on a leaf after the tree is built, and
the leaf nearest the low data SRAM of way 2 had also taken the high tag
SRAM. Smaller leaf buffers than before then drove two SRAM pins and 35
registers. Each leaf now takes one SRAM at most and its driver becomes a
BUFx24 (commit 25b467b). A check of the clock pins at TT with the flow's
parasitics gave, against sign-off's figure for the same layout:

.. list-table::
   :header-rows: 1

   * - layout
     - worst register clock slew at TT
     - pins over 60 ps
   * - run 13 (sign-off)
     - 83.1 ps
     - 35
   * - run 13 (flow parasitics)
     - 83.2 ps
     - 36
   * - one SRAM a leaf on a BUFx24 (flow parasitics)
     - 50.5 ps
     - 0

The rebuilt slice has setup +39.8 ps at SS and hold +20.3 ps at FF in the
flow. Its whole sign-off is run 15.
