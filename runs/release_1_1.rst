..
   ----------------------------------------------------------------------------
   release_1_1.rst: move-elimination disable as an ECO
   ----------------------------------------------------------------------------

=============================================
Release 1.1, move-elimination disable by ECO
=============================================

1. Change and method
====================

Release 1.1 adds FUSE_DIS bit 3, which clears elim in every slot formed while it is
set (Specification, sections 4.3 and 16; Interface, sections 7.2 and 8). The frozen
RTL, reference model and testbench are patched in a copy, the patched RTL is
synthesized once as the reference of equivalence, and the ECO stage edits each
revision's routed database of release 1.0. The partition is not touched.

The stage adds the flop u_csr/fuse_dis_q[3] beside bit 2 on the same axi_clk leaf and
scan enable, a copy of the three cells of bit 2's next state that read bit 2's own
registers, one AO31 that gives read data bit 3 the FUSE_DIS term of bit 2 with the
new bit, and eight AND2 gates in front of the elim inputs of the group register.
Every other cell is locked while the new cells are legalized, and only the nets
whose pins changed are routed again. The ECO's own estimate was 13 cells, so the
goal allows 26.

2. Runs
=======

**First run, revision B.** The ECO netlist could not be read by sign-off's
synthesis front end, since a new cell and a new net had the same name::

    ERROR: Cannot add cell `\eco_elim_clear_0' because a signal with the same name
    was already created

New nets now carry a suffix of their own.

**First run, revision A.** The stage stopped at the scan stitch, because bit 2's
output reaches its next flop through a hold buffer (hold11081) in revision A and
directly in revision B::

    Error: eco.tcl, 209 ECO: u_csr/fuse_dis_q[2]$_DFFE_PP_ drives 0 scan inputs, not one

The stitch now follows a link through hold buffers and starts the whole link,
buffers and all, from the new flop.

**Second run, revision B.** Every check passed but the bench, which had 14 runs
against the sign-off limit of 12, and the slack goal of func SS::

    fail setup_slack_func_SS_ns: 0.04073 (at least 0.047283)

The eight elim gates were AND2x2 RVT. Slot 7's elim input (u_fill/choice_body[446])
arrives late, behind the compaction select that fusion drives, and the gate cost it
30.4 ps with a 60 ps input slew, from 75.7 to 40.6 ps. The worst path of release
1.0 (u_csr/fuse_dis_q[1] to u_fill/choice_count[2]) also lost 4.8 ps, since the
output of fuse_dis_q[1] gained 1.3 fF of coupling from the new wires beside it.
AND2x4 SLVT gates cost 17 ps and left the worst path 3.1 ps below release 1.0.
The move_elim test now follows the fusion run and the second axi run after both
resets (``+then=move_elim``), so the list keeps its twelve runs.

**Second run, revision A.** The goals of hold at SS and TT failed::

    fail hold_slack_func_SS_ns: 0.033673 (at least 0.048092)

The new scan link from bit 2 to the new flop had no hold buffer, where the link it
replaced had one. The stage now compares every register input on a changed net with
release 1.0's worst hold at each corner, on the flow's own parasitics, and gives an
input below it a delay cell (HB1xp67). Revision A got one (34.7 ps against 43.1 ps
at SS), revision B none.

3. Results
==========

The following table compares sign-off's slack of release 1.0 with that of the ECO
layouts, in ps, from the runs recorded in signoff.csv.

=======================  =================  =================
Slack, mode and corner   Revision A         Revision B
=======================  =================  =================
setup func SS            +96.1 to +94.5     +52.3 to +49.3
setup func TT            +231.9 to +231.9   +233.7 to +233.7
setup func FF            +301.1 to +300.2   +298.8 to +298.8
setup shift SS           +1189.0 unchanged  +1183.8 unchanged
hold func SS             +53.1 unchanged    +25.5 unchanged
hold func TT             +33.1 unchanged    +15.8 unchanged
hold func FF             +18.6 unchanged    +3.9 unchanged
hold shift SS            +52.6 unchanged    +25.5 to +25.8
hold shift TT            +31.7 unchanged    +15.9 unchanged
hold shift FF            +17.5 unchanged    +4.9 to +4.0
=======================  =================  =================

The frozen check and the ECO's figures are given below.

=======================================  ==========  ==========
Figure                                   Revision A  Revision B
=======================================  ==========  ==========
cells_added (estimate 13, at most 26)    14          13
cells_removed, cells_moved               0, 0        0, 0
cells_resized                            0           0
nets_rerouted                            36          33
new bit to the elim inputs, setup SS     +657.1 ps   +669.7 ps
=======================================  ==========  ==========

The frozen check's lines were the same for both revisions::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 1 changes

On the patched design the bench passes all twelve runs, and sign-off's mutants
are caught, 30 of 30 and 20 of 20 in control logic, with 99% of lines and branches
covered. The frozen RTL with the patched bench fails the two runs that carry the
move_elim test (a MOV slot marked while bit 3 is set, and FUSE_DIS reading 0x5
where 0xD was written).

The new flop joins the chain of bit 2, which grows by one flop in each revision
(chain 3, from 1,295 to 1,296 flops). The top then holds 10,340 scan flops, and
axi_clk has 103 sinks.

4. Clean-checkout sign-off
==========================

``make -j2 signoff`` ran from a fresh clone of commit ad56c6f with an empty build
folder. It rebuilt and signed off release 1.0 at every level, then applied the ECO
to both tops and signed off both ECO configurations, all five with SIGNOFF PASS. The
project's checks passed but one: the floorplan check of revision A's ECO layout,
which it now reads on the final layout since an ECO has no placement stage::

    MISS scan chain 2 broken: 0 successors after 644 flops

The chain is whole (the scan shift check passes through it), but repair after the
tree drives one flop output on it with a clock inverter (CKINVDCx20), which the
check's chain tracer did not follow. Release 1.0's final layout of revision A gives
the same miss. The tracer now follows clock inverters too, and its failing cases
still fail.

A second ``make -j2 signoff`` ran from a fresh clone of commit 45df2a0 with an empty
build folder, and ended with exit 0 after 4,402 s of wall time. The verdict lines
were::

    SIGNOFF PASS moc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kunzite_moc_a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_a_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks printed no miss on release 1.0 or on the ECO layouts. Their
main figures on the ECO layouts were as follows.

=========================================  ==================  ==================
Check                                      kunzite_moc_a_eco   kunzite_moc_b_eco
=========================================  ==================  ==================
Floorplan: misses, scan chains             0, 8                0, 8
Flat timing: setup SS, hold FF (func)      +87.9, +18.8 ps     +44.2, +8.7 ps
Clock: latest axi_clk sink, SS             563.3 ps            549.4 ps
Cell share, SLVT                           3.5%                2.9%
Timing model against the routed top        18.2 ps at worst    16.7 ps at worst
Hand-off constraints against sign-off      0.001 ps            0.000 ps
Scan shift, flops a chain                  1,291 to 1,296      1,291 to 1,296
Four-state reset, unknown outputs          0                   0
Pins moved against release 1.0             none                none
Pins moved, A against B                    54 east, by 10 um
=========================================  ==================  ==================

CI (``.ci/run`` with an empty HOME) passed from a fresh clone of commit 27194b3 in
412 s, with the patched bench's coverage and mutants and the failing case of the new
pin comparison.

5. Release bars
===============

``signoff run --release`` on the layouts of the second clean run gave:

    SIGNOFF PASS kunzite_moc_a_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b_eco: 31 passed; not applicable: antenna, rebuilt, faults

6. Not checked
==============

No run writes CTRL.enable under a hold (design review, case 33). A fusion-bit write
whose window covers a block stops the testbench's model rather than allow both
pairings, so no run places such a write inside a block.
