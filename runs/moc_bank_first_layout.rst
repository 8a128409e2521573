..
   ----------------------------------------------------------------------------
   moc_bank_first_layout.rst: first way bank layout to fill
   ----------------------------------------------------------------------------

==============================
Way bank, first layout to fill
==============================

1. Run
======

The way bank was taken from synthesis through fill with ``make route-bank``,
on the bank's flow constraints (1250 ps, 38 ps setup and 8 ps hold
uncertainty, 5% derates, 10% on the SRAM). Synthesis gave 3,063 cells, of
which 1,298 are registers and 8 are SRAMs. At 52% utilization, SRAMs
included, the die is 142.884 by 45.630 um: four pairs of SRAMs along the
south edge, each pair facing east into its own 19 um unpack column.

The figures of each stage are listed below. Setup is at the slow corner,
hold at the fast one, both on estimated wires up to global routing and on
extracted wires after it. Area counts cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - global placement
     - 92.5
     - 0
     - n/a
     - n/a
     - n/a
     - 3518
   * - detailed placement
     - 111.1
     - 0
     - n/a
     - n/a
     - n/a
     - 3621
   * - clock tree
     - 76.5
     - 0
     - 20.0
     - n/a
     - n/a
     - 3720
   * - global routing
     - 71.7
     - 0
     - 20.1
     - 0
     - n/a
     - 3725
   * - detailed routing and fill
     - 90.7
     - 0
     - 19.0
     - 0
     - 0
     - 3725

Global routing kept 153 gcell edges over the adjusted capacity (a quarter of
each layer held back), all with free tracks, so no edge is over its real
capacity. The worst setup path after fill runs from an op register to its
port, where 900 ps of the period lie outside the bank::

    140.8 ^ op_data[365]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    244.0 v op_data[365]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    345.4 ^ op_data[365] (out)
     90.7   slack (MET)

The placed layout is shown in ``moc_bank_detail_place.png``.

2. Findings
===========

The upper SRAM row, turned R180, first had every pin off the M4 tracks, and
detailed routing found no access point for 552 SRAM pins. That row now
stands 0.072 um higher, which puts its pins on tracks and keeps the M4
spacing between the two rows. The first try, 0.024 um, left four spacing
violations between the SRAM obstructions.

With the SRAM clock pins taken off the clock net for the tree and joined to
the ungated trunk afterwards, their clock arrived 309 ps late at the fast
corner (one unbuffered M5 net across the bank), and hold repair stopped at
its buffer limit. Every register of the bank sits behind a stage clock gate,
so there is no ungated register tree to hang them on. The SRAMs now stay on
the clock net while the tree is built, and arrive at 108 ps against 141 ps
for the latest register at the slow corner.

After extraction with both corners loaded, setup read 133.0 ps and hold
-25.8 ps, because extraction annotates one corner alone. Each corner now
reads the written parasitics before the constraints are read again, as at
sign-off. The same layout then reads 69.0 ps and 15.4 ps.

.. list-table::
   :header-rows: 1

   * - Fix
     - Before
     - After
   * - SRAM row on M4 tracks
     - 552 pins without access
     - 0 violations
   * - SRAMs on the clock net during the tree
     - hold repair stopped at 1,174 buffers
     - hold met
   * - parasitics read by each corner
     - 133.0 / -25.8 ps
     - 69.0 / 15.4 ps

3. Open
=======

Hold repair adds about 1,270 delay cells, nearly all at the port inputs,
because their minimum input delay is 0 at the mean clock arrival and the
input registers lie up to 20 ps behind it. Sign-off has not been run on
this layout, and DRC, LVS and static IR drop of the GDS are unchecked.
