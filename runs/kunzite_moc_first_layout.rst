..
   ----------------------------------------------------------------------------
   kunzite_moc_first_layout.rst: first top layouts of both revisions
   ----------------------------------------------------------------------------

=====================================
Top, first layouts of both revisions
=====================================

1. Outline
==========

Both revisions were taken from synthesis to GDS with ``make synth-top``,
``make place-top-a route-top-a gds-top-a`` and the same targets of revision B,
on the top's flow constraints (1250 ps, 38 ps setup and 8 ps hold uncertainty,
5% derates, 10% on the SRAMs) and the way bank's views as they stood. Synthesis
gave 20,536 cells, of which 5,147 are registers, with the four banks and the four
tag SRAMs as macros.

The four banks stand in a two-by-two array around the spine, as the
Specification, section 11.1, places them, and each unit's strip is sized from the
cells of that unit at 40% utilization. A cell belongs to the first unit whose
registers it feeds, and the fill unit takes W1's cone. The spine is set by the 791
rename pins rather than by its cells. The widths and heights found are given in the
following table.

=================  =========  ==========  ============================================
Part               Cells      Area (um2)  Size (um)
=================  =========  ==========  ============================================
fill strip         8,191      1,158       26.496 wide
lookup strip       4,278      564         39.168 wide, tag SRAMs at revision B's edge
spine              3,931      736         44.352 wide
north strip        2,151      300         10.800 deep
centre channel     588 (W1)   171         20.004 deep
=================  =========  ==========  ============================================

Revision B is therefore 395.820 by 122.310 um and revision A 405.820 by
122.310 um. The outline is 3.2 times as wide as deep, not twice, because the bank
is 45.63 um deep where the estimate of the Specification took 75 um. W1 is held in
the channel by a region during global placement. The region is then removed,
because the placer closes a region that holds cells to every other cell, and the
repeaters of the channel's buses need its rows.

The supply is carried on M8 and M9 and reaches the banks' M6 straps through M7.
The M9 pairs stand 2.5 um on either side of the columns x = 20 + 50i, so each feed
of the Specification, section 12, lands on a strap of its net. For this outline the
feed sites are x = 20 to 370 um at y = 20 and 70 um in both revisions, and revision
A adds x = 400.820 um, the middle of its strip. The top's eight chains run through
the top's own segment and then chain k of u_bank0 to u_bank3, with a DLLx1 lockup
latch ahead of each bank. A latch behind u_bank3 would launch at mid-cycle into
the 625 ps functional budget of scan_out, so the chain leaves u_bank3 straight to
its port.

2. Run
======

The figures of each stage are listed below for each revision. Setup is at the
slow corner, hold at the fast one, both with the flow constraints, on estimated
wires up to global routing and on extracted wires after it. Hold is not timed
before the clock tree. Area and cells count standard cells without taps and fill.

Revision A:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - global placement
     - -51.2
     - -128.9
     - n/a
     - n/a
     - n/a
     - 3,699
     - 25,677
   * - detailed placement
     - 77.0
     - 0
     - n/a
     - n/a
     - n/a
     - 3,882
     - 27,214
   * - clock tree
     - 9.2
     - 0
     - 20.0
     - n/a
     - n/a
     - 4,058
     - 29,260
   * - global routing
     - 4.6
     - 0
     - 20.0
     - 0
     - n/a
     - 4,451
     - 34,392
   * - detailed routing and fill
     - 17.6
     - 0
     - 16.3
     - 0
     - 0
     - 4,457
     - 34,464

Revision B:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - global placement
     - -47.9
     - -117.5
     - n/a
     - n/a
     - n/a
     - 3,713
     - 26,065
   * - detailed placement
     - 69.6
     - 0
     - n/a
     - n/a
     - n/a
     - 3,802
     - 26,814
   * - clock tree
     - 12.3
     - 0
     - 20.0
     - n/a
     - n/a
     - 4,007
     - 28,916
   * - global routing
     - 6.6
     - 0
     - 20.0
     - 0
     - n/a
     - 4,177
     - 31,391
   * - detailed routing and fill
     - 24.3
     - 0
     - 8.1
     - 0
     - 0
     - 4,177
     - 31,391

Global routing of A kept 267 gcell edges over the adjusted capacity and B 376, all
with free tracks. The worst setup paths of the flow constraints start at scan_en,
which the functional mode holds at 0. With the func constraints the worst path of
A after fill is the fill unit's compaction, and that of B has 41.3 ps::

    u_fill/choice_body[256]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1480.8   1463.3   17.6 (MET)

The clock reaches the registers of clk between 309.7 and 352.1 ps at the slow
corner in A, the banks' clock pins at 166 to 169 ps, ahead by the banks' own tree
of about 150 to 220 ps, and the tag SRAMs at 317 to 320 ps. The registers of
axi_clk see 571.0 to 573.3 ps through the divider. In B the same figures are 308.3
to 346.3, 157 to 161 and 599.9 to 603.4 ps. A pin comparison of the two final
layouts finds every north, west and south pin in place and the 54 east pins moved
by the strip. The placed layouts are shown in ``kunzite_moc_a_detail_place.png``
and ``kunzite_moc_b_detail_place.png``, the filled ones in
``kunzite_moc_a_finish.png`` and ``kunzite_moc_b_finish.png``.

3. Findings
===========

The scan swap rebuilds each flop, and the first runs lost W1's region with it, so
W1 was placed in the fill strip. The swap now carries each flop's region over.
With W1 in a region that stayed to the end, repairs could not put a repeater in
the channel, and the line bus ran to the east banks through chains of weak buffers
over about 140 um between rows. Removing the region after global placement took
detailed placement from -123.7 to 44.6 ps.

Repairs also buffered every net that crosses a bank against switching neighbours,
which the sign-off timing does not count. At global routing that added 6,895
buffers and left -109.2 ps. With those cures off the same stage met with 11.0 ps.

A bank turned about the x axis cannot have its M4 and M6 pins on the kit's tracks
at once, because the two grids are offset by a quarter of their pitches. The north
banks first kept M4 on tracks, all 384 M6 pins of each stood 24 nm off, and detailed
routing stopped with 9,487 violations around u_bank1 and u_bank3. A second M4 grid
half a pitch over the first now takes the turned banks' M4 pins, and the north
banks stand at the first origin past the channel at which every pin meets a track.
The remaining 60 violations lay where the cell grid's M5 straps ended at the banks'
input edge, beside their M5 pins. The straps now stop short of the banks by the
row halo.

Ordered by place alone, one scan segment ran from the AXI clock divider into an
AXI register. The divider's output is a clock and cannot be padded, so hold repair
stopped at -168.8 ps. Each segment now takes its AXI registers first, so a bit only
passes from the later tree to the earlier one.

.. list-table::
   :header-rows: 1

   * - Fix
     - Before
     - After
   * - W1 free of its region after global placement
     - -123.7 ps at detailed placement
     - 44.6 ps
   * - no buffers against crosstalk over the banks
     - -109.2 ps at global routing
     - 11.0 ps
   * - turned banks on tracks, second M4 grid
     - 9,487 violations
     - 60
   * - straps short of the banks' input edge
     - 60 violations
     - 0
   * - AXI registers first in each segment
     - hold -168.8 ps after the clock tree
     - 20.0 ps

4. Open
=======

The clock tree and hold repair add about 7,200 cells in A and 4,600 in B, so A
ends at 34,464 cells. Of A's 6,600 hold cells, 2,754 stand ahead of the skid
register in the spine, 1,350 ahead of the fill port register, whose inputs have
no minimum delay, and 1,598 on scan inputs. The skid is clocked about 150 ps after
the banks' clock pins, and the banks' fastest clock-to-output at the fast corner
does not cover that. Sign-off has not been run
on either layout, and the static IR drop at the feed sites, DRC, LVS and the proof
of the stitched top netlist are unchecked. The second M4 grid serves only while the
bank's M4 and M6 tracks keep the kit's offsets.
