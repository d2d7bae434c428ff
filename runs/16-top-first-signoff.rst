Top: first whole sign-off
=========================

Run 16 was the first whole sign-off of the top, on the routed top of run 14
(commit 1040c17) with the configuration and constraints of commit d9e3e0c,
on six cores. The reset ports' budget of 100 ps came after the layout was
made; the layout had been repaired with a zero delay on them.

Timing by the slices' views meets every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +7.8 (``hot_ready`` to the hot queue's count)
     - +40.9
   * - func, TT
     - +118.3
     - +21.8
   * - func, FF
     - +173.0
     - +13.5 (``apb_paddr[4]`` to the APB slave)
   * - shift, SS / TT / FF
     - +339.2 / +504.2 / +604.4
     - as in func

Passed, among others: bench (16 runs), coverage, gate simulation of the
routed top (24 runs from four starts), equivalence, the RTL check, grid,
LVS, macros, power, parasitics, corners, the constraint checks (sdc,
constrained, exceptions) and the static drop, fed from the bumps' 616 VDD
and 768 VSS points (worst node 694.95 mV on VDD and 3.14 mV on VSS in its
voltage files, 0.72% and 0.45% of 0.7 V, against 2%). DRC (163 of its
windows done), routing, the level check and the record had not finished
after 95 minutes, when the run was stopped to free the machine for a
rehearsal of the continuous integration before landing; they are
unchecked. What failed
or stayed open:

::

   FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input":
                      apb_paddr[0], apb_paddr[1], apb_pwdata[22], apb_pwdata[23], apb_pwdata[24] and 7 more
   FAIL  crossings    fail unlisted/func: 100 crossings with no [[crossing]] entry: scan_in[31] (asynchronous)
                      to u_slice_7.scan_in[3] (clk), u_apb_slave.request (apb_clk) to
                      u_registers.u_request_sync.first (clk), ...
   OPEN  electrical   slew/func/SS: 92 pins over; worst u_slice_4/fill_data[38] 0.461 ns (at most 0.3192)
                      slew/func/TT: 61 pins over; slew/func/FF: 54 pins over
   FAIL  slack        fail pending/*: nothing fails under the pending row counter_engine:slack: remove the row
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
                      note: survivors were not tried for equivalence: yosys exited with -9
   FAIL  clocks       fail port_skew/func/SS/clk: 0.088446 ns (at most 0.05), u_reset_sync.u_first/CLK
                      at 0.5505, mean 0.6389; 2 of 1925 port registers over

The structure and crossing failures are gaps in the configuration. The
twelve APB inputs are unread by design (word addresses, register fields of
at most 22 bits), and the crossings are the APB handshake's two
synchronisers, the address, data and read data that it holds, and the scan
inputs into the slices. Entries for them are now in the configuration; no
run has used them yet. The slack row was stale and is gone.

The port skew is the reset synchroniser's two flops, which moved to the
strip with the reset change and see the clock near the root of the tree,
about 88 ps before the mean of the port registers. Their leaf needs about
60 ps more delay, or the synchroniser a leaf of the band's tree.

The slew misses fell from 379 pins (run 7) and 165 (run 12) to 92. Most of
what is left are band drivers into far slice 4's north pins near the die's
west edge, up to 175 um of wire each, which have no repeater because the
repeater would stand at the end of the wire; 24 repeater outputs; and one
net of the clock trunk from the strip (0.363 ns). Of the five surviving
mutants, 20 (the reset bypass, seen only in scan mode) and 18 (TAG_ERROR of
slice 3) need new bench runs; the other three change only arbitration order,
a request merge or one set's pseudo-LRU, which no check at the ports sees in
a short run. The proofs that might have set some aside were stopped by the
machine's memory.
