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
disagree, the model is wrong. Where an ordering rule was settled while the
RTL was written, this document gives the design as built.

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
     - 70 (64 is also supported)
     - cells per anti-diagonal
   * - ``HISTORY``
     - W rounded up to a multiple of 4 (72, or 64 at W = 64)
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
samples and is held in phase ``unknown``. After reset, enable, link loss and
read end by timeout, the phase is ``unknown``, so a read can start only at
an open-pore to blocked transition.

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
   already holds ``TO`` samples or more: the read ends by timeout before
   ``x``. If ``n >= 5`` the open event is emitted first. The phase becomes
   ``unknown``, and ``x`` is used up, so the next sample is handled by
   rule 1 even if ``x >= P``.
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
(``R[5] = 13107``). ``S·R[n]`` is exact in 38 bits. ``M`` fits 17 bits and
is at most 65,648, because ``R[n]`` rounds up for some ``n``.

Event normalizer
----------------

Each channel has an offset ``O`` (unsigned 16 bits) and a scale ``K``
(unsigned 16 bits, 4.12 fixed point). The normalized level is

``L = clamp((((M − O)·K) + 2^11) >>> 12, 0, 255)``

where ``M − O`` is a signed 18-bit difference, the product is exact and
``>>>`` is an arithmetic shift. Levels are unsigned 8-bit values in the same
units as the target windows' expected levels.

Event queue and chunks
----------------------

Each read owns one of its channel's two read entries (``entry`` 0 or 1),
which also selects one half of the channel's event ring in SDRAM. Event
``k`` of a read (``k`` from 0) is stored at byte
``EVENT_BASE + channel·2048 + entry·1024 + 2k`` as a 16-bit event record,
which holds the level in bits 7:0 and a 1 in bit 15 for event 0 of the read,
all other bits being 0. ``EVENT_BASE`` is ``0x800000``, and bits 7:0 of an
event record are at the lower address. Events are staged per channel in
groups of four and written as one 8-byte masked write when the fourth event
of the group arrives. Only events with ``k < 512`` of a read that is still
open are queued. Events that arrive while the memory side is down are
accepted and discarded.

The per-read table counts chunk ``c`` of a read when it passes event
``k = 64c + 63`` to the event queue, so it always knows how many of the
read's chunks are still to come. The chunk is ready, and is appended to the
ready-chunk FIFO, once the write that holds that event has been handed to
the memory port. A read end raises no chunk, and a read's partial last
chunk takes no jobs. The read's *aligned horizon* is therefore
``A = 64·floor(min(E, 512)/64)`` for a read of ``E`` events. A chunk that
becomes ready after its read has ended is served like any other.

A new read takes entry 0 if it is free, otherwise entry 1. If both entries
are still held by earlier reads, the new read is aborted at once as
undecided with reason ``overrun``, and none of its events are queued. Its
later end and events find no entry and are ignored. If a chunk finds the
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
allow for this offset (37 events at W = 70 and 34 at W = 64), so its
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
``A_c`` and the band minimum of its last step (4,095 if the target has made
no step yet). Every job of a chunk runs to its pass, stop or pause, even
when another target of the read has already passed inside the chunk.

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
every full chunk of the read has already been aligned when the read ends,
rule 4 is applied at the read end, with the candidate of the last chunk and
the event count ``A``. Without this, such a read would hold its entry for
ever.

The records below carry no candidate (candidate target 0), cost 4,095 and
event count 0, and their decision is undecided. An aborted read gives one
of the last four.

.. list-table::
   :header-rows: 1

   * - Case
     - Reason
     - Bank in the record
     - Issued
   * - the read ends with ``A = 0``
     - ``end`` or ``timeout``
     - the read's bank
     - at the read end
   * - the read's bank has no live target
     - ``stop``
     - the read's bank
     - at the scheduler's request for its first chunk
   * - a start finds no free entry, or a chunk finds the ready-chunk FIFO
       full
     - ``overrun``
     - the active bank at a start, the read's bank at a chunk
     - at once
   * - the channel is disabled
     - ``disabled``
     - the read's bank
     - when the disable reaches the per-read table
   * - link loss, memory reset, or a start while the memory side is down
     - ``lost``
     - the read's bank, or the active bank at a start
     - during the reset sweep, or at the start
   * - a chunk is late when the scheduler asks for it, and the table would
       otherwise answer go
     - ``late``
     - the read's bank
     - when the chunk request reaches stage E of the per-read table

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
     - overrun, disable, link loss, memory reset, late chunk
     - ``aborted``
   * - ``decided``, ``aborted``
     - no chunk queued or in flight
     - ``free``

Every read gets exactly one decision record, issued when its entry enters
``decided`` or ``aborted``. An eject is sent on the eject line only when the
read is still ``open`` at its decision, and the record's eject-sent flag
says whether it was queued for the line.

The scheduler asks the table for every chunk it takes. The table answers
go, with the read's bank, live mask and trace flag, when the entry is
``open`` or ``ended``, holds the chunk's read number and has a live target,
the memory side is up, and the chunk is not late. Otherwise the chunk is
dropped. A late chunk that would have been answered go aborts its read with
reason ``late`` and increments ``LATE_READS``. A late chunk whose entry holds
another read, or whose read is already decided or aborted, is dropped as any
other chunk would be, with no record, so the read keeps its one record.

Outcomes of a chunk answered go come back one per job, and the scheduler
marks exactly one of them as the chunk's last. At that outcome the table
retires the chunk and applies the decision rules. Outcomes for targets that are no longer live are
ignored. Chunks and outcomes of a read that is ``aborted`` or ``decided`` do
not change its record, but each one still counts down the entry's chunks, so
that the entry becomes ``free``. A memory reset frees every entry at once and
clears its chunk count.

An entry's bank is bound from the cycle in which its start is written into
the table until the entry is ``free``, so the host cannot rewrite a bank
that a queued chunk will still read. The start is written before any event
of the read reaches the event queue, because the event address holds the
entry.

Pipeline
~~~~~~~~

The table holds the entries in a 4,096-word RAM and one word per channel
(open entry, held entries, read number) in a 2,048-word RAM. Each request
passes four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - admit
     - one request is granted and the channel word is read
   * - C
     - the entry is chosen (the lowest free entry for a start, the open
       entry for an event or end, the given entry otherwise), and the entry
       word is read
   * - R
     - the entry word is registered, and the channel's match action is read
   * - E
     - the entry and channel words are updated and written back, and the
       record, event store and chunk response are issued

The entry word enters E from a register, so the block RAM's output delay is
kept out of the read-modify-write loop of E. A start, event or end waits in
C while R or E holds a request of the same channel, because either may move
the open entry or free one. The channel word is read again on every cycle of
that stall.

Writes reach later requests by three bypasses:

.. list-table::
   :header-rows: 1

   * - Write
     - Taken in by
   * - the last channel write
     - the request in C, in place of the channel RAM output
   * - the last entry write
     - the request in R, in place of the entry RAM output
   * - the write that E makes in the current cycle
     - the channel word of the request moving into R, and the channel and
       entry words of the request moving into E

The first two cover the write made in the same cycle as the RAM read, and
the third covers the requests already past their RAM read. Each request
therefore sees the writes of every request granted before it. Requests on
one channel can follow each other on every cycle, apart from the stall
above, which costs a start, event or end up to two cycles.

A chunk request carries the chunk's channel, entry and read number and the
scheduler's late flag. It is granted at admit, where the channel word is
read, and never stalls in C, because its entry is the one given. C reads
the entry word, with the last channel write in place of the channel RAM
output. R registers the entry word, with the last entry write in place of
the entry RAM output, and takes in the channel word that E writes as the
request moves into R. Entering E, it takes in the channel and entry words
that E writes in that cycle. Stage E alone tests the request, in this order,
and the first line that applies gives what E writes:

.. list-table::
   :header-rows: 1

   * - Entry in E
     - Answer
     - Written
   * - any, with ``mem_up`` low
     - drop
     - nothing
   * - ``free``, or holding another read number
     - drop
     - nothing
   * - ``decided`` or ``aborted``
     - drop
     - chunk count less one, the entry ``free`` at 0
   * - ``open`` or ``ended`` with no live target
     - drop
     - ``aborted`` with a ``stop`` record, chunk count less one, the entry
       ``free`` at 0
   * - ``open`` or ``ended``, late flag clear
     - go
     - nothing
   * - ``open`` or ``ended``, late flag set
     - drop
     - ``aborted`` with a ``late`` record, ``LATE_READS`` plus one, chunk
       count less one, the entry ``free`` at 0

Freeing an entry also clears its bit in the channel's held entries and
releases its bank. A late abort leaves the channel's open entry and read
number as they are, so the read's later events and its end find the entry
aborted and change nothing, as after an overrun. A late abort of the traced
read ends the capture, as every record of that read does.

Requests are granted in this order:

.. list-table::
   :header-rows: 1

   * - Request
     - Grant
   * - reset sweep after a core reset, link loss or memory reset
     - ahead of every other request, one entry per cycle, 4,096 cycles
       (82 µs)
   * - host disable
     - ahead of events, two cycles (one per entry)
   * - chunk overrun, job outcome, chunk request
     - in that order, alternating with events when both wait
   * - read start, event, read end (from the normalizer)
     - alternating with the row above, so a waiting outcome, overrun or
       chunk request holds an event back for one cycle

Scheduling and state swap
-------------------------

Ready chunks are taken from the ready-chunk FIFO strictly in order. The
scheduler holds up to four chunks, one in each chunk buffer slot, and does
not take a chunk while it still holds a chunk of the same read. A chunk
therefore waits until every job of its read's previous chunk has retired,
and while it waits at the head of the FIFO every chunk behind it waits too.
This keeps the two reads of a channel, which share their state slots, in
order.

For each chunk it takes, the scheduler asks the per-read table. The request is raised from a register one cycle after the chunk qualifies, and it is held until the table grants it. The table ignores it while the memory side is down.

Every ready chunk carries a stamp, the low 24 bits of the core domain's
microsecond counter (the one behind the record timestamp, cleared by a core
reset) in the cycle in which the event queue appends the chunk to the
ready-chunk FIFO. In the cycle in which the chunk qualifies, the scheduler
takes its age, the counter less the stamp modulo 2^24, and registers the
late flag (age greater than ``DISPATCH_LIMIT``) together with the request.
The flag is not taken again while the request waits for its grant. A chunk
that waits 2^24 µs (16.8 s) or longer, which only a hold of chunk service
allows, is seen that much younger. ``DISPATCH_LIMIT`` is derived in section
Full load.

On go the scheduler
reads events ``max(0, 64c − HISTORY)`` to ``64c + 63`` into the chunk buffer
(events before event 0 are never used, because their cells are ``INF``).
At W = 70 that is at most 136 events in 17 beats (128 events in 16 beats at
W = 64).
It then issues one job per live target, in target order, from the oldest
chunk it holds. A job goes to lane 0 unless only lane 1 can take it, or lane
1 is idle while lane 0 is busy.

A job waits while either lane, its own included, holds a job of the same
channel and target. A job is held from its issue until its outcome has been
passed on and, if it paused, until its state store has been handed to the
memory port with all its beats. The first chunk's jobs start from bands 0
and 1 and load no state. Every other job loads its band state from the slot
of its channel and target after its lane has taken it, and every job that
pauses stores its band state there. A job that passes or stops stores
nothing.

Outcomes go to the per-read table one per cycle, lane 0 first.

A lane switches to its next job within 10 cycles when that job's state is
already in its load chain. The switch after a first-chunk job is bound by
memory instead. Both end cells of band 0 lie outside the matrix and tie, so
every step of chunk 0 is an event move until event 64 is needed, and a
first-chunk job pauses after 28 steps (31 at W = 64, from ``lvmodel
vectors`` on the ``ci`` case). The lane cannot end it until the store of the
job before has left, and a 14-beat store takes about 24 core cycles of
SDRAM time, so two lanes on first chunks wait for the memory. The 10-cycle
limit applies to switches whose next state is loaded and which do not
follow a first-chunk job, and the full-load run reports the length of every
switch.

The target store is shared by both lanes and placed apart from them, so a
lane reads it through registers at both ends of each read port. A step's
pass or stop is therefore known five cycles after the step, and a job that
passes or stops makes up to five more steps before its lane stops it.
Those steps are neither traced nor reported, and they cost each such job
one cycle more than a lane with unregistered reads. The lane asks for the
first level row of a preloaded job in the cycle after its header is in, one
cycle ahead of the other rows, so the registers lengthen the preload by one
cycle and a preloaded job still switches within 10 cycles.

The memory port serves its four sources in two classes. Event writes and
chunk reads come first, because the sensor link cannot be held back, and
state loads and stores are granted only while neither of the first two
waits. Within each class the port alternates between its two sources when
both wait. A state store keeps the grant from its first beat to its last
(the port's ``locked``), so nothing, not even an event write, is taken
between its beats. The port passes requests on in the order it takes them,
a request enters it with all its write beats as one unit, and reads wait
while the port's list of eight outstanding reads is full, because read
beats cannot be stalled.

State traffic cannot starve behind the first class, because the link bounds
it. At the worst event rate the first class carries 512,000 grouped event
writes a second (2.048 M events ÷ 4) and 32,000 chunk reads a second
(2.048 M events ÷ 64). These take 5.1 M and 2.4 M SDRAM cycles a second,
7.5 M of 133.3 M or 5.6%, so state loads and stores keep more than 94% of
the SDRAM's time against the 46% they need at full load (61.4 M cycles a
second at W = 64, 66.1 M or 50% at W = 70).

Between an event write and a chunk read either order is safe, since a chunk
read is offered only after the writes it reads have been taken, and a
waiting event write never goes to a beat that a waiting chunk read covers
(the chunk read ends at event 64c + 63, the last event of a beat, the
read's later events lie beyond it, and every other read writes its own ring
half). The alternation bounds the wait of each to one request of the other.

The port's order breaks no ordering rule, because each rule is kept by the
moment at which a request is offered, not by the port's choice among
waiting requests.

.. list-table::
   :header-rows: 1

   * - Rule
     - Kept by
   * - a state load follows the store of the same slot
     - The scheduler issues no job while any job of the same channel and
       target is held, and holds a paused job until the port has taken the
       last beat of its store (``job_store_written``). The load is offered
       only after that.
   * - a chunk read follows its own event writes
     - The event queue raises a chunk only when the port has taken the
       write that holds its last event, and the chunk read is offered after
       the per-read table has answered the chunk's request.
   * - read beats reach the unit that asked
     - The port writes each read's tag into its list in the order it grants
       reads, the memory returns beats in request order, and no read is
       granted while the list is full.
   * - a store's beats reach the memory as one request
     - The port's ``locked``. The bridge takes every transfer that follows
       the first beat of a write as the next beat of that write.

Band state format
-----------------

A band state holds the W cells of bands ``s − 1`` and ``s − 2`` as 12-bit
costs, followed by a 64-bit header. The costs are kept in position order,
with both costs of position k side by side. Band ``s − 1`` cell k is in bits
``24k + 11:24k`` and band ``s − 2`` cell k in bits ``24k + 23:24k + 12``,
for k = 0 to W − 1, and the header starts at bit ``24W``. The state is
moved little end first in 128-bit beats, beat 0 first. At W = 70 that is
1,744 bits (218 bytes, 14 beats), and at W = 64 it is 1,600 bits (200
bytes, 13 beats). The slot is 256 bytes for both, so the memory map does
not depend on W. The slot of channel ``c`` and target ``t`` starts at byte
``(16c + t)·256``.

Each beat carries both bands of about five neighbouring positions, so the
lane's load and store chains run along the array in position order. Note
that a cost can cross a beat boundary. At W = 70 band ``s − 1`` cell 69 is
in bits 1,667:1,656, whose low 8 bits end beat 12 and whose high 4 bits
start beat 13. No stored state outlives a reset of the memory domain, so a
change of this format needs no migration.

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
     - status (0 live, 1 passed, 2 stopped), always 0 in a stored state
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
stays below ``896 − W``. A traced read therefore writes at most 826 entries
per target at W = 70 (832 at W = 64), and at most 13,216 of the 16,384
entries over its 16 targets (13,312 at W = 64).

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

Steps after a target's own pass or stop are not written. Because every job
of a chunk runs to its chunk end, the trace holds steps of other targets
past the count at which the read was decided. No entry that a lane gives
after the capture has ended is written.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the trace
   * - arm while no capture runs
     - every entry is cleared to 0, and the channel is armed
   * - arm during a capture
     - waits until the capture ends, then clears it and arms
   * - read start on the armed channel that takes an entry
     - capture starts
   * - read start on the armed channel that finds no entry (overrun, or
       memory side down)
     - the arm is used up, and the trace is done with every entry 0
   * - record of the traced read
     - capture ends and the trace is done
   * - entry of a job issued before the latest arm
     - dropped

An arm clears every entry, one word of all 16 banks per cycle, in 1,024
cycles plus one for each trace entry that a lane writes meanwhile. The trace
is done only when its capture has ended and this clear has finished, so a
read that finds no entry makes the trace done at the end of the clear. Host
reads of the trace return 0 until the trace is done, and are refused while
the clear runs, so no entry of an earlier trace can be read after an arm.

A disable or a link loss can end a capture while jobs of the traced read are
still in a lane or waiting in the scheduler, and an arm can follow at once.
Their entries must not land after the clear, so every arm answered with
status 0 increments an 8-bit arm generation, which wraps and is cleared by
a core reset. The per-read table answers each chunk of the traced read with
the generation of the arm under which its capture began. The scheduler
issues every job with the current generation, and issues a job traced only
if its chunk's generation is still the current one. The lane keeps the
generation in the job's context and returns it with every entry, and the
capture writes an entry only if its generation equals the current one. The
test is an equality because the counter wraps, so it holds while fewer than
256 arms are answered between a job's issue and its last entry. An arm that
waits during a capture drops the rest of that capture's entries at once,
which the host cannot see, since the memory is cleared when the capture
ends.

Host tables and channel settings
--------------------------------

Target windows, target masks and the threshold table live in two banks. You
load the inactive bank and commit it, which makes it the active bank. Each
read binds to the bank that is active when its start is written into the
per-read table, and keeps it until its entry is ``free``. Writes to a bank
are refused while it is active or while any entry is bound to it. A commit
that names the active bank changes nothing, so commits can be repeated
safely. A commit changes the active bank at the end of the cycle in which
it reaches the per-read table, so a start written in that same cycle still
binds to the previous bank. The record's bank field gives the bank that
each read used.

A channel's open-pore level, offset and scale can be written only while the
channel is disabled. Disabling a channel aborts its unresolved reads (open
or ended) as undecided with reason ``disabled`` and puts the channel in
phase ``unknown``. The disable reaches the per-read table ahead of every
event not yet in it, so a new read on the channel starts only after the
abort. Disables wait in two queues of four, one in the segmenter and one in
the table. The segmenter holds each disable until it has passed it to the
table and cleared the channel, and passes it on only while the table's
queue has room. A disable that finds the segmenter's queue full is refused
and changes nothing, and the host writes it again, so no disable is lost.
The match action can be changed at any time and applies to
decisions made after the change.

Read timeout
------------

``READ_TIMEOUT`` counts samples. A read that already holds ``TO`` samples
when its next sample arrives ends by timeout at that sample (segmenter rule
4). This is a read end in every respect: the full chunks completed before
it are aligned and their outcome applies, and the read is undecided with
reason ``timeout`` only if they give no decision. The decision therefore
does not depend on how long the chunks waited, and the bit-exact model
gives the same record, as long as no chunk is late. The entry stays
``ended`` until its chunks are through, so a timed-out read whose chunk is
taken beyond ``DISPATCH_LIMIT`` is reported ``late`` instead, as its one
record (section Full load). The channel then waits for an open-pore sample
before its next read can start, so a clogged pore cannot hold a bank for
ever.

Overrun
-------

At the specified load no overrun occurs. Above it, a new read that finds
both entries of its channel held, or a chunk that finds the ready-chunk
FIFO full, aborts that read as undecided with reason ``overrun`` and
increments ``OVERRUNS``. A chunk that has waited in the FIFO for longer than
``DISPATCH_LIMIT`` aborts its read with reason ``late`` instead (section
Full load). The channel goes on with its other read and with later reads,
and the design never hangs.

No sample may be lost above the specified load either. In a synchronized
wave, where every channel starts a read in the same row and gives one event
per five samples, all 2,048 channels complete a group of four events in the
same row, once every 20 rows, while the first-chunk jobs of the same reads
store their state. The memory port serves event writes and chunk reads
ahead of state loads and stores, so the event writes do not wait behind the
stores, and the segmenter is held back by less than a row time. The link
receiver's bridge holds two rows, and a row that starts while both are
unread is dropped whole and counted in ``ROWS_DROPPED``, which must stay 0.

.. list-table::
   :header-rows: 1

   * - Run
     - ``OVERRUNS``
     - ``ROWS_DROPPED``
     - Longest time a row was held in the bridge
     - Other records
   * - overload: every channel starts a read of 128 events in row 10, so
       2,048 chunks become ready in rows 330 and 650
     - 1,018
     - 0
     - 164 µs, with 154 µs left before the bridge would drop a row
     - 1,030 of 1,030 equal to the model, no hang
   * - full load: 2,048 channels at one event per five samples, 3,200 rows
     - 0
     - 0
     - 41 µs (1,100 rows, 26ffa71)
     - 2,071 of 2,071 equal to the model

The overload figures come from ``tests/full_load/run.sh overload`` at
8cac616, the full-load figures from ``tests/full_load/run.sh full_load`` on
the RTL of e52407a, and the bridge figure of full load from
``ROWS=1100 tests/full_load/run.sh full_load`` on the RTL of 26ffa71. With
the round-robin port of release 1.0 (26ffa71) the same wave dropped 6 rows,
because the event writes waited behind the state stores and a row was held
in the bridge for up to 969 µs. In the overload run the reads end in row
650 with their second chunk full on every channel that kept its read, so
1,030 chunks become ready in one row, and the worst decision latency was
22.0 ms, above the 20 ms bound. These runs were made before the late rule of
section Full load. With it (``tests/full_load/run.sh overload`` at ea74a00)
the wave gave the same 1,018 overruns, all at chunk 0, and 108 reads aborted
with reason ``late``, all at chunk 1. ``ROWS_DROPPED`` stayed 0 with at
least 153.6 µs of the bridge's 318.1 µs in hand, the other 922 records
equalled the model, and the worst record latency was 19.47 ms.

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
       is discarded. A link reset of any length trips the link monitor
       while the link is up (section Link loss and relock). When the
       monitor declares a loss or holds the link, the core closes the
       bridge at once, which drops the
       rest of a row that it is reading and every row complete in the
       bridge. Only a link reset while the monitor waits for its first
       marker leaves a row that the core is reading to be finished. The
       core reopens the bridge only after the hold and after the link side
       has echoed its close. Rows that arrive while the bridge is closed are
       not counted.
   * - core
     - All of ``read_filter`` except the link capture is cleared: channel
       phases, the per-read table (a sweep of 82 µs before any request is
       taken), the ready-chunk FIFO, both lanes, the trace state, the
       counters and the record counter. The memory port's core side is
       cleared too, and the SDRAM controller cancels its current and queued
       requests and empties its data path while refresh goes on, so no
       stale read beat can reach the reopened port. The port reopens only
       when the controller reports idle. The eject line is low from the
       first cycle of the reset, and the divided domain is held in reset for
       10 core cycles after it. The link monitor comes out of reset waiting
       for a marker, so the link domain keeps running. The host port keeps
       answering, with status 3 for core registers. The first record after
       the reset is an epoch marker. Every channel's read number is set to
       0, so the first read after a core reset is read 1.
   * - memory
     - The SDRAM contents are lost and the controller reinitializes the
       part. The event queue, its staging and the ready-chunk FIFO are
       emptied, and events that arrive while ``mem_port_up`` is low are
       discarded. The scheduler drops every chunk and job it holds. It takes
       and discards the outcomes and state stores of dropped jobs, and gives
       each lane the state beats it is still owed as a filler state (every
       cell ``INF``, status stopped). The per-read table aborts every open
       and ended read with reason ``lost``, frees every entry and clears its
       chunk count. The segmenter is not cleared, so a read open at the reset
       stays in phase ``read``, and its later events and its end find no
       entry. A read that starts while ``mem_port_up`` is low is undecided
       at once with reason ``lost``. A read that starts after the
       port is up again is handled normally.
   * - Ethernet receive
     - Frames in reception are lost. Commands not yet received are lost and
       the host repeats them (commands are idempotent). With ``rgmii_rxc``
       stopped the receive side is reset when the clock returns, and the
       port reads no frame before then.
   * - Ethernet transmit
     - Replies and records waiting in the host port are lost. Records keep
       their numbers, so the host sees the loss as a gap in the record
       numbers. The receive side is reset with it, and every host-port
       register returns to its reset value, which releases any domain held
       by ``DOMAIN_RESET`` and drops the subscription.

Link loss and relock
--------------------

The link monitor runs in the core domain and watches a toggle that the
receiver flips on every eighth word marker. The link is up from the first
marker that the monitor sees after a core reset or after its hold. While
the link is up, the monitor declares it down after 50 core cycles (1 µs)
without a toggle, when the link PLL loses lock, or when the link domain is
reset, however short that reset is. Before that first marker neither a link
reset nor a lock loss is a loss, though a lock loss holds the link as a
loss does. After a loss the monitor holds the link domain in reset until
the link PLL has been locked for 5,000 core cycles (100 µs), which is
longer than the 10 µs that the link reset needs, and re-arms its 1 µs watch
at the first marker after release. The monitor releases on lock alone, so a
host reset of the link cannot keep the link down for good.

At a loss the per-read table aborts every open and ended read with reason
``lost`` in a sweep of 4,096 entries (82 µs), and the segmenter puts every
channel in phase ``unknown``. Reads open at a loss are not resumed. For a
channel in phase ``read`` the segmenter also emits an abort end, after the
channel's earlier records. With every channel in a read these are 2,048
abort ends, which the table takes after its sweep, one per cycle or one in
two cycles when other requests alternate with them. The segmenter therefore
refuses samples for 82 µs plus 2,048 to 4,096 cycles (123 to 164 µs) after
the loss. The bridge is closed at the loss, so the rest of a row that the
core is reading never reaches a channel after its clearing. The first row
after relock cannot be complete earlier than 182 µs after lock (the 100 µs
hold and 82 µs for a row), so no sample of the relocked link reaches a
channel before it has been cleared. A disable is
handled in the same way for its channel. Disables that arrive while a
link-loss clearing is pending or running, and those still queued in the
segmenter at the loss, are dropped there, because the clearing covers them.
The read open at the loss gets its ``lost`` record from the sweep, or from
the clearing's abort end if its start was in flight, and a disable in the
table's queue runs after the sweep and finds nothing.

A read start that is still between the segmenter and the table at the loss
reaches the table after the sweep and opens a read. The abort end that the
segmenter emits while clearing the channel follows it, so the read cannot
hold its entry and bank. An abort end is a read end whose level field holds
the reason of the clearing, ``lost`` after a link loss and ``disabled``
after a disable, and an ordinary read end has level 0. The table aborts the
open read with that reason, so the read is reported like every other read
open at the loss: undecided, with no candidate, cost 4,095, event count 0
and its own bank. Every other read that the segmenter ends in this way has
already been aborted by the sweep or the disable, and the table finds no
open entry for it. The top-level scenarios ``start_in_flight`` and
``start_in_flight_disable`` check this case and pass at 9e96bed
(``tests/tb_top/run.sh start_in_flight start_in_flight_disable``).

Alignment must resume within 10 ms of relock, and 10 ms stays the limit. The
part of the relock that the design controls takes 0.205 ms from lock to the
first sample at the segmenter. The first aligned chunk takes far longer,
because of the read rules and not of the design's timing:

- Reads open at the loss are not resumed, and every channel restarts in
  phase ``unknown``, so a new read needs an open-pore sample and then a
  blocked one. The earliest read start is the second sample after relock,
  about 0.4 ms after lock.
- A read's first chunk exists only when its 64th event closes, and 64 events
  of at least 5 samples each at 5 kHz take 64 × 5 ÷ 5 kHz = 64 ms.

No chunk can therefore be aligned earlier than about 64.4 ms after lock,
and the relock run aligned its first chunk 66.2 ms after lock (2.2 ms to the
first read start, 64 ms of events and 7 µs in a lane). The 10 ms figure for
the first aligned chunk cannot be met by these rules and is recorded as
missed. It is met for the first sample.

.. list-table::
   :header-rows: 1

   * - Step of the relock run
     - Time from lock
   * - link reset released, link up
     - 0.100 ms
   * - first sample to the segmenter
     - 0.205 ms
   * - first read start
     - 2.193 ms
   * - first chunk given to a lane, and aligned
     - 66.193 ms, 66.200 ms (limit 10 ms, missed)

The run is ``tests/full_load/run.sh relock`` on the RTL of e52407a, with
the forwarded clock stopped for 50 µs half way through row 600 while every
channel was in a read.

Full load
---------

Full load is 2,048 enabled channels, each producing one event per five
samples, with read starts independent between channels. A read can start
only at an open-pore to blocked transition, so no reset or relock can
synchronize the channels. The sensor does not keep pores from capturing in
the same row, though, so a synchronized wave of read starts is possible and
is treated as overload.

In such a wave every channel's first chunk ends in the same row, 64 ms
after the starts at one event per five samples. A first-chunk job makes
only 28 steps, but it cannot end before the 14-beat store of the job ahead
of it has left the lane, and a store takes about 24 core cycles of SDRAM
time. The 16 jobs of a first chunk therefore take about 16 × 24 cycles =
7.7 µs, and about 26 first chunks are served in a 200 µs row. The
ready-chunk FIFO of 1,025 chunks overflows at chunk 0, and about
2,048 − 1,025 = 1,023 reads, less the few served while the row is read, are
aborted there with reason ``overrun`` (1,018 in the overload run at
8cac616).

The second chunks of the reads that are left become ready in one row 64 ms
later. Every job now loads and stores its state, and the overload run at
92c7446, made before the late rule, cleared 1,030 such chunks in 21.57 ms,
or 20.9 µs a chunk. At that rate a chunk at a position beyond
19,275 µs ÷ 20.9 µs = 922 of the FIFO is late when the scheduler asks for
it, so about 1,030 − 922 = 108 reads are aborted there with reason
``late``, and the chunks ahead of them are served and decided as the model
decides them. The overload run with the late rule gave exactly these
figures (section Overrun).

Every record of the wave then leaves within 20 ms of its chunk's last
event, but the wave itself is not served. About half of its reads are
aborted at chunk 0 and about a tenth of the rest at chunk 1, and none of
them gets the model's decision. This is a limit of two lanes at 50 MHz, and
the synchronized wave stays a known miss of the full stream. Its lane time
shows why: a chunk on every channel needs 2,048 × 16 × 122 ÷ 2 ÷ 50 MHz =
40 ms at the budgeted 122 cycles per job of the 70-cell band (37 ms at
W = 64 and 114 cycles per job), twice the 20 ms bound. The overload run
reports its overruns and late aborts by chunk index, and no sample may be
lost in the wave, so ``ROWS_DROPPED`` must stay 0. The run record *Full
load, overload and relock at the pins* gives the latency distribution of
the run before the late rule. With the late rule, 1,058 of the 2,048
records left within 1 ms and the latest 19.47 ms after their trigger row.

Dispatch limit
~~~~~~~~~~~~~~

A chunk is late when its age, from its stamp in the ready-chunk FIFO to the
scheduler's request, is greater than ``DISPATCH_LIMIT``. The limit is 20 ms
less the longest time that a record can take outside that age, from the end
of the row that holds its chunk's last event at the sensor to the end of its
datagram at the RGMII pins. This holds while no row is dropped and the host
port sends its records, that is, with a subscriber and the Ethernet
transmit side out of reset.

.. list-table::
   :header-rows: 1

   * - Part
     - Bound
     - Derivation
   * - row end to the stamp
     - 320 µs
     - A row must be read out of the link bridge before the second row start
       after its end, 318.1 µs later, or that start drops a row, so with
       ``ROWS_DROPPED`` at 0 the last event of a row reaches the segmenter
       by then. The segmenter, normalizer, per-read table, event queue and
       memory port pass it on in under 2 µs, because event writes take the
       port's first class.
   * - whole microseconds of the age
     - 1 µs
     - A chunk that is not late has waited less than ``DISPATCH_LIMIT`` plus
       1 µs.
   * - request to the last job outcome
     - 284 µs
     - The request is raised only while a chunk buffer slot is free, so at
       most three chunks are held ahead of it and at most 64 jobs remain,
       its own 16 included. A job makes at most 64 event moves and 350
       reference moves (414 steps) and switches in 10 cycles, and a
       first-chunk job makes 28 steps and switched in at most 128 cycles in
       the overload run at e3e3a92, so no job takes more than 424 cycles. Two lanes end
       64 such jobs within 32 × 424 + 424 = 13,992 cycles (280 µs). The
       table's answer and the chunk read, which is in the memory port's
       first class, take under 4 µs.
   * - last outcome to the end of the datagram
     - 120 µs
     - The record reaches the host port within a few cycles, and its
       datagram leaves at most 100 µs after the oldest record in it. It can
       wait for one command reply on the wire (at most 1,106 bytes with
       preamble and gap, 8.8 µs) and takes 8.8 µs itself (1,098 bytes for
       64 records).
   * - total
     - 725 µs
     -

``DISPATCH_LIMIT`` therefore resets to 20,000 − 725 = 19,275 µs. A record
that comes from the late rule itself leaves sooner, since its chunk is not
served. The bound does not cover records that wait behind a burst of more
records than a datagram holds, such as the ``lost`` records of a reset
sweep. At full load no chunk comes near the limit: the worst decision
latency of the full-load run was 0.321 ms (``make full-load`` in ``make
release`` at e3e3a92).

Protocol models
---------------

Two Murphi models in ``murphi/`` check the ordering rules by which the
scheduler and the per-read table share the state slots, the memory port and
the entries. You run them with ``make model``, outside CI. Each model gives
its rules as switches at the top of the file, and the ``broken`` target
turns each one off in turn and passes only if Rumur then reports an error.

The state swap model holds the ready-chunk FIFO, the event queue's write
register, the scheduler with its chunk read, two lanes with one job and a
store chain each, the scheduler's store buffers and the memory port. The
port grants in the order of section Scheduling and state swap, event writes
and chunk reads first, with a store held to its last beat. Behind it the
model keeps the bridge's write staging, which takes every transfer after a
write's first beat as a beat of that write, the in-order request FIFO, and
read beats without tags, routed by the port's list of outstanding reads. A
slot holds the identity of the job that stored it, so each load is checked
against the store it must return, and each chunk read against the event
writes of its chunk. The model checks that no two lanes hold jobs of the
same channel and target, that a load returns the state stored by the
previous chunk of the same read and target and never a slot from before a
memory reset, that a chunk read finds its events written, that every read
gets exactly one record, that a read started while the memory side was
down is never decided, and that every message arrives in a state that
expects it (a read beat is routed to the unit whose read it answers). The
idle-lane run is the case of finding R20: one channel with one live
target, a second lane that stays idle, and no memory reset, where every
read must be decided.

The per-read table model is cycle accurate and follows the stages C, R and
E of the table pipeline, with the entry RAM, the channel word, the stall of
a start or end in C and the bypasses of section Per-read table. Its
requests come from the segmenter, the event write path, both lanes, the
scheduler, the host (commit, disable) and the reset sweep. A sweep goes
ahead of every other request and a disable ahead of the rest, one request
per entry, as in the design. Among the other requests the grant is free,
except that lane 0 goes before lane 1. A cycle passes without a grant only
while C is stalled or no request but the scheduler's is waiting. The model
keeps no chunk ages. Any chunk request can carry the late flag instead,
once in a run, and stage E tests it in the order of section Pipeline. The
model checks that every read that started gets exactly one record, that no
eject is sent after the read's end has been written into the table, that no
entry is freed while a chunk or outcome of its read is outstanding, that no
start is written over a held entry and no end is applied to another read,
that no bank is writable while an entry is bound to it or a start is about
to bind to it, and that the bank bound counts and the channel's held
entries match the entries.

Both models check that no state is stuck, and that every rule either
counts one of its bounded events (in the table model read start, commit,
disable, link loss and memory reset, in the state swap model read start,
read end, memory reset and the memory side coming back up) or lowers a
weighted count of the work left, in which each item weighs more than the
items it can create. No run can then loop, so every run ends with all reads
finished. This check replaces Rumur's liveness property, which is proved in
one thread after the search and took longer than five minutes for the
table model, and 133 of 173 s for the state swap model once it had event
writes and chunk reads.

The times are for Rumur with its C compiled by gcc 12 at ``-O2 -mcx16``, on
3 threads of the shared 15-core machine at a load of 9 to 14, from
``make model THREADS=3`` at 32e8d86. Every run ended with no error. At a
load of 30 to 40 the same runs took about twice as long, and the longest,
``read_table_memory_reset``, took 279 s (e0c31a3).

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``state_swap``
     - 1 channel, 2 reads, 3 full chunks per read, 2 targets
     - 6,489,298
     - 78 s
   * - ``state_swap_two_channels``
     - 2 channels, 1 read each, 3 full chunks per read, 1 target
     - 3,894,649
     - 53 s
   * - ``state_swap_idle_lane``
     - 1 channel, 1 read, 3 full chunks, 1 target, no memory reset
     - 1,534
     - 0 s
   * - ``read_table``
     - 1 channel, 3 reads, 2 full chunks per read, a commit, a late request
     - 10,394,250
     - 119 s
   * - ``read_table_disable``
     - as ``read_table``, with a disable in place of the commit
     - 9,215,416
     - 100 s
   * - ``read_table_memory_reset``
     - as ``read_table_disable``, with a memory reset and no late request
     - 11,741,258
     - 130 s
   * - ``read_table_late_memory_reset``
     - as ``read_table``, with a memory reset in place of the commit
     - 5,499,110
     - 66 s
   * - ``read_table_link_loss``
     - as ``read_table``, with a link loss in place of the commit
     - 9,215,416
     - 94 s

Every run has 2 lanes, 2 entries per channel and a ready-chunk FIFO of 2
(3 in the idle-lane run), and the last full chunk of a read is its limit.
The table runs have 2 targets. The state swap runs also have a memory port
FIFO of 2, two outstanding reads in the port, two store buffers, band
states of 2 beats and, except the idle-lane run, one memory reset. The
state swap model at 2 channels with 2 reads each and 3 chunks passed 402
million states and ran out of memory, so it was split into the runs above.
With the two-class port, 2 channels with 2 targets each passed 35 million
states in 400 s without finishing, so the two-channel run has one target
per channel. The table model with a commit and a disable in
one run took 190 s, too close to the 300 s limit, so the table runs add one
host or reset event each, except that the disable and the memory reset
share a run. No table run therefore has a commit together with a
disable, a memory reset or a link loss, or a disable together with a link
loss. The table model also leaves out idle cycles while a request other
than the scheduler's waits (record FIFO back-pressure), since its source
can as well raise the request in a later cycle. With a late request, the
run with a disable and a memory reset passed with 19.1 million states in
238 s at 32e8d86 (run record *Murphi model runs*), too close to the limit,
so in ``make model`` that run has none, and ``read_table_late_memory_reset``
pairs the late request with the memory reset alone.

Each rule that a model needs was dropped once, and the model then found a
counterexample, which is kept as a test case in ``tests/cases/protocol``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Section
     - Test case
   * - a job's slot is held until its store is in the memory port
     - Scheduling and state swap
     - ``swap_store_drain``
   * - ready chunks are taken strictly in order
     - Scheduling and state swap
     - ``swap_bypass_shared_slot``
   * - a memory reset clears the core side of the state swap
     - Domain resets
     - ``swap_reset_mid_store``
   * - a read started while the memory side is down is aborted
     - Read decision
     - ``swap_start_while_memory_down``
   * - a read whose full chunks are all aligned is decided at its end
     - Read decision
     - ``swap_end_after_last_chunk``, ``table_timeout_after_chunk``
   * - a chunk that becomes ready after its read ended is served
     - Event queue and chunks
     - ``table_timeout_before_chunk``
   * - a request sees the table as written by the request ahead of it
     - Per-read table
     - ``table_start_then_disable``
   * - the write of E reaches the requests moving into R and E
     - Per-read table
     - ``table_disable_behind_start``
   * - a start or end waits in C while R or E holds its channel
     - Per-read table
     - ``table_end_behind_start``
   * - dropped chunks and outcomes still count down
     - Per-read table
     - ``table_disable_with_jobs``
   * - a bank stays bound until its entry is free
     - Per-read table
     - ``table_release_at_abort``
   * - a read binds to the bank active when its start is written
     - Host tables and channel settings
     - ``table_commit_during_start``
   * - a start is written before the read's first event is queued
     - Per-read table
     - ``table_chunk_before_start``
   * - a late chunk aborts its read only after the read is looked up
     - Per-read table
     - ``table_late_after_disable``
   * - nothing is granted between the beats of a state store
     - Scheduling and state swap
     - none yet (variant ``event_write_inside_store``)
   * - a paused job holds its slot until the port has taken its store
     - Scheduling and state swap
     - none yet (variant ``load_before_store``)
   * - a lane's store chain drains with no job following
     - Scheduling and state swap
     - none yet (variant ``store_waits_for_load``)
   * - a chunk is ready only once the port has taken its last event write
     - Event queue and chunks
     - none yet (variant ``chunk_read_before_write``)

Where the documents were silent, the models chose as follows, and the design
does the same. A read aborted by a memory reset, or started while the memory
side is down, gets reason ``lost``. A disable or link loss aborts ended
reads as well as open ones, and a new read on the channel starts only after
that abort. A read overrun for lack of an entry gets its record at its start.
A chunk of a read that is no longer open or ended takes no jobs, and jobs
issued before the abort run and are counted down. In the state swap model a
pass and a stop are one outcome that stores nothing, and a paused job always
stores. A late abort with no chunk queued and no job in flight frees its
entry at once, while the channel word still names that entry as open. The
read's end clears the open entry, and the next read cannot start before
that end.

The design differs from the models in four points, which no model checks.
The models clear the lanes at a memory reset, whereas the design leaves
them running and has the scheduler discard the dropped jobs' outcomes and
stores and give owed state beats as a filler. The table model's end notice
carries the read's event count, whereas the design counts chunks in the
table as their last events pass. The models hold one chunk in the
scheduler, whereas the design holds up to four and still issues jobs one
chunk at a time, oldest first. The table model keeps the ready chunks and
the chunk counts through a memory reset and counts down every chunk request
taken while the swap engine is in reset. The design empties the ready-chunk
FIFO and clears the counts instead, and writes nothing for such a request.

The models leave out band content, costs, candidates and the decision kind
(a decision is only the moment the entry leaves ``open`` or ``ended``), the
history part of a chunk read and every event write but the one that makes
a chunk ready, the lanes' preload of the next job's state, band states of
13 or 14 beats, the eject queue, the record FIFO and the trace. The state
swap model holds one chunk in the scheduler and two outstanding reads in
the port, and its two-channel run has one target per channel. The table
model has one channel, so the sweep across channels is not checked, and it
leaves the slot rule to the state swap model. No run has a commit with a
memory reset or a link loss, or a disable with a link loss, and no run has
more than one memory reset or more than two full chunks per read in the
table model. No table run has more than one late request. Since the table
model frees no entry while a chunk of its read is queued, a late request
always finds its own read, and the read-number test of stage E is not
checked.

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
     - 512 events + (384 − 70) levels, from ``a + b = s − 2``
     - 826, or 103.25 per chunk (832 at W = 64)
   * - Band steps
     - 2.048 M × 826/512 × 16
     - 52.9 M/s (the requirements' 57.3 M/s counts 896 steps)
   * - Jobs
     - 2.048 M ÷ 64 × 16
     - 512,000/s
   * - Lane load
     - 512,000 × (103.25 + 10) ÷ (2 × 50 M)
     - 58%
   * - Steps in one first chunk
     - event moves only, from ``a`` = W/2 to 63
     - 28 (31 at W = 64)
   * - Band state access
     - 14 beats of 16 B
     - 224 B (208 B at W = 64)
   * - Memory traffic, whole beats
     - 512,000 × 2 × 224 B + 32,000 × 272 B + 2.048 M × 2 B
     - 242 MB/s of 373 MB/s usable (225 MB/s at W = 64)
   * - SDRAM time
     - state 61.4 M × 14/13 = 66.1 M, event writes 5.1 M, chunk reads
       2.4 M × 17/16 = 2.6 M, refresh 0.6 M cycles/s
     - 56% of 133.3 M (52% at W = 64)
   * - Chunk service
     - 16 × 113.25 cycles ÷ 2 lanes at 50 MHz
     - 18.1 µs
   * - Decision latency, worst at full load
     - 1,025 chunks queued × 18.1 µs + 100 µs flush + 20 µs
     - 18.7 ms of 20 ms
   * - Table sweep
     - 4,096 entries at 50 MHz
     - 82 µs of the 100 µs link hold
   * - Block RAMs
     - see the run record of the full-size build
     - 208 available

The memory port is 128 bits wide at 50 MHz (800 MB/s), because 32 bits at
50 MHz would carry only 200 MB/s. The ready-chunk FIFO holds 1,025 chunks
(1,024 in its memory and one read ahead at its head), which is the most
that can wait at the budgeted chunk service without breaking the 20 ms
bound.

The scheduler was measured with stand-in lanes that take 112 cycles per job,
13-beat band states (W = 64) and a memory model at 373 MB/s. These figures
have not been taken again at W = 70:

.. list-table::
   :header-rows: 1

   * - Load
     - Measured
   * - one chunk of 16 jobs, lanes idle
     - 948 to 952 cycles (19.0 µs)
   * - a standing backlog of chunks
     - 972.5 cycles per chunk, lanes 87% busy
   * - 256 channels at 2.08 M events/s
     - lanes 55.5% busy, chunk latency at most 1.17 ms, no overrun

At the measured backlog rate, 1,025 queued chunks take 19.9 ms to clear, and
with the 100 µs flush and 20 µs the latency sum comes to 20.06 ms. The 20 ms
bound stands, because a chunk that waits longer than the dispatch limit of
section Full load is not served. A full FIFO arises only above the
specified load, and at full load the measured worst chunk latency is
1.17 ms. In the overload wave at W = 70 before the late rule
(``tests/full_load/run.sh overload`` at 92c7446), the second chunks of the
1,030 reads that survive the first burst took 21.57 ms to clear, and the
worst record latency was 21.78 ms.
