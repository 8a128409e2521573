.. ---------------------------------------------------------------------------
.. release_notes.rst: releases, their figures, verdicts and limitations
.. ---------------------------------------------------------------------------

=========================
KUNZITE-MOC Release Notes
=========================

1 Releases
==========

KUNZITE-MOC is delivered as the top kunzite_moc with four hardened copies of the
way-bank partition moc_bank inside. The top ships as revision A and as revision B,
which cedes a 10 um strip at the east edge. A release is a set of signed-off layouts
of these levels, each level with a sign-off configuration of its own. The sources of
every release stay in the repository and ``make signoff`` rebuilds all of them from
one checkout, so an earlier release rebuilds exactly as it was signed off. The
releases are listed in the following table, each with the commit of its layouts.

=======  ========================  =======  ============================================================
Release  Change                    Commit   Sign-off configurations
=======  ========================  =======  ============================================================
1.0      first release, 800 MHz    9bf48f2  moc_bank, kunzite_moc_a, kunzite_moc_b
1.1      FUSE_DIS bit 3 by ECO     45df2a0  kunzite_moc_a_eco, kunzite_moc_b_eco
1.2      FUSE_DIS bit 4 on spares  1afc037  kunzite_moc_a_spare, kunzite_moc_b_spare,
                                            kunzite_moc_a_metal, kunzite_moc_b_metal
2.0      power recovery            fb31727  moc_bank_r2, kunzite_moc_a_r2, kunzite_moc_b_r2
3.0      1 GHz speed grade         2179b52  moc_bank_1g, kunzite_moc_a_1g, kunzite_moc_b_1g
4.0      8K slots, 256 sets        03a48f6  moc_bank_8k, kunzite_moc_a_8k, kunzite_moc_b_8k
=======  ========================  =======  ============================================================

Releases 1.0 to 2.0 and release 4.0 run the core clock at 1250 ps (800 MHz), and
release 3.0 at 1000 ps. Figures that rest on the SRAM's typical-only timing view (every timing and power
figure) are estimates, as the sign-off reports and the Liberty views note. Each
release's figures are given in its own section, with the earlier release's figure in
parentheses where the release moved it. Releases 2.0 to 4.0 were laid out again at
commit 9cb8be5 with the mends of section 8, and the figures of that section are those
of their shipped layouts. The open items of every release are listed in section 9.

2 Release 1.0
=============

2.1 Layouts
-----------

Release 1.0 ships revisions A and B of ``kunzite_moc`` with the ``moc_bank``
partition, from the layouts of commit 9bf48f2. Later commits change documents only.

The design holds about 55,000 placed cells with its four banks, not about 98,000,
because the bank's unpack is mostly wiring (3,047 cells against 20,000 estimated).
``SETS`` stays 128, since 64 or 256 changes the SRAM count rather than the logic
(Specification, section 2). The first frozen outline, 3.2 times as wide as deep,
missed the aspect target. It was replaced before any hand-off by the outlines below
(Specification, sections 11 and 15, and run record *Top, replanned outline*).

``make views`` writes the hand-off views after ``make signoff``. For each top
revision NAME it writes under ``build/NAME/views`` the merged GDS, the LEF abstract,
Liberty at slow, typical and fast, the final netlist, sign-off's SPEF at each
corner, self-contained SDC for the func and shift modes, and the pin order file. For
the partition it writes its GDS, LEF, Liberty per corner, netlist and SPEF under
``build/moc_bank``. The Integration Notes describe them, with the clocks, resets,
test, power and the obligations of the core.

2.2 Figures
-----------

Every figure in the following table comes from one ``make signoff`` started from a
clean checkout of commit 9bf48f2 with an empty build folder, which took 49 minutes
(2,914 s) of wall time on 15 cores and gave SIGNOFF PASS at all three levels, with
every check of the project passing (run record *Release 1.0, sign-off records*).

======================================================  ==================  ==================  ==================  ======================
Target                                                  Specification       moc_bank            kunzite_moc_a       kunzite_moc_b
======================================================  ==================  ==================  ==================  ======================
Sign-off verdict                                        SIGNOFF PASS        PASS                PASS                PASS
Setup slack, SS 0.63 V 100 C, 5% OCV, 38 ps             >= 0 at 1250 ps     +119.3 ps           +96.1 ps            +52.3 ps
Hold slack, FF, 8 ps                                    >= 0                +13.4 ps            +17.5 ps            +3.9 ps
Flat setup / hold across the hierarchy (func, SS / FF)  >= 0                n/a                 +87.9 / +18.8 ps    +45.1 / +8.6 ps
Insertion delay to flops and SRAMs, SS                  <= 595 ps (714 via  179.1 ps            336.6 ps (562.9     324.0 ps (548.9
                                                        divider)                                axi_clk)            axi_clk)
Clock skew, SS                                          <= 100 ps           14.9 ps             30.6 ps             27.6 ps
Static IR drop                                          1.0% bank, 2.0%     0.31%               1.78%               1.75%
                                                        top
SLVT share of cells                                     <= 35%              0.0%                3.4%                2.8%
Sustained hit rate                                      >= 7.95 ops/cycle   at the top          8.000               8.000
Lookup to rename                                        <= 6 cycles         at the top          5                   5
Router violations, routing layers                       0, M1-M6 / M1-M7    0                   0                   0
Die                                                     52% start (bank),   102.924 x 63.720    318.394 x 158.490   308.394 x 158.490 um
                                                        1.8 to 2.2 wide     um                  um (2.01)           (1.95)
                                                        over deep (top)
Widest plain channel                                    <= 12 um            9.038 um            1.152 um            11.522 um
Cells at synthesis (placed)                             20,000 / 18,000     3,047 (5,904)       20,548 (30,730)     20,548 (30,371)
                                                        estimated
Power at the workload, TT                               n/a                 37.6 mW             181.3 mW            181.5 mW
Pins, revision A against B                              only east pins      n/a                 54 east pins moved
                                                        move                                    by 10 um, none
                                                                                                else
Scan chains                                             8, full scan        8 (162-163 flops)   8 (1,291-1,296      8
                                                                                                flops)
Timing model against the routed top                     within 25 ps        n/a                 18.2 ps at SS       16.7 ps at SS (11.8
                                                                                                (13.3 TT, 9.8 FF)   TT, 8.9 FF)
Hand-off SDC against sign-off                           same worst slack    n/a                 equal to 0.001 ps,  equal to 0.001 ps,
                                                                                                both modes          both modes
======================================================  ==================  ==================  ==================  ======================

2.3 Verdicts
------------

The release bars of the sign-off command (``signoff run --release``), run on the
clean checkout's layouts, gave the verdicts of the following table.

=============  ===============
Level          Release verdict
=============  ===============
moc_bank       SIGNOFF PASS
kunzite_moc_a  SIGNOFF PASS
kunzite_moc_b  SIGNOFF PASS
=============  ===============

A first attempt at commit d46fdb8 failed at the partition, whose valid pipeline the
top never reads, so the top's testbench could not catch faults in it (13 of 20
control mutants). The partition's own testbench is now its main bench (Design
Review, case 29). The known limitations are those of section 7.

2.4 Work closed
---------------

The specification, interface and design review are closed (29 cases, nine from a
review of the replanned outline and one from the release bars), with the Murphi
models of the invalidation ordering. The reference model and the self-checking
testbench pass twelve runs, with 30 of 30 and 20 of 20 mutants caught and 99% line
and branch coverage. The RTL was frozen with the replanned outlines. Both levels
were placed, clocked, routed and written to GDS and every hand-off view, and gave
SIGNOFF PASS at ``moc_bank``, ``kunzite_moc_a`` and ``kunzite_moc_b``. The project's
own checks pass on the final layouts: floorplan with aspect and channels, clock,
cell share, flat timing, pin comparison on DEFs and pin order files, scan shift
through every chain, four-state reset, timing models and hand-off constraints.

2.5 Faults found after the release
----------------------------------

Release 1.0 is frozen and carries two faults that releases 2.0 to 4.0 mend
(section 8.1). In the first cycle of a core reset, the cycle that starts at A2
(Interface, section 9.1), fill_ready and lk_ready are still high and lk_resp_valid
and rn_valid keep their values, so a group or lookup offered in that cycle is taken
and lost, and the lookup is never answered. A parent avoids it by offering no group
and no lookup from the cycle in which rst_n falls. Its sign-off constraints derate
the SRAM's delays but not its setup and hold times, and hold scan_en at 1 in the
shift mode, so no path from scan_en is timed.

3 Release 1.1
=============

3.1 Change
----------

Release 1.1 adds FUSE_DIS bit 3, move elimination disabled (RW, reset 0, reads back;
Interface, sections 7.2 and 8). While it is set every slot is formed with elim = 0,
and fusion, hints and the cache work as before. Lines already cached keep their
marks, so software writes the bit and then CTRL = 0x3. The partition ``moc_bank``
and its views are those of release 1.0.

The tops are the ECO layouts ``kunzite_moc_a_eco`` and ``kunzite_moc_b_eco``, made
from the routed databases of release 1.0 by ``flow/eco.tcl`` (commit 45df2a0). Later
commits change documents and one heading printed by the pin check. The frozen RTL,
testbench and scripts are unchanged, and the change to the RTL, reference model and
testbench is the patch set in ``eco/move_elim_disable``, which make applies to a
copy.

Of the views, the GDS, netlist, SPEF and Liberty of each top change, and the
hand-off SDC changes only in the numbers of its port delays, which follow the mean
clock arrival at the port registers (1.6 ps at most, in revision A's func mode). The
LEF abstract and the pin order files equal those of release 1.0 but for the layout's
name, and the pin comparison finds no pin moved. ``make views-eco`` writes them
under ``build/NAME_eco/views``.

The release is built by the make targets of the following table, all of which
``make signoff`` runs.

======================================  ============================================================
Command                                 What it does
======================================  ============================================================
``make eco-a``, ``make eco-b``          the ECO on a top's routed release 1.0 database
                                        (``make eco-source`` applies the patches, ``make eco-synth``
                                        synthesizes the patched RTL)
``make views-eco``, ``make check-eco``  the views of the ECO layouts and the project's checks on
                                        them, with the pin comparisons against release 1.0
======================================  ============================================================

3.2 Figures
-----------

The following figures come from one ``make signoff`` started from a clean checkout
of commit 45df2a0 with an empty build folder, which rebuilt release 1.0 with the
figures of section 2 and then the ECO layouts (run record *Release 1.1,
move-elimination disable by ECO*). Release 1.0's figure is given in parentheses
where the ECO moved it.

======================================================  ==========================  ==========================  ==============================
Target                                                  Specification or ECO goal   kunzite_moc_a_eco           kunzite_moc_b_eco
======================================================  ==========================  ==========================  ==============================
Sign-off verdict                                        SIGNOFF PASS                PASS                        PASS
Setup slack, SS, func                                   >= 0, at most 5 ps below    +94.5 ps (+96.1)            +49.3 ps (+52.3)
                                                        release 1.0
Hold slack, FF, func / shift                            >= 0, at most 5 ps below    +18.6 / +17.5 ps            +3.9 / +4.0 ps (+3.9 / +4.9)
                                                        release 1.0
Flat setup / hold across the hierarchy (func, SS / FF)  >= 0                        +87.9 / +18.8 ps            +44.2 / +8.7 ps (+45.1 / +8.6)
Insertion delay, latest axi_clk sink, SS                <= 714 ps                   563.3 ps (562.9)            549.4 ps (548.9)
Static IR drop, power at the workload                   2.0%                        1.78%, 181.3 mW             1.75%, 181.5 mW
SLVT share of cells                                     <= 35%                      3.5% (3.4%)                 2.9% (2.8%)
Cells added, moved, removed                             at most 26 (estimate 13),   14, 0, 0                    13, 0, 0
                                                        0, 0
Nets rerouted                                           recorded                    36                          33
New bit to the cleared elim inputs, setup SS            >= 0                        +657.1 ps                   +669.7 ps
Pins                                                    none moved against release  none moved                  none moved
                                                        1.0
Scan chains                                             8, full scan                8 (1,291-1,296 flops)       8 (1,291-1,296 flops)
Timing model, hand-off SDC                              within 25 ps, same slack    18.2 ps, equal to 0.001 ps  16.7 ps, equal to 0.001 ps
======================================================  ==========================  ==========================  ==============================

3.3 Verdicts
------------

The release bars of the sign-off command on both ECO configurations gave the
verdicts of the following table.

=================  ===============
Level              Release verdict
=================  ===============
kunzite_moc_a_eco  SIGNOFF PASS
kunzite_moc_b_eco  SIGNOFF PASS
=================  ===============

3.4 Work closed
---------------

The frozen outlines are goals of the locked limits. The change is specified and
reviewed (Design Review, cases 30 to 38), and patched into a copy of the RTL,
reference model and testbench, with the move_elim test. All twelve runs pass, with
30 of 30 and 20 of 20 mutants caught and 99% line and branch coverage. The change
was added to both routed tops by a scripted ECO, signed off with its own
configurations, and passed at the release bars. The project's own checks pass on the
ECO layouts as well.

3.5 Faults found after the release
----------------------------------

Release 1.1 is frozen and carries the faults of section 2.5.

4 Release 1.2
=============

4.1 Change
----------

Release 1.2 adds FUSE_DIS bit 4, rename hints disabled (RW, reset 0, reads back;
Interface, sections 7.2 and 8). While it is set, every line that enters W1 is
written with all hints 0, and fusion, move elimination and the cache work as before.
The bit is sampled once per line, as the line enters W1, so a block whose groups
straddle the write follows its last group. Lines already cached keep their hints, so
software writes the bit and then CTRL = 0x3. The partition ``moc_bank`` and its
views are those of release 1.0.

The base layers of both tops now hold spare cells: 58 clusters in revision A and 54
in revision B, each of 19 spares and a tie cell, placed into the routed layouts of
release 1.1 by ``flow/spare.tcl`` without moving any cell (``kunzite_moc_a_spare``,
``kunzite_moc_b_spare``; Specification, section 18). The tops of release 1.2 are the
metal ECOs ``kunzite_moc_a_metal`` and ``kunzite_moc_b_metal``, made on the spare
bases by ``flow/metal.tcl`` from 13 spares each, with no cell added, removed, moved
or resized and the fill unchanged. The masks of M1 to M7 and V1 to V6 change, and
those of M8, V8 and M9 and of the base layers are reused. The frozen RTL and layout
scripts are unchanged, so releases 1.0 and 1.1 rebuild exactly. The change to the
RTL, reference model and testbench is the patch set in ``eco/rename_hints_disable``,
which make applies after release 1.1's to a copy.

Of the views, the GDS, netlist, SPEF and Liberty of each top change. The LEF
abstract and the pin order files equal those of release 1.1 but for the layout's
name, the hand-off SDC changes only in the numbers of its port delays, and the pin
comparisons find no pin moved. ``make views-spare`` writes them under
``build/NAME_spare/views`` and ``build/NAME_metal/views``.

The release is built by the make targets of the following table, all of which
``make signoff`` runs.

================================================================  ============================================================
Command                                                           What it does
================================================================  ============================================================
``make spare-a``, ``make spare-b``                                the spare base on a top's release 1.1 layout
``make metal-a``, ``make metal-b``                                the metal-only ECO on a spare base (``make eco2-source``
                                                                  applies both releases' patches, ``make eco2-synth``
                                                                  synthesizes the patched RTL)
``make views-spare``, ``make check-spare``, ``make check-masks``  the views of the release 1.2 layouts, the project's checks
                                                                  on them with the pin comparisons, and the masks that the
                                                                  metal ECO changes
================================================================  ============================================================

4.2 Figures
-----------

Spare clusters are placed into the routed layouts of release 1.1, and the bit is
made on them in the metal and via layers alone. The following figures come from one
``make signoff`` started from a clean checkout of commit 1afc037 with an empty build
folder, which rebuilt releases 1.0 and 1.1 with the figures of sections 2 and 3 and
then the spare bases and the metal ECOs (run record *Release 1.2, spare base and
rename-hints disable*). Release 1.1's figure is given in parentheses where release
1.2 moved it.

======================================================  =====================  ==================  ==================  ==================  =====================
Target                                                  Specification or goal  spare A             metal A             spare B             metal B
======================================================  =====================  ==================  ==================  ==================  =====================
Sign-off verdict                                        SIGNOFF PASS           PASS                PASS                PASS                PASS
Setup slack, SS, func                                   >= 0, at most 5 ps     +94.5 ps            +94.5 ps            +49.3 ps            +49.8 ps
                                                        below the start
Hold slack, FF, func / shift                            >= 0, at most 5 ps     +18.6 / +17.5 ps    +18.6 / +17.5 ps    +3.9 / +4.0 ps      +3.9 / +4.0 ps
                                                        below the start
Flat setup / hold across the hierarchy (func, SS / FF)  >= 0                   +87.9 / +18.8 ps    +87.9 / +18.8 ps    +44.2 / +8.7 ps     +41.8 / +8.7 ps
Insertion delay, latest axi_clk sink, SS                <= 714 ps              563.3 ps            564.1 ps            549.4 ps            551.5 ps
Static IR drop, power at the workload                   2.0%                   1.78%, 181.29 mW    1.78%, 181.29 mW    1.75%, 181.48 mW    1.75%, 181.48 mW
SLVT share of cells                                     <= 35%                 4.1% (3.5%)         4.1%                3.5% (2.9%)         3.5%
Placed cells                                            <= 36,000              31,904 (30,744)     31,904              31,464 (30,384)     31,464
Cells added, removed, moved, resized                    spare base: at most    1,160, 0, 0, 0      0, 0, 0, 0          1,080, 0, 0, 0      0, 0, 0, 0
                                                        twice the plan,
                                                        metal: 0
Nets rerouted                                           recorded               229                 39                  117                 39
Spare clusters placed (complete)                        plan 58 / 54           58 (58)             58 (54)             54 (54)             54 (49)
Farthest register from a cluster                        <= 25 um               24.6 um             24.6 um             23.9 um             23.9 um
Masks changed                                           metal only, M8, V8,    n/a                 M1-M7, V1-V6        n/a                 M1-M7, V1-V6
                                                        M9 kept
Pins                                                    none moved against     none moved          none moved          none moved          none moved
                                                        the start
Scan chains                                             8, full scan           8 (1,291-1,296      8 (1,291-1,297      8 (1,291-1,296      8 (1,291-1,297 flops)
                                                                               flops)              flops)              flops)
======================================================  =====================  ==================  ==================  ==================  =====================

4.3 Verdicts
------------

The release bars of the sign-off command gave the verdicts of the following table.

===================  ===============
Level                Release verdict
===================  ===============
kunzite_moc_a_spare  SIGNOFF PASS
kunzite_moc_b_spare  SIGNOFF PASS
kunzite_moc_a_metal  SIGNOFF PASS
kunzite_moc_b_metal  SIGNOFF PASS
===================  ===============

4.4 Work closed
---------------

Design Review case 33 has its run (the enable_hold test), and the testbench judges a
fusion-bit write whose window covers a block (the fuse_window test), both in release
1.0's testbench with release 1.1's patches brought up to date. The spare-cell plan
is closed (Specification, section 18). Bit 4 is specified, reviewed (Design Review,
cases 39 to 53) and patched into a copy after release 1.1's patches, with the
hints_off test. All twelve runs pass, with 30 of 30 and 20 of 20 mutants caught.
Both spare bases and both metal-only ECOs were signed off with their own
configurations and passed at the release bars, and the project's own checks pass on
the four new layouts.

4.5 Faults found after the release
----------------------------------

Release 1.2 is frozen and carries the faults of section 2.5.

5 Release 2.0
=============

5.1 Change
----------

Release 2.0 is a power recovery on a new base of the partition and both tops, built
from synthesis. At the top's ports it does exactly what release 1.2 does, cycle for
cycle, except in the first cycle of a core reset, in which its core ports' readies
and valids are low (Interface, section 9.1, and section 8.1 here). It keeps the same
outlines, pins and pin order, and it draws 29% less power at the workload: 128.49 mW
in revision A and 128.72 mW in revision B, against 181.29 and 181.48 mW. Almost all
of the power was the SRAMs' clock energy, which their view charges on every edge.
Each SRAM is now clocked only when it is read or written, and the tags are read one
cycle ahead, so that a bank reads its slots only for a lookup whose tag matched its
way (new bank input ``rd_match``; Specification, section 19; Interface, section 2).
Load enables on the bank's op_data and W2 registers, the select's skid and the valid
bits save the rest.

The partition now holds spare cells: twelve clusters of 13 spares and a tie cell,
two in each unpack column and four north of the SRAMs. The tops hold release 1.2's
58 and 54 clusters, placed with the placement. The sources of releases 1.0 to 1.2
are unchanged, so they rebuild exactly. The change to the RTL and the partition's
testbench is the patch set in ``eco/power_recovery``, which make applies after
releases 1.1's and 1.2's to ``build/r2/src``. The locked top testbench runs on it
unchanged. The port comparison takes release 1.2 with the reset-entry patch of
section 8.1 as its reference and finds no difference in 132,072 cycles (run record
*Reset entry and sign-off checks*, section 6). The sign-off configurations are
``moc_bank_r2``, ``kunzite_moc_a_r2`` and ``kunzite_moc_b_r2``.

Every view of release 2.0 is new. The bank's LEF gains the pin ``rd_match`` beside
``rd_hold``, with every other pin where it was, and its Liberty, GDS, netlist and
SPEF are new. The tops' LEF and pin order files equal those of release 1.2 but for
the layout's name, and their GDS, netlist, SPEF and Liberty are new.
``make views-r2`` writes them under ``build/NAME_r2/views``, and the bank's under
``build/moc_bank_r2``.

The release is built by the make targets of the following table, all of which
``make signoff`` runs.

========================================================================  ============================================================
Command                                                                   What it does
========================================================================  ============================================================
``make r2-source``, ``make views-bank-r2``, ``make r2-a``, ``make r2-b``  the patched sources, the new bank base to its views, and
                                                                          each top from synthesis to GDS
``make views-r2``, ``make check-r2``, ``make check-r2-ports``             the views of the release 2.0 layouts, the project's checks
                                                                          on them with the pin comparisons, and the port comparison
                                                                          with release 1.2
========================================================================  ============================================================

5.2 Figures
-----------

The following figures come from the sign-off runs of commit fb31727 (records at
a92c1cf) and the project's checks of the same layouts. One ``make signoff`` from a
clean checkout of fb31727 with an empty build folder rebuilt releases 1.0 to 1.2
with the figures of sections 2 to 4 and gave these figures again at the release
bars, with every check passing, in 3 h 35 min (run record *Release 2.0, power
recovery on a new base*). Release 1.2's figure (the bank's: release 1.0's) is given
in parentheses.

======================================================  =====================  ==================  ==================  ======================
Target                                                  Specification or goal  moc_bank_r2         kunzite_moc_a_r2    kunzite_moc_b_r2
======================================================  =====================  ==================  ==================  ======================
Sign-off verdict                                        SIGNOFF PASS           PASS                PASS                PASS
Power at the workload, TT                               A <= 163.1 mW, B <=    25.27 mW (37.56)    128.49 mW (181.29)  128.72 mW (181.48)
                                                        163.3 mW
Setup slack, SS, func                                   >= half of the         +83.1 ps (+119.3)   +99.6 ps (+94.5)    +68.4 ps (+49.8)
                                                        earlier release's
Hold slack, FF, worst mode                              >= 0                   +12.6 ps (+13.4)    +7.7 ps (+17.5)     +4.8 ps (+3.9)
Hold slack, FF, north inputs                            >= 0                   n/a                 +7.9 ps             +23.7 ps (+3.9)
Static IR drop                                          1.0% bank, 2.0% top    0.21% (0.31%)       1.53% (1.78%)       1.39% (1.75%)
Insertion delay, SS, latest sink                        <= 595 ps (714 via     158.5 ps            545.7 ps (axi_clk)  600.6 ps (axi_clk)
                                                        divider)
Clock skew, SS                                          <= 100 ps              13.5 ps             36.1 ps             31.5 ps
Cells at synthesis (placed)                             20,000 / 18,000        3,060 (6,113)       20,150 (30,683)     20,150 (31,679)
                                                        estimated
Flat setup / hold across the hierarchy (func, SS / FF)  >= 0                   n/a                 +91.1 / +13.6 ps    +62.7 / +18.6 ps
SLVT share of cells                                     <= 35%                 0.0%                4.0%                4.7%
Spare clusters, farthest register from one              bank 12, tops 58 /     12, 21.5 um         58, 24.2 um         54, 24.6 um
                                                        54, <= 25 um
Timing model against the routed top                     within 25 ps           n/a                 16.4 ps             9.5 ps
Pins                                                    bank: rd_match added,  1,317 kept, 1       none of 1,656       none moved, east only
                                                        others kept, tops:     added               moved               against A
                                                        none moved against
                                                        release 1.2, A
                                                        against B east only
Ports at the top, cycle for cycle                       as release 1.2, but    n/a                 132,124 cycles
                                                        the first cycle of                         over 16 bench
                                                        a core reset (8.1)                         runs, none
                                                                                                   differing
Sustained hit rate, lookup to rename                    >= 7.95 ops/cycle, <=  n/a                 8.000, 5            8.000, 5
                                                        6 cycles
======================================================  =====================  ==================  ==================  ======================

5.3 Verdicts
------------

The release bars of the sign-off command, run by ``make signoff`` on the clean
checkout's layouts of commit fb31727, gave the verdicts of the following table.

================  ===============
Level             Release verdict
================  ===============
moc_bank_r2       SIGNOFF PASS
kunzite_moc_a_r2  SIGNOFF PASS
kunzite_moc_b_r2  SIGNOFF PASS
================  ===============

5.4 Work closed
---------------

The power breakdown of release 1.2 and the plan are closed (Specification, section
19), with a fresh review of the plan (Design Review, cases 54 to 63) and the release
2.0 pipeline model (``make model``). The change is a third patch set. The locked top
testbench passes its twelve runs on it unchanged, the port comparison with release
1.2 finds no difference, and the partition's testbench is extended for ``rd_match``
(100% lines and branches, 28 of 30 and 20 of 20 mutants). The bank and both tops
were built from synthesis with spare clusters at both levels and signed off with
their own configurations, with power 29% under release 1.2's and setup above half of
it. The project's own checks pass on the new layouts, with their failing cases.

6 Release 3.0
=============

6.1 Change
----------

Release 3.0 is a 1 GHz speed grade of release 2.0. The core clock runs at 1000 ps,
axi_clk at 2000 ps (the outside agent at 500 MHz) and scan shift at 10 ns, in the
same outlines with the same pins and pin order, and with release 2.0's function
cycle for cycle (Specification, section 20; Interface, section 11). The lookup still
reaches rename five cycles after it is taken. Timed at 1 GHz, release 2.0's layouts
missed setup by up to 182 ps, mostly on paths from axi_clk into the core, which lost
310 to 380 ps to the late AXI clock, and on deep paths that repair had left at 1250
ps (run record *Release 2.0 at 1 GHz*). No change of the RTL was needed. The bank
and both tops are built again from synthesis at 1000 ps on release 2.0's function,
floorplan and pins. The divider and the lockup latch after it hang on the clk root
buffer, so that the AXI registers are clocked within 50 ps of the core registers, no
scan segment ends on the divider, and the flow's own constraints leave scan_en's
setup out of repair and hold scan_in and the AXI inputs 60 ps early. The grade draws
141.7 mW (A) and 141.6 mW (B) at the workload.

The sign-off configurations are ``moc_bank_1g``, ``kunzite_moc_a_1g`` and
``kunzite_moc_b_1g``, each with the locked limits of the grade. The sources are
release 2.0's (``make g1-source`` copies them to ``build/g1/src``, and the patch set
``eco/speed_grade`` is empty), so releases 1.0 to 2.0 rebuild exactly. Every view of
the grade is new: Liberty at the grade's constraints, GDS, netlist, SPEF and the
self-contained SDC. The LEF abstracts and pin order files equal release 2.0's but
for the layout's name. The AXI registers are clocked 282 to 343 ps after the clk pin
at SS, against 584 to 640 ps in release 2.0, which the hand-off views carry
(Interface, section 11). ``make views-1g`` writes the views under
``build/NAME_1g/views``, and the bank's under ``build/moc_bank_1g``.

The release is built by the make targets of the following table, all of which
``make signoff`` runs.

========================================================================  ============================================================
Command                                                                   What it does
========================================================================  ============================================================
``make g1-source``, ``make views-bank-1g``, ``make g1-a``, ``make g1-b``  the grade's sources, the bank to its views, and each top
                                                                          from synthesis to GDS
``make views-1g``, ``make check-1g``, ``make check-1g-ports``             the views of the grade's layouts, the project's checks on
                                                                          them with the pin comparisons, and the port comparison with
                                                                          release 2.0
========================================================================  ============================================================

6.2 Figures
-----------

The following figures come from the sign-off runs of the working build at commit
2179b52 (flow at 100dfdf) and the project's checks of the same layouts (run record
*Release 3.0, 1 GHz speed grade*). One ``make signoff`` from a clean checkout of
commit bb9e325 with an empty build folder rebuilt releases 1.0 to 2.0 with the
figures of sections 2 to 5 and gave these figures again at the release bars, with
every check of the project passing and logs equal to the working build's, in 3 h 05
min (same record, section 8). Release 2.0's figure is given in parentheses.

===============================================================  =====================  ================  ==================  ===================
Target                                                           Specification or goal  moc_bank_1g       kunzite_moc_a_1g    kunzite_moc_b_1g
===============================================================  =====================  ================  ==================  ===================
Sign-off verdict                                                 SIGNOFF PASS           PASS              PASS                PASS
Setup slack, SS, func, at 1000 ps                                >= +20 ps              +66.5 ps          +60.3 ps            +77.7 ps
Hold slack, FF, func / shift                                     >= 0, recorded         +9.6 / +9.6 ps    +17.7 / +18.0 ps    +15.6 / +15.9 ps
Power at the workload, TT                                        recorded               27.35 mW (25.27)  141.66 mW (128.49)  141.58 mW (128.72)
Static IR drop                                                   1.0% bank, 2.0% top    0.23%             1.58%               1.75%
Insertion delay, SS, latest sink                                 <= 595 ps (714 via     162.5 ps          300.2 ps (545.7)    312.9 ps (600.6)
                                                                 divider)
Clock skew of clk's registers, SS                                <= 100 ps              17.7 ps           38.1 ps             39.0 ps
AXI registers against the core registers, worst corner and mode  within 50 ps           n/a               -40.2 ps (FF,       +22.7 ps (SS, func)
                                                                                                          func)
SLVT share of cells                                              <= 35%                 0.0%              5.4%                4.5%
Flat setup / hold across the hierarchy (func, SS / FF)           >= 0                   n/a               +46.4 / +15.1 ps    +70.6 / +18.1 ps
Cells at synthesis (placed)                                      recorded               3,060 (6,138)     20,334 (32,407)     20,334 (30,990)
Starting utilization of the partition                            52%                    49.8%             n/a                 n/a
Lookup to rename                                                 <= 6 cycles, as        n/a               5                   5
                                                                 release 2.0
===============================================================  =====================  ================  ==================  ===================

6.3 Verdicts
------------

The release bars of the sign-off command (``signoff run --release``), run on the
same layouts of the working build, gave the verdicts of the following table.

================  ===============
Level             Release verdict
================  ===============
moc_bank_1g       SIGNOFF PASS
kunzite_moc_a_1g  SIGNOFF PASS
kunzite_moc_b_1g  SIGNOFF PASS
================  ===============

One ``make signoff`` from a clean checkout of commit bb9e325 with an empty build
folder rebuilt every level and gave SIGNOFF PASS at all fifteen configurations
(releases 1.0 to 2.0 with their recorded figures, and the grade's three at the
release bars with the figures of section 6.2). Every check of the project passed on
every layout and both port comparisons found no differing cycle, in 3 h 05 min (run
record *Release 3.0, 1 GHz speed grade*, section 8). Two earlier clean runs were
ended with their sessions. The own clock check now runs a level's corners side by
side and finds the clock-generating registers once (commits 10c8cd2 and ab78149),
which took a top's clock check from about 30 minutes to about two.

6.4 Work closed
---------------

Release 2.0's findings are closed. The two surviving partition mutants are caught by
the SRAM model of the clocking rule (30 of 30 and 20 of 20), and each level's worst
paths, the cause of revision B's fall to +68.4 ps and of its later axi_clk, and the
core clock's own insertion and skew are recorded (run record *Release 3.0, 1 GHz
speed grade*, section 2). Release 2.0 was timed at 1 GHz and grouped by unit and
stage. The plan (Specification, section 20) had a fresh review (Design Review, cases
64 to 73). The grade's three levels were built from synthesis at 1000 ps and signed
off with their own configurations, with the +20 ps setup goal met at each. The port
comparison with release 2.0 finds no difference in 132,124 cycles, and the project's
checks pass on the new layouts. One ``make signoff`` of all fifteen configurations
from a clean checkout of commit bb9e325 passed with every check, in 3 h 05 min.

7 Release 4.0
=============

7.1 Change
----------

Release 4.0 is an 8K-slot derivative of release 2.0 for a core with more front-end
area: 256 sets per way (8,192 slots) with release 2.0's function, rate and latency at
800 MHz, in both revisions (Specification, section 21; Interface, section 12). The
kit's 256 x 64 SRAM takes the place of the 128 x 64 macro at every slot and tag
position, so the block still holds 36 SRAMs, and the valid bits double to 1,024.
rn_set and split_set at the top, and rd_set and wr_set at the bank, are eight bits
wide. The outlines are new: the bank is 137.268 x 86.130 um at a starting
utilization of 52%, revision B 377.082 x 203.310 um (aspect 1.855) and revision A
387.082 x 203.310 um (1.904). The tops' pins keep clear of the grid's straps as they
are drawn, so that every row's rails reach a strap and no stretch of the spine's
bottom row is left out, and the spare clusters of both levels follow release 2.0's
25 um rule over the larger outlines.

The change is a fourth patch set after release 2.0's (``eco/cache_8k``), applied by
``make k8-source`` to ``build/k8/src``, so releases 1.0 to 3.0 rebuild exactly. Its
bench patch changes only the widths and ranges that follow SETS in the locked top
bench and adds the capacity run, which writes and hits every one of the 1,024 lines.
The sign-off configurations are ``moc_bank_8k``, ``kunzite_moc_a_8k`` and
``kunzite_moc_b_8k``, each with the derivative's locked limits. Every view is new.
The port registers are clocked later against the clk pin than in release 2.0 (core
303.8 and 322.4 ps, AXI 550.6 and 616.6 ps at SS, A and B), which the hand-off views
carry (Interface, section 12). ``make views-8k`` writes the views under
``build/NAME_8k/views``, and the bank's under ``build/moc_bank_8k``.

The release is built by the make targets of the following table, all of which
``make signoff`` runs except the capacity cases.

=================================================================  ============================================================
Command                                                            What it does
=================================================================  ============================================================
``make k8-source``, ``make views-bank-8k``, ``make k8-a``,         the derivative's sources, the bank to its views, and each top
``make k8-b``                                                      from synthesis to GDS
``make views-8k``, ``make check-8k``                               the views of the derivative's layouts and the project's
                                                                   checks on them with the pin comparisons
``make check-cases-capacity``                                      the capacity run on the sources and on two bad copies, which
                                                                   must fail
=================================================================  ============================================================

7.2 Figures
-----------

The following figures come from the whole sign-off runs of the working build (layouts
of commit 03a48f6, records 2b77cbe) and the project's checks of the same layouts (run
record *Release 4.0, 8K-slot derivative*). Release 2.0's figure is given in
parentheses.

===============================================================  =====================  ================  ==================  ===================
Target                                                           Specification or goal  moc_bank_8k       kunzite_moc_a_8k    kunzite_moc_b_8k
===============================================================  =====================  ================  ==================  ===================
Sign-off verdict                                                 SIGNOFF PASS           PASS              PASS                PASS
Setup slack, SS, func                                            >= +20 ps              +79.9 ps          +59.1 ps            +66.6 ps
Hold slack, FF, func / shift                                     >= 0, recorded         +15.6 / +15.6 ps  +9.0 / +8.9 ps      +14.9 / +14.9 ps
Power at the workload, TT                                        recorded               27.72 mW (25.27)  139.04 mW (128.49)  139.33 mW (128.72)
Static IR drop                                                   1.0% bank, 2.0% top    0.13%             1.02%               1.11%
Insertion delay, SS, latest sink                                 <= 595 ps (714 via     183.8 ps          610.8 ps (545.7)    638.1 ps (600.6)
                                                                 divider)
Clock skew of clk's registers, SS                                <= 100 ps              17.6 ps           41.2 ps             46.9 ps
SLVT share of cells                                              <= 35%                 0.2%              4.1%                4.9%
Flat setup / hold across the hierarchy (func, SS / FF)           >= 0                   n/a               +51.2 / +11.7 ps    +59.4 / +17.6 ps
Cells at synthesis (placed)                                      <= 40,000 / 44,000     3,063 (5,980)     24,005 (36,612)     24,005 (38,752)
Die                                                              1.8 to 2.2 wide over   137.268 x 86.130  387.082 x 203.310   377.082 x 203.310
                                                                 deep (top)             um                um (1.904)          um (1.855)
Starting utilization of the partition                            52%                    52.0%             n/a                 n/a
Spare clusters, farthest register                                <= 25 um               16, 18.3 um       73, 24.2 um         65, 24.0 um
Sustained rate, lookup to rename                                 >= 7.95 ops a cycle,   n/a               8.000, 5            8.000, 5
                                                                 <= 6 cycles
===============================================================  =====================  ================  ==================  ===================

7.3 Verdicts
------------

One ``make signoff`` from a clean checkout of commit 2b77cbe with an empty build folder
rebuilt every level of releases 1.0 to 4.0 and ran the release bars of the sign-off
command (``signoff run --release``) on the derivative's three configurations, which
gave the verdicts of the following table.

================  ===============
Level             Release verdict
================  ===============
moc_bank_8k       SIGNOFF PASS
kunzite_moc_a_8k  SIGNOFF PASS
kunzite_moc_b_8k  SIGNOFF PASS
================  ===============

The same run gave SIGNOFF PASS at the other fifteen configurations with their
recorded figures, every check of the project passed on every layout, and both port
comparisons found no differing cycle, in 3 h 04 min (run record *Release 4.0, 8K-slot
derivative*, section 8). Its two lists, releases 1.0 to 1.2 and releases 2.0 to 4.0,
ran side by side.

7.4 Work closed
---------------

The README was made short again, with one table of targets and results for the
shipped products, and the release sections moved to these notes. Release 3.0's
record gives the worst setup and hold paths of the grade's levels in both modes
(run record *Release 3.0, 1 GHz speed grade*, section 10). The derivative's plan
(Specification, section 21) had a fresh review (Design Review, cases 74 to 82),
whose findings changed the pin placement at the straps, the spare grids and the
Interface. Its sources are a fourth patch set with the capacity run and its two bad
copies, both benches pass with coverage and every mutant caught, and the three levels
were built from synthesis in new outlines and signed off with the +20 ps setup goal
met at each. One ``make signoff`` of all eighteen configurations from a clean
checkout of commit 2b77cbe passed with every check, in 3 h 04 min.

8 Reset entry and sign-off checks, releases 2.0 to 4.0
======================================================

8.1 Change
----------

Two faults and three checks weaker than the documents stated were found in the
shipped releases 2.0, 3.0 and 4.0, and each is mended in all three, which were then
laid out again from synthesis and signed off (run record *Reset entry and sign-off
checks*).

- The core ports' fill_ready, lk_ready, lk_resp_valid and rn_valid cleared only at the
  edge that ends the first cycle in reset, so a group and a lookup offered in that
  cycle were taken and lost (Interface, section 9.1). Each is now gated with the
  synchronized core reset. The patch set ``eco/reset_entry`` follows release 2.0's
  power recovery set, and its testbench patch adds the reset_entry test, which
  failed on the unmended sources.
- The SRAM models with the clocking rule stopped every shift-mode run, since scan_en
  opens each SRAM clock gate with the chip enable low. They now judge the rule only
  while scan_en is low, as the bench copies it into ``sram_rule_pkg``, and the shift
  test of the bank and of the derivative's top, which failed on the earlier models,
  runs in shift between functional traffic.
- The SRAM's 10% derate applied to its delays only. Every constraint file of the
  three releases now derates its setup and hold times as well (``-cell_check``).
- No sign-off mode timed scan_en. The shift mode now times it at the shift period to
  every scan flop and clock gate test enable, with a budget of 2500 ps at the tops,
  and the Interface, section 10, gives the settle time that follows.
- The hit-way and bank-read assertions and the units' invariants are back in their
  full form, armed once a reset has been seen, in every release's sources. They
  leave every netlist unchanged.

The port comparison of release 2.0 now takes release 1.2 with the same reset-entry
patch as its reference, since release 1.2's ports differ in the first cycle of every
core reset. Releases 1.0 to 1.2 stay frozen and carry the faults (section 2.5).

8.2 Figures
-----------

The following figures come from the whole sign-off runs of the working build on the
layouts of commit 9cb8be5 and from the project's checks of the same layouts (run
record *Reset entry and sign-off checks*). Each level gave SIGNOFF PASS in its whole
run, and every check of the project passed on the nine layouts. The figure of the
earlier layout, from sections 5.2, 6.2 and 7.2, is given in parentheses. The clock
rows are the clock check's at SS in the func mode, the latest register clock of either
clock and the spread of clk's registers with the divider set apart. Release 2.0's
earlier clock figures come from the same check (run record *Release 3.0, 1 GHz speed
grade*, section 2). The timing model error is the worst of the three corners, and the
last row gives the farthest register from a complete spare cluster.

==========================  =============  ===============  ===============  =============  ===============  ===============  =============  ===============  ===============
Figure                      Bank 2.0       A 2.0            B 2.0            Bank 3.0       A 3.0            B 3.0            Bank 4.0       A 4.0            B 4.0
==========================  =============  ===============  ===============  =============  ===============  ===============  =============  ===============  ===============
Setup, SS, func (ps)        +80.6 (+83.1)  +61.7 (+99.6)    +88.7 (+68.4)    +52.4 (+66.5)  +65.7 (+60.3)    +49.2 (+77.7)    +70.5 (+79.9)  +69.7 (+59.1)    +63.5 (+66.6)
Hold, FF, func (ps)         +12.1 (+12.6)  +12.8 (+7.9)     +10.3 (+17.9)    +10.6 (+9.6)   +17.0 (+17.7)    +17.3 (+15.6)    +13.3 (+15.6)  +16.2 (+9.0)     +18.4 (+14.9)
Hold, FF, shift (ps)        +12.1 (+12.6)  +12.3 (+7.7)     +10.4 (+4.8)     +10.6 (+9.6)   +17.0 (+18.0)    +17.3 (+15.9)    +13.3 (+15.6)  +16.4 (+8.9)     +18.4 (+14.9)
Power, workload, TT (mW)    25.27 (25.27)  128.46 (128.49)  128.39 (128.72)  27.35 (27.35)  141.53 (141.66)  141.87 (141.58)  27.72 (27.72)  139.00 (139.04)  138.93 (139.33)
Static IR drop (%)          0.21 (0.21)    1.29 (1.53)      1.48 (1.39)      0.23 (0.23)    1.69 (1.58)      1.78 (1.75)      0.22 (0.13)    1.05 (1.02)      1.14 (1.11)
Latest clock sink, SS (ps)  167.7 (177.9)  595.9 (589.2)    614.9 (639.9)    183.8 (183.5)  336.9 (329.1)    346.7 (343)      189.6 (183.8)  580.2 (610.8)    632.8 (638.1)
Skew of clk, SS (ps)        17.9 (13.5)    30.7 (34.9)      43.2 (28.5)      14.2 (17.7)    38.3 (38.1)      31.7 (39.0)      11.7 (17.6)    31.3 (41.2)      39.9 (46.9)
SLVT share (%)              0.2 (0.0)      3.9 (4.0)        4.9 (4.7)        0.0 (0.0)      5.1 (5.4)        8.9 (4.5)        0.2 (0.2)      4.7 (4.1)        4.3 (4.9)
Cells at synthesis          3,060 (3,060)  20,144 (20,150)  20,144 (20,150)  3,060 (3,060)  20,910 (20,334)  20,910 (20,334)  3,063 (3,063)  23,341 (24,005)  23,341 (24,005)
Cells placed                5,962 (6,113)  32,724 (30,683)  30,665 (31,679)  6,058 (6,138)  32,297 (32,407)  31,833 (30,990)  6,188 (5,980)  36,254 (36,612)  35,929 (38,752)
Flat setup, func, SS (ps)   n/a            +53.9 (+91.1)    +81.1 (+62.7)    n/a            +69.4 (+46.4)    +41.6 (+70.6)    n/a            +64.3 (+51.2)    +56.4 (+59.4)
Flat hold, func, FF (ps)    n/a            +13.4 (+13.6)    +10.7 (+18.6)    n/a            +16.6 (+15.1)    +18.5 (+18.1)    n/a            +18.2 (+11.7)    +18.8 (+17.6)
Timing model error (ps)     n/a            7.7 (16.4)       9.3 (9.5)        n/a            16.7 (17.3)      19.1 (15.1)      n/a            6.1 (17.4)       19.0 (15.6)
Farthest from spares (um)   21.8 (21.5)    24.7 (24.2)      24.5 (24.6)      20.3 (21.6)    24.3 (24.6)      24.7 (24.7)      18.8 (18.3)    24.3 (24.2)      24.3 (24.0)
==========================  =============  ===============  ===============  =============  ===============  ===============  =============  ===============  ===============

Every level meets the goals of its release: setup at least half of release 1.2's in
release 2.0 and at least +20 ps in releases 3.0 and 4.0, and release 2.0's power at
most 163.1 mW (A) and 163.3 mW (B). The least hold margin is now 10.3 ps, at revision
B of release 2.0, where it was 4.8 ps.

8.3 Verdicts
------------

The whole sign-off runs of the working build gave SIGNOFF PASS at all nine
configurations, each with ``--record``, which wrote their figures to
``runs/signoff.csv`` for the release bars. One ``make signoff`` from a clean checkout
of commit 9cb8be5 with an empty build folder then rebuilt every level of releases 1.0
to 4.0 and gave SIGNOFF PASS at all eighteen configurations, the nine of releases 2.0
to 4.0 at the release bars (``signoff run --release``), in 3 h 08 min (run record *Reset
entry and sign-off checks*, section 7). The project's own checks passed on every
new layout: floorplan with spares, cell share, clock, flat timing, scan shift,
four-state reset, timing models, hand-off constraints, pins and pin orders, and both
port comparisons found no differing cycle.

8.4 Work closed
---------------

Both faults are mended in releases 2.0, 3.0 and 4.0 with tests that failed before
the mends, the SRAM's setup and hold times carry the 10% derate in every constraint
file of the three releases, scan_en is timed in the shift mode with its settle time
given in the Interface, section 10, and the assertions stand in their full form in
every release's sources. The nine levels were built again from synthesis and signed
off (run record *Reset entry and sign-off checks*).

9 Known limitations
===================

The following items stay open in the releases above.

- The feeds are modelled as 16 um pads along the M9 straps at the sites of the
  Specification, section 12.1, and the package's bump map still has to be laid out.
- Releases 1.0 to 1.2 carry the faults of section 2.5.
- Revision B of releases 1.0 to 1.2 meets hold at FF by 3.9 ps, on a port input.
- The hold margin and every timing figure rest on the SRAM's typical-only view with
  a 10% derate.
- The fill strip's share in clearing the channel mouth was not isolated (Design
  Review, case 22).
- The change of release 1.1 as first stated gave every slot to the group accepted at
  the port. The specification forms the held last instruction with the next group of
  its block (Design Review, case 34).
- Bit 4 is sampled once per line as it enters W1, not per group as the change asked,
  because per-group sampling would need a flag kept with every slot of the line so
  far (Design Review, case 39).
- Up to release 1.2 the partition has no spare cells, so a fix inside release 1.2's
  ``moc_bank`` needs a new bank base. Release 2.0's bank holds twelve clusters.
- After release 1.2 the west strip's nearest complete spare cluster is up to 31.4 um
  (A) and 34.7 um (B) from a register, since the hint gates used spares of three and
  four clusters there.
- Release 2.0's revision B meets hold at FF by 10.3 ps, and its revision A by
  12.3 ps, each on an icinv_line input.
- The grade's bank meets hold at FF by 10.6 ps.
- The grade moves the AXI registers' clock about 270 ps earlier against the clk pin,
  which the AXI agent of a parent balanced to release 2.0 must be timed against
  again (Interface, section 11).
- Release 4.0 clocks its port registers at other times against the clk pin than
  release 2.0, revision B up to 32 ps later (Interface, section 12), so agents
  balanced to release 2.0 must be timed again.
- The bank's power of releases 2.0 to 4.0 is its own workload run standing for each
  of the four copies; release 4.0's run clocks the slot SRAMs more often than release
  2.0's (run record *Release 4.0, 8K-slot derivative*, section 5).
- Release 4.0's capacity cases (``make check-cases-capacity``) run outside CI and
  ``make signoff``.
- In the project's simulator, though not in Verilator, the bank bench's workload run
  fails (``scenario not reached: read of the set just written``), and the gated SRAM
  models report a clock edge without chip enable at the first clock edge of each bank
  run. Both predate the changes of section 8 and were not investigated.
- The power breakdowns of releases 2.0 to 4.0 were generated from the sign-off runs
  of the earlier layouts and were not generated again for the layouts of section 8.
