Slice: the late change as an ECO
================================

This is the ECO trial of the late change on the frozen slice: the routed
slice that the closure build made from commit 6b2f046, taken as it was and
not rebuilt. Writes now count twice, so the amount of a request is reads
plus twice the writes and six bits wide. The RTL and bench changes are the
patches in ``eco/``, applied to copies, and the layout change is
``make eco-slice`` on the frozen ``final.odb`` (commit 41e31ff).

Cause and fix
-------------

The spare plan expected the change to turn bit 5 of two ripple adders into
full adders, in at most 20 spare cells. The partial count's sum is a ripple
chain, but the hit's adder is not: synthesis merged it with the saturation
and the slot multiplexers of ``hit_word``, and the frozen netlist has no net
for bits 11 to 13 of the saturated counter. The patch is therefore found by
function rather than by structure. The patch script simulates the frozen
netlist on random register states and SRAM outputs (16,384 patterns, half
of them biased to long carries and saturation), finds the nets that carry
the old amount, the selected counter, the saturated counter and
``hit_word``, and drives them from new logic. It then simulates the patched
netlist against the patched RTL's synthesis and fails unless all 387
changed endpoints (data SRAM write data, ``update_sum``, ``read_amount``,
``write_amount``) and every other register, SRAM input and port agree. Fed
the frozen RTL's synthesis as the patched netlist, it fails with 350
differing endpoints.

The trials, each a whole ECO stage on the same frozen database:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup, SS
     - outcome
   * - 1
     - saturating increment of 32 ahead of the frozen hit adder
     - -186.0 ps, 512 endpoints
     - dropped
   * - 2
     - hand-built saturating adder in place of the frozen one, repair of
       the added cells
     - +29.5 ps
     - the equivalence checker left 12 write data points undecided (exit 2)
   * - 3
     - the patched synthesis's cone copied in place of the frozen one
     - +7.1 ps
     - exit 2, slot 4 bit 4 undecided
   * - 4
     - as 3, with slot 4 bit 4 driven at ``hit_word``
     - +4.6 ps
     - exit 0, but in trials 1 to 4 the repair used cells that the flow
       bars (the fractional sizes), because the stage did not read the
       flow's list
   * - 5
     - as 4 with the flow's list, and the new registers on the scan chain
     - -4.4 ps, 6 endpoints
     - a repair on the routed wires was added
   * - 6
     - as 5, routed repair with the routed flow's 20 ps hold margin
     - +15.9 ps
     - 1,161 hold buffers for the one endpoint below that margin
       (15.3 ps at FF); the margin was set to the placed stages' 10 ps
   * - 7
     - as 6 with 10 ps
     - +14.3 ps
     - the result below

In trial 1 the added chain cost 240 ps on the path from the data SRAM
through the selected counter to the write data::

     3    3.2   41.2   22.8  697.9 ^ eco_g34/Y (INVx1_ASAP7_75t_L)
     5    3.9   56.8   58.2  756.2 ^ eco_g39/Y (AND4x1_ASAP7_75t_L)
    16   10.6  136.4   97.8  854.0 ^ eco_g48/Y (AND4x1_ASAP7_75t_L)
                                  -186.0   slack (VIOLATED)

The ECO of trial 7 places the 177 gates of the patch at the middle of the
pins they join and legalizes them with every frozen cell locked. The repair
then sizes and buffers the added logic with every frozen cell kept from it,
before routing (596 buffers inserted, 834 cells resized) and again on the
extracted wires (4 buffers and 3 hold buffers); 758 cells in all. The two
new registers are the east group's spare flops ``spare_east_22`` and
``spare_east_23``, renamed, 16.1 um and 20.5 um from the registers of the
bit below, and each joins the scan chain right after that register (chain
2, now 1,796 flops, which the scan shift check reads back). The 140 frozen cells of
the old adders that no longer drive anything stay in place with open
outputs, because ``[frozen]`` keeps the frozen placement whole; only the
two spare flops' six tie cells go. Incremental global routing of 1,373
nets left an overflow of 57, which its rerouting passes cleared (the
tightest spot, at (92.3, 46.7) um, reads 124% of what detailed routing can
fill), and detailed routing ended with no violation.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen slice
     - ECO slice
   * - setup, SS (stage report)
     - +32.5 ps
     - +14.3 ps, ``rd_out[1]`` of way 3 to ``wd_in[74]`` of way 1
   * - setup, FF
     - +123.2 ps
     - +123.1 ps
   * - hold, SS and FF
     - +25.5 ps, +20.9 ps
     - +25.5 ps, +20.5 ps
   * - cells (buffers and delay cells)
     - 35,143 (6,278)
     - 36,003 (6,786)
   * - cell area, utilization
     - 5,320.4 um2, 52.4%
     - 5,402.7 um2, 52.8%
   * - router violations
     - 0
     - 0
   * - outline, pins, LEF abstract
     - 140.832 x 158.76 um
     - unchanged; the LEF is byte for byte the frozen one

The list of changed instances is in *Slice: changed instances of the ECO
(run 28)*, generated by ``make eco-record`` from the stage's list. In
summary: 866 cells added (177 of the patch, the rest the repair's), 2 spare
flops renamed, 1,030 instances with pins moved to another net (1,625 pins),
6 spare tie cells removed and 140 frozen cells left unloaded; no frozen cell
was resized or moved. A few lines::

    eco_g0          INVx1_ASAP7_75t_L    A     _06524_
    eco_repair_0    BUFx2_ASAP7_75t_L    Y     net9537
    spare_east_22   SDFHx1_ASAP7_75t_L   name  u_counter_update.read_amount[5]$_DFF_P_
    spare_tie_east_22_SE  TIELOx1_ASAP7_75t_L  net  spare_low_east_22_SE
    _45326_         AO21x1_ASAP7_75t_R   net   eco_old_amount0_19

Checks
------

``make equiv-eco-slice`` proved the ECO netlist equal to the patched RTL
with scan enable held at 0 and the scan outputs taken off both sides::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0

It compared 1,220 points (554 outputs and 630 macro pins) in about 6 s with
the patched synthesis's stages as hints. The same job on the frozen slice's
netlist ends NOT-EQUIVALENT (exit 1), first at ``wd_in[97]`` of way 0, and
lists the two new registers as missing.

Sign-off, with ``--out`` folders under ``build/eco/signoff``:

.. list-table::
   :header-rows: 1

   * - configuration
     - groups
     - result
   * - ``counter_slice_eco.toml``
     - lock, design, bench
     - pass; 12 runs of the patched bench on the patched RTL, workload
       3,125 increments per 1,000 cycles at 10% misses
   * - ``counter_slice_eco.toml``
     - coverage
     - pass: 100% of the patched RTL's lines and branches
   * - ``counter_slice_eco.toml``
     - frozen, equiv (trial 7)
     - pass: outline, pins, pin order, ports and placement unchanged, with
       868 cells added, 8 removed (the spares, under ``except``), 0 resized,
       0 moved and 1,756 nets rerouted; 554 outputs, 7,177 registers and
       630 macro inputs proved equal to the patched RTL's synthesized
       netlist, with ``scan_en`` at 0
   * - ``counter_engine_eco.toml``
     - lock, design, bench
     - pass; the same 12 runs
   * - ``counter_engine_eco.toml``
     - goals
     - sustained throughput passes (3,125 against at least 3,000); the die
       area goal fails in this partial run because only the layout groups
       measure it
   * - ``counter_engine_eco.toml``
     - frozen
     - refused: the table's start was the final layout itself, since the
       top's DEF is the frozen one; the table was then taken out of the
       configuration

The patched bench was also run on the frozen RTL, where it fails as it
should (basic run: a swept counter of 4 where 5 was counted).

Not run
-------

- The whole sign-off of either ECO configuration, and their mutants, gate
  simulation, timing, drop, DRC and LVS groups. The ECO slice's timing rests
  on the stage's own report above.
- Sign-off's rtl check of the ECO slice. It was started on trial 4 and
  stopped by hand after four minutes, when its reading of the RTL held
  12 GB beside the top's whole sign-off on the same machine.
- Flat timing of the engine with the ECO slice. The top's layout was not
  rerun; the ECO slice's LEF equals the frozen one, and its Liberty views
  were written again but not compared with the frozen ones.
- The project's floorplan and target checks and flat timing. The
  floorplan check counts the spare cells by name, so on the ECO database it
  would report ``spare_east_22`` and ``spare_east_23``, now the two new
  registers, as missing. Two of the
  project's own checks were run on the ECO instead of the frozen slice, by
  giving make the ECO's netlists: the scan shift through all four chains
  (``check-scan-slice``) passes, with chain 2 at 1,796 flops and no
  mismatch, and the check that no control output is unknown after reset
  (``check-reset-x``) passes on the patched RTL, the ECO slice as
  synthesized and as routed. Its run with the routed top was left out to
  spare memory beside the top's sign-off.
- The Murphi models, which count amounts of one only, need no change and
  were not run again.
- The spare gates: the added logic uses none of them, since the copied
  cone uses other cells and the groups stand 24 to 35 um from the
  ``counter_update`` cells on the write-data path.
