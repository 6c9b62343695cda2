Levanter prototype floorplan
============================

The floorplan of ``levanter_top`` follows its pins. The SDRAM uses banks 2
and 3 on the right edge of the LFE5U-85F, the Ethernet PHY banks 0 and 1 on
the top edge (RGMII from X60 to X80), and the sensor link and eject line
bank 6 at the bottom of the left edge. The plan gives the two lanes, about
two thirds of the logic, the left and the right half of the device and puts
the units that both lanes share between them. The memory, host port and
target store regions are applied, for the reasons given in Applied
regions.

``syn/top/floorplan.py`` runs in nextpnr-ecp5 before placement
(``--pre-place``). It assigns every packed cell to a unit, sizes one
rectangular region per unit from the unit's cell count, checks that the
regions can hold their units, and constrains the cells of the applied
regions with ``createRectangularRegion`` and ``constrainCellToRegion``. The
device grid and its sites come from nextpnr itself. The regions it made are
written to ``floorplan.json`` in the seed's build folder, and the placement
picture outlines the applied ones.

Units
-----

A cell belongs to a unit by the hierarchical prefix of its name in the
flattened netlist (``syn/top/units.py``, which the placement picture uses
too). Cells of the top module carry the name of the net they drive, so for
them the source file decides (``rtl/shell/eth/`` is the host port, the SDRAM
controller, pads and bridge are the memory unit). The carry cells that the
packer adds to feed a chain take the unit of the chain. Every cell of a
carry chain takes the unit of most of its cells, because a chain is placed
as one piece. A cell with no unit is placed freely.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Region
   * - ``lane0``, ``lane1``
     - ``filter.g_lane[0]``, ``filter.g_lane[1]``
     - full height, from the left edge and from the memory region inwards
   * - ``memory``
     - ``sdram``, ``sdram_io``, ``bridge``
     - right edge, rows Y12 to Y86 beside the SDRAM pins, as wide as needed
   * - ``host``
     - ``host``, and top-module cells from ``rtl/shell/eth/``
     - top edge, grown down and sideways from the RGMII columns
   * - ``scheduler``, ``read_table``
     - ``u_chunk_scheduler``, ``u_event_queue``, ``u_memory_port``,
       ``u_read_table``
     - one region between the lanes, below the host port
   * - ``target_store``
     - ``u_target_store``
     - a band across both lanes around block RAM row Y46
   * - ``trace``
     - ``u_trace_capture``
     - a band across both lanes from the bottom edge
   * - ``link``
     - ``u_link_receiver``, ``u_link_monitor``, ``u_event_segmenter``,
       ``u_event_normalizer``, ``u_eject_transmitter``, ``link_pads``
     - bottom left, from the multiplier row Y58 down to the bottom edge
   * - ``control``
     - ``u_register_block``, ``u_channel_settings``
     - none, placed freely

Sizing
------

A region grows one column or row at a time until its unit fits. A unit may
fill 60% of the logic sites of its own region (``TRELLIS_COMB``,
``TRELLIS_FF``, ``TRELLIS_RAMW``) and needs 10% more block sites
(``DP16KD``, ``MULT18X18D``) than it uses. The target store and the trace
capture use 68 block RAMs, more than the middle of the device holds, so
their bands cross the lanes to reach the block RAM rows under them.
Regions therefore overlap, and every region is checked together with all
regions that overlap it: together they may use 80% of the logic sites and
all block sites of their union. The limits were set when the design
filled 75% of the logic cells. Release 2.0 fills 60% (50,902 of 83,640
logic cells), so the checks pass with room. The script stops nextpnr with
the list of shortfalls if any check fails.

Applied regions
---------------

The memory, host port and target store regions are applied. The others
are sized and checked but not applied, because nextpnr-ecp5 0.11.1 does
not place or route the design well with them:

* With the two lane regions the static placer does not converge. Its COMB
  overlap stays between 14% and 19%, while it stops at 10%, both with the
  lane regions side by side (75% and 60% fill) and with generous lane
  regions that overlap each other (45% fill). Without the lane regions it
  converges after about 570 iterations, as it does with no floorplan.
* With the scheduler and read table regions, with or without the host and
  link regions, the static placer converges but its strict legaliser had
  not finished after 9 to 17 minutes. With the memory, host, target store
  and trace regions it finishes in the usual time.
* With the trace band and the host region together (28fe7d2), the lanes
  are pushed down into the band, and router2 diverged on seeds 1, 2 and 4
  with most overused wires in lane 0's nets over the band. Without the
  trace band, two of four seeds routed within 20 minutes (seventh and
  eighth runs in ``runs/full-size-pnr.md``).

The host region was first left out, because router2 did not converge with
it (fec21ae, seed 4). That was the trace capture's congestion, not the
region's (see the sixth run in ``runs/full-size-pnr.md``): once the trace
banks had two ports, the host region routed on four of four seeds of
105f826 and raised ``rgmii_rxc`` by about 30 MHz. Without it the host port
lands far from the RGMII pins on the top edge.

The lanes and the shared units are therefore placed by the static placer
alone. In the committed seed of release 2.0 it keeps each lane in one
piece, lane 0 on the left and lane 1 on the right, with the scheduler and
table between them and above lane 1. In seed 1 of the candidate a3405a0,
which did not route, lane 0 sat above lane 1 and the middle of each lane
held most of the overuse (``runs/full-size-pnr.md``, fourteenth run).
``runs/full-size-pnr-e3e3a92-seed1.png`` shows the committed seed, one
pixel group per tile coloured by the unit that owns most of its logic (lane
0 dark blue, lane 1 light blue, scheduler green, read table dark green,
target store and trace light green, link teal, control yellow, host pink,
memory brown, block RAMs orange, I/O red), with the applied regions
outlined. The regions below are those of the same seed (``make release``
at e3e3a92, seed 1), printed from its ``floorplan.json`` by
``syn/top/floorplan_table.py``. Regions that share one box are sized
together.

.. list-table::
   :header-rows: 1

   * - Region
     - Box
     - Applied
     - Logic cells used / sites
     - Block sites used / sites
   * - ``host``
     - X41 to X99, Y2 to Y22
     - yes
     - 3,406 / 8,968
     - 14 / 50
   * - ``memory``
     - X114 to X124, Y12 to Y86
     - yes
     - 1,498 / 6,072
     - 12 / 24
   * - ``target_store``
     - X2 to X113, Y45 to Y46
     - yes
     - 206 / 896
     - 18 / 48
   * - ``lane0``
     - X2 to X47, Y2 to Y93
     - no
     - 18,766 / 31,280
     - 2 / 140
   * - ``lane1``
     - X69 to X113, Y2 to Y93
     - no
     - 18,339 / 30,600
     - 2 / 140
   * - ``link``
     - X2 to X19, Y58 to Y93
     - no
     - 2,340 / 4,752
     - 18 / 24
   * - ``read_table``, ``scheduler``
     - X42 to X73, Y23 to Y93
     - no
     - 4,190 / 16,896
     - 36 / 68
   * - ``trace``
     - X2 to X113, Y82 to Y93
     - no
     - 1,054 / 9,856
     - 32 / 48

Logic cells are ``TRELLIS_COMB`` halves of a slice, including the carry
cells that the packer adds. Block sites count ``DP16KD`` and
``MULT18X18D`` together.
