..
   ----------------------------------------------------------------------------
   release_2_0.rst: power recovery on a new base
   ----------------------------------------------------------------------------

==========================================
Release 2.0, power recovery on a new base
==========================================

1. Change and method
====================

Release 2.0 is a new base of the partition and both tops, built from synthesis on
the RTL of release 1.2 with the power change of the Specification, section 19. The
change is the patch set ``eco/power_recovery``, which ``make r2-source`` applies
after those of releases 1.1 and 1.2 to ``build/r2/src``, so the sources of releases
1.0 to 1.2 stay as they were. The flow is release 1.0's, on the frozen outlines, with
the spare clusters placed in the placement stage (``flow/spare_place.tcl``) and
repair working to a setup margin (40 ps at the tops, 30 ps in the bank).

The breakdown of release 1.2 was taken from sign-off's power check run alone on the
metal layouts and on the bank (``signoff run ... --only power``), with the tops'
banks left out, and split by ``runs/power_breakdown.py``. Release 2.0's comes from
the whole sign-off runs of the working build at commit fb31727, whose records are in
``signoff.csv`` (commit a92c1cf), the sources of the clean-checkout run of section 7.

2. Power before and after
=========================

The following table gives the whole of revision A at the workload (TT), by group,
with each bank copy at its own run's power. Revision B differs by 0.23 mW (128.716 mW).

=====================  =========  =========  =======
Group                  1.2 (mW)   2.0 (mW)   Change
=====================  =========  =========  =======
Sequential             12.950     7.141      -5.809
Combinational          7.590      5.531      -2.059
Clock                  5.028      2.866      -2.162
Macro, Liberty         83.719     40.947     -42.772
Macro, allowance       72.000     72.000     0
Total                  181.288    128.485    -52.803
=====================  =========  =========  =======

By unit, the bank's SRAM interface (its eight slot SRAMs, LK1 and W2) fell from
35.223 to 24.508 mW a copy, and its unpack and output registers from 1.239 to
0.290 mW. At the top, the lookup (with the tag SRAMs) fell from 18.429 to about
16.7 mW, the select from 2.603 to about 1.7 mW and the clock network from 2.496 to
about 2.0 mW. The fill and the CSR did not change. The tables by unit and group of
both releases are in power_release_1_2.rst and power_release_2_0.rst, as
``runs/power_breakdown.py`` writes them. The
largest contributors of release 2.0 are the SRAM allowance (64.0 mW in the banks,
8.0 mW at the top), the slot SRAMs' clock energy (28.5 mW), the tag SRAMs' (7.4 mW)
and the slot SRAMs' leakage (4.1 mW). Then come the top's clock tree (1.9 mW), its
repair buffers (1.3 mW) and the fill logic, port and rename registers (about 1 mW
each).

Each measure was measured on the instances it touches, as the following table gives
(instance power of the two runs, revision A, banks times four).

==========================================  ===========  ===========  ========
Measure                                     1.2 (mW)     2.0 (mW)     Saving
==========================================  ===========  ===========  ========
Slot SRAMs, tag read ahead and clock gate   74.555       32.963       41.592
Bank op_data registers                      4.085        0.934        3.151
Bank W2 line registers                      2.085        0.804        1.281
Bank clock gates and tree                   2.534        0.829        1.705
Tag SRAMs, clock gate                       9.164        7.984        1.180
Skid registers                              0.994        0.088        0.906
Valid bits                                  0.493        0.021        0.472
Top clock tree                              2.493        2.035        0.458
Other cells of both levels                  12.885       10.827       2.058
Allowance                                   72.000       72.000       0
Total                                       181.288      128.485      52.803
==========================================  ===========  ===========  ========

The plan estimated 61 mW (Specification, section 19.2). The slot SRAMs saved less
than its 54 mW because the bank's workload also writes in 4% of cycles, and each
slot SRAM still draws its other pins' energy and leakage.

3. Sign-off
===========

Each level gave SIGNOFF PASS in its whole run on the working build. The following
table gives the main figures against release 1.2's (bank: release 1.0's).

==========================  =================  =================  =================
Figure                      moc_bank_r2        A, 2.0 (1.2)       B, 2.0 (1.2)
==========================  =================  =================  =================
Setup, SS, func (ps)        +83.1 (+119.3)     +99.6 (+94.5)      +68.4 (+49.8)
Setup goal (ps)             >= +59.6           >= +47.2           >= +24.9
Hold, FF, worst mode (ps)   +12.6 (+13.4)      +7.7 (+17.5)       +4.8 (+3.9)
Power, TT (mW)              25.271 (37.563)    128.485 (181.288)  128.716 (181.484)
Power goal (mW)             recorded           <= 163.1           <= 163.3
Static IR drop              0.21% (0.31%)      1.53% (1.78%)      1.39% (1.75%)
Clock latency, SS (ps)      158.5              545.7              600.6
Clock skew, SS (ps)         13.5               36.1               31.5
Synthesized cells           3,060 (3,047)      20,150             20,150
Placed cells                6,113              30,683             31,679
==========================  =================  =================  =================

Revision B's north inputs now meet hold at FF by +23.7 ps (icinv_valid; split_set[5]
+37.4 ps), where release 1.2 had +3.9 ps on split_set[5]. Its worst hold is +4.8 ps in
shift, from FUSE_DIS bit 2 into the axi_phase register (+17.9 ps in func). Revision
A's worst hold is +7.7 ps in shift and +7.9 ps in func, on the north input
icinv_line[32]. These figures come from sign-off's own fast-corner parasitics,
queried port by port. The new path from the tag SRAMs to rd_match had +216 ps of
setup in revision A's first layout at the flow's last stage.

4. Runs, causes and fixes
=========================

**First tops.** The first layouts of both tops, with the spare clusters placed
before legal placement and repair working to no margin, met sign-off setup by only
+35.2 ps in revision A, against the goal of +47.2 ps. The worst paths were the
fill's pair selection from FUSE_DIS (u_csr/fuse_dis_q[1] to
u_fill/choice_body[232]), which release 1.2 also has, and the flow's report was led
by scan_en into the banks' clock gates at -42.8 ps::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
                         -326.2 1007.9   library setup time
                                -42.8   slack (VIOLATED)

The bank's slot SRAM clock gates see the clock about 100 ps before its registers,
so its scan_en setup grew from 270 to 328 ps. The flow's own constraints time
scan_en in the functional clock, which sign-off holds at 0 there, so repair saw a
path it could not fix and left the real ones at their placed slack. The clusters,
legalized among the logic, had also pushed cells of the west strip aside. The
clusters now take free sites once the logic is legal, with every other cell locked,
and repair works to a margin of 40 ps. Setup then came to +124.3 and +124.0 ps.

**Bank budget.** With repair to a margin, the bank's worst path became rd_match
into the slot SRAMs' chip enables (+44.7 ps at the flow's last stage) under the
first budget of 850 ps. The top delivers rd_match about 670 ps after the bank's mean
register clock, so the budget became 750 ps, and the bank's setup came to
+123.8 ps at sign-off.

**Spare flops resized.** The floorplan check of the new layouts found every spare
flop of the three levels (12, 58 and 54) as SDFHx1, where the mix gives SDFHx2::

    MISS spare spare_column_00_flop is SDFHx1_ASAP7_75t_R, the mix gives SDFHx2_ASAP7_75t_R

The flops are left free of dont_touch while the tree is built, and the repair that
follows it downsized them. They are now held at their size from the end of the tree
(``flow/cts.tcl``), and the three levels were built and signed off again. The bank's
setup then came to +83.1 ps, its worst path rd_match into the slot SRAMs' chip
enables.

**Drop at the spine's bottom row.** The second layout of revision A failed the drop
check on its ground::

    fail drop/VSS: 3.7703 % (at most 2), 26.4 mV at hold11427 (170.802, 0)

Of the 82 cells of the spine's bottom row, nearly all were hold buffers of the rename
outputs. The ground rail there has no strap above it, since the rename pins take M5
and M7 and the M7 straps stop 1 um short of the edge, and the next rail up dropped
only 3.3 mV. That stretch of the bottom row is now left out of the rows
(Specification, section 19.6), and both tops were built and signed off again, with
drops of 1.53% (A) and 1.39% (B), setup of +99.6 and +68.4 ps, and 128.485 and
128.716 mW.

**Races in the working build.** Two separate make runs of the two tops both remade
``build/r2/src`` and one stopped. ``make signoff`` makes the sources once, ahead of
both builds.

The project's own checks (``make check-r2``) passed on the same layouts: floorplan
with the spare clusters (farthest register 21.5 um in the bank, 24.2 um in A and
24.6 um in B), cells (SLVT 0.0%, 4.0%, 4.7%), clock, flat timing across the
hierarchy (setup +91.1 and +62.7 ps at SS, hold +13.6 and +18.6 ps at FF in func,
+10.8 and +5.3 ps in shift), scan shift through every chain, the four-state reset,
the timing models (worst 16.4 and 9.5 ps against 25 ps), the hand-off constraints (the
sign-off slack to 0.001 ps in both modes),
and the pin comparisons (the bank's 1,317 pins kept and rd_match added; none of the
tops' 1,656 pins moved against release 1.2, and A against B only on the east edge).

5. Function
===========

The locked top testbench passes its twelve runs on the release 2.0 RTL. The port
comparison (``make check-r2-ports``) runs the twelve runs and the four runs with the
move_elim and hints_off steps on release 1.2's RTL and on release 2.0's, and
compares every top-level port once a cycle: 132,124 cycles over 16 runs, none
differing. Its failing case, a copy whose rn_ops keeps the last group where release
1.2 shows zero, fails it while the testbench passes. The partition's testbench
passes its five runs with 100% of lines and branches. Of its mutants 28 of 30 and
20 of 20 are caught. The two survivors hold the clock-gate enable of one slot SRAM
at 1, which adds idle clock edges and changes only power, so no port of the bank
shows them.

6. Clean checkout and release bars
==================================

One ``make -j4 signoff`` started from a clean checkout of commit fb31727 with an
empty build folder exited 0 after 12,907 s (3 h 35 min). It rebuilt releases 1.0,
1.1 and 1.2 and gave SIGNOFF PASS at their nine levels, with every figure within the
record, and built release 2.0 beside them. Its three levels gave SIGNOFF PASS at the
release bars (``signoff run --release``) with the figures of section 3: 25.271,
128.485 and 128.716 mW, setup +83.1, +99.6 and +68.4 ps, hold +12.6, +7.7 and
+4.8 ps. Every check of the project passed on every layout, release 2.0's as in
section 3, and the port comparison found no difference in 132,124 cycles while its
failing case failed as it must. The layouts of the working build and of the clean
checkout are identical (the same netlists and stage reports). CI (``make ci``) from
a fresh clone of commit 01e3f2b with an empty home folder exited 0 in 867 s.

7. Not checked
==============

The power figures rest on the SRAM's Liberty energy and the constant allowance, on
activity from runs without cell delays, and on the bank's own workload run standing
for each of its four copies. No SRAM model beyond the kit's abstract was used.
