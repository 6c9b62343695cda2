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
all block sites of their union. The whole design fills 75% of the logic
cells, so 80% is the margin left. The script stops nextpnr with the list of
shortfalls if any check fails.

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
alone. Without the host region, in all four seeds of e52407a it kept each
lane in one piece, lane 0 across the top and lane 1 across the middle of
the device, and put the host port at the bottom left, far from the RGMII
pins on the top edge. ``runs/full-size-pnr-d8e9026-seed1.png`` shows the
committed seed of the release with the host region, and
``runs/full-size-pnr-e52407a-seed1.png`` shows seed 1 of e52407a, one pixel group per
tile coloured by the unit that owns most of its logic (lane 0 dark blue,
lane 1 light blue, scheduler green, read table dark green, target store and
trace light green, link teal, control yellow, host pink, memory brown,
block RAMs orange, I/O red), with the applied regions outlined. The region
sizes below are from the same run (``make -C syn/top pnr SEED=1 THREADS=1``
on the RTL of e52407a with the flow of b18869c).

.. list-table::
   :header-rows: 1

   * - Region
     - Box
     - Applied
     - Logic cells used / sites
     - Block RAMs used / sites
   * - ``memory``
     - X116 to X124, Y12 to Y86
     - yes
     - 1,426 / 4,968
     - 8 / 12
   * - ``target_store``
     - X2 to X115, Y45 to Y47
     - yes
     - 572 / 1,824
     - 36 / 49
   * - ``trace``
     - X2 to X115, Y82 to Y93
     - yes
     - 2,493 / 10,032
     - 32 / 49
   * - ``lane0``
     - X2 to X52, Y2 to Y93
     - no
     - 20,535 / 34,680
     - 2 / 88
   * - ``lane1``
     - X65 to X115, Y2 to Y93
     - no
     - 20,525 / 34,680
     - 2 / 84
   * - ``host``
     - X41 to X99, Y2 to Y22
     - no
     - 3,532 / 8,968
     - 8 / 25
   * - ``scheduler``, ``read_table``
     - X42 to X74, Y23 to Y93
     - no
     - 9,989 / 17,424
     - 36 / 42
   * - ``link``
     - X2 to X19, Y58 to Y93
     - no
     - 2,312 / 4,752
     - 13 / 16

Logic cells are ``TRELLIS_COMB`` halves of a slice, including the carry
cells that the packer adds.
