.. ---------------------------------------------------------------------------
.. integration.rst: views, outline, pins, clocks and obligations
.. ---------------------------------------------------------------------------

=============================
KUNZITE-MOC Integration Notes
=============================

1 Block
=======

KUNZITE-MOC is the decoded macro-op cache of one core, placed between the decoders
to the west, the branch predictor to the east and rename to the south. It is
delivered as the top kunzite_moc with four hardened copies of the way-bank partition
moc_bank inside. The top comes in two revisions built from the same RTL and the same
partition, which differ only in outline. Revision B has the outline frozen at RTL
freeze. Revision A is that outline plus a strip 10 um wide along the east edge, which
the branch predictor takes over in the next stepping. Both ship. The ports and their
cycle behaviour are given in the Interface, and the design in the Specification.

2 Views
=======

Every view is rebuilt by ``make views`` from a clean checkout of the repository with
the installed tools, after ``make signoff`` has built and signed off the layouts. The
views of a top revision NAME (kunzite_moc_a or kunzite_moc_b) are written to
``build/NAME/views``, and those of the partition to ``build/moc_bank``, as the
following table gives. The views of release 1.1 are written by ``make views-eco``
in the same form, with NAME kunzite_moc_a_eco or kunzite_moc_b_eco (section 11).

===========  =========================================  ================================================
View         Top revision (build/NAME/views)            Partition (build/moc_bank)
===========  =========================================  ================================================
GDS          NAME.gds, banks and SRAMs merged            moc_bank.gds
LEF          NAME.lef                                    moc_bank.lef
Liberty      NAME_slow.lib, NAME_typical.lib,            moc_bank_slow.lib, moc_bank_typical.lib,
             NAME_fast.lib                               moc_bank_fast.lib
Netlist      NAME.v, the bank as a module reference      finish.v
SPEF         NAME_slow.spef, NAME_typical.spef,          finish.spef
             NAME_fast.spef
SDC          NAME_func.sdc, NAME_shift.sdc               constraints/moc_bank_func.sdc and _shift.sdc
Pin order    NAME_pins.txt                               none
===========  =========================================  ================================================

The top's LEF gives the outline, every signal pin with its layer and shape,
obstructions over the die on M1 to M8, and the supply pins VDD and VSS as the M9
straps of the grid (section 6). The Liberty models carry the port arcs and the setup
and hold checks of the routed design at each corner, each written in a session of
its own, from constraints without driving cells. The SPEF files are the parasitics
that sign-off extracted at each corner. The hand-off constraints are plain SDC with
numeric port delays, readable without the sign-off installation. Their maximum
delays count from the mean clock arrival at the port registers at the slow corner,
and their minimum delays from that at the fast corner, so that they give the slack of
sign-off. The pin order file lists every pin with its side, its order along the
side, its layer, its centre and its size.

The views are checked as follows (Layout checks, section 1). The Liberty model,
timed in place of the routed top with the same budgets, agrees with the routed
design at every port within 25 ps (2% of the period) at each corner. The hand-off
constraints give the worst setup and hold slack of sign-off per mode within 0.5 ps
and leave no endpoint unconstrained. The pin order files of the two revisions are
compared as their DEFs are.

The SRAMs have a typical-only timing view, derated by 10% at every corner, so every
timing figure that rests on them is an estimate. Each Liberty file states this in its
header. A parent that times the top's model must apply the global 5% early and late
derates to it, since its delay arcs are not derated while its checks are, must bound
the asynchronous resets itself (section 5), and must time the s_axi ports over two
clk cycles for setup and one for hold, since axi_clk is generated inside the top.

3 Outline and pins
==================

The outlines are fixed at RTL freeze (Specification, section 15) and are listed
below.

=========  ====================  ============  ======  ===============================================
Level      Outline               Area          Aspect  Note
=========  ====================  ============  ======  ===============================================
moc_bank   102.924 x 63.720 um   6,558.3 um2   1.62    eight SRAMs in four pairs along the south edge
Top, B     308.394 x 158.490 um  48,877.4 um2  1.95    frozen outline
Top, A     318.394 x 158.490 um  50,462.3 um2  2.01    revision B plus the 10 um east strip
=========  ====================  ============  ======  ===============================================

A first frozen outline, 395.820 x 122.310 um for revision B, missed the target of
about twice as wide as deep. It was replaced before any hand-off, and no view of it
was released.

The pins of the top are grouped by interface on the sides listed below. Along each
edge the pins of a group are spread evenly over their stretch, each on a free track,
and the two layers take turns.

=====  ======  =====  ======================================================================
Side   Layers  Pins   Ports and place
=====  ======  =====  ======================================================================
West   M4, M6  630    fill port, along the edge below the north strip
East   M4, M6  54     lookup port, level with the centre channel
South  M5, M7  791    rename port, across the spine, x 128.6 to 175.8 um
North  M5, M7  181    AXI4-Lite west of the spine, clk, rst_n, axi_rst_n, axi_phase,
                      test_mode and scan ports over it, split report and invalidate east
                      of it
=====  ======  =====  ======================================================================

Between the revisions only the east pins move. They keep their order and layer and
move with the edge by exactly 10 um. North, west and south pins keep their positions.
The pin comparison of the signed-off layouts, on the DEFs and on the pin order files,
finds every north, west and south pin in place and the 54 east pins moved by the
strip (run record *Top, replanned outline*).

The top routes signals on M1 to M7 and carries power on M8 and M9.

4 Clocks
========

clk is the core clock at 800 MHz (1250 ps). The block's tree reaches every register
and SRAM clock pin within 595 ps of the clk pin, and 714 ps through the AXI clock
divider, with at most 100 ps of skew, to match the decoders and rename. The mean
arrival at the registers of each clock, which the core balances against, is given
in the following table with the latest arrival at the slow corner (sign-off runs and
clock check of the final layouts). The arrivals count the banks' registers, timed
flat.

=========  ========  ==========  ==========  ==========  ==========
Clock      Corner    Mean, A     Mean, B     Latest, A   Latest, B
=========  ========  ==========  ==========  ==========  ==========
clk        SS        299.2 ps    293.2 ps    336.6 ps    324.0 ps
clk        TT        224.1 ps    220.7 ps
clk        FF        181.9 ps    179.4 ps
axi_clk    SS        522.1 ps    508.7 ps    562.9 ps    548.9 ps
axi_clk    TT        376.5 ps    370.0 ps
axi_clk    FF        294.7 ps    291.4 ps
=========  ========  ==========  ==========  ==========  ==========

The AXI4-Lite agent must run at 400 MHz from the same source as clk. It reports its
phase on axi_phase, which is high in the clk cycle that ends on a rising edge of its
clock and alternates in every clk cycle. The block registers axi_phase and divides clk
from it, so that its own axi_clk rises on the agent's edges. No separate AXI clock pin
exists. The AXI4-Lite ports are timed against axi_clk, and so against the agent's
edges, with 1000 ps each way. axi_phase must alternate from power-up on, including
during both resets, because the divider has no reset and the AXI reset synchronizer
runs on its output.

5 Resets
========

rst_n resets the core domain and axi_rst_n the AXI4-Lite domain. Both are asynchronous
and active low, and each is synchronized inside the block. rst_n must be low for at
least 8 clk cycles and axi_rst_n for at least 8 axi_clk cycles (16 clk cycles), with
clk running. They may be asserted together and released in any order, and either may
be asserted alone. What each reset does alone is given in the Interface, section 9.
Both reset pins reach only the first stage of their synchronizers, within one clk
cycle (1250 ps) of the pin without clock latency, and have no hold check.

6 Power
=======

The block has one supply, VDD at 0.70 V typical, and ground VSS. The top's supply pins
are its M9 straps, 2 um wide on a 6.25 um pitch, VDD at x = 5.0 + 6.25k um and VSS
3.125 um east of each. The chip's grid joins them through bump pads of 16 um, a VDD
and a VSS pad at each site of a 50 um array at x = 45 + 50i and y = 20 + 50j um from
the die's south-west corner, with VDD 2.5 um west and VSS 2.5 um east of the site
(Specification, section 12.1). Each revision has 18 pairs. Each pad must contact the
M9 strap of its net along 16 um.

The static drop is analysed at the typical corner with those pads as the only
sources, and with each bank's own sign-off power drawn at its M6 supply pins, as the
following table gives (sign-off runs of the final layouts).

================================  ==========  ==========  ==========
Figure                            moc_bank    Revision A  Revision B
================================  ==========  ==========  ==========
Power at the workload, TT         37.6 mW     181.3 mW    181.5 mW
Current per rail (VDD and VSS)    54 mA       259 mA      259 mA
Static drop, worst rail           0.31%       1.78%       1.75%
Limit                             1.0%        2.0%        2.0%
================================  ==========  ==========  ==========

The drops of the two levels add, so the block uses at most 2.1% of the 3% allowed
from the pads.

7 Test
======

test_mode and scan_en must be 0 in function. For scan shift, test_mode and scan_en are
1 and clk runs at 10 ns (100 MHz), with every register of the block on clk. The block
has eight scan chains, from scan_in[k] to scan_out[k], each of 1,291 to 1,296 flops:
the top's own segment of 643 or 644 flops and then chain k of u_bank0, u_bank1,
u_bank2 and u_bank3, of 162 or 163 flops each. A lockup latch (DLLx1_ASAP7_75t_L)
stands ahead of each bank, four in each chain. The last bank drives scan_out through a
gate without a latch. scan_in and scan_out are timed at 625 ps each way in function
and at half the shift period in shift. From release 2.0 scan_en is timed in shift as
well: it may change at most 2500 ps after a clk edge and must be stable until the
next, and the settle time that each layout needs is given in the Interface, section
10. The stitched chains exist in the netlist views,
not in the RTL, where scan_out is 0. In the netlist scan_out is gated with scan_en, so
it reads 0 in function as well.

8 Obligations of the core
=========================

The block relies on the neighbouring units for the rules below.

- The decoders send groups of 1 to 8 instructions in program order, mark the first
  group of a block with fill_start and the group that holds the exit branch with
  fill_end, and send at most one block at a time. A redirect is sent as a new
  fill_start.
- The core sends an instruction-cache invalidate, or writes a flush, only after every
  group fetched before it was accepted or dropped at the fill port.
- A split report carries the rn_set and rn_way that came with the op whose fused pair
  was split.
- rn_ready must not wait for lk_ready, lk_resp_valid or lk_hit, or for anything that
  waits for them, because the hold keeps lk_ready low and stops the responses until
  rename takes the group. It may depend on rn_valid and on every other port,
  including progress at the fill port, which never stalls. A lookup is taken only at
  an edge with lk_ready high, and the branch predictor keeps it until then if it is
  still wanted.
- axi_phase alternates in every clk cycle and matches the AXI4-Lite agent's clock.
- test_mode and scan_en are 0 in function.
- The clock reaches the clk pin balanced to the mean arrivals of section 4, and the
  port budgets of the Specification, section 10.1, are met outside.
- The supply pads of section 6 are placed as given, or the drop is analysed again.

9 Status
========

Every level gives SIGNOFF PASS in one ``make signoff`` started from a clean checkout
of commit 9bf48f2 with an empty build folder, in 49 minutes of wall time, and every
check of the project passes in that run: floorplan, clock, cell share, flat timing,
pin comparison on the DEFs and on the pin order files, scan shift through every
chain, four-state reset, the timing models against the routed tops, and the hand-off
constraints against sign-off. The figures of the sections above come from the
sign-off runs and checks of the same layouts. One ``make signoff`` from a clean
checkout of commit 45df2a0 rebuilt release 1.0 with the same verdicts and figures,
signed off both release 1.1 layouts (section 11), and passed every check of the
project on all of them, in 73 minutes. One ``make signoff`` from a clean checkout of commit 1afc037
rebuilt releases 1.0 and 1.1 with the same verdicts, and signed off both spare bases
and both metal ECOs of release 1.2 (section 12), nine levels in all, in 2 hours and
27 minutes; its checks of the release 1.2 layouts were finished in the same checkout
after the machine's disk had filled (run record *Release 1.2, spare base and
rename-hints disable*). One ``make signoff`` from a clean checkout of commit fb31727
rebuilt releases 1.0 to 1.2 with the same verdicts, and signed off the three levels of
release 2.0 (section 13) at the release bars, twelve configurations in all, with every
check of the project passing, in 3 hours and 35 minutes (run record *Release 2.0,
power recovery on a new base*). One ``make signoff`` from a clean
checkout of commit bb9e325 rebuilt releases 1.0 to 2.0 with the same verdicts and
figures, and signed off the three levels of the 1 GHz grade (section 14) at the
release bars, fifteen configurations in all, with every check of the project passing,
in 3 hours and 5 minutes (run record *Release 3.0, 1 GHz speed grade*, section 8).
One ``make signoff`` from a clean checkout of commit 2b77cbe rebuilt releases 1.0 to
3.0 with the same verdicts and signed off the three levels of release 4.0 (section
15) at the release bars, eighteen configurations in all, with every check of the
project passing, in 3 h 04 min (run record *Release 4.0, 8K-slot derivative*, section 8).
The levels of releases 2.0 to 4.0 were then laid out again at commit 9cb8be5 with the
mends of the Release Notes, section 8. Each gives SIGNOFF PASS in its whole sign-off
run and passes every check of the project, and sections 13 to 15 give the figures of
these layouts (run record *Reset entry and sign-off checks*). One ``make signoff`` from
a clean checkout of commit 9cb8be5 signed off all eighteen configurations, those of
releases 2.0 to 4.0 at the release bars, with every check passing, in 3 h 08 min.

The following items stay open.

- The supply feeds are modelled as the pads of section 6. The package's bump map is
  not laid out, and the drop must be analysed again if the pads move.
- Up to release 1.2, revision B meets hold at FF by 3.9 ps, on the split_set[5]
  input. Release 2.0's revision B meets it by 27.2 ps there, and release 2.0 meets
  hold at FF by 10.3 ps (B) and 12.3 ps (A), each on an icinv_line input.
- Every timing figure rests on the SRAM's typical-only view with a 10% derate, and
  the SRAMs' layouts are abstracts, so their GDS is taken from their LEF pins.
- The top never reads a bank's op_valid, so the partition's valid pipeline is tested
  by the partition's own testbench alone.
- The spares of release 1.2 stand in the top alone, so a fix inside release 1.2's
  moc_bank needs a new bank base. Release 2.0's bank holds spares of its own.
- Release 2.0's power rests on the bank's own workload run, with rd_match in one
  read in four, standing for each of the four copies. So does the grade's.
- The grade's bank meets hold at FF by 10.6 ps, and the grade clocks the AXI
  registers about 270 ps earlier against the clk pin than release 2.0 (section 14).
- Release 4.0 clocks its port registers at other times against the clk pin than
  release 2.0, revision B up to 32 ps later (section 15).
- Bit 4 of FUSE_DIS is sampled once per line, so a block whose groups straddle a
  write follows its last group, unlike bits 0 to 3 (section 12).

10 Release 1.0
==============

Release 1.0 ships revisions A and B of kunzite_moc with the moc_bank partition,
from the RTL frozen in the Specification, section 15, and the layouts of commit
9bf48f2. Later commits of the release change documents only. The release bars of
the sign-off command, run on the layouts of the clean-checkout run, give SIGNOFF
PASS at every level (run record *Release 1.0, sign-off records*). The known
limitations are those of section 9, and a parent that uses the timing models must
apply the derates, reset bounds and AXI cycles of section 2.

11 Release 1.1
==============

Release 1.1 adds one register bit. FUSE_DIS bit 3 (offset 0x008, RW, reset 0, read
back) disables move elimination. While it is set, every slot is formed with elim = 0,
and fusion, the producer hints and the cache work as before. A write applies to the
groups of the window of the Interface, section 7.2, and a slot follows the group with
which it is formed, so the held last instruction of a group follows the next group
of its block. Lines already cached keep their marks until they are replaced,
invalidated or flushed, so software that disables move elimination writes bit 3 and
then CTRL = 0x3. A core reset keeps the bit, and an AXI reset clears it.

The change was made as an ECO on the routed layouts of release 1.0 of both
revisions. It adds 13 cells to revision B and 14 to revision A (the flop, its next
state, its read-back, eight gates that clear the elim inputs of the group register,
and in revision A one hold cell on the new scan link), and moves or removes none.
The new flop u_csr/fuse_dis_q[3] is on axi_clk and in scan chain 3, which grows from
1,295 to 1,296 flops. The partition moc_bank and its views are unchanged.

The views of release 1.1 differ from those of release 1.0 as the following table
gives.

===========  ====================================================================
View         Release 1.1 against release 1.0
===========  ====================================================================
GDS          new cells and the rerouted nets
LEF          unchanged but for the name of the layout
Liberty      new figures, the same ports and arcs
Netlist      new cells and connections
SPEF         new parasitics
SDC          the same constraints, port delays moved with the mean clock arrival
             at the port registers, by 1.6 ps at most
Pin order    unchanged, and the pin comparison finds no pin moved
===========  ====================================================================

Both ECO layouts give SIGNOFF PASS with their own configurations, which hold them to
the locked limits, to the start database of release 1.0 (ports, pins, pin order,
outline, placement and the clock tree but for the new flop), and to at most 5 ps of
setup or hold lost in any mode and corner. Every check of the project passes on them
as on release 1.0, and the release bars of the sign-off command pass on both (run
record *Release 1.1, move-elimination disable by ECO*).

12 Release 1.2
==============

Release 1.2 adds one register bit. FUSE_DIS bit 4 (offset 0x008, RW, reset 0, read
back) disables the rename hints. While it is set, every line that enters W1 is
written with hint_rn and hint_rm 0 in every slot, and fusion, move elimination and
the cache work as before. Unlike bits 0 to 3, which each group samples at pair
match, bit 4 is sampled once per line as it enters W1, so a block whose groups
straddle the write follows its last group, and counted in accepted groups its window
starts one clk cycle before that of the other bits (Interface, section 7.2). Lines
already cached keep their hints until they are replaced or cleared, so software
that disables the hints writes bit 4 and then CTRL = 0x3. A core reset keeps the
bit, and an AXI reset clears it.

The base layers of both revisions now hold spare cells in clusters of 19 spares and
a tie cell: 58 clusters in revision A and 54 in revision B, over the west strip, the
spine, the centre channel, the east strip and the north strip, with every register
of the top within 25 um of a cluster (Specification, section 18). The spare base
was made from the routed layouts of release 1.1 without moving any cell. Bit 4 was
then made in the metal and via layers alone, from 13 spares in each revision: a
spare flop (spare_north_04_flop) on the axi_clk leaf of bits 2 and 3, in scan chain
3 behind bit 3 (1,296 to 1,297 flops), its next state, its read-back, and eight
gates that clear the writer term of the hint search. No cell was added, moved or
resized, the fill is unchanged, and M8, V8 and M9 are unchanged, so their masks are
reused. The layers M1 to M7 and V1 to V6 change (run record *Release 1.2, spare base
and rename-hints disable*). The partition moc_bank and its views are those of
release 1.0.

The views of release 1.2 differ from those of release 1.1 as the following table
gives.

===========  ====================================================================
View         Release 1.2 against release 1.1
===========  ====================================================================
GDS          spare clusters and their tie nets, and the rewired spares
LEF          unchanged but for the name of the layout
Liberty      new figures, the same ports and arcs
Netlist      spare cells, and the connections of the used ones
SPEF         new parasitics
SDC          the same constraints, port delays moved with the mean clock arrival
             at the port registers
Pin order    unchanged, and the pin comparison finds no pin moved
===========  ====================================================================

The spare bases and the metal ECOs give SIGNOFF PASS with their own configurations,
which hold them to the locked limits, to their start databases (release 1.1 for the
spare bases, the spare base for the metal ECOs), and to at most 5 ps of setup or hold
lost in any mode and corner. The metal ECOs are further held to no cell added,
removed, moved or resized, to unchanged base layers, and to unchanged M8, V8 and M9.
Every check of the project passes on the four layouts.

13 Release 2.0
==============

Release 2.0 is a new base of the partition and both tops, built from synthesis, for
lower power. At the top's ports it behaves exactly as release 1.2 does, cycle for
cycle, except in the first cycle of a core reset, in which its core ports' readies
and valids are low (Interface, section 9.1). It has the same outlines, pins, pin
order, clocks, resets, budgets and register map, so a parent that integrates release
1.2 takes release 2.0 without change. It draws 128.46 mW in revision A and 128.39 mW
in revision B at the workload (TT), against 181.29 and 181.48 mW, because each SRAM
is now clocked only when it is read or written and a bank reads its slots only for a
lookup whose tag matched its way (Specification, section 19). The current per rail
falls from 259 mA to 184 mA, and the static drop from 1.78% to 1.29% (A) and from
1.75% to 1.48% (B), against 2.0%. Revision B's north inputs meet hold at FF by +10.3
ps (icinv_line[23]), where release 1.2 had +3.9 ps, and revision A's by +12.3 ps
(icinv_line[19]).

The partition holds twelve spare clusters from this release (section 19.5 of the
Specification), and the tops keep the clusters of release 1.2, now placed with the
placement. A fix inside moc_bank can therefore be made in its metal layers.

The views of release 2.0 differ from those of release 1.2 as the following table
gives.

===========  ====================================================================
View         Release 2.0 against release 1.2
===========  ====================================================================
GDS          a new base of every layer, banks included
LEF          the tops' unchanged but for the name of the layout; the bank's
             with the new input rd_match beside rd_hold, every other pin kept
Liberty      new figures; the tops' ports and arcs unchanged, the bank's with
             the arcs of rd_match
Netlist      new, with the spare cells of both levels
SPEF         new parasitics
SDC          the same constraints, port delays moved with the mean clock arrival
             at the port registers
Pin order    unchanged, and the pin comparison finds no pin moved
===========  ====================================================================

The bank's rd_match is an internal port of the top and needs nothing from the
parent. The three levels give SIGNOFF PASS with their own configurations
(moc_bank_r2, kunzite_moc_a_r2, kunzite_moc_b_r2), which hold them to the locked
limits, to the outlines and pins of release 1.2 (the bank: of release 1.0, with
rd_match added), to the power targets and to at least half of release 1.2's setup
slack.


14 Release 3.0
==============

Release 3.0 is a 1 GHz speed grade of release 2.0. The core clock runs at 1000 ps,
axi_clk at 2000 ps, still divided by two from clk on the edges of the outside
agent's 500 MHz clock, and scan shift at 10 ns. The outlines, pins, pin order, resets,
register map and function are release 2.0's, cycle for cycle, and a lookup still
reaches rename five cycles after it is taken. The port budgets keep release 2.0's
share of the period, as the following table gives.

==========================================  =======  ==========  ==========
Ports                                       Clock    Release     Release
                                                     2.0         3.0
==========================================  =======  ==========  ==========
fill_* inputs, fill_ready                   clk      550 ps      440 ps
lk_valid, lk_start, lk_exit                 clk      625 ps      500 ps
lk_ready, lk_resp_valid, lk_hit             clk      600 ps      480 ps
rn_* outputs                                clk      500 ps      400 ps
rn_ready                                    clk      650 ps      520 ps
split_*, icinv_*, axi_phase                 clk      450 ps      360 ps
s_axi_* inputs and outputs                  axi_clk  1000 ps     800 ps
scan_in, scan_out (func)                    clk      625 ps      500 ps
==========================================  =======  ==========  ==========

The AXI port registers are clocked 310 to 347 ps after the clk pin at SS, where
release 2.0 clocks them 593 to 615 ps after it, so the AXI4-Lite interface's
absolute timing at the pins moves by that much (Interface, section 11). A parent that
balanced its AXI agent to release 2.0 must time it again with the grade's views.

The grade draws 141.53 mW in revision A and 141.87 mW in revision B at the workload
(TT), against 128.46 and 128.39 mW at 800 MHz, and its static drop is 1.69% (A) and
1.78% (B), against 2.0%. The partition draws 27.35 mW a copy. Every view of the grade
is new, as the following table gives.

===========  ====================================================================
View         Release 3.0 against release 2.0
===========  ====================================================================
GDS          a new base of every layer, banks included
LEF          unchanged but for the name of the layout, at both levels
Liberty      new figures at the grade's constraints; ports and arcs unchanged
Netlist      new, with the spare cells of both levels
SPEF         new parasitics
SDC          the grade's periods and port delays
Pin order    unchanged, and the pin comparison finds no pin moved
===========  ====================================================================

The three levels give SIGNOFF PASS with their own configurations (moc_bank_1g,
kunzite_moc_a_1g, kunzite_moc_b_1g), which hold them to the grade's locked limits,
to release 2.0's outlines and pins, and to a setup slack of at least +20 ps at SS.
Their layouts are those of commit 9cb8be5 (section 9).

15 Release 4.0
==============

Release 4.0 is an 8K-slot derivative of release 2.0 for a core with more front-end
area: 256 sets per way, 8,192 slots, with release 2.0's function, register map,
resets, clocks, port budgets and latency (a lookup reaches rename five cycles after
it is taken, at 8.000 ops a cycle in the workload). The capacity doubles, and a block
that misses in release 2.0 for lack of a set may hit here; every other behaviour at
the ports is release 2.0's cycle for cycle. The set of a block is its start's bits
7:0, so the four ports that carry a set are one bit wider, as the following table
gives (Interface, section 12).

=========  =========  =====  =======  ============================================
Port       Level      Side   Width    Change
=========  =========  =====  =======  ============================================
rn_set     top        south  8        7 in release 2.0
split_set  top        north  8        7 in release 2.0; a split report must return
                                      all eight bits of rn_set
rd_set     moc_bank   north  8        internal to the top
wr_set     moc_bank   north  8        internal to the top
=========  =========  =====  =======  ============================================

The top has 1,658 signal pins and the partition 1,320. An instruction-cache
invalidate clears every way of 32 of the 256 sets. The outlines are new and larger:
revision B is 377.082 x 203.310 um (76,664.5 um2) and revision A 387.082 x 203.310
um with the 10 um east strip, and the partition is 137.268 x 86.130 um. Pins stand on
the sides and layers of release 2.0, spread over the new edges; the north, west and
south pins of the two revisions stand in the same places, and the east pins keep
their order and layers and move with the edge. Every SRAM is the kit's 256 x 64
macro (fakeram_256x64), 36 in all, with the same typical-only timing view and 10%
derate as before.

The larger clock trees clock the port registers at other times against the clk pin:
the core port registers at 306.9 ps (A) and 321.7 ps (B) at SS, against 308.7 and
290.1 ps, and the AXI port registers at 541.3 and 588.8 ps, against 551.5 and
571.6 ps. The budgets count from these arrivals, so a parent that balanced its agents
to release 2.0 must time them again with the derivative's views.

The derivative draws 139.00 mW (A) and 138.93 mW (B) at the workload (TT), of which
the 36 SRAMs' allowance is 72 mW, and its static drop is 1.05% (A) and 1.14% (B)
against 2.0%, with the feed array of the Specification, section 12.1, over the new
outlines (7 by 4 pairs). Each partition copy draws 27.72 mW in its own run, with a
drop of 0.22% against 1.0%. The views of release 4.0 are all new, as the following
table gives.

===========  ====================================================================
View         Release 4.0 against release 2.0
===========  ====================================================================
GDS          a new base of every layer in the new outlines, banks included
LEF          new outlines; rn_set and split_set at the top, rd_set and wr_set at
             the bank one bit wider
Liberty      new figures with the wider ports' arcs, per corner
Netlist      new, with the spare cells of both levels (16 in the bank, 73 and 65
             clusters at the tops)
SPEF         new parasitics
SDC          the same constraints, port delays moved with the mean clock arrival
             at the port registers
Pin order    new, with the east edge moved by 10 um between the revisions
===========  ====================================================================

The three levels give SIGNOFF PASS with their own configurations (moc_bank_8k,
kunzite_moc_a_8k, kunzite_moc_b_8k), which hold them to the derivative's locked
limits and to a setup slack of at least +20 ps at SS. The outlines above are fixed in
the Specification, section 21.10, and are locked after this release.
