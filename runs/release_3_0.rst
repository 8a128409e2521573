..
   ----------------------------------------------------------------------------
   release_3_0.rst: 1 GHz speed grade of the partition and both tops
   ----------------------------------------------------------------------------

=============================================
Release 3.0, 1 GHz speed grade
=============================================

1. Change and method
====================

Release 3.0 runs the block's core clock at 1000 ps, axi_clk at 2000 ps and scan
shift at 10 ns, with release 2.0's function, outlines and pins (Specification,
section 20; Interface, section 11). The grade needs no change of the RTL: its sources
are release 2.0's, copied by ``make g1-source`` to ``build/g1/src``, and the patch
set ``eco/speed_grade`` is empty. The bank and both tops are built from synthesis at
1000 ps on release 2.0's floorplan, grid, pins and spare clusters (``flow/g1.mk``),
with three changes to the flow: the divider and the lockup latch after it in its scan
chain hang on the clk root buffer, no scan segment ends on the divider, and the
flow's own constraints leave scan_en's setup out of repair and hold scan_in and the
AXI inputs 60 ps early. Sign-off configurations are ``moc_bank_1g``,
``kunzite_moc_a_1g`` and ``kunzite_moc_b_1g``.

Release 2.0's layouts were first timed under the grade's constraints by sign-off's
timing group (configurations ``*_1g_base``, ``--only timing``), and every failing
endpoint was listed by ``runs/timing_paths.tcl`` on the database and parasitics of
those runs and grouped by ``runs/timing_breakdown.py``
(timing_release_2_0_at_1g.rst).

2. Release 2.0 findings
=======================

**Surviving mutants.** The partition's configurations of release 2.0 and the grade
simulate the slot SRAMs with a model that fails any run in which the macro sees a
rising clock edge without its chip enable (``sim/gated``), the rule of the
Specification, section 19. The bench cannot reach the wrapper's gated clock, but the
macro's model sits on it. The run ``signoff run signoff/moc_bank_r2.toml --only
design,bench,mutants`` then caught both former survivors (mutants 1 and 12, a slot
SRAM's clock-gate enable held at 1) in the directed run: 30 of 30 and 20 of 20.
The bench passes its five runs with the model, so no slot SRAM of release 2.0 is
clocked in a cycle that neither reads nor writes it.

**Worst paths of release 2.0.** The following table gives each level's worst setup
path at SS and worst hold path at FF in both modes, from the sign-off runs of
commit fb31727. The worst setup in the shift mode is the reset bound of
``set_max_delay``, since every other path has 10 ns.

=========  =====  =====  ========  ==============================================================
Level      Mode   Check  Slack     Path
=========  =====  =====  ========  ==============================================================
bank       func   setup  +83.1     rd_match to u_slot3/u_ram chip enable
bank       func   hold   +12.6     wr_line[10] to w2_line[10]
bank       shift  setup  +4556     rd_hold to u_slot3/u_ram chip enable
bank       shift  hold   +12.6     wr_line[10] to w2_line[10]
A          func   setup  +99.6     u_csr/count[1][1] to u_csr/count[1][61]
A          func   hold   +7.9      icinv_line[32] to u_lookup/icinv_line_q[32]
A          shift  setup  +1188     axi_rst_n to u_clock_reset/u_axi_rst_sync/stage[0]
A          shift  hold   +7.7      icinv_line[32] to u_lookup/icinv_line_q[32]
B          func   setup  +68.4     u_csr/fuse_dis_q[1] to u_fill/choice_body[312]
B          func   hold   +17.9     u_lookup/lk1_set[3] to u_fill/block_pc[18]
B          shift  setup  +1193     rst_n to u_clock_reset/u_core_rst_sync/stage[0]
B          shift  hold   +4.8      u_csr/fuse_dis_q[2] to u_clock_reset/axi_phase_q
=========  =====  =====  ========  ==============================================================

**Revision B's fall from +124.0 to +68.4 ps.** The first base of revision B
(e357eed) was built again in a scratch checkout and timed by sign-off. Its worst path
was an event counter at +124.0 ps, and its FUSE_DIS path had +146.5 ps. The FUSE_DIS
path of the signed-off layout (fb31727) launched 92 ps later, because the divider's
clock to output grew from 95 to 150 ps and the axi_clk tree gained a second level::

    first base  u_clock_reset/u_divider/q$_DFF_P_/QN  0.4062   u_csr/fuse_dis_q[1]/CLK  0.5489
    signed off  u_clock_reset/u_divider/q$_DFF_P_/QN  0.4490   u_csr/fuse_dis_q[1]/CLK  0.6413

In the signed-off layout the scan stitch had ended a segment on the divider, whose
QN then drove a BUFx4 and 68 um of wire to the lockup latch ahead of u_bank0; in the
first base it drove the scan input of its neighbour. The data path was 23 ps shorter
and the capture clock 8 ps earlier, so 146.5 - 92 + 23 - 8 = +68.4 ps. The same load
explains revision B's latest axi_clk sink of 600.6 ps against release 1.2's 551.5 ps.

**Core clock at each top.** The project's clock check of release 2.0's layouts
(flat, both levels) gave at SS in the func mode: revision A, clk from 298.4 to
333.3 ps (skew 34.9 ps) and axi_clk from 584.0 to 589.2 ps; revision B, clk from
289.2 to 317.6 ps (skew 28.5 ps) and axi_clk from 636.3 to 639.9 ps. The bank's own
clk ran from 164.4 to 177.9 ps (skew 13.5 ps).

3. Release 2.0 at 1 GHz
=======================

Under the grade's constraints release 2.0's layouts failed setup at SS in the func
mode only: the bank by -16.9 ps (2 endpoints), revision A by -150.4 ps (452
endpoints, -29.4 ns) and revision B by -181.6 ps (682 endpoints, -52.6 ns). Hold
stayed at +12.6, +7.7 and +4.8 ps. timing_release_2_0_at_1g.rst gives every group.
The paths from axi_clk into the core lost 310 to 380 ps to the late AXI clock
(FUSE_DIS into the pair match, the AXI read data); the rest were deep paths that
repair had left at 1250 ps: the event counters (32 levels), the compaction, the LK2
compare into the hit register, the tag compare into rd_match and the cancels.

4. Runs, causes and fixes
=========================

**Synthesis and repair at 1000 ps.** The first grade layouts (working copy) came
from release 2.0's flow with the grade's constraints alone and met setup by
+66.4 ps (bank), +52.8 ps (A) and +54.3 ps (B), with hold +16.1, +14.6 and +7.9 ps.
Synthesis gave 20,354 cells against release 2.0's 20,158; the gain came from repair
working to the shorter period. The worst path of both tops was still FUSE_DIS into
the group register, launched about 360 ps after the capture clock.

**Divider on the root buffer.** Hanging the divider on the root buffer took the AXI
registers from about 640 to 284 ps in revision B's second layout and setup to +73.7 ps (A) and
+75.7 ps (B), but hold then failed at the divider's scan output by up to 215 ps::

    fail hold/func/SS: -0.2149 ns (at least 0), u_clock_reset/u_divider/q$_DFF_P_/QN to
    u_clock_reset/u_core_rst_sync/stage[0]$_DFF_P_/SI

Its output is a clock net, which repair does not buffer. A lockup latch after the
divider, first left on the register tree, failed hold by 219 ps at its own D, since a
latch closes on the rising edge as well. The latch now hangs on the root buffer with
the divider and passes the bit at the falling edge.

**Shift hold at the AXI registers.** The third layout of revision A met setup by
+55.0 ps, but hold failed in the shift mode on scan_in and the AXI inputs::

    fail hold/shift/FF: -0.024913 ns (at least 0), scan_in[4] to u_csr/w_strb[2]$_DFFE_PP_/SI

The shift mode takes axi_clk from a leaf of the register tree through the test mux,
about 60 ps later at FF than the divider gives it in the func mode, which is the only
mode the flow repairs. The flow's constraints now hold scan_in and the AXI inputs
60 ps early, and both tops were built again.

**Signed-off layouts.** The fourth layouts (commit 100dfdf, records at 2179b52) gave
SIGNOFF PASS at all three levels with the figures of section 5.

**Own checks.** The grade's port comparison first ran release 2.0's bench under an
empty name, since its make file was read before the comparison's, and the timing
model check missed scan_en's setup arcs on the layout side, which read the flow's
constraints with the exception that the views leave out::

    MISS scan_en rise_late: layout ---, model -745.88

Both were fixed (commits 3c6f354 and 4a36776) before the clean run.

5. Sign-off
===========

The following table gives release 2.0's figures and the grade's, from the whole
sign-off runs of the working build (each ``--record``). Slacks are in ps.

=============================  =================  =================  =================
Figure                         Bank 2.0 / 1G      A 2.0 / 1G         B 2.0 / 1G
=============================  =================  =================  =================
Setup, func, SS                +83.1 / +66.5      +99.6 / +60.3      +68.4 / +77.7
Setup, func, TT                +184 / +126        +251 / +179        +245 / +189
Setup, func, FF                +221 / +160        +326 / +237        +314 / +245
Hold, func, SS                 +34.4 / +33.8      +35.8 / +41.6      +45.6 / +46.2
Hold, func, TT                 +21.0 / +19.6      +20.5 / +29.4      +30.2 / +28.3
Hold, func, FF                 +12.6 / +9.6       +7.9 / +17.7       +17.9 / +15.6
Hold, shift, FF                +12.6 / +9.6       +7.7 / +18.0       +4.8 / +15.9
Power at the workload, TT, mW  25.27 / 27.35      128.49 / 141.66    128.72 / 141.58
Leakage, mW                    1.03 / 1.03        0.54 / 0.54        0.55 / 0.54
Static IR drop                 0.21% / 0.23%      1.53% / 1.58%      1.39% / 1.75%
Cells at synthesis             3,060 / 3,060      20,150 / 20,334    20,150 / 20,334
Placed cells                   6,113 / 6,138      30,683 / 32,407    31,679 / 30,990
Cell area, um2                 820.5 / 830.7      4,227 / 4,338      4,304 / 4,278
Latest clock sink, SS, ps      158.5 / 162.5      545.7 / 300.2      600.6 / 312.9
=============================  =================  =================  =================

Every goal of the configurations passed: setup at least +20 ps at each level, and
hold and power recorded. The bank's starting utilization is 49.8% (3,237.4 um2 of
synthesized cells in the 6,502.7 um2 core of release 2.0's outline), under 52%.
Sign-off's clock skew figure of the tops (287 and 284 ps) counts the divider, which
now hangs on the root buffer; the project's clock check, which sets the divider apart
as a clock source, gives the spread of clk's registers.

The project's own checks (``make check-1g``) passed on the same layouts, the timing
model check in a second run after its fix (section 4). The figures:

=============================  ==================  ==================  ==================
Check                          Bank                A                   B
=============================  ==================  ==================  ==================
Floorplan, spare clusters      12, 21.6 um         58, 24.6 um         54, 24.7 um
Cells, SLVT share              0.0%                5.4%                4.5%
Clock, SS func: clk, skew      up to 183.5, 17.7   291.0-329.1, 38.1   294.7-333.8, 39.0
AXI registers from the core    -                   -40.2 ps (FF func)  +22.7 ps (SS func)
Flat setup / hold (SS / FF)    -                   +46.4 / +15.1 ps    +70.6 / +18.1 ps
Scan chains                    8, 162-163 flops    8, 1,286-1,291      8, 1,286-1,291
Four-state reset               -                   passed, 80 cycles   passed, 80 cycles
Timing model, worst            -                   17.3 ps (SS)        15.1 ps (SS)
Hand-off SDC                   -                   equal, both modes   equal, both modes
Pins                           1,318 kept          1,656 kept          1,656 kept; A-B
                                                                       east only
=============================  ==================  ==================  ==================

The divider stands at 35 ps at SS, set apart as a clock source. The worst offset of
the AXI registers from the core registers is revision A's at FF (-40.2 ps, the AXI
registers earlier), within the 50 ps of the Specification, section 20.5.

6. Power
========

The grade draws 141.66 mW (A) and 141.58 mW (B) at the workload, against the plan's
143 to 146 mW and release 2.0's 128.49 and 128.72 mW. Of the 13.2 mW added in
revision A, 9.1 mW is the SRAMs' energy in their view, which follows the clock (slot
SRAMs 32.96 to 40.20 mW, tag SRAMs 7.98 to 9.86 mW), and 4.1 mW the cells of both
levels. Leakage did not change, since the SLVT share stayed small. power_release_3_0.rst
gives the tables by level, unit and group as ``runs/power_breakdown.py`` writes them.

7. Function
===========

The grade's sources equal release 2.0's, so the latency stays five cycles and the
port comparison with release 2.0 applies cycle for cycle. ``make check-1g-ports``
ran the sixteen runs of that comparison on both releases at 1000 ps and compared
every top-level port once a cycle: 132,124 cycles, none differing. In the whole
sign-off runs the locked top bench passes its twelve runs at 1000 ps (99.5% of lines,
99.0% of branches, 30 of 30 and 20 of 20 mutants, 8.000 ops a cycle, five cycles
from lookup to rename), and the partition's bench its five runs with 100% of lines
and branches and 30 of 30 and 20 of 20 mutants. The pipeline is unchanged, so the
Murphi pipeline model of release 2.0 stands as it is.

8. Release bars and clean checkout
===================================

The release bars (``signoff run --release``) on the layouts of the working build gave
SIGNOFF PASS at moc_bank_1g (30 checks), kunzite_moc_a_1g (31 checks) and
kunzite_moc_b_1g (31 checks), each with the figures of section 5.

CI (``make ci``, three lists side by side) from a fresh clone of commit e2f92a5 with an
empty home folder exited 0 in 750 s, and from a fresh clone of commit ab78149 (the
faster checks below) in 652 s, each while a clean run was building, and from a fresh
clone of commit 1b9949b (records of the clean run below) in 735 s.

One ``make -j4 signoff`` from a clean checkout of commit 46769a4 with an empty build
folder was started at 07:02 on 2026-12-25. By 11:21 it had given SIGNOFF PASS at
twelve configurations (releases 1.0 to 1.2, and release 2.0's three at the release
bars) with every own check of releases 1.0 to 1.2 passing and no miss; it was ended
with its session before release 2.0's checks and the grade. Two earlier clean runs
were stopped after a few minutes, since the grade's port comparison and timing model
check still needed the fixes of section 4.

A second one, from a clean checkout of commit c03c590 with an empty build folder, was
started at 11:40 the same day. By 17:25 it had given SIGNOFF PASS at thirteen configurations (releases 1.0 to
1.2; release 2.0's three and the grade's moc_bank_1g at the release bars), every own
check of releases 1.0 to 2.0 had passed with no miss, and both port comparisons (release
2.0 with release 1.2, the grade with release 2.0) had found no differing cycle
in 132,124 each; the grade's two tops and the grade's checks were still ahead. It had
not finished when these records were written, and it is ended with its session.

Its times show why neither run finished in a session: the run is serial by design
(one whole sign-off at a time, each level's checks after it), and of each release's
check phase of 47 to 85 minutes, the clock check took 30 minutes a top (six sessions
of five minutes in turn, most of each in a walk from every clock sink to find the
register that generates a clock). Two changes shorten it without changing what is
checked:

- the clock, flat timing and timing model checks run a level's corners side by side
  (commit 10c8cd2): the grade's top A clock check took 576 s in place of about
  30 minutes, with logs equal to the serial run's;
- the clock check finds the clock-generating registers once, walking back from the
  clock mux's inputs (commit ab78149): the same check took 125 s, with logs equal to
  the earlier script's on the grade's top A and bank and on release 2.0's two tops
  (all six sessions each; release 2.0's against the clean run's logs of the same
  layouts).

From the clean run's phase times, a whole ``make signoff`` was then estimated at
about 4 h 40 min.

A third one, from a clean checkout of commit bb9e325 (the changes above and records
only) with an empty build folder, was started at 17:37 on 2026-12-25 and exited 0 at
20:41, after 11,083 s (3 h 05 min) with four jobs. It rebuilt every level from the
committed files and gave SIGNOFF PASS at all fifteen configurations: releases 1.0 to
1.2 (nine), and release 2.0's three and the grade's three at the release bars
(moc_bank_1g 30 checks, kunzite_moc_a_1g 31, kunzite_moc_b_1g 31). Each sign-off
run's record check compared it with the figures of runs/signoff.csv and passed; read
side by side, every recorded figure of the fifteen is equal to the run's to the
record's six digits, except revision B's release 1.1 ECO layout, whose setup slack
came out +49.25 ps against +49.15 ps recorded from a working copy. Every own check
of the project ran on every layout and passed (290 reported miss counts, all zero):
floorplan with the spare clusters, cell share, clock (insertion, skew, slew and the
AXI registers' offset at each corner and mode), flat timing across the hierarchy,
scan shift through every chain, the four-state reset check, the timing models and
hand-off SDCs, the pin comparisons (each grade top against release 2.0's of its
revision: none of 1,656 pins moved; grade A against grade B: east edge only; grade
bank against release 2.0's: every kept pin in place), and both port comparisons
(release 2.0 with release 1.2, and the grade with release 2.0: 132,124 cycles over
16 runs each, none differing). The port comparison's failing case failed as it must.
The grade's check logs of this run are byte for byte equal to those of the working
build (48 logs: floorplan, cells, clock, flat timing, pins), so section 5's figures
stand as the clean run's.

9. Not checked
==============

The figures rest on the SRAM's typical-only view with a 10% derate, on activity from
runs without cell delays, and on the bank's workload run standing for each of its four
copies. The AXI agent's own timing against the earlier AXI registers (Interface,
section 11) is the integrator's to check with the hand-off views.

10. Worst paths of the grade
============================

The grade's worst paths are those of sign-off's own timer, OpenSTA in OpenROAD, in
the release-bar runs of section 8 (``signoff run --release``). Each run timed its level
on a database read from the layout's DEF, with parasitics that it extracted itself
(OpenRCX, one extraction for every corner), and wrote the worst paths of each path
group to ``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt`` in its folder under
``build/signoff``. The flow's own parasitics (``finish.spef``) were not used. The
layouts are those of commit bb9e325, which the clean run of section 8 rebuilt equal
to the working build's. The release-bar runs timed the working build, and the
checksums that they recorded of each level's DEF, GDS, netlist and constraints match
those files.

The following table gives each level's worst setup path at SS and worst hold path at
FF in both modes. Slacks are in ps. Each equals the figure that its run recorded,
and section 5 gives the same setup and hold figures. The worst setup in the shift mode is the reset bound of
``set_max_delay`` at the tops and rd_hold in the bank, since every other path has the
10 ns shift period.

=========  =====  =====  ========  ==============================================================
Level      Mode   Check  Slack     Path
=========  =====  =====  ========  ==============================================================
bank       func   setup  +66.5     op_data[176] register to the op_data[176] output
bank       func   hold   +9.6      wr_line[130] to w2_line[130]
bank       shift  setup  +4631     rd_hold to u_slot0/u_ram chip enable
bank       shift  hold   +9.6      wr_line[130] to w2_line[130]
A          func   setup  +60.3     scan_in[6] to u_csr/count[0][28] (SI)
A          func   hold   +17.7     icinv_line[27] to u_lookup/icinv_line_q[27]
A          shift  setup  +938      rst_n to u_clock_reset/u_core_rst_sync/stage[0]
A          shift  hold   +18.0     icinv_line[27] to u_lookup/icinv_line_q[27]
B          func   setup  +77.7     u_csr/count[2][0] to u_csr/count[2][62]
B          func   hold   +15.6     icinv_line[7] to u_lookup/icinv_line_q[7]
B          shift  setup  +940      axi_rst_n to u_clock_reset/u_axi_rst_sync/stage[0]
B          shift  hold   +15.9     icinv_line[7] to u_lookup/icinv_line_q[7]
=========  =====  =====  ========  ==============================================================

The next table splits each path into its stages, in ps. Launch is the clock's arrival
at the launching register, or for a port at the register that its external delay
refers to. Capture is the clock's arrival at the capturing register, less the edge.
Margin is the clock uncertainty plus the library's setup or hold time, less the clock
reconvergence pessimism. A setup slack is the period plus capture, less margin,
external delay, launch and data, where the reset paths take their bound of 1000 ps
for the period and have no clock. A hold slack is launch and data less capture and
margin. Launch, capture and margin are read from sign-off's reports. Depth counts
the data path's logic cells and, in brackets, all its cells, and the data delay is
split into cell and wire delay as ``runs/timing_paths.tcl`` does it
(``PATHS_DELAY`` and ``PATHS_WORST``), run on the same databases, parasitics and
constraints. That run found the same twelve paths with the same slacks to 0.1 ps.

=====  =====  =====  ======  ===========  ===============  ========  =======  ======  =======
Level  Mode   Check  Launch  External     Cell / wire      Depth     Capture  Margin  Slack
=====  =====  =====  ======  ===========  ===============  ========  =======  ======  =======
bank   func   setup  181.2   720 (out)    168.5 / 1.3      1 (3)     175.5    38.0    +66.5
bank   func   hold   85.9    0 (in)       24.4 / 3.9       0 (1)     95.9     8.7     +9.6
bank   shift  setup  175.5   5000 (in)    224.1 / 23.3     1 (6)     142.1    88.0    +4631.3
bank   shift  hold   85.9    0 (in)       24.4 / 3.9       0 (1)     95.9     8.7     +9.6
A      func   setup  321.6   500 (in)     343.7 / 2.3      0 (4)     285.4    57.6    +60.3
A      func   hold   167.7   0 (in)       30.3 / 5.9       0 (1)     181.1    5.1     +17.7
A      shift  setup  -       0 (in)       28.6 / 2.3       0 (1)     -        31.5    +937.6
A      shift  hold   167.9   0 (in)       30.3 / 5.9       0 (1)     181.1    5.1     +18.0
B      func   setup  311.0   -            845.5 / 6.8      26 (29)   278.0    37.0    +77.7
B      func   hold   166.2   0 (in)       50.5 / 5.4       0 (2)     191.3    15.1    +15.6
B      shift  setup  -       0 (in)       25.5 / 1.9       0 (1)     -        32.5    +940.1
B      shift  hold   166.4   0 (in)       50.5 / 5.4       0 (2)     191.3    15.1    +15.9
=====  =====  =====  ======  ===========  ===============  ========  =======  ======  =======

**Bank.** The worst setup path leaves the bank at op_data[176], from its register
through an inverter and the output buffer (170 ps), against the 720 ps of the cycle
that the top takes after the output. The slot SRAMs' chip enables, release 2.0's
worst, have +71.3 ps from rd_hold. The worst hold path is the input wr_line[130]
through its input buffer (HB1xp67, 24 ps) into w2_line[130], whose clock arrives
10 ps after that of the register that the input delay refers to. The shift mode has
the same hold path and slack.

**Revision A.** The worst setup path of the func mode runs from scan_in[6] into the
scan input of an event counter register. Three hold buffers stand on it (HB4xp67,
327 ps in all), placed by hold repair against the flow's constraints, which hold
scan_in 60 ps early (section 4). At sign-off the same path keeps +80.9 ps of hold at
FF. In the func mode scan_en holds every scan flop on its data input, so this path
cannot be captured there, but sign-off times the SI pin's setup in both modes. The
worst functional paths are the event counters, u_csr/wr_req into u_csr/count[2][2]
at +62.1 ps and u_csr/count[0][0] into u_csr/count[0][59] at +62.3 ps (26 logic
cells). The FUSE_DIS path (u_csr/fuse_dis_q[1] into u_fill/choice_body[248]), the
worst of both tops in the grade's first layouts (section 4), has +75.5 ps. Sign-off's report gives the worst path as follows
(excerpt)::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_csr/count[0][28]$_SDFFE_PP0P_
                                  0.5000    0.8216 v input external delay
         1    0.7435    0.0344    0.1048    0.9451 v hold9486/Y (HB4xp67_ASAP7_75t_R)
         1    0.7205    0.0341    0.1119    1.0570 v hold9487/Y (HB4xp67_ASAP7_75t_R)
         1    0.6528    0.0329    0.1105    1.1675 v hold9488/Y (HB4xp67_ASAP7_75t_R)
                                            1.1675   data arrival time
                        0.0281    0.0009    1.2854 ^ u_csr/count[0][28]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0196    1.2278   library setup time
                                            0.0603   slack (MET)

**Revision B.** The worst setup path is the event counter from u_csr/count[2][0]
into u_csr/count[2][62], a chain mostly of OR2 and OR3 gates with 26 logic cells and
845.5 ps of cell delay. Release 2.0's layouts had the same counters at 32 levels under the grade's
constraints (section 3). The scan inputs follow, scan_in[5] at +79.7 ps and
scan_in[7] at +82.4 ps, each through hold buffers as in revision A. Sign-off's report
gives the counter path as follows (excerpt)::

    Startpoint: u_csr/count[2][0]$_SDFFE_PP0P_
    Endpoint: u_csr/count[2][62]$_SDFFE_PP0P_
                        0.0323    0.0021    0.3110 ^ u_csr/count[2][0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
         7    5.0414    0.0551    0.0713    0.3823 v u_csr/count[2][0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
         1    0.4952    0.0180    0.0445    1.1096 v _34257_/Y (AO332x1_ASAP7_75t_L)
         1    0.5226    0.0202    0.0536    1.1633 v hold10977/Y (HB2xp67_ASAP7_75t_R)
                        0.0333    0.0018    1.2780 ^ u_csr/count[2][62]$_SDFFE_PP0P_/CLK (SDFHx3_ASAP7_75t_R)
                                  0.0177    1.2577   clock reconvergence pessimism
                                            0.0777   slack (MET)

**Hold and shift at the tops.** The worst hold path of both tops is a north input
into its lookup register, icinv_line[27] in revision A through its input buffer
alone, and icinv_line[7] in revision B through its input buffer and one hold buffer
(50.5 ps). The capturing clock arrives 13 ps (A) and 25 ps (B) after that of the
register that the input delay refers to. The two modes differ by 0.3 ps, since each
takes its own reference register at the clock's mean arrival. In the shift mode the
worst setup paths are the reset inputs, rst_n (A) and axi_rst_n (B), each through one
input buffer into its synchronizer under the 1000 ps bound.
