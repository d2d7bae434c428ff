Top: routed on the fixed slice
==============================

Run 14 laid the top out from synthesis to GDS on the slice of commit
25b467b, with the reset constraints without an exception (commit 0e3a20f),
the review's placement fixes (commit 2ae61d4), BUFx16f repeaters, a slew
margin of 20% and a setup margin of 40 ps in the repairs (commits 0a09099
and 1040c17). It took 36 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - cells
   * - placement
     - +6.8
     - not timed
     - 65,805
   * - clock tree
     - -62.3
     - not read
     - 74,538
   * - global route
     - -19.0
     - not read
     -
   * - routed, extracted
     - +19.0
     - +35.3 / +15.1
     - 90,225

The worst path at every stage after placement is ``hot_ready`` into the hot
queue's count. The route has no overflow and no DRC marker, and all 2,353
repeaters stand in the channel's rows. The hold repair added 22,840 cells,
about a quarter of the top, most of them on scan paths.

The final stage stopped on two clock-buffer inputs over the slew limit and
deleted its outputs, so it now reports setup, hold and limits and leaves
them to the sign-off (commit of the top's report hook); its script was run
again on the routed database, and the GDS, abstract and timing views were
made from it.

The project's checks on this layout (``make checks``):

::

   PASS scan-top: 37 chains of counter_engine shifted and read back as their order gives
   PASS reset-x top-routed
   PASS clk-insertion: top flops 620.3 ps, slice flops 604.9 ps in mean, apart by 15.4 ps, bound 30 ps
   FAIL clk-skew: 126.9 ps over the top's flops, bound 30 ps
   PASS top-slvt: 5.3% at the top, 2.3% over the engine, limit 35%
   FAIL flat-setup-ss: worst setup slack -12.7 ps at SS
   PASS flat-hold-ss: worst hold slack 23.8 ps at SS
   PASS flat-hold-ff: worst hold slack 13.8 ps at FF

The reset check on the routed top passes now that its chains end through a
gate with ``scan_en``. The clock skew over the top's flops counts the two
flops of the ``clk`` reset synchroniser, which now sit in the strip and see
the clock at about 550 ps. The band's flops lie between about 640 and
700 ps, so without the synchroniser the skew is still about 60 ps, twice
the tree's bound. The flat setup miss is ``hot_ready`` to the hot queue's count,
where the input delay counts from the mean clock arrival with the late
derate (688.8 ps) and the capture clock arrives with the early one
(571.8 ps): 5% of OCV on a 650 ps tree costs every input port about 65 ps.
A shorter tree to the band is the fix that this points to; it was not
tried in this run.
