Integration notes
=================

These notes are for the chip team that places ``counter_engine`` beside the
DRAM controller. The behaviour at the ports and the register map are in
*Interface of the access-counter engine*; this page covers what the block
needs from its surroundings.

Views
-----

Every view is built from the repository by make; none is committed.

.. list-table::
   :header-rows: 1

   * - view
     - slice (``counter_slice``)
     - top (``counter_engine``)
   * - GDS
     - ``build/slice/final.gds``
     - ``build/top/final.gds``, with the slices merged in
   * - LEF abstract
     - ``build/slice/counter_slice.lef``
     - not built yet
   * - Liberty, SS, TT and FF
     - ``build/slice/counter_slice_{SS,TT,FF}.lib``
     - not built yet
   * - netlist
     - ``build/slice/final.v``
     - ``build/top/final.v``
   * - parasitics
     - ``build/slice/final.spef``
     - ``build/top/final.spef``
   * - constraints
     - ``constraints/counter_slice.sdc``
     - ``constraints/counter_engine.sdc``

The SRAMs (``fakeram_256x128``, ``fakeram7_64x28``) come with a typical
Liberty view only and no GDS; they are black boxes in the block's GDS.
Timing figures that pass through them are estimates.

Outline and pins
----------------

The top is a 601.83 x 401.22 um rectangle, long side north. Every signal pin
of the north edge sits on M5 at a pitch of 0.432 um, west to east in the DRAM
controller's order: hot-page report, sample lanes 0 to 3, fill request, fill
response bits 0 to 511, write-back address and bits 0 to 511. APB, clocks,
resets and scan are on the south edge. The block routes signals on M2 to M7
and uses M8 and M9 for its supply mesh, so the chip may route over it only
above M9.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz (the DFI clock at 1:4) and ``apb_clk`` at 100 MHz,
asynchronous to it. Both resets are asynchronous and synchronised inside
the block, so they may be driven from any domain. The port budgets count
from the mean clock arrival at the block's port registers, which the chip's
clock tree must balance against the DRAM controller's.

.. list-table::
   :header-rows: 1

   * - interface
     - delay allowed outside the block, each way
   * - hot-page report
     - 0.55 ns
   * - sample lanes
     - 0.40 ns
   * - fill request, write-back
     - 0.50 ns
   * - fill response
     - 0.45 ns
   * - APB
     - 4.0 ns of the ``apb_clk`` period

Ports are characterised with a BUFx2 driver and a 5 fF load.

DRAM controller
---------------

The engine relies on four rules of the DRAM controller, listed in the
interface document's section on ordering: a fill accepted after a
write-back of the same line returns the written line; fill responses return
in request order; write-backs are accepted while fill responses are stalled;
and ``rst_n`` clears the controller's queues toward the engine, voiding any
transfer at an edge where it is low. A controller that serves fills and
write-backs from one in-order queue breaks the third rule and can deadlock
with the engine.

Power
-----

The block has one supply pair, VDD and VSS, on an M8/M9 mesh. The top's
grid was planned for bumps at a 50 um pitch for each rail, with the source
points under each 16 um bump listed in ``flow/top/bumps.toml``, which is
generated from the floorplan. The static drop limit of 3% is shared: 2% in
the top's grid and 1% inside each slice. Power analysis uses 4 mW per data
SRAM and 1.5 mW per tag SRAM.

Test
----

In shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at
100 MHz. There are 37 chains, four per slice, four in the top's ``clk``
domain and one in its ``apb_clk`` domain, and no chain mixes the domains.
Every stage of a chain inverts, because the library's scan flop has only an
inverted output. ``scan_mode`` bypasses both reset synchronisers. Clock
gates take their test enable from ``scan_en``.
