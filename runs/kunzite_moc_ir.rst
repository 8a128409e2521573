..
   ----------------------------------------------------------------------------
   kunzite_moc_ir.rst: static IR drop of the top, cause and fix
   ----------------------------------------------------------------------------

=============================
Top, static IR drop at 2.0%
=============================

1. Cause
========

The first whole sign-off run of revision A found the top's static drop far over
its 2.0% share (Specification, section 12)::

    fail drop/VDD: 16.5 % (at most 2), 116 mV at u_bank2 (227.3, 23.4)
    fail drop/VSS: 8.5 % (at most 2), 59.4 mV at u_bank2

The top draws 180 mW at the workload, and the four banks take 149 mW of it, so
each bank brings 53 mA through M7 onto its M6 pins. The feeds were single points
on M9 straps 1.6 um wide on a 25 um pitch, with M8 alike. Each net had 6% of M8
and of M9, about 6 ohm a square at the kit's 0.4 ohm a square, and the standard
cells already saw up to 76 mV. The thin M8 and M9 mesh was the first cause, and
the banks lay another 40 to 45 mV below the cells around them.

With M8 and M9 near a plane the cells fell to 6 mV, but the banks stayed at 20 to
26 mV. The voltage and current maps showed why. The analysis draws a bank's
current at the middle and at the stub end of each M6 supply pin, and up to 4.5 mA
ran along a 0.288 um pin from the nearest M7 via to that point, 1.6 to 9 um away on
the 10.8 um M7 pitch. The tag SRAMs were the next worst, at 10 to 16 mV, for the
same reason on their M4 pins and on the 0.12 um M5 straps that fed them.

2. Fix
======

- M8 and M9 are 2 um wide, the deck's greatest width, on 6 and 6.25 um pitches with
  the 1 um spacing that wide wires need, so each net has a third of both layers.
  The M9 pitch divides the 50 um feed pitch, so a VDD strap lies under every VDD
  bump.
- Each feed is a 16 um bump pad along the M9 strap of its net, given to sign-off as
  points 2 um apart, as section 12.1 of the Specification states.
- Each bank has its own M7 pairs. A VDD and a VSS strap stand 0.308 um either side
  of the middle of its M6 pins and beside each pin end, 4.415 um apart in between.
  The pairs are placed from each bank's pin shapes, so the turned copies need no
  case of their own.
- A 0.6 um M5 pair and an M7 pair run astride the middle of the tag SRAMs' M4 pins
  over the whole height, since all four tag SRAMs stand in one column.

A first try put the tag SRAMs' straps into their own macro grid. The router's grid
builder then cut back the cell grid's M5 straps at the die's south edge and beside
the banks, and sign-off's grid check failed with 132 pins cut off. The straps now
belong to the cell grid, and the grid check passes.

3. Results
==========

Each step was judged with ``--only ir,grid,routing`` on a layout routed from that
step's grid. The drops are given in the following table, with the worst place.

.. list-table::
   :header-rows: 1

   * - Step
     - Revision
     - VDD
     - VSS
     - Worst at
   * - point feeds, 1.6 um straps on 25 um
     - A
     - 16.50% (116 mV)
     - 8.49% (59.4 mV)
     - u_bank2
   * - 2 um M8 and M9, 16 um pads
     - A
     - 3.21% (22.4 mV)
     - 3.72% (26.1 mV)
     - u_bank3, u_bank2
   * - and M7 pairs over the banks
     - A
     - 1.57% (11.0 mV)
     - 1.64% (11.5 mV)
     - tag SRAMs
   * - and M7 pairs over the banks
     - B
     - 2.24% (15.7 mV)
     - 2.33% (16.3 mV)
     - u_tag0
   * - and M5 and M7 pairs over the tag SRAMs
     - A
     - 1.34% (9.4 mV)
     - 1.42% (10.0 mV)
     - u_bank2, u_bank0
   * - and M5 and M7 pairs over the tag SRAMs
     - B
     - 1.37% (9.6 mV)
     - 1.42% (10.0 mV)
     - u_bank3, u_bank0

The last step's sign-off lines and the analysis of VSS in revision A read::

    PASS  grid         7 of 7 items passed, 72 s
    PASS  routing      6 of 6 items passed, 179 s
    PASS  ir           2 of 2 items passed, 264 s

    Worstcase IR drop: 9.95e-03 V
    Percentage drop  : 1.42 %

In both revisions the tag SRAMs now lie at 5 to 10 mV and the cells at 6 to 8 mV,
so the banks, at 7 to 10 mV, set the figure. The grid costs the router little. Global
routing ends with 91 gcell edges over the adjusted capacity in A and 97 in B, all
with free tracks, detailed routing with no violation, and M7 carries 60,036 um of
signal wire in A against 61,011 um before the tag straps. With the flow constraints
the worst setup paths start at scan_en and end at the gated scan outputs (-150.9 ps
in A, -152.3 ps in B). With scan_en and test_mode held at 0, setup has 59.7 ps in A
and 71.0 ps in B at the slow corner, and hold 18.4 and 12.1 ps at the fast one.

4. Open
=======

The drop is judged against the bank's power from the bank's own last sign-off run
(37.22 mW). A check of revision B that ran while that run was rewriting its report
counted the banks at 0 W and read 1.20%. It was run again and is not in the table.
DRC, LVS and the rest of sign-off were not run on these layouts, and the drop in
revision B before the fix was not measured. The bank pairs rest on the way the
analysis draws a macro's current. A real bank spreads its current along its pins,
so the top's figure there is probably on the safe side, which was not checked.

No bump pad is drawn. The pads are given to the analysis as points, and a VDD and
a VSS pad of 16 um at sites 5 um apart would overlap, so the package's bump map
must place them as its own rules allow while keeping each pad on its strap.
