Interface of the access-counter engine
======================================

The engine counts host accesses to 4 KB pages of device memory. Each access
sample names a 26-bit page number and says whether it was a read or a write.
For every page the engine keeps a 16-bit counter in a 128 MB counter region of
device DRAM, and caches those counters in eight slices. An epoch sweep, started
by firmware, halves every counter of a range of lines, builds a histogram of
the halved values and reports the pages whose halved count is above a
threshold.

This document is what is seen at the ports and the registers of
``counter_engine``. It is written so that the block can be verified from it
alone.

Addresses and data
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - item
     - width
     - layout
   * - page number
     - 26
     - line address in bits [25:5], counter index in bits [4:0]
   * - line address
     - 21
     - 2,097,152 lines of 64 bytes cover the 128 MB region
   * - line
     - 512
     - 32 counters; counter *i* in bits [16i+15:16i]
   * - counter
     - 16
     - unsigned, saturates at 65,535

The DRAM address of a line is not part of this interface: the DRAM controller
maps the 21-bit line address onto the counter region.

A counter's value is defined as the DRAM copy plus every increment that the
engine has accepted for it and not yet written back. Reads count 1 and writes
count 1 each. Addition saturates at 65,535.

Ports
-----

All ports are synchronous to ``clk`` except the APB slave (``apb_clk``) and
the two resets. Every transfer uses a valid/ready handshake: a transfer takes
place on a rising edge of ``clk`` at which both valid and ready are high. Once
valid is high, the sender must hold valid and the payload unchanged until the
transfer. Ready may rise and fall freely. Every output of the engine comes from
a register.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``hot_valid``
     - out
     - 1
     - a hot-page report is offered
   * - ``hot_ready``
     - in
     - 1
     - the migration engine takes the report
   * - ``hot_data``
     - out
     - 64
     - report: page [25:0], written count [41:26], epoch [63:42]
   * - ``sample<n>_valid``
     - in
     - 1
     - access sample on lane *n* (0 to 3)
   * - ``sample<n>_ready``
     - out
     - 1
     - lane *n* accepts a sample
   * - ``sample<n>_page``
     - in
     - 26
     - page number
   * - ``sample<n>_write``
     - in
     - 1
     - 1 for a write access, 0 for a read
   * - ``fill_req_valid``
     - out
     - 1
     - a line is requested from DRAM
   * - ``fill_req_ready``
     - in
     - 1
     - the DRAM controller takes the request
   * - ``fill_req_addr``
     - out
     - 21
     - line address
   * - ``fill_resp_valid``
     - in
     - 1
     - a line returns from DRAM
   * - ``fill_resp_ready``
     - out
     - 1
     - the engine takes the line
   * - ``fill_resp_data``
     - in
     - 512
     - the line
   * - ``wb_valid``
     - out
     - 1
     - a line is written to DRAM
   * - ``wb_ready``
     - in
     - 1
     - the DRAM controller takes the line
   * - ``wb_addr``
     - out
     - 21
     - line address
   * - ``wb_data``
     - out
     - 512
     - the line

.. list-table:: South edge
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 1.0 GHz (the DFI clock at 1:4)
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - reset of the ``apb_clk`` domain, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB slave controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the cycle in which ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - the access ends
   * - ``apb_pslverr``
     - out
     - 1
     - the access ended in error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode: the reset synchronisers are bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37 each
     - scan chains; see Test below

In functional use ``scan_en`` and ``scan_mode`` are held low.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Budgets are the delay outside the engine, from the mean clock arrival at the
port registers, and hold in both directions of an interface.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the engine
   * - hot-page report
     - 0.55 ns
   * - sample lanes
     - 0.40 ns
   * - fill request, write-back
     - 0.50 ns
   * - fill response
     - 0.45 ns
   * - APB
     - 4.0 ns of the 10 ns ``apb_clk`` period
   * - scan (shift mode, 100 MHz)
     - 4.0 ns

Ports are driven by a BUFx2 cell and loaded with 5 fF.

Access samples
--------------

A sample accepted on any lane adds one to the counter of its page. The four
lanes are independent: each has its own ready, and a held lane never blocks
another unless both wait for the same slice. The order in which samples of
different lanes, or of different cycles, reach one counter is free, because
every increment is counted and the sum does not depend on the order.

Samples of one cycle that name the same page are combined into one request, so
a stream of accesses to one cached page is counted at up to four per cycle.
While a page's line is being fetched, the lanes accept at least 210 samples
of one counter (105 writes with the late change). How many more they take
before later samples of it wait at the lanes is free.

``sample<n>_ready`` is low while ``rst_n`` is asserted (from the edges that
*Resets* gives), and for at most 80 cycles after it is released, while every
slice clears its tags.

The engine takes about 2.4 samples per cycle on average at a 10% miss rate,
for samples of random pages, whose lines sit in every way of every slice,
and four per cycle while every sample hits in the cache and spreads over the
slices. A lane whose samples all go to one slice gets half a sample per
cycle.

Fill requests and responses
---------------------------

The engine asks for a line with ``fill_req_addr`` when a sample or a sweep
misses in its cache. It never asks again for a line that it has asked for and
not yet received. Responses carry no tag, so the DRAM controller must return
them in request order, exactly one response for each request.

``fill_resp_ready`` is high only while at least one accepted request has no
response yet and the engine has room for the response. It is low while
``rst_n`` is asserted, from the edges that *Resets* gives.

Write-backs
-----------

A write-back carries a full line. It has two causes: a dirty line leaves the
cache to make room for a fill, and a sweep writes every halved line. A line
that has counted no sample since it was read from DRAM or last written back
is never written back as a victim, so a victim write-back always differs
from the line in DRAM unless its changed counters have all saturated. The engine
never holds a write-back back for the hot-page port, the histogram or a fill
response.

Ordering rules
~~~~~~~~~~~~~~

The engine keeps these rules:

- Two write-backs of one line leave in the order in which they were made, so
  DRAM ends with the newer line.
- A fill request for a line leaves only after every write-back of that line
  that was made before it has been accepted on ``wb_*``.

The DRAM controller must keep these rules:

- A fill request accepted after a write-back of the same line returns the
  written line.
- Fill responses return in the order of their requests.
- Write-backs are accepted, eventually, while ``fill_resp_ready`` is low,
  whatever fills are outstanding. The engine may need to write back a victim
  before it can take the next fill response, so a controller that serves both
  from one queue in order can deadlock.
- Asserting ``rst_n`` also clears the controller's queues toward the engine,
  so that no response to a request from before the reset arrives after it.
  Write-backs that the controller has accepted are still written.
- A fill of a line is not served while a write-back of that line that was
  accepted before it is still queued.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - samples of one page in one cycle
     - combined; the counter grows by their number
   * - samples of one page in successive cycles
     - each counted; the order is free
   * - samples to a line whose fill is outstanding
     - counted; they are added when the line arrives
   * - a sample and a sweep of the same line
     - the sample is counted exactly once: either before the halving (and
       halved with the rest) or after it. Which of the two is free
   * - a victim write-back and a later fill of the same line
     - the fill request leaves after the write-back; the controller returns
       the written line
   * - a sweep write-back and a later victim write-back of the same line
     - both leave, in that order
   * - a hot report pending when a new sweep starts
     - it leaves before any report of the new sweep, with its old epoch
   * - two APB accesses
     - APB serves one at a time

Epoch sweep
-----------

Firmware writes ``SWEEP_BASE`` and ``SWEEP_COUNT`` and then writes 1 to
``CONTROL.START``. The engine then visits each line from ``SWEEP_BASE`` to
``SWEEP_BASE + SWEEP_COUNT - 1`` (modulo 2^21) exactly once, in an order that
is free. For each line it:

1. halves every counter of the line (a right shift by one);
2. writes the halved line to DRAM on ``wb_*``;
3. adds one to the histogram bin of each written counter;
4. reports each counter whose written value is greater than ``THRESHOLD`` on
   ``hot_*``.

A snapshot sweep (``CONTROL.KEEP`` set with ``START``) does the same without
the halving, so that DRAM, the histogram and the reports show the exact
counts. Firmware uses it to read counters exactly, for example before the
expander is powered down.

Samples keep being counted during a sweep. A sample counted while a line's
fill for the sweep is outstanding is added after the halving, so a written
value can exceed 32,767. The histogram has 16 bins: bin 0 holds 0, bin *k*
(1 to 14) holds 2^(k-1) to 2^k - 1, and bin 15 holds 16,384 and above.

A sweep of a line that is not cached reads it from DRAM with a fill request
and writes it back. A sweep never leaves a line in the cache that it did not
find there.

``STATUS.BUSY`` is high from the start until the last line's record has passed
the histogram and every hot report of the sweep has been queued. ``EPOCH``
counts finished sweeps, so during a sweep it holds the number of sweeps
finished before it, and a report carries that value in 22 bits. ``EPOCH``
is incremented when ``BUSY`` falls. ``SWEEP_BASE``, ``SWEEP_COUNT`` and
``KEEP`` are taken at the start, so writing them during a sweep affects only
the next one. ``THRESHOLD`` is read as each counter is compared, so a write
during a sweep applies to the counters compared after it. A write to
``CONTROL.START`` while a sweep runs is ignored. A held ``hot_ready`` slows
the sweep and nothing else. With ``hot_ready`` low, a sweep of at most eight
reports ends, one of nine may end, and one of ten or more waits for
``hot_ready``.

Hot-page reports
----------------

A report is offered on ``hot_*`` for each counter of a swept line whose written
value is greater than ``THRESHOLD``. ``hot_data`` holds the page number in bits
[25:0], the written count in bits [41:26] and the epoch in bits [63:42]. Reports
of one line leave in counter order. The order between lines is free.

Registers
---------

The APB slave takes 32-bit accesses at word addresses. Each access is carried
to the ``clk`` domain and back, so an access takes five ``apb_clk`` cycles
from its setup phase to ``apb_pready``, and at most eight outside resets.
Every register lives in the ``clk`` domain. An access to an address not listed
ends with ``apb_pslverr`` high; a read then returns 0 and a write changes
nothing. A write to a read-only register is ignored and ends without an
error. Bits that the table does not list read as 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41430001
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``START``: write 1 to start a sweep; bit 1 ``KEEP``: with
       ``START``, a snapshot sweep that writes every line unchanged instead
       of halved; both read as 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY`` (read only); bits [15:8] ``TAG_ERROR``, one sticky bit
       per slice, set by a tag word read with bad parity, cleared by writing
       1; a set and a clear in one cycle leave the bit set
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0xFFFF
     - bits [15:0]: a written count above this is reported
   * - 0x010
     - ``SWEEP_BASE``
     - RW
     - 0
     - bits [20:0]: first line of the sweep
   * - 0x014
     - ``SWEEP_COUNT``
     - RW
     - 0
     - bits [21:0]: number of lines, 0 to 2,097,152; a larger value wraps
       round the region and visits lines again
   * - 0x018
     - ``EPOCH``
     - RO
     - 0
     - bits [21:0]: finished sweeps
   * - 0x040 + 4*k
     - ``HIST<k>``
     - RO
     - 0
     - histogram bin *k* (0 to 15) of the current or last sweep; cleared by
       ``CONTROL.START``; a sweep of the whole region can't overflow it

With the reset value of ``THRESHOLD`` no page is reported. A sweep of
``SWEEP_COUNT`` 0 ends at once and increments ``EPOCH``.

Resets
------

Each reset clears only its own domain, and each is synchronised inside the
engine, so it can be asserted and released at any time. A transfer counts
only at a clock edge at which the reset of its domain is high. At the first
three edges after ``rst_n`` is asserted, an output valid or ready of the
engine can still be high (at the first two when ``rst_n`` falls at least
600 ps before an edge, as in a simulation without delays); transfers at
those edges are void on both sides, and the DRAM controller's queue clear on
``rst_n`` must include them. At the first edge after ``apb_rst_n`` is
asserted, ``apb_pready`` can still be high, and the same holds for that
edge.

``rst_n`` must stay low for at least four ``clk`` cycles. The top's logic
and the slices take the reset at different edges (the slices two later), and
a shorter pulse can let the top run again while a slice is still running
from before the reset.

``rst_n`` alone:

- clears every register to its reset value, the cache (every counter that
  was cached and not yet written back is lost), the fill and write-back
  queues, the sweep and the hot-page queue;
- lowers every valid and ready of the north edge while it is asserted and
  for the tag clear after it (ready ports until the clear ends, valid ports
  until there is something to send);
- leaves an APB access pending. It ends once the ``clk`` domain is out of
  reset, and acts on the registers after their reset. An access that had
  already acted before the reset then acts again. An access whose
  ``apb_pready`` is already high when ``rst_n`` falls ends at the next
  ``apb_clk`` edge, with its result from before the reset.

``apb_rst_n`` alone:

- returns the APB slave to idle and lowers ``apb_pready``; the APB master is
  expected to be reset with it;
- leaves every register, the cache and the traffic on the north edge
  untouched;
- an access in progress when it is asserted may or may not act on its
  register, and never acts with another address or data.

No port takes a transfer while the logic behind it is in reset.

With ``scan_mode`` high the synchronisers are bypassed, so the release of
``rst_n`` reaches the engine two ``clk`` edges sooner than in functional use,
and that of ``apb_rst_n`` two ``apb_clk`` edges sooner.

Late change: writes count twice
-------------------------------

The ECO database of the engine (the late change) counts a write sample 2
and a read sample 1. Everything else on this page holds for it unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - frozen design
     - with the late change
   * - a read sample adds
     - 1
     - 1
   * - a write sample adds
     - 1
     - 2
   * - counter saturates at
     - 65,535
     - 65,535, after 32,768 writes alone
   * - samples of one counter that the lanes accept while its line is
       fetched (more is free)
     - at least 210
     - at least 210 reads, or at least 105 writes

A counter's value is the DRAM copy plus the weight of every sample that the
engine has accepted for it and not yet written back, and the addition
saturates at 65,535. Samples of one page in one cycle are combined into one
request, which adds its reads plus twice its writes. For example, four
samples of one page in a cycle, two of them writes, add 6.

Write-backs, the sweep and the hot-page reports carry these weighted
counts. The sweep halves them, the histogram bins them and a report is made
for a written value greater than ``THRESHOLD``, exactly as for the frozen
design, so a page of writes alone is reported after half the accesses. A
write and the halving sweep of its line may still meet in either order: the
write then adds 1 to the written value when it is counted before the
halving and 2 when it is counted after, and which of the two is free. For
example, a counter at 5 swept with one write is written as 3 or 4, and with
one read as 3 either way.

Test
----

In shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at
100 MHz. There are 37 scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes the two clock domains:

.. list-table::
   :header-rows: 1

   * - chains
     - content
   * - 4k to 4k+3
     - slice *k* (k = 0 to 7)
   * - 32 to 35
     - top logic in the ``clk`` domain
   * - 36
     - top logic in the ``apb_clk`` domain

Scan flops invert (the cell library's scan flop has only an inverted output),
so a chain may present its data inverted; the test program is written from
the stitched netlist.
