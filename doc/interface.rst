Levanter read filter interface
==============================

This document gives what can be seen at the pins, on the wires and in the
registers of the prototype, and at the boundary of the ASIC subsystem
``read_filter``. The behaviour behind it is given in the specification
(*Levanter read filter specification*).

Sensor link
-----------

The sensor sends rows on two LVDS data pairs and a frame pair, clocked by a
100 MHz forwarded clock at double data rate. Every link cycle carries two
bits per pair, the bit launched on the rising edge first. A word is 16 bits
and takes four link cycles. Data pair 0 carries bits 15 to 8 of the word and
data pair 1 bits 7 to 0, each most significant bit first.

The frame pair carries eight bits per word, aligned with the data bits:

.. list-table::
   :header-rows: 1

   * - Word
     - Frame bits, first to last
   * - first word of a row
     - ``1111 1100``
   * - any other word, idle words included
     - ``1111 0000``

The 0 to 1 transition of the frame pair marks each word start. A word may
start on either clock edge. A row is 2,048 sample words (channel 0 first),
then one CRC word, then any number of idle words until the next row start.
Idle words carry data 0. The CRC is CRC-16 with polynomial ``0x1021``,
initial value ``0xFFFF``, no reflection and no final XOR, over the 2,048
sample words, each word most significant bit first. The receiver needs no
idle words between rows.

The receiver passes rows to the core through a bridge of two rows. A row
whose CRC fails, which is cut short by a new row start, or which starts
while both rows of the bridge are still unread, is dropped whole and counted
in ``ROWS_DROPPED``. The segmenter sees no sample of a dropped row. Rows
that arrive while the bridge is closed for a reset are neither passed on nor
counted.

Eject line
----------

The eject line is a true LVDS output carrying Manchester code at 12.5 Mb/s.
Each half-bit lasts two core cycles (40 ns). A 0 is sent as high then low,
a 1 as low then high. The line is low when idle, and frames are separated by
at least four bit times of idle. A frame is 40 bits, most significant bit
first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:36
     - preamble ``0101``
   * - 35:25
     - channel
   * - 24:9
     - read number
   * - 8
     - zero
   * - 7:0
     - CRC-8, polynomial ``0x07``, initial value 0, over bits 35 to 8

Ejects are sent in decision order. A frame waits in a queue of 64 frames
and then in the line's next-frame register. The line frees that register
when it takes the frame in it, one half-bit (40 ns) before the frame's first
half-bit, and the register takes the oldest frame of the queue one core
cycle after it is freed, or one core cycle after an eject enters an empty
queue while the register is free. In the divided domain's hold after a core
reset the register takes no frame. While the line is busy, up to 65 frames
can therefore wait behind the frame being sent. The record's eject-sent
flag is 1 when the frame has entered the queue, and ``EJECTS_SENT`` counts
a frame once its last half-bit has been sent. An eject that finds 64 frames
in the queue is not sent, its record's eject-sent flag is 0 and
``EJECTS_DROPPED`` counts it. The line is low from the first cycle of a core
reset, and frames still in the queue or the register are lost.

Host port
---------

The host port is a gigabit Ethernet MAC on RGMII with the station address
and IPv4 address in ``MAC_ADDRESS`` and ``IP_ADDRESS`` (reset values
``02:4C:56:4E:54:01`` and ``192.168.10.2``). It sends ``rgmii_txc`` from a
clock 90 degrees after the data, so you must turn the PHY's transmit delay
off. It captures received data on ``rgmii_rxc`` and assumes that the PHY's
receive delay is on. ``phy_reset_n`` is held low for 10 ms after
configuration, and no domain reset drives it.

The port answers ARP requests for its IPv4 address that are sent to the
broadcast address or to its own station address. It accepts commands only
in frames to its own station address, as IPv4 UDP datagrams to port 5000
with no IP options and no fragments. The UDP checksum is not checked on
receive and is sent as 0. Frames to any other address are ignored without
being counted. The following frames are dropped and counted as frames
dropped in ``HOST_COUNTERS``:

- a bad FCS, fewer than 64 or more than 1,522 bytes, or ``RX_ER`` asserted,
- a frame that finds the receive FIFO full,
- a frame to the port's own addresses with a bad IPv4 header checksum, IP
  options or a fragment, or a command datagram with a UDP payload of fewer
  than 16 bytes.

Other frames to the port's station address, such as UDP to another port,
ICMP or another IPv4 address, are ignored without being counted.

The receive FIFO holds 4 KiB, so you should keep at most three full-size
commands outstanding.

Commands
~~~~~~~~

Every command datagram starts with a 16-byte header, big-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic ``0x4C43`` (``LC``)
   * - 2
     - opcode
   * - 3
     - status (0 in a command)
   * - 4 to 7
     - sequence number, echoed
   * - 8 to 11
     - byte address
   * - 12 to 15
     - word count (1 to 256 for a register read or write)

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Data in the command
     - Data in the reply
   * - 1
     - register read
     - none
     - count words
   * - 2
     - register write
     - count words, to consecutive addresses
     - none
   * - 3
     - subscribe to decisions
     - none
     - none
   * - 4
     - bank commit, the bank is in bit 0 of the address
     - none
     - none

The reply goes to the command's source address and port with the same
header, the status filled in, and for a read the data words. Each word of a
multi-word command is carried out in order, and the first word that fails
stops the command, so the reply's count is the number of words done. A
subscribe or commit reply echoes the command's count. A command whose magic
is wrong, whose opcode is not 1 to 4, or, for a register read or write,
whose address is not a multiple of 4, whose count is 0 or above 256, or
whose datagram is too short for its write data, is answered with status 4
and count 0. Data beyond count words is ignored.

Addresses ``0x000000`` to ``0x1FFFFF`` reach the core registers and
``0x200000`` to ``0xFFFFFF`` the host port's own registers. An address
there that holds no register, and any address with a bit of 31 to 24 set,
answers status 2. The reply to a write of ``MAC_ADDRESS_HIGH``,
``MAC_ADDRESS_LOW`` or ``IP_ADDRESS`` is sent from the new address.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - refused, because the bank is active or bound to a read, the channel
       is enabled, a disable found the disable queue full, a trace read
       came while the trace memory is cleared after an arm, or an ``MDIO``
       write found the interface busy. The refused word changed nothing,
       and you can send it again
   * - 2
     - no register at this address, or an access that the register's Access
       column does not allow
   * - 3
     - core domain in reset. A write answered with 3 may have been carried
       out just before the reset cleared it.
   * - 4
     - malformed command

Decision stream
~~~~~~~~~~~~~~~

Decisions go to the address and port that last sent a subscribe command,
from UDP port 5001, in datagrams of up to 64 records. A datagram is sent
when 64 records are waiting or 100 µs after the oldest waiting record
arrived (a partial datagram was measured to leave 100.1 µs after its oldest
record). Records that arrive while nobody is subscribed are dropped and
counted as records dropped in ``HOST_COUNTERS``.

A datagram starts with an 8-byte header: magic ``0x4C44`` (``LD``), the
record count (16 bits), and the record number of its first record (32
bits), then the records, each four big-endian 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - record number
   * - 1
     - 31:16
     - read number
   * - 1
     - 15:5
     - channel
   * - 1
     - 4:3
     - decision (0 undecided, 1 keep, 2 eject, 3 epoch marker)
   * - 1
     - 2:0
     - reason bits 2:0 (0 pass, 1 stop, 2 limit, 3 end, 4 timeout, 5
       overrun, 6 disabled, 7 lost, 8 late)
   * - 2
     - 31:28
     - candidate target
   * - 2
     - 27
     - candidate valid
   * - 2
     - 26
     - bank
   * - 2
     - 25
     - eject sent
   * - 2
     - 24:15
     - event count
   * - 2
     - 14:3
     - cost
   * - 2
     - 2:1
     - zero
   * - 2
     - 0
     - reason bit 3
   * - 3
     - 31:0
     - timestamp in microseconds since the core domain left reset, taken
       when the record is issued

Record numbers count up from 0 in the core domain, so a record lost to a
dropped datagram or an Ethernet reset leaves a gap. After a core reset the
first record is an epoch marker with record number 0 and all other fields
zero. A core reset does not clear the host port, so one datagram can hold
records from before the reset followed by the epoch marker, and the record
numbers restart there. Records are not resent.

ASIC boundary
-------------

``read_filter`` has the following ports. Every port belongs to one clock
domain and accepts nothing while that domain is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk_link``, ``rst_link_n``
     - in
     - 1
     - link
     - link clock and its synchronized reset
   * - ``link_data_rise``, ``link_data_fall``
     - in
     - 2
     - link
     - data pair bits captured on each edge, pair 0 in bit 0
   * - ``link_frame_rise``, ``link_frame_fall``
     - in
     - 1
     - link
     - frame pair bits captured on each edge
   * - ``link_pll_locked``
     - in
     - 1
     - async
     - lock of the link PLL
   * - ``link_hold_reset``
     - out
     - 1
     - core
     - the link domain must be held in reset
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core
     - core clock and its synchronized reset
   * - ``mem_port_up``
     - in
     - 1
     - core
     - the memory side is out of reset and idle
   * - ``mem_req_*``
     - out
     - see below
     - core
     - memory requests with write beats
   * - ``mem_rsp_valid``, ``mem_rsp_rdata``
     - in
     - 1, 128
     - core
     - read beats in request order
   * - ``reg_*``
     - in/out
     - see below
     - core
     - register bus
   * - ``record_valid``, ``record_ready``, ``record_data``
     - out/in/out
     - 1, 1, 128
     - core
     - decision records, word 0 in bits 127:96. A record is taken when
       ``record_valid`` and ``record_ready`` are both high, and
       ``record_valid`` and ``record_data`` hold until then.
   * - ``eject_clk``, ``eject_phase``, ``eject_data``
     - out
     - 1
     - divided
     - eject line data, its clock and active phase. ``eject_data`` changes
       on the rising edges of ``eject_clk`` at which ``eject_phase`` is 1,
       and falls from the first cycle of a core reset. The ASIC divider
       gives ``clk_core`` divided by two with ``eject_phase`` at 1, and the
       prototype gives ``clk_core`` with ``eject_phase`` at 1 on every
       second edge. For the same inputs the ASIC build's line runs one
       core cycle ahead of the prototype's.

Memory port
~~~~~~~~~~~

A request has ``mem_req_write``, a 16-byte beat address ``mem_req_addr``
(bits 23:4 of the byte address) and a beat count ``mem_req_beats`` (1 to
17). A read takes one transfer. A write takes one transfer per beat on
consecutive cycles, with ``mem_req_wdata`` and the byte enables
``mem_req_wmask`` (bit ``n`` for bits ``8n+7:8n``), and the request fields
held for all its beats. A transfer happens when ``mem_req_valid`` and
``mem_req_ready`` are both high. Once the first beat of a write is taken,
``mem_req_ready`` stays high until its last beat, and the requester must
keep ``mem_req_valid`` high until then. The port passes a request on to the
memory only when all of its beats are in, so a write is never split by a
reset. Requests are carried out in order. Read beats come back on
``mem_rsp_valid`` in request order, at most one per cycle, and cannot be
stalled. ``mem_port_up`` low means that the memory side is in reset, will
drop any request, and returns no data. When ``mem_port_up`` falls,
``mem_req_valid`` falls at once, inside a write too, and the write is
dropped.

Register bus
~~~~~~~~~~~~

``reg_req_valid`` with ``reg_req_write``, ``reg_req_addr`` (bits 23:2 of the
byte address) and ``reg_req_wdata`` is taken when ``reg_req_ready`` is high.
Exactly one response follows on ``reg_rsp_valid`` with ``reg_rsp_rdata``
and ``reg_rsp_status`` (0 done, 1 refused, 2 no register). Requests are
handled one at a time. After a core reset ``reg_req_ready`` stays low for
2,048 cycles while the channel settings are filled with their reset values.

Alignment lane jobs
-------------------

Each alignment lane (``align_lane``) inside ``read_filter`` takes jobs from
the scheduler and reads the chunk buffer, the target store and the band
state beats that the scheduler gives it. The lane testbench drives these
ports. A lane takes its next job while the previous one still runs, and
reports its jobs in the order it took them. Every port is in the core
domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - a job is taken when both are high
   * - ``job_first``
     - in
     - 1
     - first chunk, start from bands 0 and 1 with no state load
   * - ``job_horizon``
     - in
     - 10
     - ``A_c = 64(c + 1)``
   * - ``job_bank``, ``job_target``
     - in
     - 1, 4
     - bank and target of the levels and thresholds
   * - ``job_slot``
     - in
     - 2
     - chunk buffer slot of the job's chunk
   * - ``job_trace``
     - in
     - 1
     - write a trace entry for every step
   * - ``job_tag``
     - in
     - 16
     - returned with the job's state store and outcome
   * - ``state_load_valid``, ``state_load_data``
     - in
     - 1, 128
     - band state beats of a taken job, beat 0 first
   * - ``state_store_valid``, ``state_store_ready``, ``state_store_data``,
       ``state_store_last``, ``state_store_tag``
     - out, in, out, out, out
     - 1, 1, 128, 1, 16
     - band state beats of a paused job, beat 0 first
   * - ``outcome_valid``, ``outcome_ready``, ``outcome_tag``
     - out, in, out
     - 1, 1, 16
     - job outcome
   * - ``outcome_status``, ``outcome_count``, ``outcome_cost``
     - out
     - 2, 10, 12
     - 0 paused, 1 passed, 2 stopped, with count and cost as in the
       specification, section Pause and resume
   * - ``chunk_wr_en``, ``chunk_wr_addr``, ``chunk_wr_data``
     - in
     - 1, 7, 64
     - chunk buffer fill, slot in address bits 6:5 and row in 4:0, shared by
       both lanes
   * - ``ref_rd_en``, ``ref_rd_addr``, ``ref_rd_data``
     - out, out, in
     - 1, 11, 80
     - level read of bank, target and row ``r``. Level ``8r + q`` is in
       data bits ``10q + 9:10q`` (weight in the top two bits)
   * - ``thr_rd_en``, ``thr_rd_addr``, ``thr_rd_data``
     - out, out, in
     - 1, 10, 24
     - threshold read of bank and ``n − 1``, bound in data bits 23:12 and
       pass level in 11:0
   * - ``trace_valid``, ``trace_addr``, ``trace_data``
     - out
     - 1, 14, 36
     - trace entry of a traced job at address ``target·1024 + (s − 2)``,
       in the format of the specification, section Trace capture
   * - ``busy``
     - out
     - 1
     - the lane holds a job

The state beats carry the band state in the format of the specification,
section Band state format, with both costs of each position side by side.
Unless ``job_first`` is set, exactly 14 state beats (13 at W = 64) follow a
taken job, one in each cycle in which ``state_load_valid`` is high, from the
cycle in which the job is taken on. They cannot be stalled. A paused job
stores the same number of beats, one in each cycle in which
``state_store_valid`` and ``state_store_ready`` are both high, with
``state_store_last`` on the last, and its outcome is offered only after that
beat has been taken. A job that passes or stops stores nothing.

Event ``k`` of chunk ``c`` sits in row ``(k − 64c + HISTORY)/8`` of its
slot, in data bits ``8(k mod 8) + 7:8(k mod 8)``. Rows of events before
event 0 are neither written nor used. A slot is not rewritten while a job of
its chunk is in a lane. Both target store reads return data two cycles after
the enable. The lane drives ``ref_rd_*`` and ``thr_rd_*`` from registers and
takes ``ref_rd_data`` and ``thr_rd_data`` into registers of its own, so a
level row reaches the lane four cycles after the lane decides to read it,
and a step's threshold four cycles after the step. The outcome fields are
registered too and hold while ``outcome_valid`` is high.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits outside the listed
fields read 0 and are ignored when written. A write to an RO register, a
read of a WO register and a ``LEVEL`` index ``j`` of 384 or more answer
status 2, and so does any address not in the tables below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000000``
     - ``ID``
     - RO
     - ``0x4C564E54``
     - ``LVNT``
   * - ``0x000004``
     - ``CONFIG``
     - RO
     - W, 16, 2
     - 7:0 band width, 15:8 targets, 23:16 lanes
   * - ``0x000008``
     - ``STATUS``
     - RO
     - 0
     - 0 active bank, 1 bank 0 bound, 2 bank 1 bound, 3 link up, 4 memory up,
       5 trace armed or capturing, 6 trace done (as bit 17 of
       ``TRACE_CONTROL``)
   * - ``0x00000C``
     - ``EVENT_THRESHOLD``
     - RW
     - 0x0100
     - 15:0 ``T``
   * - ``0x000010``
     - ``READ_TIMEOUT``
     - RW
     - 0
     - 23:0 samples, 0 for none
   * - ``0x000014``
     - ``TARGET_MASK_0``
     - RW
     - 0
     - 15:0 live targets of bank 0, refused while bank 0 is bound or active
   * - ``0x000018``
     - ``TARGET_MASK_1``
     - RW
     - 0
     - 15:0 live targets of bank 1, refused while bank 1 is bound or active
   * - ``0x00001C``
     - ``TRACE_CONTROL``
     - RW
     - 0
     - 10:0 channel, 16 arm (write 1). Reads back 16 armed or capturing,
       17 done (the capture has ended and the clear after the arm has
       finished), 18 clear after an arm running, 31:24 arm generation
   * - ``0x000020``
     - ``BANK_COMMIT``
     - WO
     - 0
     - 0 bank to make active (the bank commit command writes here)
   * - ``0x000024``
     - ``TEST_CONTROL``
     - RW
     - 0
     - 0 give the next job to lane 1 first when both lanes are free, 1 hold
       chunk service (ready chunks wait in the FIFO)
   * - ``0x000028``
     - ``DISPATCH_LIMIT``
     - RW
     - 19,275 (``0x4B4B``)
     - 23:0 microseconds. A chunk older than this when the scheduler asks
       for it is late (the specification, section Full load)
   * - ``0x000040`` to ``0x000070``
     - counters
     - RO
     - 0
     - see Counters below, 32 bits, wrapping
   * - ``0x000074`` to ``0x00007C``
     - spare
     - RO
     - 0
     - read 0
   * - ``0x010000 + 16·c``
     - ``CHANNEL_CONTROL``
     - RW
     - 0
     - 0 enable, 1 match action (0 keep, 1 eject)
   * - ``0x010004 + 16·c``
     - ``OPEN_LEVEL``
     - RW
     - 0xFFFF
     - 15:0 ``P``, refused while the channel is enabled
   * - ``0x010008 + 16·c``
     - ``OFFSET``
     - RW
     - 0
     - 15:0 ``O``, refused while the channel is enabled
   * - ``0x01000C + 16·c``
     - ``SCALE``
     - RW
     - 0x1000
     - 15:0 ``K``, refused while the channel is enabled
   * - ``0x100000 + 0x8000·b + 0x800·t + 4j``
     - ``LEVEL``
     - WO
     - 0
     - 7:0 level ``r[j]``, 9:8 weight ``w[j]`` of target ``t`` in bank ``b``,
       refused while bank ``b`` is bound or active
   * - ``0x110000 + 0x800·b + 4(n − 1)``
     - ``THRESHOLD``
     - WO
     - 0
     - 11:0 ``PASS[n]``, 27:16 ``BOUND[n]`` in bank ``b``, refused while bank
       ``b`` is bound or active
   * - ``0x120000 + 8·e``
     - ``TRACE_LOW``
     - RO
     - 0
     - trace entry ``e``, bits 31:0, 0 until the trace is done, refused
       while the clear runs
   * - ``0x120004 + 8·e``
     - ``TRACE_HIGH``
     - RO
     - 0
     - trace entry ``e``, bits 35:32, 0 until the trace is done, refused
       while the clear runs

Writing 0 to the enable bit of an enabled channel disables it (the
specification, section Host tables and channel settings). The disable
waits in the segmenter's queue of four until it has been passed to the
per-read table and the channel has been cleared. A disable that finds the
segmenter's queue full is refused: the write answers status 1, the
``CHANNEL_CONTROL`` word is not written, the channel stays enabled, and
``REFUSED_WRITES`` counts the write. You must then write the word again
until it answers status 0. A disable answered with status 0 is never lost.
The queue stays full only while the per-read table takes no requests, and
the section Meeting requests gives how long that can last.

After an arm the trace memory is cleared, one word of every target's bank
per cycle. Bit 18 of ``TRACE_CONTROL`` is set from two cycles after the
arm's reply on ``reg_rsp_valid`` (later if the arm waits for a capture to
end), so the next register access already sees it, and stays set for
1,025 cycles (20.5 µs), one cycle more for each trace entry that a lane
writes meanwhile. An arm while the trace is armed and no capture has
started only changes the channel and starts no clear. While bit 18 is set,
a read of ``TRACE_LOW`` or ``TRACE_HIGH`` answers status 1 with data 0 and
is not counted in ``REFUSED_WRITES``, and the done bits stay 0 even if the
capture has already ended. You should read the trace once bit 17 is set.

Every write of ``TRACE_CONTROL`` with bit 16 set is an arm, answers status 0
and increments the arm generation in bits 31:24, which wraps from 255 to 0
and is cleared by a core reset. Writes to bits 31:24 are ignored. If the
reply to an arm is lost, you can read ``TRACE_CONTROL`` back: the arm took
effect if the generation has moved on from the value read before it and
bits 10:0 hold its channel. The capture drops every entry of a job issued
before the latest arm (the specification, section Trace capture).

Trace entry ``e`` of a step is ``target·1024 + (s − 2)``. At W = 70 a traced
read writes at most the first 826 of each target's 1,024 entries (832 at
W = 64), and the others read 0.

Counters
~~~~~~~~

The counters are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - ``0x000040``
     - ``ROWS_RECEIVED``
     - rows, each when the core starts reading it from the bridge
   * - ``0x000044``
     - ``ROWS_DROPPED``
     - rows dropped by the receiver (section Sensor link)
   * - ``0x000048``
     - ``EVENTS``
     - events passed from the normalizer to the per-read table, queued or
       not
   * - ``0x00004C``
     - ``READS``
     - read starts, including those that find no entry or come while the
       memory side is down
   * - ``0x000050``
     - ``CHUNKS``
     - chunks taken from the ready-chunk FIFO by the scheduler
   * - ``0x000054``
     - ``JOBS``
     - job outcomes passed to the per-read table
   * - ``0x000058``
     - ``DECISIONS``
     - records, except the epoch marker
   * - ``0x00005C``
     - ``OVERRUNS``
     - starts that find no free entry while the memory side is up, and
       chunks that find the ready-chunk FIFO full
   * - ``0x000060``
     - ``REFUSED_WRITES``
     - core register writes answered with status 1, refused disables
       included (refused trace reads are not counted)
   * - ``0x000064``
     - ``LINK_LOSSES``
     - times the link monitor declares the link down. The wait for the
       first lock after a core reset is not a loss, and a loss during the
       table's sweep after a core reset is counted.
   * - ``0x000068``
     - ``EJECTS_SENT``
     - eject frames whose last half-bit has been sent
   * - ``0x00006C``
     - ``EJECTS_DROPPED``
     - ejects that found the eject queue full
   * - ``0x000070``
     - ``LATE_READS``
     - reads aborted with reason ``late``

Host-port registers
~~~~~~~~~~~~~~~~~~~

These registers are held in the host port itself and are answered while the
core domain is in reset. A transmit reset from any source returns all of
them to their reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x200000``
     - ``DOMAIN_RESET``
     - RW
     - 0
     - 0 link, 1 core, 2 memory: a 1 holds that domain in reset. 3
       Ethernet receive, 4 Ethernet transmit: a 1 gives a 1 µs reset pulse,
       which starts after the reply to the write has left, and reads back 0
   * - ``0x200004``
     - ``MAC_ADDRESS_HIGH``
     - RW
     - ``0x0000024C``
     - 15:0 first two bytes
   * - ``0x200008``
     - ``MAC_ADDRESS_LOW``
     - RW
     - ``0x564E5401``
     - last four bytes
   * - ``0x20000C``
     - ``IP_ADDRESS``
     - RW
     - ``0xC0A80A02``
     -
   * - ``0x200010``
     - ``MDIO``
     - RW
     - 0
     - 15:0 data to write, or the result of the last read, 20:16 register,
       25:21 PHY, 26 write, 27 start, reads 27 busy. A write while busy is
       refused
   * - ``0x200014``
     - ``HOST_COUNTERS``
     - RO
     - 0
     - 15:0 frames dropped, 31:16 records dropped, 16 bits each, wrapping.
       A write is ignored and answers status 0

Meeting requests
----------------

Where two requests can meet on one address or resource, the tables below
give the outcome, or state that the order is free, and what you can observe
of it at the ports, in the registers or in the records. Places that are
never shared (one request at a time on the register bus, one writer per
word) are not listed.

Memory path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Resource
     - Requests
     - Outcome
     - What you can observe
   * - memory port
     - event writes, chunk reads, state loads and state stores waiting in
       one cycle
     - Event writes and chunk reads go first, alternating when both wait.
       State loads and stores are granted only when neither of those waits,
       alternating between themselves. A state store once started keeps the
       grant until its last beat, so its 14 beats (13 at W = 64) are taken
       on consecutive transfers with no other request between them, an
       event write included. The alternation of each class moves only when
       a request is complete.
     - At ``mem_req_*``, event writes (one masked beat) and chunk reads (8
       to 17 beats, or 8 to 16 at W = 64) have byte address bit 23 set, and state loads and
       stores (14 beats, or 13 at W = 64) have it clear. A state load or the first beat
       of a store is taken only in a cycle in which no event write or chunk
       read is offered. With all four sources waiting, event
       writes and chunk reads alternate and state traffic waits.
   * - memory port
     - a chunk read or state load while eight reads are outstanding
     - The read is not offered until the last beat of the oldest read has
       returned, because read beats cannot be stalled and each needs its
       tag. Writes go on meanwhile.
     - At most eight reads have beats still to come at any time.
   * - memory port
     - a request offered while ``mem_req_ready`` is low
     - The grant is chosen again in every cycle until a request is taken,
       so an offered request can be replaced by another source's, or
       withdrawn. Only a write whose first beat was taken is held to its
       last beat.
     - ``mem_req_valid`` can fall, and the request fields change, without
       a transfer. You should check that fields are held only inside a
       write.
   * - memory port, bridge and SDRAM controller
     - a read after a write to the same address
     - Requests reach the SDRAM in the order the port takes them, through
       one request FIFO, and the controller carries out one request at a
       time, so a read returns the data of every write taken before it. A
       state load therefore follows the store of its slot, and a chunk read
       follows the event writes of its chunk.
     - Read beats on ``mem_rsp_valid`` in request order, with the data of
       the earlier writes.
   * - memory bridge
     - a read while the response FIFO is short of room
     - A read is passed to the controller only while the 512-beat response
       FIFO has room for 17 beats beyond those already owed. Every request
       behind it waits, so order is kept. A request header is taken only
       while the request FIFO has room for 18 entries (a header and 17
       beats).
     - ``mem_req_ready`` low while the bridge is full.
   * - SDRAM controller
     - a due refresh and a request
     - A refresh falls due every 1,950 memory cycles (14.6 µs). It goes
       ahead of a new request and of the next row access of a request in
       progress, and waits only for the current row access to end with its
       precharge. A request can therefore be split by a refresh.
     - A refresh command at least every 15.625 µs at the SDRAM pins.
   * - SDRAM controller
     - a core reset during a request
     - The core reset cancels the port. The controller stops the current
       request and closes its row, the requests waiting in the bridge are
       dropped, and no read beat still owed is pushed.
       Refresh goes on. The port reopens only when the controller is idle
       with no read left in its pipeline.
     - No beat on ``mem_rsp_valid`` while ``mem_port_up`` is low, and no
       beat of a request from before the reset after it. Refresh interval
       kept while the core is held in reset.
   * - SDRAM controller
     - a memory reset and refresh
     - The controller is reset with the memory domain, so it sends no
       command and no refresh while the reset lasts. After the release it
       initializes the part again (100 µs power-up wait, precharge all, two
       refreshes, mode register). The contents are lost, which is allowed
       because a memory reset aborts every read that could use them.
     - ``mem_port_up`` low until the initialization is done, about 100 µs
       after the release. Records with reason ``lost``.

Settings and memories
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Resource
     - Requests
     - Outcome
     - What you can observe
   * - ``ram_2rw`` wrapper
     - accesses of one word on both ports in one cycle
     - A read on one port of the word that the other port writes returns
       the old word. When both ports write one word, port B's data is kept.
       A port that writes or is idle keeps its last read data. Both builds
       behave alike. The prototype builds the rule in fabric around its
       DP16KD blocks, which give no defined result for these cases.
     - The read data of each port. ``ram_1r1w`` also returns the old word
       on a read of the word written in the same cycle. ``ram_1rw`` writes
       ``wr_data`` when ``en`` and ``wr_en`` are high, returns the addressed
       word on ``rd_data`` after the edge when ``en`` alone is high, and
       otherwise holds ``rd_data``.
   * - channel settings
     - a host write and a segmenter or normalizer read of the same channel
       in one cycle
     - The read returns the old setting, by the ``ram_2rw`` rule (the host
       uses port A, the segmenter and normalizer port B, and only port A
       writes). A new ``CHANNEL_CONTROL`` value therefore applies from the
       first sample of the channel read after the write, in the current
       row or the next, and which one is free. ``OPEN_LEVEL``, ``OFFSET``
       and ``SCALE`` are written only while the channel is disabled, so a
       read meeting such a write serves a disabled channel and has no
       effect.
     - The row in which a newly enabled channel is first seen open, which
       may differ by one row. You should send settings between rows with
       the link pipeline empty if the records must not depend on it.
   * - channel settings
     - a disable and samples of the same channel
     - The segmenter takes no sample in the cycle of the disable. Samples
       taken before it are processed with the channel enabled, and the
       channel is cleared to phase ``unknown`` after them.
     - The read open at the disable gets reason ``disabled``. No read of
       the channel starts from a sample that follows the disable.
   * - channel settings
     - a match action write and a decision of a read of that channel
     - The per-read table reads the action in stage R of the request that
       decides. A write in that cycle gives the old action. A decision made
       within a few cycles of the write may use either, and which one is
       free.
     - The decision field of the record (keep or eject) and the eject.
   * - channel settings
     - a host access during the fill after a core reset
     - ``reg_req_ready`` stays low for the 2,048 cycles of the fill, so the
       two never meet.
     - The host port's command waits and is then carried out.
   * - target store
     - a host write and lane reads
     - Lane reads are never stalled. A host write uses lane 1's port of
       the array it addresses (level columns or thresholds) and waits for a
       cycle in which lane 1 leaves that port idle. Host writes go only to
       banks that are neither active nor bound, and the write is done
       before the register bus takes the next access, so no commit or read
       start can make the bank active or bound first. No lane reads a level
       or threshold being written, and the two ports of an array never meet
       on one word. Every simulation checks that they do not.
     - The reply to a ``LEVEL`` or ``THRESHOLD`` write comes once the write
       is done. Writes to an active or bound bank answer status 1.
   * - core counters
     - a host read and an increment of the same counter in one cycle
     - The read returns the count before the increment, and the increment
       shows in the next read. Each counter has one source, which counts at
       most one per cycle, so no count is lost. There is no clear, and only
       a core reset sets the counters to 0.
     - Counter values. A write to a counter answers status 2 and changes
       nothing.
   * - ``HOST_COUNTERS``
     - a host read and a dropped frame or record in one cycle
     - As for the core counters. Drops of the receive MAC and of the
       command parser in one cycle are both counted.
     - A write is ignored and answers status 0.
   * - trace memory
     - writes from both lanes in one cycle
     - Each target has its own memory bank with two ports, port A for
       lane 0 and the clear, port B for lane 1 and host reads. The two lanes
       never hold jobs of the same channel and target, so the ports never
       write one word. The clear after an arm writes one word of every bank
       per cycle, only in cycles in which no lane writes, and host reads
       are refused while it runs, so it never meets a lane write or a read
       on one word.
       Every simulation checks that the two ports of a bank never access
       one word in a cycle with a write.
     - Every trace entry read back equals the model.
   * - trace memory
     - a host read while the trace is armed or capturing, after the clear
     - Returns 0 with status 0.
     - Bit 16 of ``TRACE_CONTROL`` high, bits 17 and 18 low.
   * - trace memory
     - an arm during a capture
     - The arm waits until the capture ends, then clears the memory and
       arms the new channel. Of two arms that wait, the later channel is
       taken. The done bit stays low while an arm waits, and the clear
       starts in the cycle after the capture ends.
     - Bit 16 of ``TRACE_CONTROL`` stays high and bit 18 rises when the
       capture ends. The trace read back belongs to the next read of the
       channel armed last.
   * - trace memory
     - a host read while the clear after an arm runs
     - The read is refused and does not delay the clear. The capture can
       end before the clear does, when the armed channel's next read finds
       no entry, and the done bit then waits for the clear.
     - Status 1 and data 0, with bit 18 of ``TRACE_CONTROL`` high and
       bit 17 low. A multi-word read command stops at the refused word.

Per-read table and event queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table's requests pass the stages admit, C, R and E given in the
specification (section Per-read table, subsection Pipeline). You see the
table's order only through the records and counters.

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Resource
     - Requests
     - Outcome
     - What you can observe
   * - per-read table
     - two requests on one channel in consecutive cycles
     - The later request sees every write of the earlier one, because the
       last channel and entry writes and the write of stage E are
       forwarded. A read start, event or read end waits in stage C while
       stage R or E holds any request of the same channel, so for up to two
       cycles.
     - Records and counters equal those of the requests applied one at a
       time in the order they were granted.
   * - per-read table
     - requests from several sources in one cycle
     - A reset sweep goes first (a memory reset ahead of a link loss, and a
       loss or memory reset during the sweep after a core reset needs none
       of its own). Then a host disable, then a chunk overrun, a job
       outcome and a chunk request in that order. Events alternate with
       these three when both wait, and wait as long as a disable is queued.
       No request is admitted while the record queue of four lacks room for
       a record of every request in the pipeline, and events also wait for
       room in the event store queue of four.
     - Between reads, the order changes only the latency. Within one read
       it decides the record in two cases. A disable or chunk overrun
       waiting beside an outcome aborts the read first. A read end taken
       before the deciding outcome leaves the read ended, so a decision to
       eject sends no eject. Which of two requests that arrive within a few
       cycles of each other is taken first is free.
   * - per-read table
     - outcomes from both lanes in one cycle
     - The scheduler passes them on one per cycle, lane 0 first, and lane 1
       waits.
     - Nothing beyond the latency.
   * - per-read table
     - a commit and a read start written in one cycle
     - The read binds to the bank active before the commit, and reads
       started later bind to the committed bank. Either way a bank that a
       read is bound to is locked from the next cycle.
     - The record's bank field shows which bank the read used.
   * - per-read table
     - a chunk or outcome of a read that was aborted or decided meanwhile
     - It does not change the record and still counts down the entry.
     - One record per read. The entry and its bank are freed afterwards.
   * - per-read table
     - a late chunk and a disable, read end, read timeout, link loss or
       memory reset of its read
     - Each acts in stage E in the order of its grant and sees the writes
       of the one before. A sweep goes ahead of every request and a disable
       ahead of a chunk request, so a disable waiting beside the late
       chunk's request aborts the read first. A disable or link loss that
       comes first gives its own reason, and the late chunk is then dropped
       and counted down with no record. A late chunk that comes first
       aborts the read with reason ``late``, and the disable or sweep then
       finds nothing to abort (a disable still clears the channel). A read
       end or timeout that comes first leaves the read ended, and the late
       chunk then aborts it with reason ``late``. One that comes after the
       late abort changes nothing. A memory reset empties the ready-chunk
       FIFO and the scheduler, and a chunk request still in the table when
       the memory side goes down is dropped with nothing written, so the
       sweep gives the read reason ``lost``.
     - One record per read, with reason ``late`` or the reason of the other
       request. ``LATE_READS`` counts the ``late`` records alone.
   * - per-read table and scheduler
     - a write of ``DISPATCH_LIMIT`` and a chunk request
     - The scheduler takes the late flag in the cycle in which the chunk
       qualifies for its request and holds it until the grant. A request
       that qualified in the cycle of the write or before it uses the old
       limit.
     - Whether a chunk close to the limit is reported ``late``.
   * - per-read table
     - a host disable and events of the channel not yet in the table
     - The disable goes ahead of every such event, also when it waits in
       the segmenter, because the table then holds other disables and
       takes no event. Events and a read end of the aborted read find no
       open entry and are ignored.
     - The read open at the disable gets reason ``disabled``.
   * - per-read table
     - a disable or link loss while a read start of the channel is still
       between the segmenter and the table
     - The start reaches the table after the abort and opens a read, which
       the abort end that the segmenter emits while clearing the channel
       closes at once with the reason of the clearing.
     - The record of that read: decision undecided, reason ``disabled``
       (``lost`` at a link loss), count 0, no candidate.
   * - per-read table and segmenter
     - several host disables in quick succession
     - A disable holds a place in the segmenter's queue of four until the
       segmenter has passed it to the table's queue of four and cleared
       the channel. The segmenter passes disables on in order, in the
       cycle of the write if none waits and the table's queue has room,
       otherwise as soon as it has room. Neither queue drops a disable, and
       while one waits in the segmenter the table takes no event. A write
       that would disable a channel while the segmenter's queue is full is
       refused and changes nothing. The table handles a disable in two
       cycles, so the queues fill only while the table takes no requests:
       during a sweep (4,096 cycles, 82 µs, after a core reset, link loss
       or memory reset), while its record queue is full (the Ethernet
       transmit side in reset, or a sweep whose ``lost`` records fill the
       host port's 512-record buffer), or while the table takes no event
       and the segmenter's record queue of 16 is full, which the release's
       full-load run did not show.
     - Status 1 and ``REFUSED_WRITES`` up by one, the channel still
       enabled. A place frees about 20 cycles after the table takes
       requests again (up to eight disables of two cycles each, then one
       event), so a disable written again after that answers status 0.
       Every read open at a disable answered with status 0 gets one
       record, with reason ``disabled``, or ``lost`` if a link-loss or
       memory-reset sweep reaches it first.
   * - segmenter
     - host disables while the segmenter clears every channel after a core
       reset or link loss
     - The clearing is pending from the reset or loss until the segmenter's
       stages are empty, and then runs over the 2,048 channels, one a cycle
       while its record queue has room. Disables that arrive meanwhile are
       answered with status 0 and dropped, and the disables still queued in
       the segmenter at a link loss are dropped too, because the clearing
       covers them. Disables already in the table's queue run after its
       sweep.
     - None is refused. After a core reset no read is open. After a link
       loss the read open at the loss gets one record with reason ``lost``,
       from the sweep, or from the clearing's abort end if its start was
       still in flight. A disable that reached the table before the sweep
       gives ``disabled`` instead.
   * - per-read table
     - a link loss or memory reset and every other request
     - The sweep aborts every open and ended read with reason ``lost`` and
       admits nothing else for 4,096 cycles (82 µs), longer while its
       records wait for room. A disable queued meanwhile runs after it,
       ahead of every event, and finds nothing to abort.
     - One record with reason ``lost`` for every unresolved read, and none
       from the disable. Once four disables wait in the segmenter, further
       disables answer status 1 until the sweep ends.
   * - event ring of a channel
     - a new read while both halves are held
     - Each read entry owns one 1,024-byte half of its channel's ring and
       writes only events 0 to 511 there. A half is written again only by a
       read that took its entry after the entry was freed, so the ring never
       overflows. A third read while both entries are held is aborted at
       once, and none of its events are written.
     - A record with reason ``overrun`` and ``OVERRUNS`` up by one, or
       reason ``lost`` if the memory side is down.
   * - ready-chunk FIFO
     - a chunk that finds the FIFO full (1,025 chunks)
     - The chunk's read is aborted with reason ``overrun``. A second chunk
       that finds the FIFO full holds back its last event write until the
       table has taken the first overrun, so none is lost.
     - A record with reason ``overrun`` and ``OVERRUNS`` up by one each.
   * - ready-chunk FIFO
     - a chunk whose read already has a chunk in the scheduler
     - It waits at the head of the FIFO until every job of the earlier
       chunk has retired, and every chunk behind it waits too.
     - Nothing beyond the latency.
   * - state slot of one channel and target
     - a state load and a state store
     - A job waits while either lane, its own included, holds a job of the
       same channel and target, and a paused job is held until its store
       has entered the memory port with all its beats. The port keeps
       order, so a load always follows the store it depends on.
     - At ``mem_req_*``, the load of a slot comes after the store to it.

Outputs and host port
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Resource
     - Requests
     - Outcome
     - What you can observe
   * - eject transmitter
     - several ejects close together
     - The table gives at most one eject per cycle. Ejects are queued in
       decision order, 64 deep behind the line's next-frame register, and
       sent one frame every 3.52 µs (80 half-bits and 8 of idle). An eject
       that finds 64 frames in the queue is not sent.
     - Frames in record order. A dropped eject has eject-sent 0 in its
       record and raises ``EJECTS_DROPPED``.
   * - host port transmit side
     - a command reply and a decision datagram ready at once
     - They alternate. When both are ready, the datagram goes first unless
       the last frame sent was a datagram.
     - Frame order on ``rgmii_txd``.
   * - host port receive side
     - commands and ARP requests in quick succession
     - Frames are handled one at a time in arrival order, and each reply
       is sent before the next frame is handled. Frames wait in the 4 KiB
       receive FIFO, and a frame that finds it full is dropped.
     - Replies in command order. Frames dropped in ``HOST_COUNTERS``.
   * - decision records
     - records while nobody is subscribed, or while the transmit side is
       in reset
     - Without a subscriber the records are dropped. While the transmit
       side is in reset they wait in the core, and the per-read table stops
       taking requests once its record queue is full.
     - Records dropped in ``HOST_COUNTERS``, or no loss.
   * - register bus bridge (``clk_eth_tx`` to ``clk_core``)
     - a command while the core domain is in reset
     - Core registers answer status 3 and the command is not carried out.
       Host-port registers are carried out.
     - Reply status 3.
   * - register bus bridge
     - a core reset during a register access
     - The access is answered with status 3. A write may have been carried
       out just before the reset cleared it.
     - Reply status 3.
   * - register bus bridge
     - a command as the core reset ends
     - An access whose request reaches the core side in its first four
       cycles out of reset is answered with status 3 and not carried out.
       Later accesses wait for the 2,048-cycle fill of the channel settings
       and are then carried out.
     - Reply status 3, or the access's own status after up to 41 µs.
   * - register bus bridge
     - an Ethernet transmit reset during a register access
     - The core side finishes an access already on the register bus and
       drops one not yet started. The reply is lost either way.
     - No reply. The host repeats the command.

Sensor link
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Resource
     - Requests
     - Outcome
     - What you can observe
   * - row bridge of the link receiver
     - a row start while both rows of the bridge are unread
     - The row is dropped whole. A slot is freed when the core takes the
       last sample of its row, and the link side sees that a few link
       cycles later, so a row that starts just after may still be dropped.
     - ``ROWS_DROPPED`` up by one. None of the row's samples reach the
       segmenter, and ``ROWS_RECEIVED`` does not count it.
   * - row bridge of the link receiver
     - a row start while a row is still being received
     - The earlier row is dropped, and the new row is received if the
       bridge has room.
     - ``ROWS_DROPPED`` up by one for the cut row.
   * - row bridge of the link receiver
     - rows while the bridge is closed for a link or core reset
     - They are neither passed on nor counted.
     - No change of either row counter.
