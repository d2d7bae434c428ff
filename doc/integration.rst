Integration notes
=================

These notes are for the chip team that places ``counter_engine`` beside the
DRAM controller. The behaviour at the ports and the register map are in
*Interface of the access-counter engine*; this page covers what the block
needs from its surroundings.

Views
-----

Every view is built from the repository by ``make views``, and ``make
signoff`` builds them too; none is committed. The table gives where each
view lies, how it is made and what it has been checked against.

.. list-table::
   :header-rows: 1
   :widths: 14 24 26 36

   * - view
     - files
     - made by
     - checked against
   * - GDS
     - ``build/slice/final.gds``; ``build/top/final.gds``, with the slice
       in its eight places
     - KLayout's merge of the routed DEF with the kit's cell GDS
       (``flow/common/merge_gds.py``)
     - sign-off's DRC and LVS at each level
   * - LEF abstract
     - ``build/slice/counter_slice.lef``; ``build/top/counter_engine.lef``
     - the router's abstract writer on the final database
     - the slice's: the top's layout, and sign-off's macro and placement
       checks at the top; the top's: nothing reads it
   * - Liberty, SS, TT and FF
     - ``build/slice/counter_slice_{SS,TT,FF}.lib``;
       ``build/top/counter_engine_{SS,TT,FF}.lib``
     - the timing-model writer on the final layout and its parasitics, one
       corner a session, from the constraints without the driving cell
     - the slice's: the top's sign-off times the top with it, and flat
       timing of both netlists with the flow's parasitics came within 2 ps
       of that in run 31 (setup +26.7 against +28.4 ps at SS, hold +9.5
       against +8.5 ps at FF); in run 34 the flat worst setup (+38.9 ps)
       is a tag SRAM path inside the slices, and the top's own worst in
       sign-off is +72.5 ps; the top's: nothing reads it
   * - netlist
     - ``build/slice/final.v``; ``build/top/final.v``
     - the router's Verilog writer, without fill and taps
     - sign-off's equivalence check against the RTL and gate simulation of
       the testbench; our scan shift and outputs-known-after-reset checks
   * - parasitics
     - ``build/slice/final.spef``; ``build/top/final.spef``
     - the router's extraction with the kit's rules; one file serves every
       corner, because the kit has one set of RC rules
     - flat timing reads them; sign-off extracts its own and times with
       those, and the two were not compared net by net
   * - constraints by mode
     - ``build/slice/counter_slice_{func,shift}.sdc``;
       ``build/top/counter_engine_{func,shift}.sdc``
     - written out plain from ``constraints/counter_slice.sdc`` and
       ``constraints/counter_engine.sdc`` on the final layout at SS, with
       the port budgets counted from a register at the mean clock arrival
     - the sources are the ones that sign-off times with in each mode; the
       written files were read back by no tool

The SRAMs (``fakeram_256x128``, ``fakeram7_64x28``) come with a typical
Liberty view only and no GDS; they are black boxes in the block's GDS.
Timing figures that pass through them are estimates.

Not checked: the top's own LEF and Liberty, which no consumer reads here;
the parasitics files against sign-off's extraction; and the written mode
constraints against their sources.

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
inverted output. ``scan_mode`` bypasses the three reset synchronisers. Clock
gates take their test enable from ``scan_en``.

Each slice also holds four spare scan flops for the late change, on no chain.
They are clocked by ``clk`` and every input, ``SE`` and ``SI`` included, is
tied low, so test tools see them as flops that hold 0.

Slice port budgets
------------------

The slice is laid out and signed off on its own, so each of its ports has a
budget: the delay that the top keeps outside the slice, counted from the
mean clock arrival at the slice's registers. Each port has a maximum, which
setup checks, and a minimum, which hold checks. The specification gave
every port 650 ps and a 0 ps minimum. That minimum made the slice's layout
add about 4,750 hold cells, most of them on the fill data inputs, although
the top's data reaches those pins 66 ps or more after the edge even at FF.
The budgets below are measured on the flat engine instead.

``make port-budgets`` measures them at SS and FF. For each corner it times
the slice alone by its own constraints, then the routed top with the routed
slice in all eight places, each level with the flow's parasitics, as flat
timing reads them. Func mode gives every interface but scan, whose paths it
blocks, and shift mode gives the scan chains. The report lists, for every
pin of every instance, the latest and earliest arrival (inputs) or required
time (outputs), the same counted from that instance's mean clock arrival,
the flat slacks, and the budget that the pin meets. A pin or interface that
cannot be timed fails the run.

Derivation
~~~~~~~~~~

A budget enters the slice's own slack one for one. A picosecond more of
maximum delay takes a picosecond of setup slack at that port, and a
picosecond more of minimum delay gives one of hold slack. For each pin of
each instance we therefore take the budget at which the slice alone would
see the slack that the flat engine has through that pin::

   setup:  B_max = B + S_slice - S_flat
   hold:   B_min = B - S_slice + S_flat

Here B is the budget in the slice's constraints, S_slice the slice's worst
slack at the port under them, and S_flat the worst slack of the paths
through that pin in the flat engine. For example, ``req_valid`` of
``u_slice_0`` has 52.3 ps of setup slack alone with its 650 ps budget and
439.8 ps in the flat engine at SS, so the top uses 262.6 ps of it. The
result does not depend on B: the run with the new constraints gave every
figure again to 0.1 ps.

The arrival at the pin counted from the mean clock arrival is listed beside
it, but it is not the budget. It leaves out what the slice's own timing
adds around the pin: the driving cell that the slice's constraints put on
every input, the slow edge of the top's long wires at the first cell inside
the slice, and the clock pessimism between early and late arrival, which
flat timing removes on the common part of the tree and the slice's timing
counts at its reference register. On run 19 the two figures differ by -83
to +201 ps from pin to pin.

Margins
~~~~~~~

Each budget holds the worst instance of both rows with 30 ps on setup and
20 ps on hold, rounded outward to 5 ps. The margins cover sign-off's own
extraction (on the layout of run 19 it gave the top +1.6 ps of setup at SS
against the flow's +7.8 ps) and small changes in the top's repair. A new
layout of the top is measured again with ``make port-budgets`` before the
budgets are trusted. On the routed top of run 25, made with these budgets
in the slice, every interface stays within its budget. The closest is the
near row's fill data at 751.2 ps against 760 ps at SS, and the fill data's
input minimum at FF is 43.6 ps against 35 ps.

On top of that we keep a clock-change allowance. Run 19 clocks the top's
flops 35.4 ps later than the slices' flops at SS (39.7 ps by ``make
checks``, which takes the slices' insertion from the slice alone) and 9.6 ps
later at FF, and the top's tree is to be rebuilt to balance them. Once the
top is clocked earlier against the slices, its data reaches slice inputs
earlier and it needs slice outputs earlier. We therefore take 40 ps at SS
and 10 ps at FF off every input minimum and add 40 ps to every output
maximum. Input maxima and output minima only gain from the change and keep
their measured figures. A tree that overshoots the balance, with the top's
flops earlier than the slices', would eat into the margins of input hold
and output setup.

Hold is checked at SS and at FF with one minimum, so each minimum is the
lower of the two corners. For inputs that is FF. Output minima stay at
0 ps wherever the flat engine asks for more (a negative minimum, marked
"top" in the table below). There the top's capturing registers are clocked
after the slices' and the near row's wires are short, and the top's own
hold repair delays the data where a row needs it. A hold fix inside the
slice would be copied into all eight slices, and with the write-back
minimum of -115 ps it left 531 of the slice's outputs failing hold at FF by
up to 30 ps in a trial layout, because the same paths have to meet their
setup budget at SS.

Budgets
~~~~~~~

The near row is ``u_slice_0`` to ``u_slice_3`` and the far row
``u_slice_4`` to ``u_slice_7``. All figures are in ps, from run 19 (commit
263d802) with the routed slice of commit 25b467b. Slack is the budget less
the worst figure of a row for setup, and the worst figure less the budget
for hold, at the worse corner. A negative hold slack marked "top" is the
delay that the top's own hold repair adds.

.. list-table:: Setup, SS
   :header-rows: 1

   * - interface
     - direction
     - near row
     - far row
     - maximum
     - slack, near
     - slack, far
   * - request
     - input
     - 531.8
     - 629.7
     - 660
     - 128.2
     - 30.3
   * - request
     - output
     - 73.6
     - 356.5
     - 430
     - 356.4
     - 73.5
   * - fill request
     - input
     - 449.7
     - 535.4
     - 570
     - 120.3
     - 34.6
   * - fill request
     - output
     - 529.7
     - 660.4
     - 735
     - 205.3
     - 74.6
   * - fill data
     - input
     - 682.3
     - 725.8
     - 760
     - 77.7
     - 34.2
   * - fill data
     - output
     - 410.9
     - 434.0
     - 505
     - 94.1
     - 71.0
   * - write-back
     - input
     - 280.9
     - 546.2
     - 580
     - 299.1
     - 33.8
   * - write-back
     - output
     - 560.6
     - 472.8
     - 635
     - 74.4
     - 162.2
   * - ``tag_error``
     - output
     - 271.0
     - 573.0
     - 645
     - 374.0
     - 72.0
   * - ``rst_n``
     - input
     - 257.1
     - 452.5
     - 485
     - 227.9
     - 32.5
   * - scan, shift mode
     - input
     - 5,495.2
     - 4,623.7
     - 5,530
     - 34.8
     - 906.3
   * - scan, shift mode
     - output
     - 4,504.2
     - 4,751.5
     - 4,825
     - 320.8
     - 73.5

.. list-table:: Hold, FF / SS
   :header-rows: 1

   * - interface
     - direction
     - near row
     - far row
     - minimum
     - slack, near
     - slack, far
   * - request
     - input
     - 62.8 / 143.7
     - 109.7 / 236.8
     - 30
     - 32.8
     - 79.7
   * - request
     - output
     - -17.6 / -41.2
     - 56.8 / 71.8
     - 0
     - -41.2 (top)
     - 56.8
   * - fill request
     - input
     - 80.7 / 178.9
     - 162.2 / 334.2
     - 50
     - 30.7
     - 112.2
   * - fill request
     - output
     - -22.7 / -40.6
     - 36.4 / 19.5
     - 0
     - -40.6 (top)
     - 19.5
   * - fill data
     - input
     - 65.7 / 134.1
     - 98.9 / 203.4
     - 35
     - 30.7
     - 63.9
   * - fill data
     - output
     - 31.2 / 80.7
     - 44.2 / 36.2
     - 10
     - 21.2
     - 26.2
   * - write-back
     - input
     - 63.1 / 147.0
     - 140.0 / 297.4
     - 30
     - 33.1
     - 110.0
   * - write-back
     - output
     - -43.6 / -92.9
     - -22.1 / -76.6
     - 0
     - -92.9 (top)
     - -76.6 (top)
   * - ``tag_error``
     - output
     - -14.2 / -33.0
     - 57.8 / 55.9
     - 0
     - -33.0 (top)
     - 55.9
   * - ``rst_n``
     - input
     - 47.3 / 115.5
     - 110.8 / 221.5
     - 15
     - 32.3
     - 95.8
   * - scan, shift mode
     - input
     - 103.5 / 184.5
     - 26.6 / 77.2
     - -5
     - 108.5
     - 31.6
   * - scan, shift mode
     - output
     - 28.7 / 44.8
     - -31.1 / -69.5
     - 0
     - 28.7
     - -69.5 (top)

Scan chains run between the top's scan ports and the slices, so their
budgets include the 4 ns that the engine's own scan budget leaves outside
it. Outside shift mode the scan ports keep a 650 ps maximum, which only
keeps their ends timed, and the same minima.

A budget is the top's share of the cycle and the slice gets the rest, so a
budget can only go down where the top uses less. The top uses more than
650 ps on the far row's fill data inputs (725.8 ps at ``u_slice_7``) and
fill request outputs (660.4 ps, and 40 ps more once the clocks balance), so
these two budgets rise and leave the slice 240 ps and 265 ps of the cycle.
Against the routed slice of commit 25b467b the new budgets fail on setup
in these places, which the slice's next layout has to mend:

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - ports failing
     - worst slack
   * - fill data inputs
     - setup, SS
     - 401 of 513
     - -61.3 ps
   * - fill request outputs
     - setup, SS
     - 17 of 19
     - -38.8 ps

The fill data paths of that slice still carry the hold cells of the 0 ps
minimum (two cells and 126 ps at SS behind ``fill_data[3]`` of
``u_slice_0``), which the 35 ps minimum removes.

Against the closure run
~~~~~~~~~~~~~~~~~~~~~~~

``make port-budgets`` on the build of run 31 (commit 0b9c409), whose top
has our own clock tree, gives the figures below in the same form. Run 19,
on which the budgets rest, clocked the top's flops 35.4 ps after the
slices' at SS; run 31 clocks them 1.1 ps before at SS (547.9 against
549.0 ps) and 23.2 ps after at FF (368.9 against 345.7 ps). Two setup
budgets no longer hold the worst instance: the request inputs of ``u_slice_3`` take 718.7 ps against 660 ps
and its ``fill_req_credit`` 612.3 ps against 570 ps. Two minima fail by a
few picoseconds: the far row's scan inputs (-7.5 ps against -5 ps) and
``fill_credit`` (5.9 ps against 10 ps, marked "top" as for the other
outputs). Flat timing across both levels still passes (+28.4 ps of setup
at SS, +8.5 ps of hold at FF), because the top is timed against the
slice's timing views, not its budgets. The miss stands in
``signoff/pending`` under ``slice_port_budgets``.

Run 33 set the budgets from these figures and laid out the slice and the
top again three times. Each layout broke a budget that the one before had
met. The top was laid out against the slice's real timing views, so when a
budget rose the slice got faster behind that pin, and the top's repair
stopped earlier and took what the slice left: the fill data input of
``u_slice_3`` went from 734.6 ps to 766.9, 782.9 and 803.4 ps as its budget
went from 760 ps to 765, 795 and 795 ps. The budgets went back to the
figures above, and the top's layout now times the slices by budget models
instead (*Top-level layout*, Slice budget models).

.. list-table:: Setup, SS, run 31
   :header-rows: 1

   * - interface
     - direction
     - near row
     - far row
     - maximum
     - slack, near
     - slack, far
   * - request
     - input
     - 718.7
     - 631.2
     - 660
     - -58.7
     - 28.8
   * - request
     - output
     - 388.7
     - 415.3
     - 430
     - 41.3
     - 14.7
   * - fill request
     - input
     - 612.3
     - 566.7
     - 570
     - -42.3
     - 3.3
   * - fill request
     - output
     - 581.7
     - 628.2
     - 735
     - 153.3
     - 106.8
   * - fill data
     - input
     - 734.6
     - 678.7
     - 760
     - 25.4
     - 81.3
   * - fill data
     - output
     - 468.8
     - 465.4
     - 505
     - 36.2
     - 39.6
   * - write-back
     - input
     - 265.1
     - 539.8
     - 580
     - 314.9
     - 40.2
   * - write-back
     - output
     - 578.5
     - 541.6
     - 635
     - 56.5
     - 93.4
   * - ``tag_error``
     - output
     - 386.3
     - 432.0
     - 645
     - 258.7
     - 213.0
   * - ``rst_n``
     - input
     - 269.1
     - 444.8
     - 485
     - 215.9
     - 40.2
   * - scan, shift mode
     - input
     - 4,703.1
     - 4,548.7
     - 5,530
     - 826.9
     - 981.3
   * - scan, shift mode
     - output
     - 4,446.6
     - 4,401.7
     - 4,825
     - 378.4
     - 423.3

.. list-table:: Hold, worse of FF and SS, run 31
   :header-rows: 1

   * - interface
     - direction
     - near row
     - far row
     - minimum
     - slack, near
     - slack, far
   * - request
     - input
     - 31.2
     - 109.6
     - 30
     - 1.2
     - 79.6
   * - request
     - output
     - -62.1
     - 39.6
     - 0
     - -62.1 (top)
     - 39.6
   * - fill request
     - input
     - 60.8
     - 193.5
     - 50
     - 10.8
     - 143.5
   * - fill request
     - output
     - -24.6
     - 29.6
     - 0
     - -24.6 (top)
     - 29.6
   * - fill data
     - input
     - 71.0
     - 98.5
     - 35
     - 36.0
     - 63.5
   * - fill data
     - output
     - -66.7
     - 5.9
     - 10
     - -76.7 (top)
     - -4.1 (top)
   * - write-back
     - input
     - 52.0
     - 132.8
     - 30
     - 22.0
     - 102.8
   * - write-back
     - output
     - -65.1
     - -57.4
     - 0
     - -65.1 (top)
     - -57.4 (top)
   * - ``tag_error``
     - output
     - -51.7
     - 40.2
     - 0
     - -51.7 (top)
     - 40.2
   * - ``rst_n``
     - input
     - 40.2
     - 104.5
     - 15
     - 25.2
     - 89.5
   * - scan, shift mode
     - input
     - 49.7
     - -7.5
     - -5
     - 54.7
     - -2.5
   * - scan, shift mode
     - output
     - 18.6
     - -32.0
     - 0
     - 18.6
     - -32.0 (top)

Against the budget models
~~~~~~~~~~~~~~~~~~~~~~~~~

The top of run 35 (commit a2b5d1e) was placed, clocked and routed against
the slice's budget models, with the slice of run 31 unchanged. ``make
port-budgets`` on it gives the figures below in the same form. Every
interface holds its budget in both rows: the least setup slack is the far
row's fill data with 45.8 ps, and the least hold slack the near row's fill
data with 24.0 ps. Output minima marked "top" are left to the top's own
hold repair, as before.

.. list-table:: Setup, SS, run 35
   :header-rows: 1

   * - interface
     - direction
     - near row
     - far row
     - maximum
     - slack, near
     - slack, far
   * - request
     - input
     - 506.0
     - 557.8
     - 660
     - 154.0
     - 102.2
   * - request
     - output
     - 142.7
     - 286.8
     - 430
     - 287.3
     - 143.2
   * - fill request
     - input
     - 401.0
     - 401.5
     - 570
     - 169.0
     - 168.5
   * - fill request
     - output
     - 540.9
     - 687.2
     - 735
     - 194.1
     - 47.8
   * - fill data
     - input
     - 708.8
     - 714.2
     - 760
     - 51.2
     - 45.8
   * - fill data
     - output
     - 376.5
     - 321.1
     - 505
     - 128.5
     - 183.9
   * - write-back
     - input
     - 324.5
     - 405.1
     - 580
     - 255.5
     - 174.9
   * - write-back
     - output
     - 524.6
     - 549.3
     - 635
     - 110.4
     - 85.7
   * - ``tag_error``
     - output
     - 403.6
     - 487.5
     - 645
     - 241.4
     - 157.5
   * - ``rst_n``
     - input
     - 284.9
     - 350.8
     - 485
     - 200.1
     - 134.2
   * - scan, shift mode
     - input
     - 4,669.4
     - 4,544.1
     - 5,530
     - 860.6
     - 985.9
   * - scan, shift mode
     - output
     - 4,439.9
     - 4,593.7
     - 4,825
     - 385.1
     - 231.3

.. list-table:: Hold, worse of FF and SS, run 35
   :header-rows: 1

   * - interface
     - direction
     - near row
     - far row
     - minimum
     - slack, near
     - slack, far
   * - request
     - input
     - 56.8
     - 96.5
     - 30
     - 26.8
     - 66.5
   * - request
     - output
     - -64.5
     - 33.9
     - 0
     - -64.5 (top)
     - 33.9
   * - fill request
     - input
     - 98.2
     - 117.0
     - 50
     - 48.2
     - 67.0
   * - fill request
     - output
     - -8.3
     - 44.7
     - 0
     - -8.3 (top)
     - 44.7
   * - fill data
     - input
     - 59.0
     - 86.1
     - 35
     - 24.0
     - 51.1
   * - fill data
     - output
     - 63.4
     - 76.8
     - 10
     - 53.4
     - 66.8
   * - write-back
     - input
     - 74.0
     - 96.1
     - 30
     - 44.0
     - 66.1
   * - write-back
     - output
     - -71.3
     - -56.3
     - 0
     - -71.3 (top)
     - -56.3 (top)
   * - ``tag_error``
     - output
     - -34.7
     - 39.2
     - 0
     - -34.7 (top)
     - 39.2
   * - ``rst_n``
     - input
     - 56.4
     - 84.2
     - 15
     - 41.4
     - 69.2
   * - scan, shift mode
     - input
     - 55.6
     - 26.1
     - -5
     - 60.6
     - 31.1
   * - scan, shift mode
     - output
     - 28.9
     - -29.5
     - 0
     - 28.9
     - -29.5 (top)

The late change (ECO)
---------------------

The late change, with writes counting twice, is delivered as an ECO of the
frozen slice. The top's layout does not change: the ECO slice keeps the
frozen slice's outline, pins, macro places and every frozen cell's place, so
the top takes it in place of the frozen slice by its views alone.

.. list-table::
   :header-rows: 1

   * - view
     - ECO slice
     - engine with the ECO slice
   * - database
     - ``build/eco/slice/final.odb`` and its DEF, the ECO database
     - ``build/top/final.odb``, the frozen top's
   * - GDS
     - ``build/eco/slice/final.gds``
     - ``build/eco/top/final.gds``, the frozen top's DEF with the ECO slice
       merged in
   * - LEF abstract
     - ``build/eco/slice/counter_slice.lef``
     - as for the frozen top
   * - Liberty, SS, TT and FF
     - ``build/eco/slice/counter_slice_{SS,TT,FF}.lib``
     - as for the frozen top
   * - netlist
     - ``build/eco/slice/final.v``
     - ``build/top/final.v``, unchanged
   * - parasitics
     - ``build/eco/slice/final.spef``
     - ``build/top/final.spef``, unchanged
   * - constraints by mode
     - ``build/eco/slice/counter_slice_{func,shift}.sdc``
     - as for the frozen top

``make eco-slice`` applies the patches in ``eco/`` to copies of ``rtl/`` and
``tb/`` in ``build/eco``, synthesizes the patched slice, derives the netlist
patch from it and applies it to the frozen slice's routed database
(``build/slice/final.odb``). The frozen database itself is rebuilt by the
frozen scripts, unchanged. ``make eco-slice-views`` writes the LEF and the
three timing views by the frozen slice's scripts, one corner a session from
the constraints without the driving cell, and ``make eco-top-gds`` merges the
frozen top's DEF with the ECO slice's GDS. The ECO database is proved equal
to the patched RTL by ``make equiv-eco-slice``, and its sign-off
configurations are ``signoff/counter_slice_eco.toml`` and
``signoff/counter_engine_eco.toml``, which carry the same limits as the
frozen design. The slice's has a ``[frozen]`` table against the frozen
slice; the top's layout is the frozen one itself. ``make signoff`` runs
both, and ``make checks-eco`` shifts every scan chain through the ECO slice
and times the frozen top with the ECO slice flat. In run 34 the ECO slice
gave ``SIGNOFF PASS`` with 868 cells added and 8 removed, none moved or
resized, and flat timing with it gave +14.3 ps of setup at SS and +3.7 ps
of hold at FF. The ECO stage itself is described in *Slice: the late change
as an ECO*.

Two of the slice's four spare flops are now the registers
``read_amount[5]`` and ``write_amount[5]``. Each joins the scan chain of the
register of the bit below, right after it. Both sit on chain 2 of the
slice, which grows from 1,794 to 1,796 flops and still does not invert. The
two other spare flops stay on no chain, as before.
