..
   ----------------------------------------------------------------------------
   release_1_2.rst: spare base and metal-only ECO
   ----------------------------------------------------------------------------

=====================================================
Release 1.2, spare base and rename-hints disable
=====================================================

1. Change and method
====================

Release 1.2 puts spare cells into the base layers of both revisions of the top and
then adds FUSE_DIS bit 4, which writes every line with all hints 0, as a change in
the metal and via layers alone (Specification, sections 4.3, 17 and 18; Interface,
sections 7.2 and 8). The partition is not touched.

The spare base (``flow/spare.tcl``) reads each revision's routed database of release
1.1, removes the fill, places 58 clusters in revision A and 54 in revision B (19
spares and a tie cell each) with every other cell locked, routes the tie nets
incrementally and fills again. The metal ECO (``flow/metal.tcl``) reads the spare
base, takes the spares it needs off their tie nets, connects them and routes only the
nets whose pins changed. It places nothing and leaves the fill as it was. Release
1.2's patches go onto release 1.1's in a copy of the sources, and the patched RTL,
synthesized once, is the reference of equivalence for the metal layouts.

2. Gate point
=============

Every hint of a line is 0 when no slot counts as writing a register, so the change
gates the term that tells the hint search that slot k writes rd (slots 0 to 6; slot
7 is never a producer). Clearing each hint bit at W1 would take 56 gates, and
clearing each source's valid term 14. In the netlist of release 1.1 the writer term
of a slot reaches the hint search through a tree of buffers and inverters, and its
stored copy (W1's rd_v) and the line so far branch off the same tree. The stage
follows each tree from W1's rd_v register back to the gate that forms the term and
forward again, and moves only the loads whose whole fan-out ends at hint registers.
Slot 1 has such loads in both polarities in both revisions, and revision B's slot 4
only inverted ones, so the change takes eight gates. True loads get an AND2 of the
term and the new bit's inverted output, and inverted loads an AO22 with paired inputs
(their own net OR the new bit), one stage behind the term.

The slack through the moved loads is given in the following table, at SS on the
flow's own parasitics, before the change and after it from the new bit or the term,
whichever is worse. The design's worst path is elsewhere (sign-off +94.5 ps in
revision A, +49.3 ps in B).

====  ===========================  ================  ===========================  ================
Slot  Revision A gate              A before / after  Revision B gate              B before / after
====  ===========================  ================  ===========================  ================
0     AND2x4 SLVT, west 09         +414.0 / +441.3   AND2x4 SLVT, west 09         +422.6 / +427.9
1     AND2x4 SLVT, west 11         +220.3 / +337.7   AND2x4 SLVT, west 09         +441.5 / +422.5
1     AO22x2 (inverted), west 08   +278.1 / +235.5   AO22x2 (inverted), west 07   +433.5 / +236.2
2     AND2x4 SLVT, west 09         +264.8 / +262.3   AND2x4 SLVT, west 09         +247.3 / +242.2
3     AND2x4 SLVT, west 09         +287.1 / +287.2   AND2x4 SLVT, west 09         +421.6 / +382.2
4     AND2x4 SLVT, west 09         +194.5 / +194.5   AO22x2 (inverted), west 11   +352.4 / +148.7
5     AO22x2 (inverted), west 09   +236.0 / +156.2   AO22x2 (inverted), west 08   +320.5 / +162.1
6     AO22x2 (inverted), west 11   +282.2 / +162.9   AO22x2 (inverted), west 09   +249.8 / +118.6
====  ===========================  ================  ===========================  ================

The paths from the new bit start on axi_clk and end at W1 on clk. Its inverted output
crosses about 140 um from the north strip to the west strip, and the flop's
clock-to-output is 182 ps at SS with that wire.

3. Runs
=======

**Spare grid, first placement.** The first grid (two clusters in the east half of the
centre channel and two columns in the east strip, 50 clusters) left registers far
from any cluster::

    worst manhattan 43.4 um at u_lookup/lk0_start[39] (316.872, 97.74), revision A
    worst manhattan 34.7 um at u_fill/wr_tag[12] (228.528, 82.89), revision B

The register of revision A stands in the 10 um east strip, beyond the tag SRAMs. The
channel's east half now has four clusters and the east strip a third column, which
gives 58 and 54 clusters and 24.6 and 23.9 um.

**Spare base, first sign-off.** Every check passed but the frozen one::

    fail clock_tree: 50 changes: spare_channel_east_00_flop (added), ...

The spare flops count as new sinks of the tree, although their clock pins are tied
low and no buffer or wire of the tree changes. They are listed under except, with
that reason.

**Metal ECO, first gate assignment.** Each gate took the spare nearest the centre of
its loads, and slot 5's inverted loads got a NAND2x1 of rd_v and the inverted bit,
23 um from the term, behind the term's inverter. Slot 5 lost 142 ps (+236.0 to +93.9
ps), slot 6 129 ps. The gates are now assigned in order of the slack through their
loads, each to the spare nearest both its driver and its loads (slot 5 then lost
116 ps), and inverted loads take the cluster's AO22 as an OR of their own net and the
new bit, which saves the inverter's stage (slot 5 then lost 80 ps).

**Metal ECO, revision B.** The stage stopped at slot 0 (``METAL: slot 0 has no rd_v
net of polarity 1``), which has no inverted loads. A polarity is now looked up only
where it has loads.

**Floorplan check of the metal layouts.** The check first held every register to 25
um from a complete cluster, and failed both metal layouts::

    register u_fill/build_body[39] stands 31.4 um from the nearest complete spare cluster, plan 25.0 um

The hint gates used spares of three clusters of the west strip in revision A and of
four in B, so those clusters are no longer complete. The plan's bound now holds for
placed clusters, and the distance to a complete cluster after a change is reported as
what the next change has (design review, case 53).

**Testbench.** The release 1.2 model patch stopped applying when the release 1.0
testbench and model were reworked for design review cases 33 and the fusion-bit
window, and was written again on the new model. The hints_off test then failed a
correct design on 17 of 40 seeds, since the testbench applied a flush only at its
response while the block counts a line that leaves W1 during the flush or not
(design review, case 51). The testbench now accepts that reading.

4. Results
==========

The following table compares sign-off's slack of release 1.1, the spare base and the
metal ECO, in ps, from the runs recorded in signoff.csv (release 1.1, spare base and
metal ECO in each column).

=======================  ===========================  ===========================
Slack, mode and corner   Revision A                   Revision B
=======================  ===========================  ===========================
setup func SS            +94.5 / +94.5 / +94.5        +49.3 / +49.3 / +49.8
setup func TT            +231.9 / +231.8 / +231.9     +233.7 / +233.7 / +233.7
setup func FF            +300.2 / +300.2 / +301.1     +298.8 / +298.8 / +298.8
setup shift SS           +1189.0 / +1189.0 / +1189.0  +1183.8 / +1183.8 / +1183.8
setup shift TT           +1210.7 / +1210.7 / +1210.7  +1207.3 / +1207.3 / +1207.3
setup shift FF           +1218.9 / +1218.9 / +1218.9  +1217.4 / +1217.4 / +1217.4
hold func SS             +53.1 / +53.1 / +53.2        +25.5 / +25.5 / +25.5
hold func TT             +33.1 / +33.1 / +33.1        +15.8 / +15.8 / +15.8
hold func FF             +18.6 / +18.6 / +18.6        +3.9 / +3.9 / +3.9
hold shift SS            +52.6 / +52.6 / +52.6        +25.8 / +25.8 / +25.8
hold shift TT            +31.7 / +31.7 / +31.7        +15.9 / +15.9 / +16.1
hold shift FF            +17.5 / +17.5 / +17.5        +4.0 / +4.0 / +4.0
=======================  ===========================  ===========================

The frozen check and the figures of the change are given below.

=========================================  ==============  ==============
Figure                                     Revision A      Revision B
=========================================  ==============  ==============
spare base: clusters, cells added          58, 1,160       54, 1,080
spare base: cells moved, removed           0, 0            0, 0
spare base: nets rerouted                  229             117
metal ECO: spares used                     13              13
metal ECO: cells added, removed            0, 0            0, 0
metal ECO: cells moved, resized            0, 0            0, 0
metal ECO: nets rerouted                   39              39
masks changed by the metal ECO             M1-M7, V1-V6    M1-M7, V1-V6
masks kept (held and checked)              M8, V8, M9      M8, V8, M9
=========================================  ==============  ==============

The frozen check's lines were, for the spare base and the metal ECO of revision A
(revision B the same but for 54 clusters)::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 58 changes
    PASS  frozen       11 of 11 items passed
            note: clock_tree: frozen.except allows 1 changes

The mask check read these layers from the spare base and the metal ECO of revision
A, with the count of shapes that differ::

    layer M1: 290 shapes changed ... layer M7: 134 shapes changed
    FIGURE masks_changed 13
    FIGURE mask_layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    pass: no held layer changed

Power and static drop at the workload, TT, are given below. The spares' inputs are
held low, so they add leakage and no switching.

==============================  ==============================  ==============================
Figure                          Revision A (1.1/spare/metal)    Revision B (1.1/spare/metal)
==============================  ==============================  ==============================
power                           181.280 / 181.286 / 181.288 mW                   181.477 / 181.483 / 181.484 mW
leakage                         536.5 / 542.2 / 542.2 uW                    532.8 / 538.1 / 538.1 uW
static IR drop                  1.78 / 1.78 / 1.78%                      1.75 / 1.75 / 1.75%
==============================  ==============================  ==============================

The new flop is spare_north_04_flop in both revisions. It stands on the axi_clk leaf
of FUSE_DIS bits 2 and 3 and follows bit 3 in scan chain 3, which grows from 1,296 to
1,297 flops. The top then has 10,341 flops on its chains, 104 sinks on axi_clk, and
57 (A) or 53 (B) unused spare flops, whose clocks are tied low and which stand on no
chain. The spares of the metal ECO are listed below for revision A.

===========================  =======================  ========================================
Spare                        Cell                     Use
===========================  =======================  ========================================
spare_north_04_flop          SDFHx2                   FUSE_DIS bit 4
spare_north_04_ao32          AO32x2                   its next state (copy of bit 3's)
spare_north_04_inv_0, _1     INVx2                    write data true, bit 4 true
spare_north_04_ao31          AO31x2                   read data bit 4
spare_west_09_and2_0 to _3   AND2x4 SLVT              writer term of slots 0, 2, 3 and 4
spare_west_11_and2_2         AND2x4 SLVT              writer term of slot 1
spare_west_08_select         AO22x2                   inverted writer term of slot 1
spare_west_09_select         AO22x2                   inverted writer term of slot 5
spare_west_11_select         AO22x2                   inverted writer term of slot 6
===========================  =======================  ========================================

No register input on a changed net fell below the spare base's worst hold, so no
spare delay cell was used, and the worst setup path at SS moved from 25.0 to 24.9 ps
in revision A and not at all in B on the flow's parasitics, so the stage needed no
setup repair.

On the patched design the bench passes all twelve runs, with hints_off after the
invalidate run and after reset_together, and sign-off's mutants are caught, 30 of 30
and 20 of 20 in control logic, with 99.47% of lines and 99.01% of branches covered.
Release 1.1's design with the patched bench fails hints_off (bit 4 does not read
back and the hints stay).

5. Clean-checkout sign-off
==========================

``make -j2 signoff`` ran from a fresh clone of commit 1afc037 with an empty build
folder. It rebuilt release 1.0 and release 1.1 with the figures of their records,
built both spare bases and both metal ECOs, and gave these verdicts, the last of them
2 h 27 min after the start::

    SIGNOFF PASS moc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kunzite_moc_a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_a_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_a_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_a_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b_metal: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks passed on release 1.0, on release 1.1 and on both spare bases.
While the checks of the metal layouts ran, the machine's disk filled with the build
folders of earlier work, and the run was stopped with two checks killed (the checks
of both metal layouts; the mask check had not started). After the old folders were
removed, the remaining targets (views-spare, the checks of both metal layouts, the
pin comparisons and the mask check) ran again in the same checkout on the layouts of
that run, and ended with exit 0 and no miss. The mask check found M1 to M7 and V1 to V6
changed in both revisions and no held layer changed.

The main figures of the checks on the release 1.2 layouts were as follows.

=========================================  ===============  ===============  ===============  ===============
Check                                      spare A          metal A          spare B          metal B
=========================================  ===============  ===============  ===============  ===============
Floorplan: misses, clusters placed         0, 58            0, 58            0, 54            0, 54
Complete clusters                          58               54               54               49
Farthest register from a cluster           24.6 um          24.6 um          23.9 um          23.9 um
Farthest from a complete cluster           24.6 um          31.4 um          23.9 um          34.7 um
Flat timing: setup SS, hold FF (func)      +87.9, +18.8 ps  +87.9, +18.8 ps  +44.2, +8.7 ps   +41.8, +8.7 ps
Clock: latest axi_clk sink, SS             563.3 ps         564.1 ps         549.4 ps         551.5 ps
Cell share, SLVT                           4.1%             4.1%             3.5%             3.5%
Scan shift, flops a chain                  1,291 to 1,296   1,291 to 1,297   1,291 to 1,296   1,291 to 1,297
Unused spare flops, off every chain        58               57               54               53
Four-state reset, unknown outputs          0                0                0                0
Pins moved against the start               none             none             none             none
=========================================  ===============  ===============  ===============  ===============

Metal A against metal B moves the 54 east pins by the 10 um strip and no other pin,
and their pin order files agree.

CI (``.ci/run`` with an empty HOME) passed from a fresh clone of commit 1afc037 in
899 s, with both patch sets applied, the patched bench's coverage and mutants, the
early check on the patched netlist and the failing cases of the new checks.

6. Release bars
===============

``signoff run --release`` on the layouts of the clean run gave::

    SIGNOFF PASS kunzite_moc_a_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_a_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b_metal: 31 passed; not applicable: antenna, rebuilt, faults

The first attempt on kunzite_moc_a_metal ran while the disk was full and ended in
errors of the power, drop and constraint checks, which could not write their files.
It was run again once the disk had room.

7. Not checked
==============

The hold and setup of the new paths rest on the SRAM's typical-only view, as every
timing figure of the top does. The masks changed are those that the comparison of
the routed layouts gives. The spare cells have no test of their own beyond
the checks that every input is tied and every output open; a spare used later is
covered by the checks of that change.
