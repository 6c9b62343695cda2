Levanter prototype pins, clocks and resets
==========================================

The prototype ``levanter_top`` runs on an LFE5U-85F-8 in the CABGA381
package. The sensor link and the eject line use bank 6 on the left side at
2.5 V, the SDRAM uses banks 2 and 3 on the right side at 3.3 V, and the
Ethernet PHY, the reference clocks, the reset button and the lights use
banks 0 and 1 on the top side at 3.3 V. Banks 7 and 8 carry no design pins.
Every pin and pair function was taken from the Trellis database for this
device and package, and ``make -C syn/top pins`` checks the constraint file
against it (site in the package, bank, I/O type, PLL input and PCLK
functions, true pins of LVDS pairs, free complement pins, one VCCIO per bank
and the clock frequencies).

Pins
----

An LVDS pair is one port placed on its true pin, and the complement pin
next to it is used by the pair. Each row lists its ports most significant
bit first, one site each with the complement in parentheses, and one bank.
``make -C syn/top pins`` compares the table with the constraint file pin by
pin, so the table and the file must change together.

.. list-table::
   :header-rows: 1

   * - Port
     - Sites
     - Bank
     - I/O type
     - Note
   * - ``link_clk``
     - P3 (P4)
     - 6
     - LVDS
     - LLC GPLL input, feeds PLL_LL
   * - ``link_data[1:0]``
     - L3 (L2), N3 (M3)
     - 6
     - LVDS
     - captured by IDDRX1F on ``clk_link``
   * - ``link_frame``
     - N2 (M1)
     - 6
     - LVDS
     - captured by IDDRX1F on ``clk_link``
   * - ``eject``
     - P1 (P2)
     - 6
     - LVDS
     - true LVDS output on an A/B pair, pad register
   * - ``clk_ref_ur``
     - A19
     - 1
     - LVCMOS33
     - URC GPLL input, 25 MHz, feeds PLL_UR
   * - ``clk_ref_ul``
     - A6
     - 0
     - LVCMOS33
     - ULC GPLL input, 25 MHz, feeds PLL_UL
   * - ``rgmii_rxc``
     - B11
     - 0
     - LVCMOS33
     - PCLKT0_0
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - A10, A9 B10 C11 A11
     - 0
     - LVCMOS33
     -
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - B12, C12, A13 A12 E11 D11
     - 1
     - LVCMOS33
     - fast slew
   * - ``mdc``, ``mdio``, ``phy_reset_n``
     - B13, C13, D13
     - 1
     - LVCMOS33
     - pull-up on ``mdio``
   * - ``reset_button_n``
     - E6
     - 0
     - LVCMOS33
     - pull-up, active low
   * - ``led[3:0]``
     - D7 D6 C7 C6
     - 0
     - LVCMOS33
     - core out of reset, memory port up, link out of reset, heartbeat (bit 0 to 3)
   * - ``sdram_clk``, ``sdram_cke``
     - E16, F16
     - 2
     - LVCMOS33
     - clock from an ODDRX1F on the shifted memory clock
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - D18, E17, E18, F18
     - 2
     - LVCMOS33
     - pad registers
   * - ``sdram_ba[1:0]``
     - G18 F17
     - 2
     - LVCMOS33
     - pad registers
   * - ``sdram_a[11:0]``
     - E19 D20 D19 C20 K17 K16 J16 J17 H17 H18 H16 G16
     - 2
     - LVCMOS33
     - pad registers
   * - ``sdram_dqm[3:2]``
     - R17 L18
     - 3
     - LVCMOS33
     - pad registers
   * - ``sdram_dqm[1:0]``
     - K19 E20
     - 2
     - LVCMOS33
     - pad registers
   * - ``sdram_dq[9:0]``
     - K20 J20 J19 K18 J18 H20 G19 G20 F20 F19
     - 2
     - LVCMOS33
     - input, output and drive-enable pad registers
   * - ``sdram_dq[31:10]``
     - T20 R20 P20 P18 P19 N20 N19 T16 R16 P16 N17 P17 N18 M17 N16 M18 L17
       L16 M19 L19 M20 L20
     - 3
     - LVCMOS33
     - input, output and drive-enable pad registers

The SDRAM outputs use fast slew. The four PLL input pins in banks 2 and 3
(C18, D17, U16 and T17) are left free.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Settings
   * - ``clk_core``
     - 50 MHz
     - PLL_UR CLKOS2
     - CLKI_DIV 3, CLKFB_DIV 16, VCO 400 MHz, divider 8
   * - ``clk_mem``
     - 133.33 MHz
     - PLL_UR CLKOP, feedback
     - divider 3
   * - ``clk_mem_shifted``
     - 133.33 MHz
     - PLL_UR CLKOS
     - divider 3, CPHASE 3, FPHASE 3, taken as 1.375 VCO periods (3.44 ns,
       165 degrees) after ``clk_mem``
   * - ``clk_eth_tx``
     - 125 MHz
     - PLL_UL CLKOP, feedback
     - CLKI_DIV 1, CLKFB_DIV 5, VCO 500 MHz, divider 4
   * - ``clk_eth_tx90``
     - 125 MHz
     - PLL_UL CLKOS
     - divider 4, CPHASE 4, one VCO period (2 ns, 90 degrees) after ``clk_eth_tx``
   * - ``clk_eth_rx``
     - 125 MHz
     - ``rgmii_rxc`` pin
     - used inside the host port
   * - ``clk_link``
     - 100 MHz
     - PLL_LL CLKOP, feedback
     - CLKI_DIV 1, CLKFB_DIV 1, VCO 600 MHz, divider 6
   * - ``clk_button``
     - 2.42 MHz
     - OSCG
     - DIV 128, nominal 310 MHz divided by 128, inside ``reset_control``

Each PLL is placed on its corner by a ``LOC`` attribute, so that its
reference arrives on the dedicated GPLL input route. The constraint file
gives the frequency of the four clock inputs, and nextpnr derives the PLL
outputs from them.

Resets
------

Every domain has its own reset, caught asynchronously and asserted and
released in its own clock by ``reset_sync``. Each source of a domain gets
its own two-flop chain, which that source alone clears, so a source from
another domain reaches a flop of the destination through routing only. When
a domain has several sources, the released chains are combined in the
destination domain and drive one more flop, which any source clears at once
and which is released on the next edge. Two plain flops follow, and the
second drives the reset. A reset is therefore asserted on the second clock
edge after its source rises. A reset with one source is released on the
fourth edge after the source falls, and a reset with several sources on the
fifth.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sources
     - Released in
   * - link
     - button, PLL_LL lock lost, ``link_hold_reset``, ``DOMAIN_RESET`` bit 0
     - ``reset_control.link_sync``, on ``clk_link``
   * - core
     - button, PLL_UR lock lost, ``DOMAIN_RESET`` bit 1
     - ``reset_control.core_sync``, on ``clk_core``
   * - memory
     - button, PLL_UR lock lost, ``DOMAIN_RESET`` bit 2
     - ``reset_control.mem_sync``, on ``clk_mem``
   * - Ethernet transmit
     - button, PLL_UL lock lost, ``DOMAIN_RESET`` bit 4
     - ``reset_control.eth_tx_sync``, then ``host.tx_reset``, both on
       ``clk_eth_tx``
   * - Ethernet receive
     - button, ``DOMAIN_RESET`` bit 3, Ethernet transmit reset
     - ``reset_control.eth_rx_sync`` on ``clk_eth_tx``, then
       ``host.rx_reset`` on ``rgmii_rxc``

The two Ethernet resets leave ``reset_control`` as active-high registers of
the transmit domain (``eth_tx_reset_async``, ``eth_rx_reset_async``). The
host port synchronizes them again in each clock that uses them: the
receive domain, the transmit side of the frame FIFO and the core side of
the record FIFO and register bridge. A transmit reset also resets the
receive side, which shares the frame FIFO with it.

The transmit side of the frame FIFO takes its reset from the receive
domain's synchronizer (``host.rx_reset.pending``), a flag that either
request sets at once and that clears one ``rgmii_rxc`` edge after the
receive domain has left its reset. While ``rgmii_rxc`` is stopped the
transmit side therefore stays in reset, and it is released only after the
receive side has cleared its pointers, so it never takes the receive side's
old pointers for frames.

Every source is caught asynchronously, because a domain's clock can be
stopped when the source arrives. The link clock and ``rgmii_rxc`` stop with
the sensor or the PHY, and a PLL's outputs are not usable while it is out of
lock. The reset itself changes only on a clock edge, because each domain
uses it as a synchronous reset and as data, and a register that it does not
reset must never take a reset edge that falls between clock edges. A domain
whose clock is stopped enters reset two edges after the clock returns, and
its logic cannot act before then. The link marker toggle and the receive
drop toggle take no reset, nor do their synchronizers, so a reset that
comes late to either side is never taken for a marker or a dropped frame.

The three lock outputs are asynchronous inputs. Each passes
one inverter (a one-input LUT) on its way to the clear pins of its chains
and is never combined with another signal before them. The button is
debounced first, and its debounced state (``reset_control.button``) is a
register that clears one chain in every domain. ``DOMAIN_RESET`` comes from
registers in the transmit domain, and ``link_hold_reset`` from a register in
the core domain, so no source can glitch.

A domain leaves reset only after every source has released it. After a
press held while the domain's PLL locked again, it is released by the later
of the debounced release and the lock. The two Ethernet registers follow
their synchronizers by one edge.

Every flop of the reset synchronizers starts in reset, as the configuration
leaves it, so a domain comes out of reset after power-up without a press.

The memory port has one more reset. The memory bridge turns each domain's
reset into an active-high register of that domain (``core_hold``,
``mem_hold``) and synchronizes both in each clock with ``reset_sync``, so
both sides of its FIFOs are held in reset while the core or the memory
domain is in reset, and each side is asserted and released in its own
clock. The SDRAM controller takes the memory side's reset as its cancel
(``port_cancel``) on a clock edge. A core reset alone therefore
cancels the SDRAM controller's current and queued requests, drops read data
still in the SDRAM pipeline and empties the FIFOs, while refresh goes on.
The controller reopens the port only when it is idle with no read in
flight, and ``mem_port_up`` rises two core cycles later. A memory reset
also restarts the SDRAM power-up sequence, so the SDRAM contents are lost.

Reset button
~~~~~~~~~~~~

The button is debounced on ``clk_button``, the device's internal
oscillator, which runs from configuration on and needs no PLL, so a press
is seen while every PLL is out of lock. The pin passes a two-flop
synchronizer (``reset_control.button_sync``), and ``reset_control.button``
takes the synchronized level only after it has stayed different from
``button`` for 16,384 cycles of ``clk_button`` in a row. Any change of the
pin restarts the count. A press therefore asserts every domain reset 16,385
to 16,387 cycles (6.77 ms at the nominal frequency) after its last bounce,
and a release lets the domains go after the same time. Shorter presses are
ignored, and the debounced button starts released.

The 16,384 cycles come from two assumed figures, which the data sheets of
the fitted button and of the FPGA must replace:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bounce of the button on a press or a release
     - 5 ms at most (assumed)
   * - ``clk_button``, 310 MHz / 128
     - 2.42 MHz within 20% (assumed)
   * - debounce at the fastest oscillator, 16,384 / 2.91 MHz
     - 5.64 ms
   * - debounce at the slowest oscillator, 16,384 / 1.94 MHz
     - 8.46 ms

The debounce is longer than the bounce at any frequency in that range, so
each press gives one reset and each release one release, whatever the gaps
between bounces.

``tests/shell/reset_test.sh`` simulates ``reset_control`` with the
oscillator model for 72 ms in Verilator, in about 35 s with its build, and
is part of CI. The domain clocks run at a quarter of their rates there.
It presses the button for 3 ms and with a 4.5 ms bounce, which must reset
nothing, then presses and releases it with bounces of 4.6 and 4.4 ms, holds
a press while every PLL loses and regains its lock, and releases a press
while every PLL is out of lock. It checks the time from the last bounce to
each debounced change against the cycles above, that every domain reset is
asserted once per press, on the second edge of its clock after the
debounced press, and that each is released on the fifth edge of its clock
after the later of the debounced release and the lock (the sixth for the
Ethernet registers). The receive domain has no PLL and leaves reset after
the debounced release alone. Run with ``RESET_CONTROL`` naming the
undebounced ``reset_control.sv`` of 242a234, five of its twelve checks fail
(the short presses, both debounce times, the single assertion and the single
release). Run with the ``reset_sync.sv`` of 09870c2, which asserted its
reset between edges, six fail (the assertion edge and every release
edge).

Clock crossings
---------------

Every crossing source is a register whose output reaches the first flop of
the destination domain through routing only, with no LUT, carry or
multiplier between. That flop is the first of a two-flop synchronizer, the
clear input of a reset chain, or the capture register of a handshake
bundle. Any logic of either domain sits before the source register or after
the synchronizer.

The routed delay of each crossing, the clock-to-Q of the source flop plus
the route to the first destination flop, must be below the shorter of the
two clock periods. That bound also keeps the skew between the bits of a
gray pointer below the source period, so the destination cannot take bits
of two different pointer values (design review finding R14).

FIFO words cross through a block RAM whose write port runs on the source
clock and whose read port runs on the destination clock (DP16KD, 18-bit
ports with the block's output register in the request, frame and record
FIFOs, 36-bit ports in the response FIFO). All four FIFOs are one design,
``async_fifo``. No routed path joins a source
flop to a destination flop there. A word is read only after the gray write
pointer that covers it has passed both synchronizer flops of the
destination, so the pointer crossing bounds the word. A LUT RAM written on
one clock and read on another would be accepted on the same grounds. A
memory built from flops would cross through its read multiplexer and fail
the check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - Source register
     - First flop
     - Bound
   * - link
     - core
     - gray pointer, 2 bits
     - ``link_receiver.wr_gray``
     - ``wr_gray_meta``
     - 10 ns
   * - link
     - core
     - gray count, 4 bits
     - ``link_receiver.drop_gray``
     - ``drop_gray_meta``
     - 10 ns
   * - link
     - core
     - level
     - ``link_receiver.link_ready``
     - ``ready_sync[0]``
     - 10 ns
   * - link
     - core
     - level, close acknowledge
     - ``link_receiver.open_sync[1]``
     - ``echo_sync[0]``
     - 10 ns
   * - link
     - core
     - toggle
     - ``link_receiver.marker_flag``
     - ``link_monitor.marker_sync[0]``
     - 10 ns
   * - link
     - core
     - level, link reset, caught on a set pin
     - ``read_filter.link_in_reset``
     - ``link_monitor.reset_caught``, then ``reset_sync[0]``
     - 10 ns
   * - link
     - core
     - memory, row samples
     - ``link_receiver.bridge_ram`` write port
     - read port on ``clk_core``
     - under ``wr_gray``
   * - core
     - link
     - level, open request
     - ``link_receiver.bridge_open``
     - ``open_sync[0]``
     - 10 ns
   * - core
     - link
     - gray pointer, 2 bits
     - ``link_receiver.rd_gray``
     - ``rd_gray_meta``
     - 10 ns
   * - core
     - link
     - reset request
     - ``link_monitor.link_hold_reset``
     - ``reset_control.link_sync`` chain
     - 10 ns
   * - core
     - memory
     - gray pointer, 10 bits
     - ``bridge.request_fifo.published_gray``
     - ``write_gray_meta``
     - 7.5 ns
   * - core
     - memory
     - memory, request entries
     - ``bridge.request_fifo.storage`` write port
     - read port on ``clk_mem``
     - under ``published_gray``
   * - core
     - memory
     - gray pointer, 10 bits
     - ``bridge.response_fifo.read_gray``
     - ``read_gray_meta``
     - 7.5 ns
   * - core
     - memory
     - reset request
     - ``bridge.core_hold``
     - ``bridge.mem_side_sync`` chain
     - 7.5 ns
   * - memory
     - core
     - gray pointer, 10 bits
     - ``bridge.request_fifo.read_gray``
     - ``read_gray_meta``
     - 7.5 ns
   * - memory
     - core
     - gray pointer, 10 bits
     - ``bridge.response_fifo.published_gray``
     - ``write_gray_meta``
     - 7.5 ns
   * - memory
     - core
     - memory, read beats
     - ``bridge.response_fifo.storage`` write port
     - read port on ``clk_core``
     - under ``published_gray``
   * - memory
     - core
     - level
     - ``sdram.port_open``
     - ``bridge.open_meta``
     - 7.5 ns
   * - memory
     - core
     - reset request
     - ``bridge.mem_hold``
     - ``bridge.core_side_sync`` chain
     - 7.5 ns
   * - Ethernet receive
     - Ethernet transmit
     - gray pointer, 13 bits
     - ``host.frame_fifo.published_gray``
     - ``write_gray_meta``
     - 8 ns
   * - Ethernet receive
     - Ethernet transmit
     - memory, frame bytes
     - ``host.frame_fifo.storage`` write port
     - read port on ``clk_eth_tx``
     - under ``published_gray``
   * - Ethernet receive
     - Ethernet transmit
     - toggle
     - ``host.rx_mac.drop_flag``
     - ``host.drop_sync[0]``
     - 8 ns
   * - Ethernet receive
     - Ethernet transmit
     - reset request
     - ``host.rx_reset.pending_flag``
     - ``host.frames_reset`` chain
     - 8 ns
   * - Ethernet transmit
     - Ethernet receive
     - gray pointer, 13 bits
     - ``host.frame_fifo.read_gray``
     - ``read_gray_meta``
     - 8 ns
   * - Ethernet transmit
     - Ethernet receive
     - reset requests
     - ``reset_control.eth_tx_reset_async``, ``eth_rx_reset_async``
     - ``host.rx_reset`` chains
     - 8 ns
   * - core
     - Ethernet transmit
     - gray pointer, 10 bits
     - ``host.record_fifo.published_gray``
     - ``write_gray_meta``
     - 8 ns
   * - core
     - Ethernet transmit
     - memory, decision records
     - ``host.record_fifo.storage`` write port
     - read port on ``clk_eth_tx``
     - under ``published_gray``
   * - core
     - Ethernet transmit
     - toggle, acknowledge
     - ``host.bridge.ack_toggle``
     - ``tx_side_sync.meta[2]``
     - 8 ns
   * - core
     - Ethernet transmit
     - level
     - ``host.bridge.core_busy``
     - ``tx_side_sync.meta[1]``
     - 8 ns
   * - core
     - Ethernet transmit
     - level, core out of reset
     - ``reset_control.core_sync`` output flop (``rst_core_n``)
     - ``tx_side_sync.meta[0]``
     - 8 ns
   * - core
     - Ethernet transmit
     - handshake bundle, 35 bits
     - ``host.bridge.response_rdata``, ``response_status``
     - ``response_rdata_tx``, ``response_status_tx``
     - 8 ns
   * - Ethernet transmit
     - core
     - gray pointer, 10 bits
     - ``host.record_fifo.read_gray``
     - ``read_gray_meta``
     - 8 ns
   * - Ethernet transmit
     - core
     - toggle, request
     - ``host.bridge.request_toggle``
     - ``core_side_sync.meta``
     - 8 ns
   * - Ethernet transmit
     - core
     - handshake bundle, 55 bits
     - ``host.bridge.bundle_write``, ``bundle_addr``, ``bundle_wdata``
     - ``reg_req_write``, ``reg_req_addr``, ``reg_req_wdata``
     - 8 ns
   * - Ethernet transmit
     - core
     - reset requests
     - ``DOMAIN_RESET`` bit 1, ``reset_control.eth_tx_reset_async``
     - ``reset_control.core_sync``, ``host.core_side_reset`` chains
     - 8 ns
   * - Ethernet transmit
     - link
     - reset request
     - ``DOMAIN_RESET`` bit 0
     - ``reset_control.link_sync`` chain
     - 8 ns
   * - Ethernet transmit
     - memory
     - reset request
     - ``DOMAIN_RESET`` bit 2
     - ``reset_control.mem_sync`` chain
     - 7.5 ns
   * - button
     - link
     - reset request
     - ``reset_control.button``
     - ``reset_control.link_sync`` chain
     - 10 ns
   * - button
     - core
     - reset request
     - ``reset_control.button``
     - ``reset_control.core_sync`` chain
     - 20 ns
   * - button
     - memory
     - reset request
     - ``reset_control.button``
     - ``reset_control.mem_sync`` chain
     - 7.5 ns
   * - button
     - Ethernet transmit
     - reset requests
     - ``reset_control.button``
     - ``reset_control.eth_tx_sync``, ``eth_rx_sync`` chains
     - 8 ns

The handshake bundles are written before their toggle and held until the
acknowledge comes back, so they are stable for at least two destination
cycles before the synchronized toggle lets the destination use its copy.
The response bundle is therefore sampled on every transmit cycle, and the
transmit side uses the copy taken on the edge that brings the synchronized
acknowledge.
The eject transmitter's divided clock is ``clk_core`` with a phase enable
in the prototype, so it has no crossing.

The following inputs are asynchronous and have no bound. Pin captures of
the sensor link, the RGMII receive pins and the SDRAM data pins are taken
by I/O registers on their interface clock and are covered by the timing
budgets below.

.. list-table::
   :header-rows: 1

   * - Input
     - Synchronizers
   * - ``reset_button_n``
     - ``reset_control.button_sync`` on ``clk_button``
   * - PLL_LL ``LOCK``
     - ``link_sync`` chain through one inverter, and
       ``link_monitor.lock_sync`` on ``clk_core``
   * - PLL_UR ``LOCK``
     - ``core_sync`` and ``mem_sync`` chains, through one inverter
   * - PLL_UL ``LOCK``
     - ``eth_tx_sync`` chain, through one inverter
   * - ``mdio``
     - ``host.management.data_sync`` on ``clk_eth_tx``

nextpnr has no false-path constraint, so ``make -C syn/top pnr`` checks the
crossings on the routed design. ``crossings_dump.py`` runs inside nextpnr
after routing. It follows every path from a flop, block RAM port, LUT RAM,
I/O register, pin or PLL lock output through any number of LUTs, carry
cells and multipliers to the next flop or RAM port, and writes each path
that ends in another clock domain with its cells and the routed delay of
each net. ``check_crossings.py`` then reads the flop clock-to-Q from the
run's own timing report and fails the run on any of the following:

- a logic cell on a crossing between registers,
- a crossing that ends on a clock enable, or that starts at a block RAM, I/O
  register or multiplier instead of a flop,
- a routed delay that is not below the bound,
- an asynchronous input that meets another signal in a LUT before its
  first flop,
- a clock net without a known period, a data path into a clock pin or a
  cell type that it does not know,
- a missing or empty dump, or a timing report without a flop clock-to-Q.

It prints the worst delay and the skew of every bus, the asynchronous
inputs and the two-clock block RAMs. Every seed of the release 2.1 run
passes 65 of 65 crossings (``make release`` at b09f65c, ``runs/release.md``),
and every seed of the layout of 2e916de 68 of 68 (``make pnr-seeds``,
``runs/full-size-pnr.md``, twenty-third run). The three more are the frames
reset request, which reaches both flops of its chain, and one bit of the
register bridge's response copy, which synthesis names after another net
and the check counts as a bus of its own.

Reset-derived data
~~~~~~~~~~~~~~~~~~

A flop that a reset sets or clears asynchronously changes at an arbitrary
point of its clock period when the reset is asserted. Its output may
therefore reach only logic that the same reset holds, logic that the flop
holds in reset itself, or a two-flop synchronizer. The crossing check above
takes an asynchronous set or clear pin as the first flop of a synchronizer,
so it does not see the logic behind that flop.

``check_resets.py`` takes every flop whose set or clear is asynchronous and
driven by a signal that can change between edges of the flop's clock. A
set or clear driven through LUTs only by registers of the flop's own clock,
each of them plain or itself cleared in this way, changes on that clock's
edges, so such a flop acts as one with a synchronous reset and is not a
source. Every domain reset of ``reset_sync`` is of this kind, and the
sources are the chains and combining flops of the synchronizers, the link
monitor's catch flop and the reset registers of the memory bridge and of
``reset_control`` where another domain sets them. It follows the flop output through
LUTs, carry cells, LUT RAM reads and multipliers without registers, and
accepts a clocked input that it reaches only in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Accepted when
   * - Asynchronous reset
     - The input is the asynchronous set or clear of a flop, of a block RAM
       output register or of an I/O register.
   * - Same reset
     - The set or clear of the receiving flop or I/O register comes from the
       same reset with the same polarity, through any buffers and
       inverters, or comes from the source output and is active while the
       source is at its reset value. Registers that one reset clears and
       that load the same constant on the same clock (the reset copies of
       the host port) count as one reset.
   * - Forced next state
     - The receiving flop is on the source clock, and while the source
       output is at its reset value the synchronous set or clear of the
       flop is forced active, or its enable is forced on (or absent) and its
       data is forced to a constant.
   * - Two plain flops
     - The receiving flop has no set or clear and takes the source output
       on its data input through routing only, and its own output goes
       through routing only to the data inputs of flops without set or
       clear on its clock.

The forced next state is found by three-valued propagation through the
LUTs, with the source output at its reset value and every other signal
unknown. Carry, LUT RAM and multiplier outputs are taken as unknown. An
enable that is forced off only holds the flop, so it is refused. Every
other input is refused too: a flop of another domain, a flop of the same
domain that the source does not reset, a block RAM port other than an
asynchronous reset, a LUT RAM write port, an I/O register on another reset,
a registered multiplier and a clock pin. Note that a synchronizer flop with
a reset of its own is not plain, so a gray pointer whose source register
and destination synchronizer have separate resets is refused.

You run the check on the packed netlist with ``make -C syn/top resets``.
``reset_dump.py`` packs the synthesized netlist inside nextpnr and writes
it with every net name and the RTL line of each cell, and
``check_resets.py`` writes ``resets/resets.txt``. The report has one group
per reset, named by its RTL net or by the register that drives it, with the
refused inputs counted by reason and the largest source and sink registers
as examples. ``check_resets.py --all`` lists every refused input. After
synthesis the check took 68 to 76 s, most of it in nextpnr (``make -C
syn/top resets`` at 3352315 on the RTL of 09870c2, with the machine shared).
``make -C syn/top pnr`` runs the same check on the routed netlist of each
seed and fails when it fails. On seed 1 of the same RTL (``make -C syn/top
pnr THREADS=3`` at d18fbf9) it refused the same inputs as on the packed
netlist and took about 2.5 minutes, so that seed fails while timing, the
I/O registers, the receive window and the 66 crossings pass. I/O
registers with an asynchronous reset are not taken as sources.

``tests/scripts/reset_rule.sh`` runs the cases below through Yosys, the
nextpnr packer and the check in about 8 s, and fails when a verdict or its
reason differs.

.. list-table::
   :header-rows: 1

   * - Case in ``tests/cases/reset_rule``
     - Verdict
   * - ``catch_two_flops``, a set flop caught by two plain flops
     - pass
   * - ``sync_reset_lut``, a synchronized reset used as a synchronous reset,
       in the flop and in a LUT, and taken by two plain flops of another clock
     - pass
   * - ``clocked_clear``, an asynchronous clear driven by a plain flop of the
       same clock, feeding a register that it does not clear
     - pass
   * - ``async_set_state``, an asynchronously set chain feeding a state machine
     - not reset by the source
   * - ``cancel_as_data``, a combined reset used as a cancel
     - not reset by the source
   * - ``reset_as_enable``, a reset used as the enable of a pointer that
       another reset clears
     - next state held
   * - ``reset_other_domain``, a reset used as data in another domain
     - another domain
   * - ``synchronizer_tap``, the first synchronizer flop used before the second
     - another domain
   * - ``synchronizer_reset``, synchronizer flops with a reset of their own
     - another domain

On the RTL of 09870c2 the check fails on 14 of the 34 resets that are
sources there. Among the refused inputs are the link monitor's
``reset_sync`` into its state machine, ``port_cancel`` of the memory bridge
into the SDRAM controller, and ``record_ready`` of the host port into the
write side of the record FIFO. On the present RTL every domain reset is
asserted on a clock edge, and the check passes on all 21 resets with 43
source flops (``check_resets.py`` of 69b8be2 on the netlists that ``make -C
syn/top resets`` dumped from both).

SDRAM timing budget
-------------------

The SDRAM is a 16 MiB SDR part with a 32-bit bus, four banks of 4,096 rows
of 256 columns, run at CAS latency 3 with a burst length of 1. Every figure
marked *assumed* is typical of a 133 MHz, CAS latency 3 grade or of a short
board, and must be replaced by the data sheets and the board layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock period T
     - 7.5 ns
   * - tRCD, tRP, tWR, tMRD
     - 2 cycles (assumed)
   * - tRAS, tRC, tRFC
     - 6, 8, 9 cycles (assumed)
   * - refresh
     - 4,096 per 64 ms, one every 15.6 µs (assumed)
   * - SDRAM access time tAC, output hold tOH
     - 5.4 ns, 3.0 ns (assumed)
   * - SDRAM input setup tIS, input hold tIH
     - 1.5 ns, 0.8 ns (assumed)
   * - FPGA clock to pad tCO, from a pad register or the ODDRX1F
     - 4.5 ns (assumed)
   * - FPGA input setup and hold at the pad
     - 0 ns, referred to the same ``clk_mem`` edge as tCO (assumed)
   * - board flight time, each way
     - 0.5 ns (assumed)
   * - skew between any two SDRAM lines, tCO spread and board together, s
     - 0.3 ns (assumed)
   * - SDRAM clock shift φ
     - 3.44 ns, from the PLL_UR CLKOS phase, with no phase error (assumed)

Every SDRAM pin is driven or sampled by a register in its own I/O cell, so
no fabric route or placement enters the budget:

.. list-table::
   :header-rows: 1

   * - Pins
     - I/O cell register
     - Clock
   * - ``sdram_clk``
     - ODDRX1F, D0 high and D1 low
     - ``clk_mem_shifted``
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_cke``
     - output register (OFS1P3BX, set in reset, or OFS1P3DX for CKE)
     - ``clk_mem``
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - output register (OFS1P3DX)
     - ``clk_mem``
   * - ``sdram_dq``
     - output register (OFS1P3DX), output-enable register (OFS1P3BX, one per
       pin) and input register (IFS1P3DX)
     - ``clk_mem``

Each of these registers drives only its pad, or is driven only by it, and
all registers of one pin share the clock, clock enable and reset, so that
nextpnr can place them in the IOLOGIC. nextpnr stops with an error if it
cannot place a register marked for the I/O cell. ``make -C syn/units -f
memory.mk iologic`` packs the synthesized full design and reads back the
IOLOGIC of every SDRAM pin. On the synthesized netlist of c7a1143 it found
all 56 pins with the registers of the table above (``iologic: PASS``). The
pad module has not changed since.

Commands, addresses and write data leave their registers on ``clk_mem``,
and the SDRAM clock leaves the ODDRX1F on ``clk_mem_shifted``. Both paths
see the same tCO and flight, so at the SDRAM:

* setup margin = φ − tIS − s = 3.44 − 1.5 − 0.3 = 1.64 ns
* hold margin = T − φ − tIH − s = 7.5 − 3.44 − 0.8 − 0.3 = 2.96 ns

A READ loaded into the controller's command register at edge 0 leaves the
pad register at edge 1 and is taken by the SDRAM at T + φ + tCO + flight
(15.94 ns). The word is driven from two clocks later plus tAC until three
clocks later plus tOH, and so is valid at the FPGA pad from
3T + φ + tCO + tAC + 2·flight = 36.84 ns to 4T + φ + tCO + tOH + 2·flight =
41.94 ns. The input register takes it at edge 5 (37.5 ns), and the
controller uses it at edge 6 (``READ_LATENCY`` 6):

* setup margin = 5T − 36.84 − s = 0.36 ns
* hold margin = 41.94 − 5T − s = 4.14 ns

The read setup margin is the smallest. Moving φ earlier by two phase steps
of 0.31 ns would leave about 1.0 ns of setup in both directions. If the board
or the part differs, you change the CLKOS phase of PLL_UR first and
``READ_LATENCY`` second.

The controller opens one row at a time and closes it after each run of
consecutive columns, so no bank conflict can arise. A request of up to 17
beats is one or two such runs, because a 256-byte block is one row of one
bank. A refresh is due every 1,950 cycles (14.6 µs) and waits at most for
one run (about 75 cycles), so the interval stays below 15.6 µs.

The memory testbench (``make -C syn/top memory-test``) places the SDRAM
model of the testbenches behind the pad registers. The model applies tCO
plus flight (5.0 ns) to every output and the flight plus the skew (0.8 ns)
to the read data, drives unknown data between read words, and reports a read
word that no edge of ``clk_mem`` meets at the FPGA pads. The top-level,
full-load, netlist and four-state testbenches use the same model. The memory
testbench checks every read beat against a reference through random traffic,
each domain's reset alone in the middle of a write or a read, an access in
the first cycle after each reset, and core resets with long reads in flight.
It then replays the full-load pattern of the architecture (per 97.7 core
cycles one 14-beat state load, one 14-beat state store and one masked
one-beat event write, and a 17-beat chunk read per 1,562 core cycles) for
300 µs. At 84d34d5, with the 13-beat state requests of W = 64, it passed in
Icarus and in Verilator on seeds 1 to 5 (``MEMORY_SEED``), with the SDRAM
busy with an open row, a precharge or a refresh on 49.3 % to 49.8 % of its
cycles against the 52 % budgeted at W = 64. With the model of b7c908a and
seed 1 in Icarus, the read setup at the FPGA pads is 0.36 ns at worst, as
above, and the hold 4.74 ns, because the skew delays the data where the
budget takes it the other way for hold. With ``+sdram_late=0.30`` the run
passes with 0.06 ns of setup, and with ``+sdram_late=0.40`` no read word
meets its clock edge and the run fails on 2,513 read beats.

Sensor link timing budget
-------------------------

The link carries two bits per pair per 10 ns cycle, so each bit lasts
5 ns. The sensor is taken to launch the forwarded clock centred in the
data bits, so that ``clk_link`` from PLL_LL in feedback mode samples the
middle of each bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bit time
     - 5.0 ns
   * - sensor clock-to-data skew
     - ±0.5 ns (assumed)
   * - board pair-to-pair skew
     - ±0.2 ns (assumed)
   * - PLL_LL phase error and jitter
     - ±0.4 ns (assumed)
   * - IDDRX1F setup plus hold window
     - 0.8 ns (assumed)
   * - margin
     - 5.0 − 2·(0.5 + 0.2 + 0.4) − 0.8 = 2.0 ns

The eject line changes at most once per 40 ns half-bit from a pad register,
so it needs no budget beyond the receiver's own.

Ethernet timing budget
----------------------

The RGMII pins carry one bit every 4 ns, on both edges of a 125 MHz clock.
Every data and control pin is registered in its own I/O cell. The receive
pins ``rgmii_rxd[3:0]`` and ``rgmii_rx_ctl`` are captured by an IDDRX1F on
``rgmii_rxc``, which enters on the PCLKT0_0 pin and drives a global clock.
The transmit pins ``rgmii_txd[3:0]`` and ``rgmii_tx_ctl`` leave an ODDRX1F
on ``clk_eth_tx``, and ``rgmii_txc`` leaves an ODDRX1F on ``clk_eth_tx90``
that sends a one and then a zero, so the clock follows the data by one VCO
period (2 ns). The PHY is taken to run with its receive clock delay on and
its transmit clock delay off. Figures marked *assumed* must be replaced by
the data sheets of the fitted PHY and of the FPGA.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bit time, half the clock period
     - 4.0 ns
   * - duty-cycle error of the transmit clocks at the pins
     - ±0.2 ns (assumed)
   * - skew between CLKOP and CLKOS of PLL_UL
     - ±0.1 ns (assumed)
   * - output skew between ODDRX1F pins of bank 1
     - ±0.2 ns (assumed)
   * - board skew between clock and data, each direction
     - ±0.1 ns (assumed)
   * - PHY input setup and hold, transmit delay off
     - 1.0 ns, 1.0 ns (assumed)
   * - PHY output valid before and after each ``rgmii_rxc`` edge, receive
       delay on
     - 1.2 ns, 1.2 ns (assumed)
   * - ``rgmii_rxd`` and ``rgmii_rx_ctl`` pad to the IDDRX1F data input, the
       delay itself not counted
     - 0.10 ns (routed)
   * - ``rgmii_rxc`` pad to the global buffer (DCCA)
     - 0.25 ns (routed)
   * - global buffer to the branch wire of each receive I/O cell: centre
       switch, quadrant clock, spine to tap, tap to branch
     - 0.20 ns (routed)
   * - branch wire to the IDDRX1F clock input
     - 0.10 ns (routed)
   * - input delay of one DELAYG tap
     - 25 ps (assumed)
   * - IDDRX1F setup and hold at the cell
     - 0.305 ns, 0.197 ns (Trellis timing database, speed grade 8)

In the transmit direction the data changes at each edge of ``clk_eth_tx``,
and ``rgmii_txc`` changes 2.0 ns later. At the PHY pins the clock can move
against the data by 0.1 + 0.2 + 0.1 = 0.4 ns either way. The PHY therefore
sees 2.0 − 0.4 = 1.6 ns of setup and (4.0 − 0.2) − 2.0 − 0.4 = 1.4 ns of
hold, which leaves 0.6 ns and 0.4 ns of margin against its 1.0 ns.

In the receive direction the PHY centres ``rgmii_rxc`` in each bit. After
the board skew the data is valid 1.2 − 0.1 = 1.1 ns before and after each
edge at the FPGA pins. Clock and data pass the same LVCMOS33 input buffer,
which therefore leaves the window alone. Inside the FPGA the clock reaches
the IDDRX1F cells 0.25 + 0.20 + 0.10 = 0.55 ns after its pin and the data
reaches them 0.10 ns after its pin, so without a delay the capture edge
would fall 0.45 ns late. Every receive data and control pin is therefore
delayed in its own I/O cell by a DELAYG of 18 taps (``DELAY_TAPS`` of
``eth_rgmii_rx``), 18 × 25 ps = 0.45 ns. That puts the capture edge in the
middle of the bit:

.. list-table::
   :header-rows: 1

   * - Receive window at the IDDRX1F
     - Value
   * - clock late against the delayed data
     - 0.55 − 0.10 − 0.45 = 0 ns
   * - setup margin
     - 1.1 − 0.305 = 0.795 ns
   * - hold margin
     - 1.1 − 0.197 = 0.903 ns

An error in the clock's insertion moves the edge by the same amount, so the
window holds for an insertion up to 0.90 ns longer or 0.79 ns shorter than
the routed 0.55 ns. An error in the tap size is multiplied by 18, so the
window holds for any tap up to 69 ps. You set ``DELAY_TAPS`` to the clock's
insertion less the data's route, divided by the tap size and rounded.

``syn/top/rx_delays.py`` takes these figures from the routed design inside
nextpnr, and ``make -C syn/top pnr`` runs it on every routed seed and writes
``rx_window.txt``. It sums the pip delays of each routed net from the pad to
the I/O cell pin. For the clock it must also cross the global network,
where nextpnr binds each tile's copy of a line without the pip that drives
it from the tap, the spine or the quadrant clock. A walk back from an
IDDRX1F clock input therefore stops at the tile's branch wire, and nextpnr's
own net delay to these inputs is 0, so its timing report gives the receive
clock no insertion delay. The script joins each such wire to the bound line
that drives it: a tile's ``G_HPBX0300`` to the ``R_HPBX0300`` or
``L_HPBX0300`` of the nearest tap in the same row, the tap column's
``G_VPTX0300`` to the nearest spine row's, and the spine's ``G_HPRX0300`` to
the nearest quadrant clock (``G_ULPCLK3``). From the DCCA the route is then
six pips: the centre switch, the quadrant clock, spine to tap, tap to
branch, branch to the tile's clock and the tile's clock to the I/O logic.

The insertion delay therefore includes the five pips from the pad to the
DCCA and these six, each at nextpnr's delay. It does not include the DCCA
itself or the length of the spine and branch lines, which nextpnr does not
time. nextpnr gives every pip of the global network the same 50 ps, the
default for a pip class that the Trellis timing database does not list
(every one of the device's 1,080,009 pips to or from a centre switch,
quadrant, spine, tap or branch line has it), so the 0.20 ns after the DCCA
counts pips more than it measures the network. Three figures stay
assumed. The PHY's output window and the board skew belong to the fitted
PHY and the board, outside the design, and the tap size is in neither the
Trellis timing database nor nextpnr, which does not model the DELAYG.

The script fails if a route is incomplete, if the IDDRX1F setup and hold
are missing from the database (``TRELLIS_DB``), if a margin is not positive,
or if the ``DELAY.DEL_VALUE`` built into any of the five I/O cells differs
from the derived taps, so a change of the routes or of the figures shows up
on the next full-size run. The figures above come from the routed release
2.0 design (e3e3a92, seed 1 of ``make release``), read by the script at
this change:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
     --json build/top/pnr_seed1/levanter_top_routed.json \
     --lpf constraints/levanter.lpf --no-place --no-route \
     --run syn/top/rx_delays.py

All five pins give the same figures. That design was built with the 90 taps
derived from the assumed 2.0 ns, and the script fails on it with ``90 delay
taps built, 18 derived`` for each pin, as it must, until the design is
routed again with 18.

The budget relies on the following:

- The clock's insertion is nextpnr's pip count at 50 ps a pip. If the real
  delay of the DCCA and the global network is longer by more than the
  0.90 ns of hold margin (the 2.0 ns assumed before would be 1.8 ns
  longer), the capture edge moves out of the bit, so a measurement on the
  board or the data sheet's figure must confirm it before the margin is
  relied on.
- The PHY straps select the receive delay on and the transmit delay off.
  If the fitted PHY adds its own transmit delay, you set ``SHIFTED_CLOCK``
  of ``eth_rgmii_tx`` to 0, so that ``rgmii_txc`` leaves on ``clk_eth_tx``
  and the PHY's delay takes the place of the 2 ns shift.
- ``rgmii_rxc`` stays on a PCLK pin and all six transmit pins stay in bank 1
  with fast slew and the same I/O type, so that their output delays match.
- Every data and control pin is registered in its I/O cell.
  ``syn/units/eth_iologic.py`` checks this on a packed or routed netlist of
  the whole design (``nextpnr-ecp5 --write``). For each of the eleven pins
  it finds the pad, the I/O logic cell that faces it, the DDR mode, the
  receive or transmit data ports in use, the site next to the pad and the
  clock. At 84d34d5 all eleven pins pass on the packed netlist of
  ``make -C syn/top synth``, written by ``nextpnr-ecp5 --85k --package
  CABGA381 --speed 8 --pack-only --json build/top/synth/levanter_top.json
  --lpf constraints/levanter.lpf --write packed.json`` and checked by
  ``python3 syn/units/eth_iologic.py packed.json``. The routed netlist of
  5248a44, with the receive delays packed into the same I/O cells, passes
  all eleven as well.

MDC runs at 125 MHz / 64 (1.95 MHz). The host port changes MDIO 256 ns
before each rising edge of MDC and holds it 256 ns after. It samples a bit
from the PHY about one ``clk_eth_tx`` cycle before the next rising edge, so
a PHY output delay of up to 300 ns leaves about 200 ns. These pins need no
further budget.

Building
--------

You build and check the whole design from ``syn/top``. The results go to
``build/top/`` (``BUILD_DIR`` moves it), and the place-and-route results of
seed n to ``build/top/pnr_seedn/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make -C syn/top lint``
     - Verilator, Icarus and read_slang checks of the whole design
   * - ``make -C syn/top pins``
     - the constraint file compared pin by pin with the table in Pins
       (site, complement, bank, I/O type) and with the device database
   * - ``make -C syn/top synth``
     - ``synth/levanter_top.json``, ``synth/utilisation.txt``
   * - ``make -C syn/top pack``
     - ``pack/nextpnr.log``, the netlist packed for the device
   * - ``make -C syn/top resets``
     - ``resets/resets.txt``, the reset-derived data check on the packed
       netlist
   * - ``make -C syn/top route SEED=n``
     - ``nextpnr.log``, ``report.json``, ``floorplan.json`` (the
       regions), ``placed.json`` (the placement before routing), the routed
       netlist and configuration, and ``crossings.json``
   * - ``make -C syn/top pnr SEED=n``
     - ``timing.txt`` (every clock against its target with its worst path,
       and hold), ``placement.png`` (drawn before routing if routing did not
       finish), ``io_registers.txt``, ``rx_window.txt`` (the RGMII receive
       window), ``resets.txt`` and ``crossings.txt``, and a pass only if
       all of them pass
   * - ``make -C syn/top bit SEED=n``
     - ``bit/levanter_top.bit``, packed whether or not timing is met
   * - ``make -C syn/top hold-canary``
     - ``hold_canary/``, a check that nextpnr reports hold violations
   * - ``make -C syn/top memory-test``
     - memory port testbench log
   * - ``make pnr-seeds``
     - seeds 1 to 4 side by side, one core each
   * - ``make release``
     - every release result and ``build/release/summary.md``

nextpnr-ecp5 runs with the static placer, router2 and the floorplan script
``syn/top/floorplan.py``. Neither ``--timing-allow-fail`` nor
``--lpf-allow-unconstrained`` is given, so a missed clock makes nextpnr
fail, and an I/O without a pin stops it. A run that has not finished after
80 minutes (``PNR_TIMEOUT``) is stopped and counts as not routed. Use
``THREADS=1`` when you run seeds side by side.

``syn/top/timing_report.py`` reads the log after routing. Each clock of the
clock plan must have its constraint and a Max frequency line at or above
its target. ``clk_mem_shifted`` and ``clk_eth_tx90`` drive only output DDR
cells, so nextpnr finds no register paths of their own, and their timing is
the interface budgets above. Any other clock, any unconstrained I/O and any
line of the report the script does not recognise is a failure.

nextpnr-ecp5 0.11.1 checks hold in the same analysis after routing, with
clock skew, but it prints a hold section only when it finds a violation,
and it does not put hold into ``report.json``. The script therefore counts
hold as checked only for a log of that version that contains the whole
report after routing. ``make -C syn/top hold-canary`` routes a 2,000-stage
shift register whose clock is kept off the global network, and passes only
if nextpnr reports hold violations on it (66 at seed 1, worst slack
−3.21 ns).

``syn/top/check_io_registers.py`` checks in the routed netlist that every
register that the interface budgets assume at a pad is in its I/O cell and
on the budgeted clock: the output registers of the SDRAM commands,
addresses, masks and ``eject``, the output, drive-enable and input registers
of every DQ pin, the DDR cells of ``sdram_clk``, RGMII and the sensor link.
A failure names the pad and the fabric flip-flop that drives or reads it.

``make release`` runs synthesis, the pin check, the hold canary, seeds 1 to
4 with all checks, the bitstream of the committed seed (``SEED`` 1), and the
``full-load``, ``coverage``, ``netlist-smoke`` and ``four-state`` targets of
the top-level Makefile. It writes one line per result, pass or fail with
its figures, to ``build/release/summary.md`` and fails if any result fails
or any of those targets is missing.

Each stage hashes the contents of its inputs and its settings, and runs
again only when they change, so touching a file does not rebuild anything.
The placement image is drawn from the routed netlist, because nextpnr
writes only SVG.
