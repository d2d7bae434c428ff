ECO names and the APB clock leaves
==================================

Run 30 tried two fixes on copies of the closure run's build (run 27), so
that only the stages they touch were redone: the ECO stage with escaped
register names, and the top's clock tree stage with balanced ``apb_clk``
leaves, each through routing and the checks that had failed.

ECO slice
---------

Run 29 blamed a repair buffer for the nine nets without full parasitics.
Listing their pins showed that all nine reach the two spare flops renamed
to ``u_counter_update.read_amount[5]$_DFF_P_`` and
``write_amount[5]$_DFF_P_``: their clock, data, scan-in, scan-enable and
output nets. The database keeps the bus brackets of the frozen registers
escaped (``read_amount\[4\]``), and the lookup by name finds them with or
without the escape, so the rename went through unescaped. The DEF then
carries a name that extraction and power analysis take for another
instance. The stage now escapes the brackets of a new name (commit
2afa9c7, review R51).

With the stage redone on commit bacd535's files, ``signoff run
--only parasitics,power,ir,timing`` on the ECO slice gave::

   FAIL  parasitics   3 of 4 items passed
         fail pending/*: nothing fails under the pending row counter_slice-eco:parasitics: remove the row
   FAIL  power        3 of 4 items passed
   FAIL  ir           2 of 3 items passed
   PASS  slack        36 of 36 items passed

Each failure is only the stale pending row, which commit 0b9c409 removes.

.. list-table::
   :header-rows: 1

   * - ECO slice
     - run 29
     - run 30
   * - nets with no or partial parasitics
     - 9 of 37,071
     - 0
   * - power at TT
     - stopped
     - 44.5 mW
   * - static drop
     - not run
     - 0.84%
   * - setup at SS, hold at FF
     - +17.4 ps, +10.2 ps
     - +17.3 ps, +19.2 ps

``make checks-eco`` (new in bacd535) then ran the project's own checks on
the ECO: all 4 chains of the ECO slice and all 37 of the engine shift and
read back, and flat timing of run 27's top with the ECO slice gives +14.3 ps
of setup at SS and +10.0 ps of hold at FF.

APB clock
---------

Run 27 read 30.9 ps of ``apb_clk`` skew over the top's 72 APB registers,
against the bound of 30 ps. Each register hangs on a leaf buffer of its
own, and the 14 registers behind ``clkbuf_3_4__f_apb_clk`` sit one level
deeper than the rest, at 183.8 to 186.3 ps against 155.4 to 171.0 ps. The
balance script that evens out the ``clk`` branches now also takes each
``apb_clk`` leaf as a branch and gives the early ones delay chains (review
R49).

The first attempt rebuilt nothing: the clock tree stage's content stamp did
not list the balance script (review R50, fixed in bacd535). With the stamp
fixed, the stage, routing and fill were redone from run 27's placement::

   apb_clk leaves, late at SS: 166.4 to 200.1 ps at the start, 194.2 to 206.1 ps now, 59 delay buffers on 72 leaves

.. list-table::
   :header-rows: 1

   * - top, own checks on the routed top
     - run 27
     - run 30
   * - ``apb_clk`` skew
     - 30.9 ps
     - 14.0 ps
   * - ``clk`` skew over the top's flops
     - 26.0 ps
     - 28.8 ps
   * - ``clk`` balance against the slices
     - 5.3 ps
     - 0.6 ps
   * - flow setup at SS, hold at FF
     - +15.2 ps (hold)
     - +26.6 ps, +15.3 ps
   * - cells between the slice rows
     - 2,556
     - 2,568

The balance loop did not settle: from the third round on, 26 leaves were
changed in every round until the round limit, by a threshold step one way
and back. The spread at global route still fell from 33.7 to 11.9 ps. The
``clk`` skew moved by 2.8 ps with the new routing and is still within its
bound. Sign-off was not run on this layout; run 31 rebuilds it from a clean
checkout.
