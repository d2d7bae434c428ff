Slice: straps over the tag SRAMs
================================

Run 8 rebuilt the slice with a macro grid over the two tag SRAMs, after the
first whole sign-off (run 4) read a static drop of 1.25% on VDD and 1.26% on
VSS at them, against the slice's 1% share.

The tag SRAMs stand in the middle of the slice, and their M4 rails met the
core's M5 straps, at a 5.4 um pitch, only two or three times each. We gave
each tag SRAM its own M5 straps at a 1.728 um pitch, joined to its rails and
to the M6 straps above. Sign-off's power and drop checks on a layout with
this grid read:

.. list-table::
   :header-rows: 1

   * - net
     - before
     - after
   * - VDD
     - 1.2531% (8.77 mV)
     - 0.84% (5.88 mV)
   * - VSS
     - 1.2639% (8.85 mV)
     - 0.79% (5.53 mV)

Both worst points are still at the high tag SRAM. Power on the workload is
44.5 mW, 35.9 mW of it in the SRAMs by the specification's figures. That
check ran on a scratch build of the grid change with the slice's earlier
5 fF output loads; the committed slice, with both changes, has +43.8 ps of
setup at SS and +20.0 ps of hold at FF in the flow's timing and has not had
a whole sign-off yet.
