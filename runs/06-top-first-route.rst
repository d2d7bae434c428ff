Top: first routed layout
========================

Run 6 placed the top again, with the far-row stations and the extractor's
read stage (commit 3e7f8ee) and with the slice's edge drivers sized for
35 fF (commit 5b939d1, run 5), and run 7 took it through the clock tree,
routing and fill to a merged GDS (commit 252edad).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - cells
     - band rows used
   * - placement
     - +56.8
     - 0
     - not timed
     - 55,423 with taps
     - 28.9%
   * - clock tree
     - -157.6
     - -320.8
     - +19.3 / +10.0
     - 62,503
     - 31.3%
   * - global route
     - -39.4
     -
     - +26.1 / +10.5
     - 75,865
     -
   * - routed, extracted
     - -0.9
     - -0.9
     - +41.0 / +15.4
     - 85,076
     - 35.6%

The far slices' ``wb_data`` nets are 30.5 to 32.7 fF at the top, which the
slice's 35 fF now covers, and the slew misses at placement fell from 3,249
to 1,126 pins. The route has no overflow and no DRC marker. The clock
reaches the slices' pins at 324 ps and the top's registers at 696 ps; the
tree's own skew is 37 ps. The strip's exclusive region now takes the clock
buffers of its registers too; before that change the apb_clk tree's buffers
stayed in the band and its registers saw 740 ps of clock slew.

Sign-off's timing groups on this layout (``--only slack,electrical,clocks``;
the clocks group did not finish):

::

   FAIL slack       setup func/SS -85.7 ps, rst_n to the band's reset fan-out (1 of 37,641 endpoints)
                    recovery -67.7 ps, rst_n to u_reset_sync.u_second/SETN
                    hold met at every corner, worst +26.7 ps at FF
   FAIL electrical  slew over the limit at 379 pins at SS, 189 at TT, 147 at FF;
                    worst u_apb_reset_sync.u_first/SETN, 1.206 ns against 0.32

Two causes remain. ``rst_n`` enters on the south edge and runs about 340 um
to its synchroniser, which we placed in the band so that its output reaches
the whole band in one cycle; its bound counts from the mean clock arrival,
about 700 ps late at the top's registers. Moving the synchroniser to the
strip and giving its output a registered stage into the band is the change
that follows. The slew misses sit on the long nets that cross the slices
without repeaters: the strip-to-band nets (430 to 590 ps) and the far row's
write-back and fill inputs (up to 449 ps). A trial with wider M7 for the
strip-to-band nets made it worse (179 pins over, worst 725 ps) and was
undone. Repeater sites in a channel or stronger drivers on both ends are the
candidates. About 29,400 hold cells were added, mostly on the slices'
write-back inputs, since the top's registers sit about 100 ps later on the
clock than the slices' port registers.

The final database and GDS of this run were written by running the final
stage's script by hand on the make-built route, because the final stage's
own end checks stop on the setup miss and the slew pins; make will redo
them. DRC, LVS, the static drop, equivalence of the top and a whole
sign-off of the top have not been run.
