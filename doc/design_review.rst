Design review
=============

The plan was reviewed twice before design work, each time by engineers who
had no part in it and worked only from the requirements and the plan. They
worked concrete cases through it and reported faults that they could show.
Each row below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A row whose
cover is not in place yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lines share a 28-bit tag word and are clean after a sweep. Two
       increments read the same old word and each writes it back with its
       own dirty bit, so one line is later evicted as clean and its count is
       lost.
     - serious
     - Dirty bits and pseudo-LRU state are flops. The tag SRAM is written
       only by an install and by the clear after reset, and its 14th bit is
       parity.
     - slice pipeline model (dirty bits in the tag word fail); bench run
       ``tag_word``
   * - R2
     - A sweep record of line L waits in the merge while L is incremented and
       evicted. The victim passes the sweep record and DRAM ends with the
       older value.
     - serious
     - The write-back merge keeps each slice's records in order, and no
       record waits for the hot-page path.
     - protocol model (order); bench run ``sweep``
   * - R3
     - ``hot_ready`` held low during a sweep backs sweep records up into the
       slices, installs stop and counting stops everywhere.
     - serious
     - Records go to DRAM at once and are copied into one of four record
       buffers. The walker keeps at most four operations outstanding, so a
       held hot port pauses only the walker.
     - bench run ``hot_hold`` (2,793 samples per 1,000 cycles with
       ``hot_ready`` held, 2,970 before)
   * - R4
     - A hot page keeps its way's single-port SRAM busy, an install into
       that way never gets a slot and the in-order fill port stalls every
       slice.
     - serious
     - An install owns its way for its eight slots; a request that selects
       that way waits and replays.
     - bench run ``one_page`` (longest fill-response wait 10 cycles)
   * - R5
     - With one landing buffer a slice takes a fill every 11 cycles, which
       caps in-order responses at 0.27 per cycle against a demand of 0.30.
     - serious
     - Two landing buffers and two fill credits per slice.
     - bench run ``workload`` (``fill_resp_ready`` high in the whole
       window)
   * - R6
     - A merge entry is busy about 165 cycles at a 10% miss rate, and a miss
       with no free entry stalls all lanes. Eight entries give 2.35 to 2.5
       per cycle.
     - serious
     - Twelve merge entries; throughput is checked at the chosen setting.
     - bench run ``workload``: 2,407 to 2,503 samples per 1,000 cycles,
       bound by the install wait of R24 (open)
   * - R7
     - ``rst_n`` pulses with 40 fills outstanding. The first miss after the
       reset is answered with an old response.
     - serious
     - The DRAM controller clears its queues toward the engine on ``rst_n``
       and ``fill_resp_ready`` is low during reset.
     - protocol model (no clear fails); bench run ``reset_core`` (about 90
       fills outstanding at the reset)
   * - R8
     - Tag SRAMs hold random words after reset, so the first lookup can hit
       falsely and write random data back to a real line.
     - serious
     - Each slice clears both tag SRAMs after reset and only then returns
       its request credits.
     - every bench run checks that no output is unknown after reset and
       sends a sample in the first cycle after each reset
   * - R9
     - If the frozen design adds 1 whatever the write bit, synthesis removes
       the bit and the late change must add flops across the slice.
     - serious
     - Requests carry read and write counts to ``counter_update``, which
       adds reads plus writes; partial counts are sized for the doubled
       amount.
     - run 28, the ECO of the late change, with its changed instances
       listed
   * - R10
     - A sequential read of one page sends 64 samples to one counter in
       about 21 cycles, and one slice caps the block at 0.5 per cycle.
     - moderate
     - Steer combines same-page samples in a cycle, and the request queue
       adds a request to its tail when it names the same counter.
     - bench run ``one_page`` (exactly three samples per cycle)
   * - R11
     - A counter at 65,535 halves to 32,767; one increment merged during the
       sweep's fill makes 32,768, which a 4-bit bin index wraps to bin 0.
     - moderate
     - Bin 15 holds 16,384 and above; reports carry 16 bits of count.
     - bench run ``sweep``
   * - R12
     - The band carries about 1,330 wires between columns 1 and 2, 73% of a
       50 um band's M4 and M6 tracks.
     - moderate
     - The write-back merge is a chain from west to east, the threshold
       compare sits beside it, and the band is 60 um.
     - top global-route congestion map (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - An increment to line A in way 2 has read the old tags and waits for
       an install that puts line B into way 2. Acting on its saved way, it
       adds to B's counter. A request that matched B's merge entry, which
       installs during the wait, would fetch a stale copy of B.
     - serious
     - A request that waits acts on nothing it looked up: the queue head is
       issued again and looks up the current tags and merge entries. Only
       one request is ever between issue and commit.
     - slice pipeline model (no replay fails); bench run ``tag_word``
   * - R14
     - With a DRAM controller that serves fills and write-backs from one
       in-order queue, a slice's installs fill its write-back path, its
       landing buffers then wait, ``fill_resp_ready`` falls and the
       controller can't retire its oldest fill. Both sides wait forever.
     - serious
     - The interface requires the controller to accept write-backs,
       eventually, while fill responses stall.
     - protocol model (one shared queue deadlocks); bench run
       ``dram_stall`` (over 300 write-backs taken while a response waited)
   * - R15
     - A sweep hit halves the line through a single-port SRAM in eight
       slots; an increment between the slots writes a new value and sets
       the dirty bit, then the sweep ends by marking the line clean, and the
       increment is lost.
     - serious
     - A sweep hit owns its way for all its slots, and clears the dirty bit
       at its commit, so a later increment sets it again.
     - slice pipeline model (no ownership fails); bench run ``sweep``
   * - R16
     - The result of resetting one clock domain alone was left open: a
       threshold written over APB could survive in one domain and not the
       other, and a pending APB access could hang or repeat.
     - moderate
     - Every register lives in the ``clk`` domain. The interface states
       what ``rst_n`` alone and ``apb_rst_n`` alone do, including how a
       pending access ends. The APB side takes ``rst_n`` through a
       synchroniser of its own and ends no access while it is low, since an
       acknowledge still crossing at the fall ended the access inside the
       reset and its write was lost.
     - bench runs ``reset_core`` and ``reset_apb``, whose last part drops
       ``rst_n`` at each point of an APB write and of a read

Review of the specification
---------------------------

The specification that grew from the plan (slice pipeline, install
sequence, credits, sweep modes and register crossing) was given, with the
requirements alone, to a reviewer who had no part in it. The faults below
were shown by cases worked through it, two of them with a small cycle model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - The top's write-back input is one entry per slice, but the slice
       started with two credits. With the merge stalled, a second record
       overwrites the first.
     - serious
     - Every receiver has as many entries as the sender has credits; the
       slice starts with one write-back credit.
     - bench run ``dram_stall``
   * - R18
     - A fill request arrives in the cycle in which the slice's only
       record in the top leaves. It counts that record, never sees it leave
       and waits forever; the slice then runs out of merge entries.
     - serious
     - The count is taken at the end of the arrival cycle, with arrivals
       and without departures of that cycle.
     - bench runs ``random``; a dedicated case of a request arriving as
       the slice's last record leaves is not written yet
   * - R19
     - A head commit and a tail merge free two request credits in one
       cycle, and a one-bit credit port loses one.
     - serious
     - A side that frees two entries in a cycle keeps a credit pending and
       returns it in the next cycle.
     - bench runs ``random`` and ``workload`` (a lost credit would stall a
       lane)
   * - R20
     - The overflow check used reads plus writes, so after the late change
       a merge at 240 with 15 writes overflows.
     - serious
     - A merge is taken only at a partial count of 210 or less, whatever
       the amount; the add lands at the end of the read cycle.
     - the late-change run (not run yet)
   * - R21
     - A sweep fill did not mark its merge entry installing, so an increment
       could merge after its sub-line was copied and be lost.
     - serious
     - A sweep fill is a sequence that marks the entry installing at its
       start.
     - slice pipeline model (no wait after the start fails); bench run
       ``sweep``
   * - R22
     - The install table left T0 and T9 open: a request issued at T0 could
       collide with the victim read, one issued at T9 could act on the old
       tags.
     - serious
     - A per-cycle table of the tag port and the data SRAM; no issue at T0
       or T10; ownership and the installing mark hold for lookups from T2 to
       T10.
     - slice pipeline model (issue in T0 fails); bench run ``tag_word``
   * - R23
     - Ownership read as one set, but a data SRAM holds one way of every
       set, so a hit in another set collides with the install.
     - serious
     - A sequence owns its way's data SRAM in every set.
     - slice pipeline model
   * - R24
     - An install blocks hits to its way for about nine cycles; a cycle
       model put saturated throughput at 2.3 to 2.5 per cycle.
     - moderate
     - Not fixed. With hot lines in every way, as host traffic leaves them,
       the workload run gives 2,407 to 2,503 samples per 1,000 cycles over
       four seeds, against the 3,000 that the specification asks for. The
       sequence keeps its slots, and the miss stands as an open item.
     - bench run ``workload`` and sign-off's goal (fails)
   * - R25
     - The serial line sequencer and in-order responses limit fills to about
       0.35 per cycle, not 0.56.
     - moderate
     - The specification gives the lower figure; the workload run sees 231
       to 255 fills per 1,000 cycles with ``fill_resp_ready`` high in 99% to
       100% of its window.
     - bench run ``workload``
   * - R26
     - Port flops have synchronous resets, so at the first edge after
       ``rst_n`` falls a valid and a ready can both still be high and a
       stale fill request can be accepted.
     - serious
     - A transfer counts only at an edge at which its domain's reset is
       high, and the DRAM controller's clear on ``rst_n`` includes such a
       transfer.
     - bench run ``reset_core``; the port checker voids the first edge
   * - R27
     - A page whose line misses stalls after about 210 increments, so four
       per cycle to one page can't be held for a whole fill latency.
     - moderate
     - Kept, and stated in the interface: the stall lasts only until the
       fill returns.
     - bench run ``one_page``; the 210 figure itself is not measured
   * - R28
     - The two documents gave different conditions for
       ``fill_resp_ready``.
     - minor
     - The interface now says only what the port shows.
     - port checker in every run (ready only with a request outstanding)
   * - R29
     - A merge entry had no room to say whether its sweep halves.
     - minor
     - The entry's kind is increment, epoch sweep or snapshot sweep.
     - bench run ``sweep`` (halving and snapshot)
   * - R30
     - Register writes during a sweep, the epoch a report carries and a
       set against a clear of ``TAG_ERROR`` were open.
     - minor
     - The interface states each.
     - bench run ``sweep`` (START while busy, ranges taken at START); a
       threshold written during a sweep is not tested
   * - R31
     - No sweep duration was given, and a tail merge into an entry in its
       issue cycle was open.
     - minor
     - The specification gives about 0.1 s for 2M lines; only an entry
       never issued takes a tail merge.
     - the sweep time is derived, not measured

Review of the repeater rows and the reset register
--------------------------------------------------

Two changes came out of the first routed top: repeater rows in the channel
between the slice rows, and the ``clk`` reset synchroniser moved to the
strip with one register in the band. Both were given, with the
requirements, the original plan and the current specification, to a
reviewer who had no part in them. The reviewer read and computed and ran
no tool. Row R32 was checked against the floorplan database and is not a
fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R32
     - With M6 straps every 10.8 um and VDD and VSS taken half a pitch
       apart, only a VDD strap would fall in the repeater rows, and their
       VSS would float.
     - none
     - None needed: the floorplan has a VDD strap at 175.09 to 175.37 um
       and a VSS strap at 176.45 to 176.74 um in the channel.
     - the floorplan stage's supply check, which stops on an open supply
   * - R33
     - A repeater on a net from the band to the strip drives only strip
       cells, so the strip's membership took it in, and each legalization
       had to move it about 165 um out of the channel (about 54 nets: APB
       read data, scan outputs).
     - moderate
     - Repeaters never join the strip, and one that has lost its region is
       put back into the channel's.
     - run 14 (placement report of the repeaters in and outside the rows)
   * - R34
     - ``scan_en`` has about 16,600 loads in the band. All of them went
       behind one repeater whose net was held from repair until the global
       route, far over the buffer's load limit.
     - moderate
     - Nets with more than eight loads across the channel get no repeater
       and are not held, so the repair builds their trees as before.
     - run 14
   * - R35
     - A ``rst_n`` pulse of one cycle resets the top at two edges and the
       slices at two later ones, so the top can run again and take a
       credit or fill request from a slice that has not been reset yet.
     - moderate
     - The interface requires ``rst_n`` low for at least four ``clk``
       cycles.
     - bench run ``reset_core``: ``rst_n`` low for exactly four edges in
       mid-traffic, with a sample on every lane in the first cycle after
   * - R36
     - The band register samples the synchroniser's asynchronous
       assertion. Falling less than about 280 ps before an edge, the reset
       reaches it one edge later, so the north edge can stay busy for three
       edges, not two.
     - minor
     - The interface gives three edges, two when ``rst_n`` falls at least
       300 ps before an edge.
     - port checker in every run, at two edges (a simulation without
       delays); the late case is not simulated
   * - R37
     - The requirements ask for plain channels, and the plan had said that
       the channels carry wires only. By hand, a far slice's BUFx3 output
       over 170 um of M7 reaches about 150 ps of slew, so most repeaters
       would fix nothing.
     - minor
     - Kept, and listed in the README and in the pending list as a miss of
       the requirements, not only of the plan. Sign-off measured 0.39 to
       0.48 ns of slew on 204 far-slice output nets of the unrepeated top
       (run 7), against a limit of 0.32 ns, so the hand estimate does not
       hold for the extracted wires. The rows could go only if the far row's
       nets met slew without them. Three attempts on the far row's inputs,
       which cross the same wires behind a BUFx16f, did not get there:
       buffers at the foot of the band (run 19, 80 pins over at SS),
       holding those nets out of the routed repair (run 21, 179) and twice
       the M7 spacing (run 24, which did not route). The far slices'
       outputs would drive the same wires with weaker cells.
     - runs 7, 19, 21 and 24, and the sign-off electrical group

Review of the far-row drivers and the reset synchroniser in the band
--------------------------------------------------------------------

Three changes came out of the top's first whole sign-off (run 16): a
BUFx16f at the foot of the band for each far-slice input, routing
obstructions on M2 to M6 over the margins beside the slice rows, and the
``clk`` reset synchroniser moved from the strip into the band. A reviewer
with no part in them read the changes with the requirements, the plan and
the specification, computed from the databases of runs 14 and 18, and ran
no tool.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R38
     - ``rst_n`` now crosses the die before the synchroniser's asynchronous
       pins. On the routed top of run 19 the release reaches ``SETN`` 406 ps
       after the pin at SS (a hold buffer and two small repair buffers on
       the way), and with the set arc (up to about 116 ps), the bypass gate
       and the band register's setup the assertion needs about 570 ps. A
       reset falling 350 ps before an edge then misses it, so a valid or
       ready can be high at three edges where the interface promised two.
     - moderate
     - The interface gives two edges only when ``rst_n`` falls at least
       600 ps before an edge, three otherwise. Timing does not trace the
       assertion through the set arc, so the figure is worked out by hand
       from the routed path and the Liberty arcs.
     - port checker at two edges in every run (a simulation without
       delays); the late case is not simulated
   * - R39
     - The specification said that ``rst_n`` reaches the synchroniser
       "within its 100 ps budget". The 100 ps are outside the engine; the
       path inside takes about 400 ps of the cycle.
     - minor
     - Restated: the budget outside is 100 ps, and the path inside is timed
       by the recovery and removal checks (+373.6 ps and +215.0 ps in run
       19).
     - sign-off slack, run 19
   * - R40
     - The margins are closed, but the channels between the columns are
       still open to long runs on M3 and M5. In run 14, 64 nets ran 150 um
       or more there, and one repeater output (147 um of M5) reached
       0.334 ns against 0.32 ns.
     - minor
     - None in the layout: closing the channels too left M7 over the slices
       short of tracks (run 18). The far-row inputs now start above their
       pins, which takes most of these nets out of the channels, and the
       rest are left to sign-off's electrical group.
     - sign-off electrical group, run 19
   * - R41
     - A run was cited that had no record in *Runs*.
     - minor
     - Record of run 18 added.
     - *Runs*
   * - R42
     - A comment in the top's RTL still says that the synchroniser sits by
       the south pins.
     - minor
     - Corrected as a comment-only change to the frozen RTL. Sign-off's
       equivalence and RTL checks found the changed RTL equal to the
       synthesized and routed netlists of run 19.
     - sign-off ``--only equiv,rtl`` on commit e0f1fd1

Faults found by layout runs
---------------------------

These were found by the layout runs and sign-off, not by a review. Each is
fixed in the flow, and the run that shows the fix is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R43
     - ``scan_mode`` is held by case analysis in the layout's constraints,
       and buffer_ports leaves such inputs out. It reached the band from
       its south pin over 430 um with no buffer, 0.735 ns of slew at SS
       against 0.32 ns (run 25).
     - moderate
     - Inputs that buffer_ports leaves out get a buffer at their pin, so
       that the strip and channel drivers take them like any other net
       from the strip.
     - sign-off electrical group, run 26: ``scan_mode`` is no longer among
       the slew misses
   * - R44
     - The wider M7 supply pairs of run 22 (0.544 um) took tracks from the
       far row's nets over the near slices, and slew misses at SS rose from
       80 to 129 (run 25).
     - moderate
     - The pairs went back to 0.288 um on the same centre lines.
     - sign-off electrical and drop groups, runs 26 and 27
   * - R45
     - The tree builder's tree with a skew bound gave 59.6 to 67.0 ps of
       skew over the top's flops against its bound of 30 ps, and about
       20,300 hold cells, most of them on scan paths between flops on
       different clock leaves.
     - serious
     - Our own trunk and slice H-tree with balanced branches, and the
       ``clk`` chains stitched again in leaf order with lockup latches
       (*Top-level layout*, Clock tree).
     - own checks ``clk-skew`` and ``clk-insertion``, sign-off clocks
       group, runs 26 and 27
   * - R46
     - The trunk's and the lockup latches' nets were named like the
       instances that drive them, so sign-off could not place their wires
       from the parasitics file: the port registers came out 61.2 ps apart
       against 50 ps and 24 endpoints missed hold at FF.
     - serious
     - Such nets are named with ``_net``.
     - sign-off slack and clocks groups, runs 26 and 27
   * - R47
     - The leaf-order stitch walked back from each ``scan_out`` gate
       through repair buffers that also drove logic, and moved such a
       buffer's input to the new last flop. Sign-off's equivalence check
       found six registers of the routed top with other next states, and
       the gate simulations of the routed netlist failed in 12 of 12 runs.
     - serious
     - The old tail is cut in front of the first net with another load.
     - sign-off equivalence and gate simulation, run 27
   * - R49
     - The tree builder gave the 72 APB registers a tree one level deeper on
       one side, and run 27 read 30.9 ps of ``apb_clk`` skew over them
       against the bound of 30 ps.
     - minor
     - Each ``apb_clk`` leaf gets a delay chain against the latest leaf, by
       the same balance as the ``clk`` branches.
     - own check ``apb_clk-skew``: 14.0 ps on run 30, and run 31
   * - R50
     - The clock tree stage's content stamp left out the trunk, balance and
       restitch scripts that it sources, so a change to them alone did not
       redo the stage. The first trial of R49 rebuilt nothing.
     - moderate
     - The stamp lists the three scripts. Runs 27 and 31 started from an
       empty build folder, so neither was affected.
     - run 30, whose stage was redone by the change to the balance script
   * - R52
     - Slice budgets set from the flat figures of one top layout break on
       the next. The top is laid out against the slice's real timing views,
       so a higher budget makes the slice faster behind the pin and the
       top's repair takes the difference: ``u_slice_3``'s fill data took
       734.6 to 803.4 ps over four layouts as its budget rose from 760 to
       795 ps (run 33).
     - moderate
     - The top's placement, tree and routing time the slices by budget
       models: the slice's views with each port moved by the slack that the
       slice alone has under its budgets (*Top-level layout*, Slice budget
       models). The budgets stay as they were. On run 34 every interface
       met its budget with 21.1 ps or more.
     - ``make port-budgets``, runs 31, 33 and 34
   * - R53
     - The enable of the hot-page queue's north clock gate has about 50 ps
       from ``hot_ready``, because the gate's clock arrives about 300 ps
       before its registers', and the placement, on ideal clocks, does not
       see it. It is the top's worst path in run 31 (+26.6 ps) and missed by
       53.2 ps in a trial layout with another slice.
     - moderate
     - Each clock gate's balance chain stands in front of its clock input
       instead of behind its output, so the gate is clocked only its own
       tree's delay before its registers. Moving the gate and its enable
       next to the port instead did not beat run 31, because the port
       registers fill the rows there. On run 34 the top's worst setup in
       the flow went from +26.6 to +55.2 ps.
     - top's flow timing and sign-off slack group, runs 31, 33 and 34

Found in the ECO of the late change
-----------------------------------

The ECO trial of the late change on the frozen slice (run 28) found one
fault in the plan for it, and the ECO's first sign-off (run 29) one in the
ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R48
     - The spare plan gives the change 20 cells because a sixth amount bit
       only turns bit 5 of two ripple adders into full adders. Synthesis
       built the hit's adder with its saturation and the slot multiplexers
       of ``hit_word`` in one cone: the frozen netlist has no net for bits
       11 to 13 of the saturated counter and no half adder at bit 5. A
       saturating increment of 32 ahead of the frozen adder, which needs no
       such net, missed setup by 186 ps on the data SRAMs' write data.
     - moderate
     - The ECO replaces the hit's adder by the patched RTL's synthesized
       cone, which drives the frozen nets of the saturated counter, or the
       ``hit_word`` nets where a bit has no such net. It is built from added
       cells, with every frozen cell locked, and sized by the repair alone;
       the spare flops take the two new registers. The specification says
       so (*Late change*, *The ECO*).
     - run 28: setup +14.3 ps at SS, and the ECO slice proved equal to
       the patched RTL
   * - R51
     - The ECO stage renamed two spare flops to the new amount registers
       with plain brackets, which the DEF writes unescaped. Sign-off's
       extraction and power analysis read them as other instances: nine
       nets had no or partial parasitics and power and drop stopped
       (run 29).
     - serious
     - The stage keeps a new name's bus brackets escaped, as the netlist
       reader stores them.
     - sign-off parasitics, power and drop on the ECO slice, run 30
       (0.84% drop) and run 31
