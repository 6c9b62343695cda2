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

A row whose CRC fails, or which is cut short by a new row start, is dropped
whole and counted in ``ROWS_DROPPED``. The segmenter sees no sample of a
dropped row.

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

Ejects are sent in decision order from a queue of 64 frames. An eject that
finds the queue full is not sent, its record's eject-sent flag is 0 and
``EJECTS_DROPPED`` counts it.

Host port
---------

The host port is a gigabit Ethernet MAC on RGMII with the station address
and IPv4 address in ``MAC_ADDRESS`` and ``IP_ADDRESS`` (reset values
``02:4C:56:4E:54:01`` and ``192.168.10.2``). It answers ARP requests for its
IPv4 address and accepts IPv4 UDP datagrams to port 5000 with no IP options
and no fragments. Frames with a bad FCS, a bad IPv4 header checksum or any
other address are dropped. The UDP checksum is not checked on receive and
is sent as 0.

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
     - word count (1 to 256)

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
multi-word command is carried out in order, and the first refused word
stops the command, so the reply's count is the number of words done.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - refused, the bank is bound to a read or the channel is enabled
   * - 2
     - no register at this address
   * - 3
     - core domain in reset
   * - 4
     - malformed command

Decision stream
~~~~~~~~~~~~~~~

Decisions go to the address and port that last sent a subscribe command,
from UDP port 5001, in datagrams of up to 64 records. A datagram is sent
when 64 records are waiting or 100 µs after the oldest waiting record
arrived. It starts with an 8-byte header: magic ``0x4C44`` (``LD``), the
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
     - reason (0 pass, 1 stop, 2 limit, 3 end, 4 timeout, 5 overrun, 6
       disabled, 7 lost)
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
     - 2:0
     - zero
   * - 3
     - 31:0
     - timestamp in microseconds since the core domain left reset

Record numbers count up from 0 in the core domain, so a record lost to a
dropped datagram or an Ethernet reset leaves a gap. After a core reset the
first record is an epoch marker with record number 0 and all other fields
zero. Records are not resent.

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
     - decision records, word 0 in bits 127:96
   * - ``eject_clk``, ``eject_phase``, ``eject_data``
     - out
     - 1
     - divided
     - eject line data, its clock and active phase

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
drop any request, and returns no data.

Register bus
~~~~~~~~~~~~

``reg_req_valid`` with ``reg_req_write``, ``reg_req_addr`` (bits 23:2 of the
byte address) and ``reg_req_wdata`` is taken when ``reg_req_ready`` is high.
Exactly one response follows on ``reg_rsp_valid`` with ``reg_rsp_rdata``
and ``reg_rsp_status`` (0 done, 1 refused, 2 no register). Requests are
handled one at a time.

Registers
---------

Addresses are byte addresses of 32-bit registers.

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
       5 trace armed, 6 trace done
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
     - 10:0 channel, 16 arm (write 1), reads back 16 armed and 17 done
   * - ``0x000020``
     - ``BANK_COMMIT``
     - WO
     - 0
     - 0 bank to make active (the bank commit command writes here)
   * - ``0x000040`` to ``0x00007C``
     - counters
     - RO
     - 0
     - see below, 32 bits, wrapping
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
     - trace entry ``e``, bits 31:0
   * - ``0x120004 + 8·e``
     - ``TRACE_HIGH``
     - RO
     - 0
     - trace entry ``e``, bits 35:32

Host-port registers, handled in the host port itself and answered while the
core domain is in reset:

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
       Ethernet receive, 4 Ethernet transmit: a 1 gives a 1 µs reset pulse
       and reads back 0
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
     - 15:0 data, 20:16 register, 25:21 PHY, 26 write, 27 start, reads 27
       busy
   * - ``0x200014``
     - ``HOST_COUNTERS``
     - RO
     - 0
     - 15:0 frames dropped, 31:16 records dropped

Counters at ``0x000040``: rows received, rows dropped, events, reads, chunks,
jobs, decisions, overruns, refused writes, link losses, ejects sent, ejects
dropped, and spare words reading 0.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - target store
     - both lanes and a host write in one cycle
     - each lane has its own read port and is never stalled. A host write
       waits for a cycle in which lane 1's port is idle. Host writes go only
       to banks that no read is bound to, so lanes never read a level being
       written.
   * - state slot of one channel and target
     - a state load and a state store
     - a job is not issued while the other lane holds a job of the same
       channel and target, and the memory port keeps order, so a load always
       follows the store it depends on
   * - per-read table
     - a commit and a read start in one cycle
     - the commit takes effect first, so the read binds to the new bank
   * - per-read table
     - two lanes report outcomes in one cycle
     - the scheduler passes them on one per cycle, lane 0 first
   * - trace memory
     - writes from both lanes in one cycle
     - each lane has its own write port, and the two lanes never hold jobs
       of the same target of one read, so their addresses differ
   * - trace memory
     - a host read during capture
     - returns 0, with the done bit of ``TRACE_CONTROL`` low
