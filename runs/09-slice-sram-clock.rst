Slice: an SRAM clock behind a clock gate
========================================

After the tag-SRAM straps (commit e470306) and the chain-end gates, the
routed slice failed sign-off's gate simulation in every run, from every
start:

::

   fail final/test=random,seed=10: fails from seed1, seed2, seed3, ones: ...
        STATUS.TAG_ERROR is 0xa4: a tag word was read with bad parity
   fail final/test=workload,seed=11: ... 542 samples per 1000 cycles at a 58% miss rate, below 3000
   fail final/test=every_way,seed=12: ... set 0 of slice 5 wrote back none

and the four-state reset check saw the lane readies, ``fill_req_valid`` and
the other control outputs go unknown from cycle 146 on. The synthesized
netlist passed both, and a routed slice with the straps but without the
later changes passed the reset check, so the fault came from the back end.

The clock-tree stage takes the SRAMs' clock pins off before the tree is
built and hangs each on the leaf net of its nearest register afterwards. In
this layout the nearest register to the low tag SRAM sat behind a clock
gate, and its clock pin went onto ``clknet_leaf_3__07753_``, a leaf of that
gate's output. The SRAM then saw clock edges only while that register bank
was enabled, missed the writes of the tag clear after reset, and kept its
power-up words, which read back with bad parity. Earlier layouts had picked
free-running leaves by chance.

The stage now takes the nearest register among those whose clock reaches
the clock port through buffers and inverters alone, and stops if there is
none. After the fix every SRAM is on a ``clknet_leaf_N_clk`` net, the routed
slice has +40.4 ps of setup at SS and +20.2 ps of hold at FF, and the reset
check passes on the RTL, the synthesized and the routed slice. Sign-off's gate
simulation of the fixed slice then passed:

::

   PASS  gatesim      24 of 24 items passed, 1249 s

Two lessons for the flow: a script that reconnects clock pins must check
what it reconnects to, and the project's own reset check on routed netlists
caught this before a whole sign-off did.
