Own checks on the routed layouts
================================

``make checks`` ran on the routed slice of commit e470306 and the routed
top of commit 252edad; the reset check ran again on the slice after commit
"Scan chains end through a gate with scan_en".

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift, slice
     - pass
     - 4 chains of 1,793 to 1,794 flops
   * - scan shift, top
     - pass
     - 37 chains; the top's own chains of 3,610 to 3,611 flops and 70 on
       apb_clk
   * - outputs known after reset, RTL and synthesized slice
     - pass
     - 1,245 cycles
   * - outputs known after reset, routed top
     - fail
     - scan_out[32] to scan_out[35] unknown (chains ungated)
   * - outputs known after reset, routed slice with gated chains
     - fail
     - control outputs unknown from cycle 146 on, not diagnosed
   * - slice utilization, routed
     - pass
     - 52.6% against 53% within a point
   * - SLVT share
     - pass
     - slice 3.8%, top 6.6%, whole engine 4.4%
   * - slice clock
     - pass
     - insertion 213.1 to 241.5 ps at SS, skew 28.3 ps
   * - outline, channels, pins
     - pass
     - 601.83 x 401.22 um, channels 11.232 and 9.72 um, 1,254 north pins
       in order
   * - top clock
     - fail
     - skew 47.0 ps (bound 30), top and slice flops 39.1 ps apart in mean
       insertion (bound 30)
   * - flat timing, SS and FF, flow parasitics
     - pass
     - setup +23.0 ps at SS, hold +18.1 ps at SS and +15.4 ps at FF

Flat timing across the hierarchy passes where sign-off's top timing, which
reads the slices' Liberty views and extracts its own parasitics, reads
-85.7 ps on the rst_n bound; the two differ in the parasitics and in the
reference of the mean clock arrival, and the gap is not explained yet.

The routed slice with the new chain-end gates passed the scan-shift check,
but its four-state reset run lost its control outputs to X after the first
fill request, which neither the RTL nor the synthesized slice did. Sign-off's
gate simulation of that netlist failed too; *Slice: an SRAM clock behind a
clock gate* has the cause and the fix.
