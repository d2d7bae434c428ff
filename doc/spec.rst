Access-counter engine: specification
====================================

The access-counter engine sits in a CXL memory expander beside the DRAM
controller. It counts host accesses to every 4 KB page, so that firmware can
move hot pages to the near tier. The 16-bit counters of all 32 M pages live in
a 128 MB region of device DRAM. The engine caches them and keeps them current
at up to four samples per cycle, at 1.0 GHz.

The engine is eight copies of one counter-cache slice (``counter_slice``,
hardened once as a partition) and the top logic (``counter_engine``) that
steers samples to the slices, merges their DRAM traffic onto one port, runs
the epoch sweep and holds the registers. What is seen at the ports and the
registers is specified in *Interface of the access-counter engine*; this
document is the plan of the inside: units, pipeline, memories, clocking,
floorplan, power and the sizes and margins behind them.

Addresses
---------

A page number is 26 bits. Its top 21 bits are the line address and its low 5
bits the counter index within the 64-byte line. A line holds 32 counters, and
a sub-line of 128 bits holds counters 8k to 8k+7.

.. list-table::
   :header-rows: 1

   * - field
     - bits of the line address
     - use
   * - slice
     - line[2:0] ^ line[11:9] ^ line[14:12] ^ line[17:15] ^ line[20:18]
     - which slice caches the line
   * - set
     - line[8:3]
     - one of 64 sets in the slice
   * - tag
     - line[20:9]
     - 12 bits, kept in the tag SRAM
   * - local line
     - line[20:3]
     - what the slice sees (18 bits)

The hash spreads strided patterns over the slices. The top rebuilds line[2:0]
as slice ^ line[11:9] ^ line[14:12] ^ line[17:15] ^ line[20:18], so a slice
needs no identity and all eight are the same block.

Units
-----

.. list-table:: Top (``counter_engine``)
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``sample_in``
     - north-edge register and a two-entry skid buffer for each lane, so that
       ``sample<n>_ready`` comes straight from a flop
   * - ``steer``
     - slice hash, combining of same-page samples in a cycle, a request
       credit counter for each slice, the 4-to-8 crossbar with a round-robin
       grant for each slice, and the sweep walker's operations merged in
   * - ``fill_request_merge``
     - a two-entry buffer for each slice, the hold behind that slice's
       write-backs, 8:1 round-robin, line address rebuilt, the order FIFO of
       slice numbers, north register
   * - ``fill_response``
     - north register with a skid entry, one 512-bit broadcast to all slices
       with a valid for the slice at the head of the order FIFO, two landing
       credits for each slice
   * - ``writeback_merge``
     - a one-entry input register for each slice, a registered 2:1 merge
       above each column, a chain of registered 2:1 merges across the
       columns from west to east, line address rebuilt, north register
   * - ``sweep``
     - line walker with record credits, record buffers, histogram, threshold
       compare and hot-page extractor beside the write-back merge, hot-page
       queue and north register
   * - ``registers``
     - APB slave in the ``apb_clk`` domain, a four-phase handshake to the
       ``clk`` domain, where every register lives
   * - wrappers
     - ``clock_gate``, ``reset_sync``, ``bit_sync``

.. list-table:: Slice (``counter_slice``)
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``request_queue``
     - credit-based FIFO of eight requests; a request passes straight
       through when the queue is empty, and adds to the tail entry when it
       names the same counter
   * - ``tag_lookup``
     - tag SRAM read, 4-way compare, parity check, merge-entry match,
       write-back buffer match and the decision, all in the cycle after the
       tag SRAM read; dirty bits and pseudo-LRU state in flops; tag clear
       after reset
   * - ``merge_table``
     - ``MERGE_ENTRIES`` entries: local line, kind (increment or sweep) and
       state; the fill-order FIFO
   * - ``counter_update``
     - the increment amount, the read-modify-write of one sub-line, the
       halving for the sweep, and each merge entry's 32 partial counts, all
       beside the data SRAMs
   * - ``fill_install``
     - two landing buffers, victim choice and read-out, the sum of fill data
       and partial counts, the four sub-line writes; the sweep-hit sequence
   * - ``writeback_buffer``
     - FIFO of two full lines (local line, 512 bits, sweep flag) toward the
       top
   * - ``tag_sram``, ``data_sram``
     - wrappers of ``fakeram7_64x28`` and ``fakeram_256x128``

Slice
-----

Ports
~~~~~

Every port of the slice is registered inside it, and the top registers its
side too. Flow control across the edge is by credits: a sender holds a credit
count, spends one for each transfer and gets one back for each freed entry.
Every receiver has exactly as many entries as the sender starts with
credits. A credit port carries one pulse per cycle, so a side that frees two
entries in one cycle keeps the second credit pending and returns it in the
next cycle.
Pins are on the north edge, except scan on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous active-low reset, registered in the top
   * - ``req_valid``
     - in
     - 1
     - a request; at most one per cycle, only with a credit
   * - ``req_line``
     - in
     - 18
     - local line (set = [5:0], tag = [17:6])
   * - ``req_index``
     - in
     - 5
     - counter index
   * - ``req_reads``, ``req_writes``
     - in
     - 3 each
     - read and write counts of the request (0 to 4 each)
   * - ``req_sweep``
     - in
     - 1
     - a sweep operation on the line; index and counts are 0
   * - ``req_halve``
     - in
     - 1
     - with ``req_sweep``: 1 halves the line, 0 writes it unchanged (a
       snapshot sweep)
   * - ``req_credit``
     - out
     - 1
     - one pulse per request-queue entry freed; eight pulses after the tag
       clear
   * - ``fill_req_valid``, ``fill_req_line``
     - out
     - 1, 18
     - fill request
   * - ``fill_req_credit``
     - in
     - 1
     - one pulse per top buffer entry freed; the slice starts with 2
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 512
     - the line for this slice's oldest outstanding fill
   * - ``fill_credit``
     - out
     - 1
     - one pulse per landing buffer freed; the top starts with 2 per slice
   * - ``wb_valid``, ``wb_line``, ``wb_data``, ``wb_sweep``
     - out
     - 1, 18, 512, 1
     - a line record; ``wb_sweep`` marks a sweep record
   * - ``wb_credit``
     - in
     - 1
     - one pulse per top input entry freed; the slice starts with 1
   * - ``tag_error``
     - out
     - 1
     - pulses when a tag word is read with bad parity
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` is tied low in RTL and stitched after placement

Requests
~~~~~~~~

A request names one counter and carries a read count and a write count. The
frozen design adds reads plus writes. Both counts travel all the way to
``counter_update``, so the amount can change there alone (see Late change).

The request queue has eight entries of (sweep, halve, line, index, reads, writes)
with 4-bit counts. An arriving increment is added to the tail entry if that
entry names the same line and index, is not a sweep, has not been issued, and
both sums stay within 15; its credit is then returned at once. Otherwise it
takes a new entry. Only an entry that has never been issued takes a tail
merge, so the counts of an issued entry are fixed. The head entry is issued
to the tag lookup and stays in the queue until it commits. A request that waits is issued again (replayed), so
every decision is made on tags and merge entries that are current.

Pipeline
~~~~~~~~

Cycles are counted by the clock edge that ends them, from the edge at which
the request is captured in the slice input register (edge 2 of the increment
path in Budgets).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - issue
     - tag SRAM address presented (both tag SRAMs, the set); from the input
       register when the queue is empty, else from the queue head
   * - lookup
     - tag words out of the SRAMs; parity, 4-way compare, merge-entry match,
       write-back buffer match, ownership and resources checked; decision
       registered in the compare register
   * - read
     - data SRAM of the hit way read at {set, index[4:3]}
   * - write
     - the counter selected by index[2:0] gets the saturating sum, and the
       sub-line is written back

A request is issued at most every second cycle, so a data SRAM alternates
read and write slots and two hits to one sub-line need no bypass: the second
read comes after the first write. Because the lookup of one request ends
before the next is issued, at most one request is ever between issue and
commit.

The decision of the lookup is one of these:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - decision
     - when
   * - hit
     - an increment whose line is valid in a way that no sequence owns, or
       a sweep operation whose line is valid and owned by nothing, with a
       free write-back entry and the line sequencer idle (sweep hit)
   * - merge
     - an increment whose line has a merge entry that is not installing, and
       whose partial count for the counter is at most 210
   * - allocate
     - a miss with a free merge entry, the line in neither the write-back
       buffer nor the output register toward the top
   * - wait
     - anything else: the head is replayed two cycles later

In detail, a request waits when its way is owned by an install or a sweep
hit, when its merge entry is installing, when its partial count is above 210, when a miss finds every merge entry busy, when a miss finds its
line still in the write-back buffer, or when a sweep operation finds a merge
entry of its line.

A hit sets the way's dirty bit and makes it most recent in the set's
pseudo-LRU tree. A merge adds the amount to the entry's partial count of the
counter at the end of the read cycle, so the next lookup, two cycles later,
sees it. The limit of 210 leaves room for the largest amount of the late
change (15 reads and 15 writes make 45), so the lookup does not depend on
how the amount is formed. An allocation takes the lowest free merge entry, records the line and
its kind, sets the partial count of the counter to the amount (the others to
0) and queues a fill request.

Tags, dirty bits and pseudo-LRU
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two 64x28 tag SRAMs hold ways 0-1 and 2-3, 14 bits a way, the lower way in
bits [13:0] and the upper in [27:14]. A way's entry holds the tag in bits
[11:0], the valid bit in bit 12 and in bit 13 the parity bit, which makes the
14 bits even. The SRAMs are written only by an install and by the clear after
reset. Dirty bits (64 x 4) and pseudo-LRU state (64 x 3) are flops, so two
requests never write back stale words of one tag entry.

The pseudo-LRU state of a set points at its least recently used way. Bit 0
picks the pair (0 for ways 0-1, 1 for ways 2-3), bit 1 the way within pair
0-1 and bit 2 the way within pair 2-3. A hit or an install of way w points
bit 0 at the other pair and the pair's own bit at the other way of the pair.
After a reset all three bits are 0. An install's victim is the lowest
invalid way, or else the way that the state points at.

A tag entry with bad parity, read by a lookup or by an install's victim
read, is used as it reads, with its valid bit and tag as stored, and
``tag_error`` pulses; the top keeps a sticky bit per slice.

The slice registers ``rst_n`` once more before use. After the reset the
slice writes zero words into all 64 sets of both tag SRAMs, one set per cycle, then returns its eight request credits, one per
cycle. It takes no request before.

Merge entries and fills
~~~~~~~~~~~~~~~~~~~~~~~

``MERGE_ENTRIES`` entries (12; see Sizes) each hold a local line, a kind
(increment, epoch sweep or snapshot sweep) and a state: waiting for the fill,
landed, installing.
``counter_update`` holds 32 partial counts of 8 bits for each entry.

Fill requests leave in allocation order, through the slice's output register,
with two credits for the top's buffer. A FIFO of entry numbers in that order
tells which entry each fill belongs to, because fills for one slice return in
order.

Two landing buffers take the fills. The line sequencer of ``fill_install``
handles them in arrival order, one at a time, and also runs the sweep hits, so
that at most one sequence owns a way:

Install of an increment entry, in cycles T0 to T10. A sequence owns the
data SRAM of its way in every set, because one SRAM holds one way of all 64
sets:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - cycle
     - tag port
     - data SRAM of way w
     - work
   * - T0
     - install reads the set
     - a request looked up in the cycle before T0 may read
     - starts only in a cycle with no lookup; needs a free write-back entry,
       which is reserved; the merge entry is marked installing; no request
       is issued
   * - T1
     - free (no lookup, since nothing was issued in T0)
     - that request may write
     - victim: the lowest invalid way, else the pseudo-LRU way; the dirty
       bits read here include every committed request; ownership of way w
       is registered at the end of T1
   * - T2
     - requests may be issued from T1 on
     - spare
     - nothing; kept so that the data slots start on a fixed step
   * - T3 to T10
     - requests
     - the install
     - read victim sub-line k, then write sub-line k of fill data plus
       partial counts (saturating), for k = 0 to 3; a dirty victim's
       sub-lines go into the reserved write-back entry
   * - T10
     - install writes the tag (valid, new tag, parity); no request is issued
     - the install
     - dirty bit set, way made most recent; at the end of T10 the merge
       entry and the landing buffer are freed (``fill_credit``), ownership
       is released, and the write-back entry is released if the victim was
       clean

When a fill could start in the cycle in which a sweep hit is decided, the
fill starts and the sweep operation waits. A sweep hit commits straight into
step T3 and owns its way until T10; it
leaves the pseudo-LRU state alone. When an install ends and a hit in the same
set commits in the same cycle, the hit's way is made most recent. The
merge entry has only two states besides free: waiting and installing. Each
landing buffer records the number of its entry.

Lookups from T2 up to and including T10 see the ownership and the
installing mark, so a request issued in T9, which looks up the old tags in
T10, waits for either reason and looks up again after the new tag is
written.

A fill of a sweep entry is a sequence too. At its start it reserves a free
write-back entry and marks the merge entry installing, so that a request to
the line waits from then on. In the next four cycles it writes into the
write-back entry each sub-line of the fill, halved unless the entry is a
snapshot's, plus the partial counts, marks it a sweep record, and at the end
frees the merge entry and the landing buffer. It touches
neither the tags nor the data SRAMs, so a sweep never leaves a line in the
cache.

A sweep hit owns its way from its commit for eight slots: it reads each
sub-line, writes it back halved and puts the halved sub-line into the reserved
write-back entry. A snapshot's sweep hit writes nothing back to the data SRAM
and copies the sub-lines unchanged. The dirty bit is cleared at the commit, so an increment
after the sweep hit sets it again and is written back with the line later.

Write-back buffer
~~~~~~~~~~~~~~~~~

Two line entries in FIFO order and the output register toward the top, with
one credit for the top's one-entry input register. An entry is reserved when a sequence starts and is complete when
its fourth sub-line is in. A record leaves in order, so a sweep record and a
later victim record of one line reach the top in that order. A miss compares
its line with both entries and the output register and waits while it finds
it there. Once the record is in the top, the top's own hold keeps the fill
request behind it.

Top
---

Floorplan
~~~~~~~~~

The die is 601.83 x 401.22 um, 3:2 with the long side north. The eight
slices stand in two rows of four, all R0, 11.232 um apart between columns
and 9.72 um between the rows. The north band, 61.02 um above the near row,
holds the port registers, steer, the fill and write-back merges and the
sweep, and the ``clk`` reset synchroniser. The south strip, 12.96 um under
the far row, holds the APB slave, the two reset synchronisers of the
``apb_clk`` domain and the buffers of the south pins.

No cell can stand over a slice. Wires between the strip and the band, and
from a far slice's north pins to the band, therefore run 170 to 340 um on
M7 with nothing on the way, and unrepeated they broke the slew limit at
379 pins at SS (run 7 in *Runs*). The channel between the two rows holds
20 rows of cells (5.4 um, 2.16 um clear of each slice) for repeaters alone:
one BUFx16f on every net that crosses the channel from the far row or the
strip to the band, or from the band to the strip. A far slice's output then
drives only the few microns to its repeater, and a net between the strip and
the band is cut in half. A repeater on a far slice's north pin would stand
at the end of its wire, so each of these 2,192 pins gets its own BUFx16f at
the foot of the band, right above it, and its wire runs straight down over
the near slice. The channels between the columns carry wires only. Beside
the slice rows, the west and east margins are closed to M2 to M6, because
the router otherwise ran far-row nets through the west margin side by side
on M3 and M5 for 165 um, where they were slow and coupled (run 16 in
*Runs*). The repeater rows take their
supply from M5 and M6 straps that join the M7 grid; elsewhere M5 and M6 stay
out of the channels, where the far row's wires drop to its pins. The scripts
and their sizes are described in *Top-level layout*.

Sample path
~~~~~~~~~~~

``sample_in`` registers each lane at the north edge (edge 0) into a two-entry
skid buffer; ``sample<n>_ready`` is high while the buffer has a free entry and
the ``clk`` domain is out of reset and has finished the tag clear.

``steer`` looks at the head of each lane. It finds lanes whose pages are equal
and lets the lowest of them lead: the leader's request carries the sum of the
group's reads and writes, and the others leave with it. Each slice grants one
request per cycle, round-robin over the four lanes and the sweep walker, and
only with a credit. The chosen request is registered (edge 1) above its
column and sent to the slice. A credit counter of eight per slice starts at 0
and counts the slice's ``req_credit`` pulses.

Fill path
~~~~~~~~~

``fill_request_merge`` keeps two entries for each slice and returns
``fill_req_credit`` as they leave. Each entry notes how many of that slice's
write-backs are inside the top at the end of the cycle in which it arrives,
counting a record that arrives in that cycle and not one that leaves on
``wb_*`` in it. The entry counts them down as they leave and may leave only
at zero. Records of a slice leave in order, so the count-down always
reaches the records that were there first. A round-robin among the
eligible slices fills the north register, and each accepted request pushes
its slice number onto the order FIFO (96 entries, eight slices times twelve
merge entries).

``fill_response`` takes a response into a north register with one skid
entry, and only while the order FIFO holds more requests than responses that
are inside the top. It does not wait for the slice that takes the response
to have room: a response waits in the top instead. It sends the line to all slices with ``fill_valid`` for
the slice at the head of the order FIFO, when that slice has a landing credit.
The near row takes the line straight from that register. The far row takes
it one cycle later from a station register above its column, because its
wires run on bare M7 over the near slice and missed the cycle by 47 ps at
placement; landing credits are counted at delivery, before the station.

Write-back path
~~~~~~~~~~~~~~~

Each slice's record enters a one-entry register above its column (credit back
when it leaves). A registered 2:1 round-robin merge above each column joins
the near and far slice; a chain of registered 2:1 merges then joins the
columns from west to east, so the widest point of the band carries one line.
A path keeps its records in order. The line address is rebuilt before the
column merge, and the slice number travels with the record. The last merge
of the chain writes straight into the north register, which has one skid
entry so that ``wb_ready`` stops there; the fill-request north register has
one too. Sweep records are copied into a free record buffer of the sweep
unit as they enter the north register.

Sweep
~~~~~

The walker copies ``SWEEP_BASE``, ``SWEEP_COUNT``, ``KEEP`` and ``EPOCH`` at
the start, so later writes to those registers take effect at the next start.
``THRESHOLD`` is read as each counter is compared. The walker issues one
sweep operation per line, through the same slice credits as samples, and
keeps at most four outstanding: one for each record buffer. A record buffer is freed when its 32 counters have been read out, one
counter per cycle (33 cycles a buffer), into a read register beside the
buffers; the counter then goes on to the histogram and the threshold compare,
which sit by the hot queue at the west end of the band. The walker sees a
freed buffer one cycle late. Both registers were added after the first top
placement, where the counter select missed by 63 ps over 340 um of band. The histogram bins are 27 bits, enough for every counter of the
region, and are read as 32-bit registers. The extractor
compares each with ``THRESHOLD`` and pushes a report into an eight-entry
queue; a full queue stops the extractor, which stops the walker and nothing
else.

Registers
~~~~~~~~~

The APB slave captures an access and raises a request toward the ``clk``
domain through a two-flop synchroniser. The ``clk`` side performs the read or
write, holds the read data and raises the acknowledge, which returns through a
synchroniser. The APB side then ends the access and drops the request, and the
``clk`` side drops the acknowledge. Address, data and read data are held
stable while they cross. The ``clk`` side's flops are cleared by ``rst_n``,
so a pending access is performed after that reset ends. An acknowledge can
still be crossing when ``rst_n`` falls, so the APB side also takes ``rst_n``
through a synchroniser of its own and ends no access while it is low. The
request then stays up through the reset, and the ``clk`` side takes it again
once it is out of reset. An access whose ``apb_pready`` is already high
when ``rst_n`` falls ends at the next ``apb_clk`` edge with its result from
before the reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 1.000 ns
     - 10 ns
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``rst_n`` and ``apb_rst_n`` are each synchronised in their own domain by a
``reset_sync`` (asynchronous assertion, two-flop release), which ``scan_mode``
bypasses. ``rst_n`` has a second ``reset_sync`` in the ``apb_clk`` domain,
whose only load is the term that ends an APB access. Every other flop has a
synchronous reset, because ASAP7's scan flop has none. Both ``apb_clk``
synchronisers sit in the south strip beside their pins, and the APB slave,
also in the strip, takes their outputs directly. The
``clk`` synchroniser sits in the north band on a leaf of the band's clock
tree, so it is clocked with the other port registers. ``rst_n`` reaches it
through the strip's and the channel's repeaters in about 400 ps, which the
recovery and removal checks time inside the cycle, on top of the 100 ps that
the interface leaves outside the engine.
Its output is registered once more in the band, and the top's own logic
takes that register, so its north-edge valids and readies fall after the
second or third edge of the reset and the band's reset fan-out has a whole
cycle of its own. The register samples the synchroniser's asynchronous
assertion, which can reach it late in a cycle, so it is a second sampling
point at assertion: it may take the reset one edge later, never sooner, and
the interface allows for that edge.
Each slice gets a registered copy of the band's reset and registers
it again, so the slices enter and leave reset two cycles after the top.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. Every wide register with a common load enable
(landing buffers, write-back entries, the write-back merge, the fill
register) is clocked through one.

The modes are func and shift (``scan_en`` and ``scan_mode`` high, both clocks
100 MHz). Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
OCV, 30 ps setup and 8 ps hold uncertainty.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - per slice
     - use
   * - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 2
     - tag ways 0-1 and 2-3, address set
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
     - data, one way each, address {set, sub-line}

Both have one port with chip enable and a whole-word write, pins on their
west edge on M4, and only a typical Liberty view (about 218 ps from clock to
output, 50 ps setup and hold), which timing derates by 10%. Figures that rest
on these views are estimates. The project writes its own simulation model of
each macro, because ``fakeram7_64x28`` ships without one and the shipped model
of the other ORs a write into the old word.

Budgets
-------

Increment latency
~~~~~~~~~~~~~~~~~

An increment to a cached line, without contention, in clock edges after the
north-edge register captures it:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - ``sample_in`` register
   * - 1
     - ``steer`` register (slice chosen, credit taken)
   * - 2
     - slice input register; tag SRAM address presented
   * - 3
     - tag SRAM read
   * - 4
     - compare register
   * - 5
     - data SRAM read
   * - 6
     - data SRAM write

That is 6 of the 8 edges allowed, as measured by the latency bench in every
slice. The station above each column that was kept in reserve for the far
row now carries the fill broadcast, which is not on this path; a station on
the request path would still fit in the 8 edges.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every crossing runs from a flop on one side to a flop on the other. The top's
side holds up to 600 um of wire (repeated in the band, bare over the near row
on M7). The first layouts gave every slice port 650 ps of the 1,000 ps cycle
outside the slice and a 0 ps minimum. The slice's 350 ps covered a flop's
clock-to-output or setup (about 60 ps at SS), 30 ps of uncertainty and an
edge buffer.

The budgets are now taken from flat timing of the routed engine, one
maximum and one minimum for each interface, each holding the worst of the
eight instances with a margin. The far row's fill data, whose wire crosses
the near slice, keeps 760 ps outside the slice, and the slice meets its
setup in the 240 ps left. Input minima of 15 to 50 ps replace the 0 ps that
made the slice add hold cells on every input. *Integration notes*, section
*Slice port budgets*, gives the figures, their derivation and margins.

Throughput and sizes
~~~~~~~~~~~~~~~~~~~~

Eight slices that each start one request every two cycles absorb four per
cycle. At the sustained three per cycle and a 10% miss rate, each slice sees
0.0375 misses per cycle. The DRAM model answers a fill 150 cycles after
accepting it; with the stations out and back and the install, a merge entry
is busy about 165 cycles, so 6.2 entries are busy on average. A miss that
finds no free entry stalls its slice's queue and then the lanes, so the tail
of that distribution sets throughput: cycle models of the plan gave 2.35 to
2.5 per cycle with eight entries and 3.0 with twelve. ``MERGE_ENTRIES`` is
therefore 12, with an eight-entry request queue.

Fills arrive at 0.30 per cycle for the whole engine. A slice's line
sequencer is serial and an install takes eleven cycles, so one slice installs
at most one line every eleven or twelve cycles, and its two landing buffers
cover the credit's round trip. Because responses are delivered in order, a
response for a slice whose buffers are both full holds up the others. The
plan's estimate of 0.56 fills per cycle assumed that two buffers double the
rate; a cycle model of the specification review puts the in-order limit
nearer 0.35 per cycle, which is still above the demand but close to it.
The workload run measures the result. Write-backs leave at up to 0.3 lines
per cycle, against the one per cycle of the merge.

The same review found that an install also blocks the hits to its way for
about nine cycles, and its cycle model put the saturated throughput at 2.3
to 2.5 per cycle with that wait, against 2.9 without it. The workload run,
whose hot lines sit in every way as host traffic leaves them, confirms it:
2,407 to 2,503 samples per 1,000 cycles over four seeds. A hit that selects
the installing way is replayed at the head of its slice's queue, so the
slice takes nothing else meanwhile, and the lanes whose head waits for that
slice stop. The sequence keeps its slots, so the sustained rate at a 10%
miss rate falls short of three per cycle, and the miss is an open item.

Partial counts are 8 bits. A merge is taken only while the partial count is
at most 210, so the largest amount of the late change (45) still fits, and a
request that finds a higher count waits for the install. A page whose line
misses can therefore be counted only about 210 times before its fill
returns, so a stream of one page at four per cycle stalls for part of a fill
latency when its line is not cached.

A sweep operation that misses holds its record buffer for a fill latency,
about 200 cycles from issue to the end of the histogram, so four operations
outstanding sweep about one line in 50 cycles when every line misses: about
0.1 s for all 2M lines at 1.0 GHz. Lines that hit go at the rate of the
histogram, one line in 33 cycles.

Cells
~~~~~

The slice was estimated at 24,000 cells, and about 28,000 with twelve merge
entries, of which merge entries and partial counts are about 40%. The first
synthesis gave 25,821 cells with twelve entries (7,175 flops, 3,072 of them
partial counts), so ``MERGE_ENTRIES`` stays at 12, the largest setting
allowed, which the throughput needs.

The top was estimated at 17,000 cells, of which the write-back merge was
to be about 7,500. That estimate cannot hold: the merge's registers alone
are about 8,500 flops (eight input entries, four column merges, three chain
stages and the north register with its skid, each over 530 bits). Its first
synthesis gave 30,749 cells, 14,168 of them in the write-back merge, within
the sign-off bound of 51,000. SLVT cells are kept under 35%.

Late change
-----------

After the design is frozen, writes count twice. The frozen design adds reads
plus writes in ``counter_update``, both to a cached counter and to a partial
count. The change makes that amount reads plus twice the writes, in that one
place beside the data SRAMs, where spare cells are placed for it. The frozen
RTL, testbench and scripts stay as they are, so make still rebuilds the
frozen slice, and the change comes as patches to copies of them and an ECO
on the frozen slice's routed database.

Counting rule
~~~~~~~~~~~~~

A request carries up to 15 reads and 15 writes, so its amount is 0 to 45
and takes six bits (``read_amount`` and ``write_amount`` grow by one bit).
For example, a cycle with samples of one page on all four lanes, two of them
writes, adds 6 to its counter instead of 4.

.. list-table::
   :header-rows: 1

   * - where the amount goes
     - width
     - at its largest
   * - cached counter, on a hit
     - 16 bits
     - saturates at 65,535, as before
   * - partial count of a merge entry
     - 8 bits
     - never wraps: a merge is taken only while the count is at most 210,
       and 210 + 45 = 255
   * - counter at an install (partial count added)
     - 16 bits
     - saturates at 65,535, as before

The partial counts were sized for the doubled amount when the RTL was
frozen, so their width and the limit of 210 do not change. While a line is
fetched, one of its counters now takes about 105 writes, against 210 reads,
before later samples of it wait for the install.

The sweep and the hot-page report see the weighted counts. The sweep halves
them as before, the histogram bins them as before, and a report carries the
weighted count, so a page of writes alone reaches a given ``THRESHOLD`` with
half the accesses and saturates after 32,768 writes. A write that meets the
halving sweep of its line adds 1 to the written value if it lands before
the halving and 2 if after; which of the two is free, as for a read.

Spare cells
~~~~~~~~~~~

The amount grows from 5 to 6 bits (15 reads and 15 writes make 45). Bit 0 of
the new amount is reads[0], and the rest comes from a 3-bit plus 4-bit adder
(reads[3:1] plus writes) of two half adders and two full adders, in place of
the frozen design's sum of two 4-bit counts. The new top bit turns bit 5 of
two more adders from a half adder into a full adder: the sum of the partial
count, and the raised counter of a hit. The amount registers of the read and
write stages each need one more flop. Built afresh rather than rewired, the
change therefore takes at most 20 cells: eight XOR2, two AND2, four majority
gates, two inverters (the scan flop has only an inverted output), two
buffers and two flops.

The logic of ``counter_update`` is spread over both logic columns and the
rows above the data SRAMs, where the placer moves it as the port budgets
change. Each column therefore gets a group of 24 spare cells that can take
the whole change by itself, so the slice holds 48, more than twice what the
change needs. All are LVT.

.. list-table:: One group
   :header-rows: 1

   * - cell
     - count
   * - ``XOR2x2``, ``XNOR2x2``
     - 3 each
   * - ``FAx1``, ``MAJx2``, ``AND2x2``
     - 2 each
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
   * - ``INVx2``, ``BUFx4f``
     - 2 each
   * - ``SDFHx1``
     - 2

A group is placed after global placement, in rows of at most 4 um around
the point of its column nearest to the centre of the ``u_counter_update``
cells there. The column is the space between the two data SRAMs' pin edges,
over their height, so a group always stands beside the SRAMs. When the
placer puts that logic above the SRAMs, the group stands at the top of the
column. Every input has a tie-low cell of its own and every output is left
open. The gates and their tie cells are fixed and kept from repair. The
spare flops are fixed too but not kept, because the tree builder must reach
their clock pins, and they stay off the scan chains. The floorplan check
counts the spares by cell, and fails when one is missing, has an input off
its own tie cell or stands more than 8 um from that point.

In the routed slice of the port budgets in *Integration notes* (sign-off
run 23), the west group is centred at (42.6, 86.2) um and the east group at
(105.9, 86.2) um, at the tops of their columns just above the data SRAMs.
The ``counter_update`` cells nearest them stand above the SRAMs too, with
their centres 35.1 um and 24.3 um away. Both groups were complete and in the
same places after the clock tree, routing and fill.

The ECO
~~~~~~~

The plan above rests on adders that synthesis builds as ripple chains, where
a new top bit of the amount only turns bit 5 of each sum into a full adder.
The partial count's sum is built that way, but the hit's adder is not:
synthesis merged it with the saturation and the slot multiplexers of
``hit_word``, so the frozen netlist has no net for bits 11 to 13 of the
saturated counter and no half adder at bit 5. A series increment of 32 in front
of the frozen adder missed setup by 186 ps on the data SRAMs' write data.

The ECO therefore works in four places, each found by function in the
frozen netlist (the nets that carry the old amount, the selected counter,
the raised counter and, for bits 11 to 13, ``hit_word``):

- the amount's adder is built anew from the request's counts;
- the top amount bit adds 32 to bits 5 to 7 of the partial count's sum,
  ahead of ``update_sum``;
- the patched RTL's synthesized cone from the selected counter and the
  six-bit ``write_amount`` to the saturated counter takes the place of the
  frozen one; it drives the frozen nets of the saturated counter, or, for a
  bit that either netlist lacks such a net for, that bit's ``hit_word``
  nets;
- ``read_amount[5]`` and ``write_amount[5]`` take two spare flops of the
  east group, which keep their clock leaf and join the scan chain right
  after the register of the bit below.

A hand-built adder in the same place met timing too, but the equivalence
checker could not relate its inner nets to the patched RTL's, so the copy of
the synthesized cone is used. The new logic is in added cells, placed with
every frozen cell locked and then sized and buffered by the repair with
every frozen cell kept from it.
Frozen cells left without a load stay in place with their outputs open, so
the frozen placement is kept whole. The figures, the list of changed
instances and the checks are in *Slice: the late change as an ECO* among
the run records.

Verification
------------

The slice's protocol and its pipeline were model-checked in Murphi before
the slice RTL was written, at the smallest size at which requests collide:
one set of two ways and three lines, two merge entries, two landing buffers
and one write-back entry for the pipeline, and one slice with four merge
entries and single-entry DRAM queues for the messages. Both hold every
increment exactly once, each sweep's halving exactly once, the order of
write-backs of a line and a fill after its write-backs, and both can always
return to idle. Each rule of this specification that a model found
necessary has a run with the rule switched off, which fails: the replay of a
waiting request, ownership by a sweep hit, dirty bits in flops, no issue in
T0, the partial add in the read cycle, the wait after a sweep fill starts,
the top's fill hold, the DRAM controller's separate write-back path and its
clear on ``rst_n``. What the models leave out (a second slice, the sweep
unit, request credits, amounts other than one, the tag clear) is listed in
*Protocol and pipeline models*.

The testbench at the top is self-checking against a reference model of the
counters, the histogram and the hot reports, written from the interface
document. Its runs and what each covers are listed in *Testbench of
counter_engine*. The increment latency, which no port shows, is measured by
a bench of its own that watches the data SRAMs' write enables.

The RTL was frozen at commit 5f0f484. Later RTL changes need a reason from
a report, a review or a failing test, and the late change comes as a patch
on the frozen design (see *Late change*). Since the freeze the top's RTL has
changed once, at commit ef8b68f, to hold an APB access while the ``clk``
domain is in reset, after a bench run showed a write lost across ``rst_n``;
the slice's RTL has not changed. The die outline that the frozen
design gives, 601.83 x 401.22 um, is stated in *RTL freeze and the die
outline* among the run records.
