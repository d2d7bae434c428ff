Slice: first routed layout
==========================

Run 2, from commit ec3dbb9, takes the placed slice through the clock tree,
routing, fill and GDS, and writes the partition's views.

The first change came from congestion. A global route at half capacity, run
to find the crowded spots, showed most overflow on M6 in front of the SRAMs'
pin edges. One pair of M5 straps stood right on way 0's pin edge and 0.4 um in
front of way 2's, where the M4 pin escapes climb to M5. Moving the straps'
offset from 0.3 to 3.96 um leaves at least 2.8 um clear in front of every
pin edge:

.. list-table::
   :header-rows: 1

   * - M5 offset (um)
     - overflow at half capacity
     - of it on M6
     - tightest area
   * - 0.3
     - 2,034
     - 1,325
     - 118%
   * - 3.96
     - 1,308
     - 850
     - 114%

At full capacity neither overflowed. What remains at way 2's edge is the read
and write data of ways 0 and 1 crossing the middle SRAM pair on M6, the only
horizontal layer above the SRAMs, which the design needs.

The SRAM clock pins come off before the tree is built and go onto the
nearest register's leaf net afterwards, so the SRAMs are clocked with the
registers around them. The tree has 286 LVT buffers, 255 leaves and 5 to 6
levels, with 233 to 241 ps of insertion at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold SS
     - hold FF
     - cells
     - area (um2)
     - utilization
   * - clock tree and repair
     - +38.9
     - +27.8
     - +10.0
     - 31,704
     - 5,086
     - 51.3%
   * - global route and repair
     - +29.6
     - +27.5
     - +10.2
     - 32,956
     - 5,141
     - 51.6%
   * - routed, extracted, repaired
     - +60.6
     - +48.7
     - +20.1
     - 35,585
     - 5,294
     - 52.3%

Detailed routing ended clean after 5 iterations with 296,801 um of wire and
no overflow. A first routed repair with a 10 ps hold margin left sign-off's
FF hold at +3.9 ps: the flow took an SRAM clock pin as the reference of the
port delays, because the SRAM views don't mark the SRAMs as macros, while
sign-off takes a register whose clock arrives 8 ps earlier at FF. A 20 ps
margin brought sign-off's figure to +14.6 ps. About 4,750 hold buffers were
added in all, most of them on the fill-data inputs into the landing
registers, whose inputs arrive at 0 ps in the fast corner.

Sign-off's timing groups, run on this layout:

::

   PASS  electrical   13 of 13 items passed, 243 s
   PASS  slack        36 of 36 items passed, 244 s
           note: paths that touch fakeram7_64x28, fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 800 s
   figures: period_ns=1 setup_slack_ns=0.068845 hold_slack_ns=0.014645

Clock skew is 22 ps at SS, port skew 10.5 ps and clock slew 52 ps at TT. The
SRAM timing figures rest on typical-only views and are estimates. The kit
ships no GDS for the SRAMs, so they are empty cells in the slice's GDS.
