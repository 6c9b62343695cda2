Levanter bench guide
====================

On the bench the prototype board sits between the sensor and a host
computer. The sensor sends its rows to the LFE5U-85F over three LVDS pairs
and a forwarded clock, and takes ejects back on one LVDS pair, all in bank 6.
The host reaches the board through an RGMII Ethernet PHY on banks 0 and 1.
The host program ``host/levanter`` sends register commands to UDP port 5000
of the board and writes the decision records that come back from port 5001
to a file. It needs Python 3 and nothing beyond its standard library.

The program's steps in this guide were run against the simulated pins of
the top-level testbench (scenario ``host_program``), where a UDP bridge
takes the place of the PHY and the host's network, and never on a board.
The section Simulated run names the few steps that the scenario leaves
out. The wiring, the PHY settings and every figure marked *assumed* below
have not been checked on hardware.

Connections
-----------

Sensor link and eject line
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair is placed on its true pin, with its complement on the pin next
to it. Bank 6 must be supplied with 2.5 V.

.. list-table::
   :header-rows: 1

   * - Signal
     - True pin
     - Complement
     - Direction
     - Carries
   * - ``link_clk``
     - P3
     - P4
     - in
     - 100 MHz forwarded clock
   * - ``link_data[0]``
     - N3
     - M3
     - in
     - data pair 0, word bits 15 to 8
   * - ``link_data[1]``
     - L3
     - L2
     - in
     - data pair 1, word bits 7 to 0
   * - ``link_frame``
     - N2
     - M1
     - in
     - frame pair
   * - ``eject``
     - P1
     - P2
     - out
     - Manchester eject frames at 12.5 Mb/s

Every pair carries two bits per link cycle at double data rate, and the
sensor must launch the clock centred in the data bits. With the assumed
figures below, the link's budget leaves 2.0 ns of margin in each 5 ns bit.
The eject line idles low and needs the receiver's own budget only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sensor clock-to-data skew
     - ±0.5 ns (assumed)
   * - board skew between pairs
     - ±0.2 ns (assumed)
   * - PLL_LL phase error and jitter
     - ±0.4 ns (assumed)

Ethernet PHY
~~~~~~~~~~~~

The receive pins are in bank 0 and the transmit and management pins in
bank 1. Both banks are supplied with 3.3 V, and every pin is LVCMOS33.

.. list-table::
   :header-rows: 1

   * - Signal
     - Pin
     - Bank
     - Direction
   * - ``rgmii_rxc``
     - B11
     - 0
     - in
   * - ``rgmii_rx_ctl``
     - A10
     - 0
     - in
   * - ``rgmii_rxd[3:0]``
     - A9, B10, C11, A11
     - 0
     - in
   * - ``rgmii_txc``
     - B12
     - 1
     - out
   * - ``rgmii_tx_ctl``
     - C12
     - 1
     - out
   * - ``rgmii_txd[3:0]``
     - A13, A12, E11, D11
     - 1
     - out
   * - ``mdc``
     - B13
     - 1
     - out
   * - ``mdio``
     - C13
     - 1
     - in/out, pull-up
   * - ``phy_reset_n``
     - D13
     - 1
     - out

The PHY must run with its transmit clock delay off and its receive clock
delay on, which you set with its straps. The board already sends
``rgmii_txc`` 2 ns after the data, and its receive capture expects the PHY
to centre ``rgmii_rxc`` in each bit. If the fitted PHY always adds its own
transmit delay, you set ``SHIFTED_CLOCK`` of ``eth_rgmii_tx`` to 0 and
build the bitstream again.

Both directions of the interface rest on the assumed PHY and board
figures below. If the fitted PHY's data sheet or the board layout differs,
the receive delay (``DELAY_TAPS`` of ``eth_rgmii_rx``) is derived again as
the Ethernet timing budget of *Levanter prototype pins, clocks and resets*
describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - PHY input setup and hold, transmit delay off
     - 1.0 ns, 1.0 ns (assumed)
   * - PHY output valid before and after each ``rgmii_rxc`` edge, receive
       delay on
     - 1.2 ns, 1.2 ns (assumed)
   * - board skew between clock and data, each direction
     - ±0.1 ns (assumed)

``phy_reset_n`` is held low for 10 ms after configuration. You can read
the PHY's delay settings back through the ``MDIO`` register, as the
section A first session shows.

Clocks, reset and lights
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Pin
     - Bank
     - Use
   * - ``clk_ref_ur``
     - A19
     - 1
     - 25 MHz reference of PLL_UR (core and memory clocks)
   * - ``clk_ref_ul``
     - A6
     - 0
     - 25 MHz reference of PLL_UL (Ethernet transmit clocks)
   * - ``reset_button_n``
     - E6
     - 0
     - active low with a pull-up, resets every domain, not debounced
   * - ``led[0]``
     - C6
     - 0
     - core out of reset
   * - ``led[1]``
     - C7
     - 0
     - memory port up
   * - ``led[2]``
     - D6
     - 0
     - link out of reset
   * - ``led[3]``
     - D7
     - 0
     - heartbeat of the core clock

The SDRAM on banks 2 and 3 (3.3 V) is part of the board. Its timing budget
rests on assumed figures for the part and the board (*Levanter prototype
pins, clocks and resets*, section SDRAM timing budget).

Host
~~~~

The host needs a gigabit Ethernet port on the board's subnet. The board
answers as ``02:4C:56:4E:54:01`` and ``192.168.10.2`` after configuration,
and the testbench host uses ``192.168.10.1``. The board answers ARP
requests for its IPv4 address, takes commands on UDP port 5000 and sends
decisions from port 5001.

Loading the bitstream
---------------------

You build the bitstream from ``syn/top`` with Yosys, nextpnr-ecp5 and
ecppack, which the machine image provides:

.. code-block:: sh

   make -C syn/top bit SEED=1

The result is ``build/top/bit/levanter_top.bit`` (``BUILD_DIR`` moves it).
It is packed whether or not timing is met, so you should check that
``make -C syn/top pnr SEED=1`` passed for the same commit first. Seed 1 is
the committed seed.

No programming cable tool is installed on this machine. If your
programmer takes an SVF file, ecppack writes one from the routed
configuration:

.. code-block:: sh

   ecppack --input build/top/pnr_seed1/levanter_top.config \
     --svf build/top/bit/levanter_top.svf

After configuration ``led[0]`` and ``led[1]`` light once the core and the
memory side are out of reset, and ``led[3]`` blinks.

Bringing the link up
--------------------

PLL_LL locks on the forwarded clock, and the link domain leaves reset
shortly after, which lights ``led[2]``. Once the sensor sends, you read
``status`` and ``counters`` with the program. Bit 3 of ``STATUS`` shows the
link up and bit 4 the memory side up. ``ROWS_RECEIVED`` must rise at the
sensor's row rate, while ``ROWS_DROPPED`` and ``LINK_LOSSES`` stay still.
Rows that arrive while the link or core domain is in reset are not
counted at all.

A first session
---------------

You run the program as ``host/levanter [global options] COMMAND ...`` from
the top of the repository. Its options, the formats of its record and trace
files and the way it resends lost and refused commands are given in the
host program's guide (*Levanter bench host*). A first session runs the
commands below in this order. The examples use the committed case
``tests/cases/ci.lvc``, whose reads are kept on channels 3, 700 and 2047
and ejected on channel 1500.

1. Set the board's addresses, if the defaults do not suit your network.
   The reply already comes from the new address, and later calls must name
   it with ``--board``. Because the board ignores frames to another station
   address without counting them, you should clear the host's ARP entry for
   the board after a change of station address. The testbench's UDP bridge
   follows the new addresses by itself, so the simulation does not show
   this.

   .. code-block:: sh

      host/levanter set-address --mac 02:4C:56:4E:54:02 --ip 192.168.10.3

2. Load the inactive bank from the case and commit it. Bank 0 is active
   after configuration, so the first load goes to bank 1.

   .. code-block:: sh

      host/levanter load tests/cases/ci.lvc --bank 1
      host/levanter commit 1

3. Enable the channels with their match action.

   .. code-block:: sh

      host/levanter enable 3 700 2047 --action keep
      host/levanter enable 1500 --action eject

4. Subscribe to the decisions. Records decided while nobody is subscribed
   are dropped, so if you need every record from the first read on, you
   start ``subscribe`` in a shell of its own before step 3.

   .. code-block:: sh

      host/levanter subscribe --out records.txt --records 16 --seconds 10

5. Read the counters and the status registers.

   .. code-block:: sh

      host/levanter counters
      host/levanter status

6. Arm the trace for one channel, which traces the next read that starts
   there, and read it once it is done.

   .. code-block:: sh

      host/levanter trace-arm 700
      host/levanter trace-read --out trace.txt --wait 10

7. Disable the channels at the end. A read open at the disable gets a
   record with reason ``disabled``.

   .. code-block:: sh

      host/levanter disable 3 700 1500 2047

The record lines have the fields of the model's result lines from
``CHANNEL`` to ``BANK``, so you can compare the file with ``lvmodel run``
on the same case and rows.

The ``MDIO`` register reaches the PHY's registers. You write it with bit 27
(start) set, the PHY address in bits 25:21, the register in 20:16, bit 26
for a write and the data in 15:0, then read it until bit 27 is clear. A
read's result is in bits 15:0, and ``mdc`` runs at 1.95 MHz. The register
numbers come from the PHY's data sheet. No testbench runs an MDIO
access.

When something is wrong
-----------------------

The core counters are 32 bits and are cleared only by a core reset.
``HOST_COUNTERS`` holds two 16-bit counts and is cleared by an Ethernet
transmit reset. All of them wrap, so you compare two readings taken a
known time apart.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
     - What to check
   * - frames dropped (``HOST_COUNTERS`` 15:0)
     - received frames with a bad FCS, a wrong length or ``RX_ER``, frames
       that found the receive FIFO full, and frames to the board with a bad
       IPv4 header, IP options, a fragment or a command shorter than 16
       bytes
     - The PHY's receive delay and the receive window, if commands go
       unanswered while the count rises.
   * - records dropped (``HOST_COUNTERS`` 31:16)
     - records that came while nobody was subscribed
     - Subscribe before the channels are enabled. The epoch marker after
       configuration is always counted here.
   * - ``REFUSED_WRITES``
     - core register writes answered with status 1
     - Writes to the active or a bound bank, to the settings of an enabled
       channel, or a disable that found the disable queue full. The program
       writes a refused word again for ``--refusal-time`` and reports the
       words that never took effect.
   * - ``OVERRUNS``
     - read starts that found no free entry, and chunks that found the
       ready-chunk FIFO full
     - Records with reason ``overrun``. A channel started a third read
       while its two entries were held, or the lanes fell behind the
       chunks.
   * - ``LATE_READS``
     - reads aborted because a chunk waited longer than
       ``DISPATCH_LIMIT`` (``0x000028``, in microseconds)
     - Records with reason ``late``. Chunks waited in the ready-chunk FIFO
       longer than the limit because the lanes fell behind.
   * - ``ROWS_DROPPED``
     - rows with a bad CRC, rows cut short by a new row start, and rows
       that found both rows of the receiver's bridge unread
     - The link's wiring, skew and framing.
   * - ``LINK_LOSSES``
     - times the link was declared down
     - The forwarded clock and PLL_LL. Every read open at a loss gets a
       record with reason ``lost``.
   * - ``EJECTS_DROPPED``
     - ejects that found the queue of 64 frames full
     - Ejects come faster than one frame every 3.52 µs. Their records have
       eject-sent 0.

A record file with ``gap`` lines shows decision datagrams lost between the
board and the program, and records are never sent again. An ``epoch`` line
shows a core reset, after which the core counters start from 0. Replies
with status 3 mean that the core domain is in reset, for example while
``DOMAIN_RESET`` bit 1 is set.

Simulated run
-------------

The scenario ``host_program`` of the top-level testbench runs the program
beside the simulated design, with the case ``tests/cases/host_program.lvc``
(5 channels, 10 reads, 456 rows). The testbench's UDP bridge turns each
datagram into a frame on the RGMII pins and back, holds the rows until the
program asks for them, and drops the first reply to an arm and to an
enable. The program runs with a reply timeout of 10 s for the simulator's
speed. The testbench guide (*Top-level testbench*, section The
host_program scenario) describes the bridge. At b926948 (``JOBS=1
tests/tb_top/run.sh host_program``) the run gave the following results.

.. list-table::
   :header-rows: 1

   * - Step or check
     - Result
   * - ``set-address``, ``load`` and ``commit`` of bank 1, ``enable`` with
       keep and with eject, ``subscribe``, ``trace-arm``, ``load`` and
       ``commit`` of bank 0, a write to the bound bank, ``trace-read``,
       ``counters``
     - all 12 program steps completed
   * - design's addresses after ``set-address``
     - ``02:4C:56:4E:54:2A``, ``192.168.10.42``
   * - arm and enable with their replies dropped
     - read back, found to have taken effect, not sent again
   * - records
     - 10 of 10 model records in the file, no gap, none differing from the
       datagrams on the wire
   * - trace
     - 315 of 315 model entries, none differing
   * - write to the bound bank
     - refused 66 times until its reads ended, then accepted
   * - ``counters``
     - ``ROWS_RECEIVED`` 456, ``DECISIONS`` 10, ``EJECTS_SENT`` 2,
       ``REFUSED_WRITES`` 66, ``RECORDS_DROPPED`` 1, every other count 0

The program checks passed 25 of 25, and the testbench's own comparison of
the records, ejects and counters with the model passed 37 of 37. The
number of refusals depends on the wall time of the run. The one record
dropped is the epoch marker of the core reset at start-up, which comes
before any subscriber after every configuration.

Bits 31:24 of ``TRACE_CONTROL`` (the arm generation) read 0 in the RTL of
that commit, so the program judged the lost arm by its channel field and
armed bit. With the program of 8f29c1f, which judged it by the generation
alone, the same scenario resent the arm during the capture, the second arm
cleared the trace, and 0 of the 315 entries were read back.

``status``, ``disable`` and the ``MDIO`` register were not run, and
neither was a bitstream loaded or a sensor connected.
