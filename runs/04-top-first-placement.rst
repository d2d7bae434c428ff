Top: first placement
====================

Run 3, from commit e880267, placed the top against the slice's abstract and
its SS view, with ideal clocks at SS and 5% OCV. It missed the period by
62.6 ps on 13 endpoints (TNS -331.7 ps):

.. list-table::
   :header-rows: 1

   * - path group
     - endpoints
     - worst slack (ps)
     - where the time went
   * - extractor counter select to value register
     - 9
     - -62.6
     - the 2,048-to-16 select sits by the record buffers in the east of the
       band and its result ran 340 um west to the value register by the hot
       queue
   * - extractor to walker
     - 1
     - -49
     - the hot queue's count (west) through the extractor's advance (east)
       into the walker's issue
   * - fill broadcast to u_slice_4
     - 3
     - -46.7
     - 220 um of band from the broadcast register, then 170 um of bare M7
       over u_slice_0 to the far slice's pins
   * - every port
     - 0
     - +79 to +330
     -

The first two are a floorplan fact: the extractor must sit by the record
buffers, which take the merged write-back in the east, while its reports
leave by the hot port at the west end of the edge. We put a read register
beside the buffers and registered the walker's view of a freed buffer. The
third is the far row's cost that the plan kept a station for: each column
now has a register for its far slice's fill line. These are the RTL changes
of commit 3e7f8ee; the bench passes with them, and the workload figure went
from 3,058 to 3,125.

The placement also showed 3,249 pins over the slew limit, most of them the
far slices' ``wb_data`` outputs: 170 um of bare M7 load a slice output with
about 30 fF, while the slice's constraints loaded its outputs with 5 fF and
so left weak drivers at its edge. The band used 26.5% of its rows. A trial
global route of this placement overflowed at the band's edge over the near
row's pins.
