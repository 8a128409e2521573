..
   ----------------------------------------------------------------------------
   release_4_0.rst: 8K-slot derivative of the partition and both tops
   ----------------------------------------------------------------------------

=============================================
Release 4.0, 8K-slot derivative
=============================================

1. Change and method
====================

Release 4.0 holds 256 sets per way (8,192 slots) with release 2.0's function, rate
and latency at 800 MHz, in both revisions (Specification, section 21; Interface,
section 12). The change is a fourth patch set after release 2.0's, ``eco/cache_8k``:
its RTL patch sets SETS to 256 and puts the SRAM wrapper on the kit's 256 x 64 macro,
and its testbench patch widens the top bench's few fixed 7-bit set casts and adds the
capacity run. ``make k8-source`` applies it to a copy in ``build/k8/src``, so that
releases 1.0 to 3.0 still build from the same checkout. The bank and both tops are
built from synthesis in new outlines (``flow/k8.mk``), with the floorplan, pins,
grid and clock structure of release 2.0's scripts and the settings of
``flow/moc_bank/settings_8k.tcl`` and ``flow/kunzite_moc/settings_8k.tcl``. Sign-off
configurations are ``moc_bank_8k``, ``kunzite_moc_a_8k`` and ``kunzite_moc_b_8k``,
each including its locked limits.

The shared scripts that the derivative needed changed without changing any earlier
layout: the flow takes a design's own SRAM views where it names them, the bank's
floorplan finds the set index width and its grid the SRAM masters by query, and the
top's pin placement may keep pins clear of the straps as the grid draws them (a
setting of the derivative alone). The floorplan and grid stages of every earlier
bank and top ran again on the changed scripts and wrote databases equal byte for
byte, so no later stage of releases 1.0 to 3.0 ran again.

2. Plan against measured
========================

The following table gives the plan of the Specification, section 21, against the
signed-off layouts (whole sign-off runs of the working build, commit 2b77cbe).

=============================  =========================  ===============================
Figure                         Plan                       Measured (bank / A / B)
=============================  =========================  ===============================
Bank outline                   137.268 x 86.130 um, 52%   137.268 x 86.130 um, 52.0%
Top outlines                   377.082 / 387.082 x        387.082 x 203.310 (1.904) /
                               203.310 um, 1.855 / 1.904  377.082 x 203.310 um (1.855)
Cells at synthesis             3,071 / 23,440             3,063 / 24,005 / 24,005
Placed cells                   about 6,200 / 37,000       5,980 / 36,612 / 38,752
Power at the workload, TT      about 25.5 / 131 mW        27.72 / 139.04 / 139.33 mW
Static IR drop                 near 0.21% / 1.4 to 1.5%   0.13% / 1.02% / 1.11%
Latest clk sink, flat (SS)     about 380 ps               379.3 / 353.9 ps (A / B)
AXI registers through the      620 to 660 ps (SS,         610.8 / 638.1 ps (A / B)
divider                        derated)
rd_match at the far bank pin   within 750 ps              +118.0 / +159.7 ps slack (A / B)
Spare clusters                 16 / 73 / 65               16 / 73 / 65
=============================  =========================  ===============================

Power came out about 8 mW above the plan at the top, almost all of it in the banks'
figure, which each top counts four times (section 5). The drop is lower than planned at the top, since the feed array
holds 28 pairs in place of 18 and the spine's bottom row is now strapped.

3. Runs, causes and fixes
=========================

**Bank outline.** The first bank, with unpack columns of 17.0 um, gave a die of
134.892 x 87.750 um and a top of aspect 1.80 in revision B, at the lower bar. Columns
of 17.6 um gave the widest bank that still starts at 52% (137.322 x 86.130 um), but
the floorplan of the tops then reported the north pins of the two banks mirrored
about the y axis off the M5 tracks::

    bank u_bank2 SE MY, pins off track: M5 551
    bank u_bank3 NE R180, pins off track: M5 551

A mirrored pin's x is the bank's origin plus its width less the pin's own x, so the
bank's width must keep release 2.0's residue on the track pitch: 2 sites modulo 4.
Columns of 17.59 um give 2,542 sites (137.268 um), and every pin lands on a track.

**Review of the plan.** The first layouts of this outline met setup by +86.2 ps
(bank) and +80.2 ps (B) in sign-off's physical groups. A fresh review of the plan
(Design Review, rows 74 to 82) then showed three spare grids beyond the 25 um of
release 2.0's rule, and that the spine's bottom row, which release 2.0 had cut after a
3.8% drop, was back. Its cause was found in the pins: the pin placement kept pins
clear of each strap from the strap's offset as its west edge, where the grid draws
the strap centred on it, so a rename pin stood at the least spacing west of each VSS
strap of the spine and the grid left out the strap's via to the bottom rail. In the
first layout of revision B the bottom row's ground rail had vias at
x = 0.24 to 21.84 um in the fill strip and at 162.55 um, the spine's west end, and
none across the spine::

    0.01 0.24 0.25 5.64 ... 21.84 21.85 162.55 162.62 162.63 162.64 349.94 ...

With the pins kept clear of the straps as drawn, every VSS strap of the spine reaches
the rail, one every 5.4 um (167.64, 173.04, ... 205.44 um). The grids were widened
(five columns a channel half, nine east rows) and no scan segment may end on the
divider. Both tops were built again.

**Bank spares.** The bank's plan first put three clusters in each column and four in
the band north of the SRAMs. The band is about a micron deep, and the floorplan check
found the band's clusters placed into the columns::

    MISS spare_north_02 is named for the north region but lies in the column region
    MISS region north holds 2 spare clusters, plan 4

Moving them over the middle of each SRAM pair made it worse (all four outside any
region), so the bank now holds all sixteen clusters in its columns, four in each, and
the check passes with the farthest register 18.3 um from a cluster. The bank and both
tops were built a third time; these are the signed-off layouts.

**Bench at 256 sets.** The partition's workload run failed on the unpatched bench::

    ERROR cycle 6342: scenario not reached: read of the set just written

With 256 sets the random traffic reached that listed scenario in only three of six
seeds. The bench patch ends the workload run with one write and a read of the same
set; no check was removed. The top's first mutant run left one survivor (a
``!w2_cancel`` term stuck for one way and set), which the capacity run now catches by
cancelling a line in every way of every set with a split report taken with its group.

4. Sign-off
===========

The following table gives the derivative's figures from the whole sign-off runs of
the working build (each ``--record``, every one SIGNOFF PASS), with release 2.0's in
parentheses for the tops. Slacks are in ps.

=============================  ================  ====================  ====================
Figure                         Bank              A (release 2.0)       B (release 2.0)
=============================  ================  ====================  ====================
Setup, func, SS                +79.9             +59.1 (+99.6)         +66.6 (+68.4)
Setup, func, TT                +165.9            +234.7                +222.6
Setup, func, FF                +209.5            +304.3                +301.1
Setup, shift, SS               +4529.9           +1180.5               +1180.9
Hold, func, SS                 +36.9             +22.3                 +49.2
Hold, func, TT                 +25.2             +14.7                 +31.7
Hold, func, FF                 +15.6             +9.0 (+7.9)           +14.9 (+17.9)
Hold, shift, FF                +15.6             +8.9 (+7.7)           +14.9 (+4.8)
Power at the workload, TT, mW  27.72             139.04 (128.49)       139.33 (128.72)
Static IR drop                 0.13%             1.02% (1.53%)         1.11% (1.39%)
Cells at synthesis             3,063             24,005                24,005
Placed cells                   5,980             36,612                38,752
Cell area, um2                 814.7             4,875.0               5,003.3
Die, um                        137.268 x 86.130  387.082 x 203.310     377.082 x 203.310
Aspect                         1.59              1.904                 1.855
=============================  ================  ====================  ====================

Every goal of the configurations passed: setup at least +20 ps at each level (the
closest is revision A's +59.1 ps), the aspect within 1.8 to 2.2, rate and latency
(8.000 ops a cycle, five cycles), and hold, power and the outline recorded. Revision
A's worst setup path is an event counter of the CSR, as in release 2.0; the crossing
paths of the larger top keep at least +112 ps (Specification, section 21.5). The
bank starts at 52.0% (486 um2 of synthesized cells and 5,617.9 um2 of SRAM in its
11,738 um2 core less the rows kept clear of the pins).

5. Power
========

The derivative draws 139.04 mW (A) and 139.33 mW (B) at the workload, against
release 2.0's 128.49 and 128.72 mW. Of revision A's 10.5 mW more, 9.8 mW is the
banks': each copy is counted at its own run's 27.72 mW against 25.27 mW, and in that
run the 32 slot SRAMs' clock-pin energy is 37.1 mW against 28.5 mW. The 256 x 64
macro has the 128 x 64 macro's energies, so the difference is the partition
bench's workload run, whose traffic over 256 sets and closing write and read clock
the slot SRAMs more often than release 2.0's run did; the figure stands for each of
the four copies as before. The top's own part, tag SRAMs included, draws 28.17 mW
against 27.40 mW: the 512 added valid flops stay behind their clock gate, and the
longer wires and the larger clock network (2.2 mW) add 0.8 mW. power_release_4_0.rst
gives the tables by level, unit and group as ``runs/power_breakdown.py`` writes
them.

6. Function
===========

The top's locked bench and reference model run through the patch of section 1, which
changes only the widths and ranges that follow SETS and adds the capacity run. In the
whole sign-off runs the top bench passes its twelve runs (the capacity run after
reset_crossing) with 99.5% of lines and 99.0% of branches, 30 of 30 and 20 of 20
mutants, 8.000 ops a cycle and five cycles from lookup to rename; the partition's
bench passes its six runs, the capacity run included, with 100% of lines and
branches and 30 of 30 and 20 of 20 mutants. The capacity run writes and hits every
one of the 1,024 lines at the top and all 256 sets of the bank.

``make check-cases-capacity`` runs the capacity run on the derivative's sources and
on two bad copies of them (``tests/cases``): the slot SRAM address with bit 7 tied
to 0 fails at the partition (op data mismatch) and at the top (wrong op for set 0),
and the valid-bit index without its top bit fails at the top, where a line is
reported as a miss after the other half of the sets was split. The partition has no
valid bits, so that copy runs at the top alone.

The invalidation-ordering models are unchanged, and ``make model`` passed on the
derivative's commits: every model passes and every broken run is caught (the
Invalidation Ordering Models, section 7).

7. Own checks
=============

The project's own checks (``make check-8k``, with the timing model and hand-off
constraints read against the sign-off runs of section 4) passed on the same layouts,
every one with no miss. The figures are given in the following table.

=============================  ====================  ====================  ====================
Check                          Bank                  A                     B
=============================  ====================  ====================  ====================
Floorplan                      52% start, widest     aspect 1.904, widest  aspect 1.855, widest
                               plain channel         plain channel         plain channel
                               0.072 um              1.152 um              1.152 um
Spare clusters, farthest       16, 18.3 um           73, 24.2 um           65, 24.0 um
register
Cells, SLVT share              0.2%                  4.1%                  4.9%
Clock, SS func: clk            183.8 ps, 17.6 ps     379.3 ps, 41.2 ps     353.9 ps, 46.9 ps
insertion, skew
axi_clk insertion through the  -                     610.8 ps              638.1 ps
divider, SS func
Worst clock slew, SS           55.2 ps               81.2 ps               88.0 ps
Flat setup / hold, func        -                     +51.2 / +11.7 ps      +59.4 / +17.6 ps
(SS / FF)
Flat setup / hold, shift       -                     +1179.4 / +13.8 ps    +1180.0 / +17.6 ps
(SS / FF)
Scan chains                    8, 162-163 flops      8, 1,351-1,356        8, 1,351-1,356
Four-state reset               -                     no unknown, readies   no unknown, readies
                                                     3 cycles after        3 cycles after
Timing model, worst SS / TT /  -                     17.4 / 12.1 / 9.2 ps  15.6 / 10.9 / 7.6 ps
FF
Hand-off SDC against sign-off  -                     within 0.001 ps       equal
Pins, LEF against pin order    1,320, none moved     none moved            none moved
file
=============================  ====================  ====================  ====================

Revision A against revision B: 1,658 pins, 54 on the east edge, none moved in the DEFs
or the pin order files once the 10 um strip is taken off. The divider stands at
348.4 ps (A) and 335.8 ps (B) at SS, set apart as a clock source. The AXI registers
are clocked 247.3 ps (A) and 307.4 ps (B) after the core registers at SS in the func
mode, as in release 2.0, whose rule they follow (the grade's 50 ps bound is not a
target of this release). Every insertion lies within its limit (595 ps, and 714 ps
through the divider), at every corner and in both modes.

Each new check was seen to fail on a bad input (``make check-cases-8k``): a floorplan
held to the 256 x 64 macro with none placed, a 256 x 64 SRAM behind a loaded clock
trunk (1,267 ps), a scan chain with one scan enable tied low, and an abstract with two
pins swapped and one missing.

8. Release bars and clean checkout
==================================

One ``make -j4 signoff`` from a clean checkout of commit 2b77cbe with an empty build
folder rebuilt every level of releases 1.0 to 4.0 and gave SIGNOFF PASS at all
eighteen configurations, those of releases 2.0 to 4.0 at the release bars
(``signoff run --release``), with every check of the project passing on every layout
and both port comparisons finding no differing cycle, in 3 h 04 min (11,095 s,
started at 23:28 and ended at 02:33). Its two lists (releases 1.0 to 1.2, and
releases 2.0 to 4.0) ran side by side once every level was built; the fifteen
configurations of releases 1.0 to 3.0 had taken 3 h 05 min in one list. The release
bars of the derivative's three levels compare every figure with ``runs/signoff.csv``,
and the record check passed at each. Read side by side, the clean run's setup, hold,
power, drop and outline of the three levels equal the working build's of section 4 to
every digit, and its own checks give the figures of section 7 (clock insertion
183.8, 610.8 and 638.1 ps, flat setup +51.2 and +59.4 ps, timing model 17.4 and
15.6 ps, farthest register from a spare cluster 18.3, 24.2 and 24.0 um). After the
clean run only documents changed, and the rule that writes the derivative's top views
moved from the checks' make file to the views' own (324909d), the same rule with
release 1.0's bank views no longer among its prerequisites, and the power breakdown
script, which ``make signoff`` does not run, learned the 256 x 64 SRAM's allowance.

CI (``.ci/run`` from a fresh clone of commit f282a9b with an empty home folder, the
clean run going alongside) passed in 906 s (15 min 06 s), with the
derivative's benches with coverage and mutants, its bank's flow through global
placement with the equivalence proof, the floorplan check of its placed bank, the
early checks of its three levels and the failing cases of its checks in a fourth
list beside the other three.

9. Hand-off views
=================

``make views-8k`` writes the hand-off views of the derivative: under
``build/kunzite_moc_a_8k/views`` and ``build/kunzite_moc_b_8k/views`` the GDS, the
LEF abstract, Liberty per corner (slow, typical, fast), the netlist, SPEF per
corner, the self-contained SDC of each mode and the pin order file, and under
``build/moc_bank_8k`` the bank's GDS, LEF, Liberty per corner and its pin order
file. None of them is committed; they rebuild from the committed files.

10. Not checked
===============

- Every timing and power figure rests on the kit's typical-only view of the
  256 x 64 SRAM with a 10% derate, and its layout is an abstract, so the GDS of the
  SRAMs is taken from their LEF pins.
- The bank's power is its own workload run standing for each of its four copies, and
  that run clocks the slot SRAMs more than release 2.0's (section 5).
- ``make check-cases-capacity`` is not part of CI or ``make signoff``; it ran on the
  derivative's commit with the results of section 6.
- The feeds are modelled as pads of the Specification, section 12.1, laid out again
  over the new outlines; the package's bump map is not.
- The cell-share check reports the bank's utilization over its rows (63.6%), not over
  the core that the floorplan check takes (55.4%); it has no bar on it.
- Revision A meets hold at FF by 8.9 ps, the least margin of the release.
