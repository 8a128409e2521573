..
   ----------------------------------------------------------------------------
   kunzite_moc_replan.rst: outline replanned to about 2:1
   ----------------------------------------------------------------------------

=========================
Top, replanned outline
=========================

The first frozen outline was 3.2 times as wide as deep (revision B 395.820 x
122.310 um), because the bank stood 45.63 um deep along its four SRAM pairs and
their 19 um unpack columns. The replan keeps the pairs, narrows the columns to 9 um
and lets the depth follow from the 52% starting utilization, so the bank becomes
about 1.6:1 and the two-by-two array about 2:1. Four layouts of both revisions were
routed on the way. This record gives what each one decided.

1. Parts
========

The first replanned layout gave the parts in the following table (floorplan log of
both revisions; the cells of each unit are counted as the Specification, section
11.1, states).

==============  =====  ==========
Unit            Cells  Area (um2)
==============  =====  ==========
Fill            8,212  1,158.8
Lookup          4,289  564.2
Spine           3,932  735.7
North           2,153  300.3
Centre channel  588    171.4
==============  =====  ==========

The bank's netlist has 482.6 um2 of cells and 2,889.2 um2 of SRAMs. In the first
replanned bank (102.924 x 63.180 um) 697 of the 768 op registers stood in the last
unpack column beside the spine edge, 63 in the band along the north edge and 8 in
the other columns, so the columns carry wiring rather than cells.

2. Runs
=======

Each layout was routed to the end, and judged at global routing, by the router's
DRC report, by sign-off or by the floorplan check, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - Layout
     - Change
     - Result
     - Cause and fix
   * - 1
     - bank 102.924 x 63.180 um; strips fill 20.160, spine 44.352, east 39.168 um;
       revision B 309.528 x 157.410 um (1.97)
     - global routing stopped with overflow (GRT-0116) in 9 gcells (B) and 19 (A),
       at the spine's south corners, under the channel beside the spine and at the
       channel's mouth
     - the north banks' 1,536 op wires run into the south half of the spine, where
       synthesis merged the two select levels: "1673 nets must cross its edge, and
       at these settings the router counts 1919 tracks across it". Spine of at least
       50 um, rename pins 1.4 um from the corners, fill strip of 24 um
   * - 2
     - spine 50.112 um, fill 24.192 um; B 319.356 x 157.410 um (2.03)
     - global routing passed, with 993 gcell edges over the adjusted capacity, all
       with free tracks (B); after detailed routing 3 violations (B) and 1 (A), all on
       rn_ops[764] and rn_ops[766] against u_bank2; sign-off's drop of B 2.118% on
       VDD and 2.222% on VSS at u_tag0, against 2.0%
     - the pin placement kept rename pins off M7 tracks under straps that in fact
       end 1 um above the edge, and pushed 22 pins past the spine. The feed array's
       last column stood 43.5 um from the tag SRAMs. Rename pins without an M7
       keep-out, the array started at x = 45 um; the bank's core (not its die) at 52%
   * - 3
     - bank 102.924 x 63.720 um, feeds at 45 + 50i; B 319.356 x 158.490 um (2.02)
     - no routing violation; sign-off of B passed every check but the goal row and
       the record (setup +50.4 ps, hold +17.1 ps, drop within 2.0%); the floorplan
       check of A found a plain channel of 22.484 um between u_bank2 and u_tag0
     - the lookup logic went to the room between the tag stacks and left the gap
       beside the south tag SRAMs empty. The tag SRAMs stand 11.5 um from the
       banks, a plain channel, and the east strip is 28.224 um
   * - 4
     - east strip 28.224 um; B 308.394 x 158.490 um (1.95), A 318.394 x 158.490 um
       (2.01)
     - global routing with 11 and 19 edges (B) and 9 and 28 (A) over the adjusted
       capacity, no routing violation, SIGNOFF PASS at all three levels
     - signed off (section 3)

The spine and the fill strip were widened together after layout 1, so the share of
the fill strip in removing the overflow at the channel's mouth is not shown.

3. Signed-off figures
=====================

The final layouts of layout 4 were signed off one level at a time, with the
figures written to runs/signoff.csv. The powers and drops below are those of the
later runs in which the partition's own testbench is its main bench (Design Review,
case 29), which raised the bank's power from 37.1 to 37.6 mW. The following table sets them against the
signed-off figures of the first frozen outline (commit 73cb252).

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Replanned
   * - moc_bank die
     - 142.884 x 45.630 um
     - 102.924 x 63.720 um
   * - Revision B die, aspect
     - 395.820 x 122.310 um, 3.24
     - 308.394 x 158.490 um, 1.95
   * - Revision A die, aspect
     - 405.820 x 122.310 um, 3.32
     - 318.394 x 158.490 um, 2.01
   * - Setup slack, SS (bank, A, B)
     - +126.1, +66.5, +80.6 ps
     - +119.3, +96.1, +52.3 ps
   * - Hold slack, FF (bank, A, B)
     - +17.8, +18.6, +17.9 ps
     - +13.4, +17.5, +3.9 ps
   * - Static drop (bank, A, B)
     - 0.31%, 1.42%, 1.42%
     - 0.31%, 1.78%, 1.75%
   * - Power at the workload, TT (bank, A, B)
     - 37.2, 180.0, 179.9 mW
     - 37.6, 181.3, 181.5 mW
   * - Wire length (A, B)
     - 571,506, 570,940 um
     - 583,499, 575,965 um

Revision B's hold slack of +3.9 ps is on the split_set[5] input at FF, a port path
whose minimum input delay is 0 at the mean clock arrival. It meets, but with less
margin than the other levels.

The project's checks passed on the final layouts: floorplan (aspect 1.95 and 2.01,
widest plain channel 9.038 um in the bank and 11.522 um at the top), clock (clk at
most 336.6 ps and axi_clk at most 562.9 ps at SS, skew at most 30.6 ps), cell share
(SLVT at most 3.4%), flat timing (setup at least +45.1 ps at SS, hold at least
+8.6 ps at FF), and the pin comparison (only the 54 east pins moved, by 10 um).
