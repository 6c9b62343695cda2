Levanter read filter specification
==================================

The read filter takes the raw current of 2,048 nanopore channels, cuts each
channel's signal into reads and events, and aligns the first 512 events of
every read against up to 16 target windows. For each read it reports keep,
eject or undecided to the host, together with the target, cost and event
count behind that decision, and it signals ejects back to the sensor on the
eject line. The ASIC subsystem is ``read_filter``. The FPGA prototype
``levanter_top`` wraps it with the I/O cells, PLLs, the SDRAM controller and
the Ethernet host port on an LFE5U-85F-8 in the CABGA381 package.

This document fixes the behaviour, arithmetic and sizes. The ports,
registers and wire formats are given in the interface document
(*Levanter read filter interface*). The bit-exact model in ``model/``
implements every rule given here, and where this document and the model
disagree, the model is wrong.

Main parameters
---------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CHANNELS``
     - 2,048
     - sensor channels, one 16-bit sample each per row
   * - ``SAMPLE_RATE``
     - 5 kHz
     - rows per second at the sensor
   * - ``MIN_EVENT``
     - 5 samples
     - shortest event
   * - ``MAX_EVENT``
     - 255 samples
     - longest event, a longer one is cut
   * - ``LEVELS``
     - 384
     - expected levels per target window
   * - ``TARGETS``
     - 16
     - target windows per bank
   * - ``MAX_EVENTS``
     - 512
     - events aligned per read
   * - ``CHUNK``
     - 64 events
     - unit of alignment work
   * - ``BAND_WIDTH`` (W)
     - 64, later 70
     - cells per anti-diagonal
   * - ``HISTORY``
     - W rounded up to a multiple of 4 (64 or 72)
     - events loaded ahead of a chunk
   * - ``INF``
     - 4,095
     - saturated cost, stands for infinity
   * - ``LANES``
     - 2
     - alignment lanes

Event segmenter
---------------

Samples are unsigned 16-bit currents, higher meaning more current. The
segmenter keeps for each channel a pore phase (``unknown``, ``open``,
``read``), the open event's sample count ``n`` and sum ``S``, the read's
sample count, and the channel's read number. A disabled channel ignores its
samples and is held in phase ``unknown``. After reset, enable and read end by
timeout, the phase is ``unknown``, so a read can start only at an open-pore
to blocked transition.

Every delivered sample ``x`` of an enabled channel with open-pore level
``P`` (a channel setting) and the global event threshold ``T`` is handled
by the first rule that applies:

1. Phase ``unknown``: if ``x >= P`` the phase becomes ``open``.
2. Phase ``open``: if ``x < P`` a read starts. The read number is
   incremented (16 bits, wrapping), ``n = 1``, ``S = x``, the read's sample
   count is 1 and the phase becomes ``read``.
3. Phase ``read`` and ``x >= P``: the read ends. If ``n >= 5`` the open
   event is emitted first. The phase becomes ``open``.
4. Phase ``read`` and the read timeout ``TO`` is not zero and the read
   already holds ``TO`` samples: the read ends by timeout before ``x``. If
   ``n >= 5`` the open event is emitted first. The phase becomes
   ``unknown``.
5. Phase ``read``, ``n >= 5`` and ``|x·n − S| > T·n``: the open event is
   emitted, then ``n = 1`` and ``S = x``.
6. Phase ``read`` and ``n = 255``: the open event is emitted, then ``n = 1``
   and ``S = x``.
7. Otherwise ``n = n + 1`` and ``S = S + x``.

In rules 5 to 7 the read's sample count is incremented. ``x·n`` and
``T·n`` are exact 24-bit products, and ``S`` is exact in 24 bits because
``n <= 255``.

An emitted event has the mean ``M = (S·R[n] + 2^15) >> 16``, where
``R[n] = floor((2^17 + n) / (2n))`` is the rounded reciprocal of ``n``
(``R[5] = 13107``). ``S·R[n]`` is exact in 38 bits and ``M`` fits 16 bits.

Event normalizer
----------------

Each channel has an offset ``O`` (unsigned 16 bits) and a scale ``K``
(unsigned 16 bits, 4.12 fixed point). The normalized level is

``L = clamp((((M − O)·K) + 2^11) >>> 12, 0, 255)``

where ``M − O`` is a signed 17-bit difference, the product is exact and
``>>>`` is an arithmetic shift. Levels are unsigned 8-bit values in the same
units as the target windows' expected levels.

Event queue and chunks
----------------------

Each read owns one of its channel's two read entries (``entry`` 0 or 1),
which also selects one half of the channel's event ring in SDRAM. Event
``k`` of a read (``k`` from 0) is stored at byte
``EVENT_BASE + channel·2048 + entry·1024 + 2k`` as a 16-bit event record.
Events are staged per channel in groups of four and written as one 8-byte
masked write when the fourth event of the group arrives. Only events with
``k < 512`` are queued, and none after the read's decision.

When event ``k = 64c + 63`` has been written, chunk ``c`` of the read is
ready and is appended to the ready-chunk FIFO. A read end raises no chunk. A
read's partial last chunk takes no jobs. The read's *aligned horizon* is
therefore ``A = 64·floor(min(E, 512)/64)`` for a read of ``E`` events.

A new read takes entry 0 if it is free, otherwise entry 1. If both entries are still
held by earlier reads, the new read is aborted at once as undecided with
reason ``overrun``, and none of its events are queued. If a chunk finds the
ready-chunk FIFO full, its read is aborted in the same way.

Alignment
---------

A read is aligned against each live target by an adaptive banded dynamic
programme over events ``e[i]`` (``0 <= i < A``) and expected levels
``r[j]`` with weights ``w[j]`` (``0 <= j < 384``). The weighted cost of a
cell is

``c(i, j) = |e[i] − r[j]| << w[j]``, with ``w[j]`` in 0 to 3,

and the cost of a cell is ``D(i, j) = sat(min(D(i−1, j), D(i, j−1),
D(i−1, j−1)) + c(i, j))``, where ``sat`` clamps at ``INF`` (4,095). A sum
that reaches or passes 4,095 gives 4,095, and ``INF`` plus any cost is
``INF``. The virtual start ``D(−1, −1)`` is 0, and every other cell outside
``0 <= i``, ``0 <= j < 384`` is ``INF``.

Only a band of W cells on one anti-diagonal is kept per step. Band ``s``
has the origin ``(a[s], b[s])``, and its cell ``k`` (``0 <= k < W``) holds
``D(a[s] − k, b[s] + k)``. Cell 0 is the event end of the band and cell
W − 1 is its reference end. Every cell of band ``s`` lies on the
anti-diagonal ``i + j = s − 2``.

Start
~~~~~

Band 0 has the origin ``(W/2 − 1, −W/2 − 1)`` and holds 0 in cell W/2 (the
virtual start) and ``INF`` elsewhere. Band 1 has the origin
``(W/2, −W/2 − 1)`` and is all ``INF``, and its move ``m[1]`` is an event
move. For W = 70 the origin of band 0 is ``(34, −36)``.

Steering
~~~~~~~~

Step ``s`` (from 2) computes band ``s`` from bands ``s − 1`` and ``s − 2``.
Its move ``m[s]`` is decided from band ``s − 1`` alone:

- If the reference end already sits on the last level
  (``b[s−1] + W − 1 >= 383``), ``m[s]`` is an event move.
- Otherwise, if the reference end is cheaper than the event end
  (``D[s−1][W−1] < D[s−1][0]``), ``m[s]`` is a reference move.
- Otherwise (the event end is cheaper, or they are equal) ``m[s]`` is an
  event move.

An event move gives ``a[s] = a[s−1] + 1``, ``b[s] = b[s−1]``. A reference
move gives ``a[s] = a[s−1]``, ``b[s] = b[s−1] + 1``. Ties therefore move
toward the events, and the band never reaches past level 383.

Cell update
~~~~~~~~~~~

For cell ``k`` of band ``s`` at ``(i, j) = (a[s] − k, b[s] + k)``, with
``E`` meaning an event move and ``R`` a reference move, the neighbours are
taken from the two stored bands as follows. An index outside
``0 <= k < W`` reads ``INF``.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - ``m[s] = E``
     - ``m[s] = R``
   * - up ``D(i−1, j)``
     - ``D[s−1][k]``
     - ``D[s−1][k+1]``
   * - left ``D(i, j−1)``
     - ``D[s−1][k−1]``
     - ``D[s−1][k]``
   * - diagonal ``D(i−1, j−1)``
     - ``D[s−2][k − 1 + [m[s−1] = R]]``
     - ``D[s−2][k + [m[s−1] = R]]``

If ``i < 0``, ``j < 0`` or ``j >= 384``, the cell is ``INF``. Otherwise it is
``sat(min(up, left, diagonal) + c(i, j))``. Step ``s`` needs the events
``e[a[s] − W + 1]`` to ``e[a[s]]`` and the levels ``r[b[s]]`` to
``r[b[s] + W − 1]``.

Until ``a = W − 1`` both band ends are ``INF``, so the first steps slide
the band along the events, and the event count of a band starts at
``W/2 + 2`` while only the first cells are aligned. A threshold table must
allow for this offset (about 34 events at W = 64 and 37 at W = 70), so its
pass levels for small counts should be 0.

Pass and stop
~~~~~~~~~~~~~

After step ``s`` the band's event count is ``n = a[s] + 1`` and its
minimum ``B[s]`` is the least cost of the band's W cells. The threshold
table entry for ``n`` holds a pass level ``PASS[n]`` and a bound
``BOUND[n]`` (both 12 bits). The target

1. passes at ``n`` with cost ``B[s]`` if ``B[s] < PASS[n]``, otherwise
2. stops at ``n`` with cost ``B[s]`` if ``B[s] > BOUND[n]``.

A pass therefore needs a pass level above 0, and a bound of 4,095 never
stops. Where ``PASS[n] > BOUND[n]`` the pass test wins. A target that passes
or stops makes no further steps and takes no further jobs for that read.

Pause and resume
~~~~~~~~~~~~~~~~

A job aligns one target of one read over the events available so far,
``A_c = 64(c + 1)`` after chunk ``c``. Before step ``s`` the lane checks
the move: if ``m[s]`` is an event move and ``a[s−1] + 1 >= A_c``, the job
pauses before step ``s``. The saved band state holds bands ``s − 1`` and
``s − 2`` with their origin and ``m[s−1]``, and the next job for the same
read and target resumes with exactly step ``s``. Every step with event
count ``n <= A_c`` has then been made, so a target that has paused after
chunk ``c`` has been carried past every count up to ``A_c``. Because a
step depends only on the two stored bands, the events and the target, the
sequence of steps is the same for every way of cutting the events into
jobs.

A lane reports each job's end as a *job outcome*: passed, stopped or paused,
with the event count and cost of the pass or stop, or for a pause the count
``A_c`` and the band minimum of its last step.

Read decision
-------------

A read's decision is formed from job outcomes only, at the end of a chunk
when every job of that chunk has reported. At that point every live target
has been carried past ``A_c``. The rules are applied in order:

1. If any target passed, the candidate is the target with the smallest pass
   count, then the lowest cost, then the lowest index. The decision is the
   channel's match action (keep or eject) with the candidate's count and
   cost. Reason ``pass``.
2. Otherwise, if no live target is left, the candidate is the target that
   stopped last (largest stop count, then lowest cost, then lowest index),
   and the decision is the opposite of the match action. Reason ``stop``.
3. Otherwise, if ``A_c = 512``, the read is undecided with reason
   ``limit``.
4. Otherwise, if the read has ended and this was its last full chunk, the
   read is undecided with reason ``end`` (or ``timeout``).

In 3 and 4 the candidate is the live target with the lowest cost after the
chunk (the lowest index on equal costs) and the event count is ``A_c``. If
the read's last full chunk was aligned before the read ended, rule 4 is
applied at the read end. A read that ends with ``A = 0`` is undecided at its
end with reason ``end``, no candidate, cost 4,095 and event count 0. A read
whose bank has no live target is undecided at its first chunk with reason
``stop``, no candidate, cost 4,095 and event count 0. Records of aborted
reads (reasons ``overrun``, ``disabled`` and ``lost``) carry no candidate,
cost 4,095 and event count 0.

Because the candidate is the earliest pass over all counts, and no target
can pass at a count that another target has not yet reached, the decision is
the same for every chunk size and lane assignment. The model checks this by
running every case with chunk sizes 1, 7, 64 and 100 at W = 64 and 70.

Per-read table
--------------

Each channel has two read entries. An entry is ``free``, ``open``,
``ended``, ``aborted`` or ``decided``, and holds the read number, the bound
bank, the event count, the live-target mask, the chunks queued or in flight,
and the running outcome (best pass, last stop, best live cost).

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
   * - ``free``
     - read start
     - ``open``, bound to the active bank
   * - ``open``
     - read end or timeout
     - ``ended``
   * - ``open``, ``ended``
     - decision by rule 1 to 4
     - ``decided``
   * - ``open``, ``ended``
     - overrun, disable, link loss, memory reset
     - ``aborted``
   * - ``decided``, ``aborted``
     - no chunk queued or in flight
     - ``free``

Every read gets exactly one decision record, issued when its entry enters
``decided`` or ``aborted``. Chunks and job outcomes of a read whose entry is
no longer ``open`` or ``ended`` (or holds another read number) are dropped.
An eject is sent on the eject line only when the read is still ``open`` at
its decision, and the record's eject-sent flag says whether it went. An
entry keeps its bank bound until it is ``free``, so the host cannot rewrite
a bank that a queued chunk will still read.

Scheduling and state swap
-------------------------

Ready chunks are served oldest first. For each chunk the scheduler reads the
chunk's 64 events and the ``HISTORY`` events before it into a chunk buffer
(events before event 0 are never used, because their cells are ``INF``).
It then issues one job per live, unfinished target of the read, in target
order, to whichever lane is free. A job is not issued while the other lane
holds a job of the same channel and target, and the jobs of a chunk are not
issued while a job of an earlier chunk of the same read is still in flight.
The first chunk's jobs start from bands 0 and 1 and load no state. Every
other job loads its band state from the slot of its channel and target, and
every job that pauses stores its band state there.

The memory port keeps requests in order, and a request enters it with all
its write beats as one unit.

Band state format
-----------------

A band state is ``2·W`` costs of 12 bits and a 64-bit header, packed little
end first into 128-bit beats: band ``s − 1`` cells 0 to W − 1, then band
``s − 2`` cells 0 to W − 1, then the header. At W = 64 that is 12 beats of
costs and a half beat of header (200 bytes, 13 beats). At W = 70 it is
1,744 bits (218 bytes, 14 beats). The slot is 256 bytes for both.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 9:0
     - ``a[s−1]``, two's complement
   * - 19:10
     - ``b[s−1]``, two's complement
   * - 20
     - ``m[s−1]`` (1 = reference move)
   * - 22:21
     - status (0 live, 1 passed, 2 stopped)
   * - 32:23
     - outcome event count
   * - 44:33
     - cost (outcome cost, or band minimum of the last step)
   * - 63:45
     - zero

Trace capture
-------------

The host arms the trace for one channel, and the next read that starts on
that channel is traced. Every step ``s`` of every job of that read writes
one 36-bit entry at address ``target·1024 + (s − 2)``. Since
``a[s] + b[s] = s − 2``, ``a <= 511`` and ``b <= 384 − W``, the step index
stays below 832.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 9:0
     - ``a[s]``
   * - 19:10
     - ``b[s]``, two's complement
   * - 20
     - ``m[s]`` (1 = reference move)
   * - 32:21
     - band minimum ``B[s]``
   * - 35:33
     - status (0 step, 1 passed here, 2 stopped here)

Steps after a pass or stop are not written.

Host tables and channel settings
--------------------------------

Target windows, target masks and the threshold table live in two banks. You
load the inactive bank and commit it, which makes it the active bank. Each
read binds to the bank that is active when the read starts, and keeps it
until its entry is ``free``. Writes to a bank are refused while it is active
or while any entry is bound to it. A commit that names the active bank
changes nothing, so commits can be repeated safely. A commit and a read start
in the same cycle take effect in that order.

A channel's open-pore level, offset and scale can be written only while the
channel is disabled. Disabling a channel aborts its unresolved reads (open
or ended) as undecided with reason ``disabled`` and puts the channel in
phase ``unknown``. The match action can be changed at any time and applies
to decisions made after the change.

Read timeout
------------

``READ_TIMEOUT`` counts samples. A read that already holds ``TO`` samples
when its next sample arrives ends by timeout at that sample (segmenter rule
4). This is a read end in every respect: the full chunks completed before
it are aligned and their outcome applies, and the read is undecided with
reason ``timeout`` only if they give no decision. The decision therefore
does not depend on how long the chunks waited, and the bit-exact model
gives the same record. The channel then waits for an open-pore sample
before its next read can start, so a clogged pore cannot hold a bank for
ever.

Overrun
-------

At the specified load no overrun occurs. Above it, a new read that finds
both entries of its channel held, or a chunk that finds the ready-chunk
FIFO full, aborts that read as undecided with reason ``overrun`` and
increments ``OVERRUNS``. The channel goes on with its other read and with
later reads, and the design never hangs.

Domain resets
-------------

Every clock domain can be reset alone by the host (``DOMAIN_RESET``), by
the loss of its PLL's lock and, for the link, by the link monitor. No port
accepts a transfer while the logic behind it is in reset, and every async
FIFO holds both sides empty until both sides are out of reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - What a reset of that domain alone does
   * - link
     - The receiver loses word and row alignment, and a partly received row
       is discarded. The link monitor declares the link down, which aborts
       every open read with reason ``lost`` and puts every channel in phase
       ``unknown``. Ended reads keep their queued chunks and are decided
       normally. After the reset the receiver realigns on the frame pair,
       and samples reach the segmenter again within 10 ms of relock.
   * - core
     - All of ``read_filter`` except the link capture is cleared: channel
       phases, the per-read table, the ready-chunk FIFO, both lanes and the
       record counter. The memory port's core side is cleared too, and the
       SDRAM controller cancels its current and queued requests and empties
       its data path while refresh goes on, so no stale read beat can reach
       the reopened port. The port reopens only when the controller reports
       idle. The host port keeps answering, with status 3 for core
       registers. The first record after the reset is an epoch marker.
   * - memory
     - The SDRAM contents are lost and the controller reinitializes the
       part. The core side of the memory port, the state swap, the event
       staging and the ready-chunk FIFO are cleared, every job in flight is
       dropped, and every unresolved read, open or ended, is aborted with
       reason ``lost``. A read that starts after the memory port is up again
       is handled normally.
   * - Ethernet receive
     - Frames in reception are lost. Commands not yet received are lost and
       the host repeats them (commands are idempotent).
   * - Ethernet transmit
     - Replies and records waiting in the host port are lost. Records keep
       their numbers, so the host sees the loss as a gap in the record
       numbers.

Link loss and relock
--------------------

The link monitor runs in the core domain and watches a toggle that the
receiver flips on every eighth word marker. It declares the link down after
1 µs without a toggle or when the link PLL loses lock. It then holds the
link domain in reset for at least 10 µs and until the link PLL has been
locked for 100 µs, and re-arms its 1 µs watch at the first marker after
release. A host reset of the link domain trips the monitor in the same way,
and the monitor releases on lock alone, so the link cannot stay down for
good. Open reads at a loss are aborted and not resumed.

Full load
---------

Full load is 2,048 enabled channels, each producing one event per five
samples, with read starts independent between channels. A read can start
only at an open-pore to blocked transition, so no reset or relock can
synchronize the channels. A burst of every channel completing a chunk in
the same instant would take about 37 ms to clear, which is above the 20 ms
decision bound, and is outside the specified load.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Samples
     - 2,048 × 5 kHz
     - 10.24 M/s, 163.8 Mb/s
   * - Link load
     - 2,049 words × 4 cycles of 20,000 link cycles per row
     - 41%
   * - Events, worst
     - 10.24 M/s ÷ 5
     - 2.048 M/s
   * - Steps per read and target, most
     - 512 events + (384 − 64) levels, from ``a + b = s − 2``
     - 832, 104 per chunk
   * - Band steps
     - 2.048 M × 832/512 × 16
     - 53.2 M/s
   * - Jobs
     - 2.048 M ÷ 64 × 16
     - 512,000/s
   * - Lane load
     - 512,000 × (104 + 10) ÷ (2 × 50 M)
     - 58%
   * - Steps in one first chunk, most
     - 63 + 320 − 1
     - 382
   * - Memory traffic
     - 512,000 × 416 B + 32,000 × 256 B + 2.048 M × 2 B
     - 225 MB/s of 373 MB/s usable
   * - SDRAM time
     - state 61.4 M, event writes 5.1 M, chunk reads 2.4 M, refresh
       0.6 M cycles/s
     - 52% of 133.3 M
   * - Chunk service
     - 16 × 114 cycles ÷ 2 lanes at 50 MHz
     - 18.2 µs
   * - Decision latency, worst at full load
     - 1,024 chunks queued × 18.2 µs + 100 µs flush + 20 µs
     - 18.8 ms of 20 ms
   * - Block RAMs
     - see the run record of the full-size build
     - 208 available

The memory port is 128 bits wide at 50 MHz (800 MB/s), because 32 bits at
50 MHz would carry only 200 MB/s. The ready-chunk FIFO holds 1,024 chunks,
which is the most that can wait without breaking the 20 ms bound.
