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
next to it is used by the pair.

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
   * - ``sdram_dqm[3:0]``
     - R17 L18 K19 E20
     - 2, 3
     - LVCMOS33
     - pad registers
   * - ``sdram_dq[9:0]``
     - K20 J20 J19 K18 J18 H20 G19 G20 F20 F19
     - 2
     - LVCMOS33
     - input, output and drive-enable pad registers
   * - ``sdram_dq[31:10]``
     - 22 pins from L20 to T20, in the order of the constraint file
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

Each PLL is placed on its corner by a ``LOC`` attribute, so that its
reference arrives on the dedicated GPLL input route. The constraint file
gives the frequency of the four clock inputs, and nextpnr derives the PLL
outputs from them.

Resets
------

Every domain has its own reset, asserted asynchronously and released by a
two-flop synchronizer (``reset_sync``) in that domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sources
     - Released in
   * - link
     - button, PLL_LL lock lost, ``link_hold_reset``, ``DOMAIN_RESET`` bit 0
     - ``reset_control``, on ``clk_link``
   * - core
     - button, PLL_UR lock lost, ``DOMAIN_RESET`` bit 1
     - ``reset_control``, on ``clk_core``
   * - memory
     - button, PLL_UR lock lost, ``DOMAIN_RESET`` bit 2
     - ``reset_control``, on ``clk_mem``
   * - Ethernet receive
     - button, ``DOMAIN_RESET`` bit 3
     - the host port, on ``rgmii_rxc``
   * - Ethernet transmit
     - button, PLL_UL lock lost, ``DOMAIN_RESET`` bit 4
     - the host port, on ``clk_eth_tx``

The button is not debounced. A bouncing press gives several resets in a
row, which is harmless. ``DOMAIN_RESET`` comes from a register in the
transmit domain, and ``link_hold_reset`` from a register in the core domain,
so neither can glitch.

The memory port has one more reset. The memory bridge holds both sides of
its FIFOs in reset while the core or the memory domain is in reset, and
releases each side in its own clock. A core reset alone therefore cancels
the SDRAM controller's current and queued requests, drops read data still in
the SDRAM pipeline and empties the FIFOs, while refresh goes on. The
controller reopens the port only when it is idle with no read in flight,
and ``mem_port_up`` rises two core cycles later. A memory reset also
restarts the SDRAM power-up sequence, so the SDRAM contents are lost.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - core
     - memory
     - request FIFO (144 bits, 512 entries)
     - gray-coded write pointer, published only when a whole request is in
   * - memory
     - core
     - response FIFO (128 bits, 512 entries)
     - gray-coded pointers
   * - memory
     - core
     - controller open flag
     - two-flop synchronizer, cleared by the bridge reset
   * - core, memory
     - core, memory
     - bridge reset
     - ``reset_sync`` in each domain
   * - core
     - link
     - ``link_hold_reset``
     - asynchronous reset source, ``reset_sync``
   * - Ethernet transmit
     - link, core, memory
     - ``DOMAIN_RESET`` bits 0 to 2
     - asynchronous reset sources, ``reset_sync``
   * - PLL lock
     - every domain
     - ``LOCK``
     - asynchronous reset sources, ``reset_sync``

The crossings inside ``read_filter`` and the host port are listed by their
own documents. nextpnr has no false-path constraint, so the routed delay
from each crossing's source register to its first synchronizer flop must be
read from the timing report and must stay below the destination clock
period.

SDRAM timing budget
-------------------

The SDRAM is a 16 MiB SDR part with a 32-bit bus, four banks of 4,096 rows
of 256 columns, run at CAS latency 3 with a burst length of 1. Part
figures marked *assumed* are typical of a 133 MHz, CAS latency 3 grade and
must be replaced by the data sheet of the fitted part.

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
   * - access time tAC, output hold tOH
     - 5.4 ns, 3.0 ns (assumed)
   * - input setup tIS, input hold tIH
     - 1.5 ns, 0.8 ns (assumed)
   * - FPGA clock to pad for a pad register or ODDRX1F, tCO
     - 4.5 ns, equal on every SDRAM output (assumed)
   * - FPGA input register setup and hold
     - 0 ns (assumed)
   * - board flight time, each way
     - 0.5 ns, equal on every line (assumed)
   * - SDRAM clock shift φ
     - 3.44 ns

Commands, addresses and write data leave pad registers on ``clk_mem``, and
the SDRAM clock leaves an ODDRX1F on ``clk_mem_shifted``. Both see the same
tCO and flight, so at the SDRAM the setup margin is φ − tIS = 1.94 ns and
the hold margin is T − φ − tIH = 3.26 ns.

A READ loaded into the controller's command register at edge 0 reaches the
pad at edge 1 and is taken by the SDRAM at 1T + φ + tCO + flight. The word
is valid at the FPGA pad from 3T + φ + tCO + tAC + 2·flight = 36.34 ns to
4T + φ + tCO + tOH + 2·flight = 41.44 ns. The input pad register takes it at
edge 5 (37.5 ns), with 1.16 ns of setup margin and 3.94 ns of hold margin,
and the controller uses it at edge 6 (``READ_LATENCY`` 6). If the board or
part differs, you change the CLKOS phase of PLL_UR first and
``READ_LATENCY`` second. The phase steps are 0.31 ns.

The controller opens one row at a time and closes it after each run of
consecutive columns, so no bank conflict can arise. A request of up to 17
beats is one or two such runs, because a 256-byte block is one row of one
bank. A refresh is due every 1,950 cycles (14.6 µs) and waits at most for
one run (about 75 cycles), so the interval stays below 15.6 µs.

The memory testbench (``make -C syn/top memory-test``) replays the full-load
pattern of the architecture in Icarus (per 97.7 core cycles one 13-beat state load,
one 13-beat state store and one masked one-beat event write, and a 17-beat
chunk read per 1,562 core cycles) for 300 µs. It measured the SDRAM busy
with an open row, a precharge or a refresh on 49.4 % of its cycles, against
the 52 % that the architecture budgets. Before that it checks every read
beat against a reference through random traffic, each domain's reset alone
in the middle of a write or a read, an access in the first cycle after each
reset, and core resets with long reads in flight. The target runs the same testbench in Icarus and in Verilator, and both pass on seeds 1 to 5 (``MEMORY_SEED``).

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

The RGMII pins carry 4 ns bits at 125 MHz. The PHY is taken to delay its
receive clock by 2 ns inside (assumed), and ``rgmii_txc`` leaves on
``clk_eth_tx90``, 2 ns after the data, so the PHY sees the clock centred in
each transmit bit. With ±0.5 ns of data-to-clock skew at each end
(assumed), each direction keeps about 1 ns of setup and hold margin. If the
PHY adds its own transmit delay, the host port must send ``rgmii_txc`` on
``clk_eth_tx`` instead.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result in ``build/top/``
   * - ``make -C syn/top lint``
     - Verilator, Icarus and read_slang checks of the whole design
   * - ``make -C syn/top pins``
     - pin and bank check of the constraint file
   * - ``make -C syn/top synth``
     - ``synth/levanter_top.json``, ``synth/utilisation.txt``
   * - ``make -C syn/top pack``
     - ``pack/nextpnr.log``, the netlist packed for the device
   * - ``make -C syn/top pnr SEED=n``
     - ``pnr_seedn/report.json``, ``timing.txt``, ``placement.png``,
       ``crossings.txt`` (routed crossing check)
   * - ``make -C syn/top bit``
     - ``bit/levanter_top.bit``
   * - ``make -C syn/top memory-test``
     - memory port testbench log

Each stage hashes the contents of its inputs and its settings, and runs
again only when they change, so touching a file does not rebuild anything.
The placement image is drawn from the routed netlist, because nextpnr
writes only SVG.
