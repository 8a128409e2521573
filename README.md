# KUNZITE-MOC

KUNZITE-MOC is the decoded macro-op cache of one core of a 128-core Arm-architecture server processor. It holds
4 ways of 128 sets of eight-slot lines (4,096 slots of 64 bits). A fill unit fuses adjacent instruction pairs
(compare and branch, address generation, wide move), marks register moves for elimination, records producer-slot
rename hints and writes each block as one line. A lookup from the branch predictor reads all four ways at once,
and a hit delivers eight 96-bit rename-ready ops to rename five cycles after the lookup is taken. The design is
ASAP7 at 800 MHz, with four hardened copies of the way-bank partition `moc_bank` under the top `kunzite_moc`,
which ships as revision A and as revision B with a 10 um strip ceded at the east edge. Release 3.0 adds a 1 GHz
speed grade of the same function, outlines and pins.

<img src="runs/kunzite_moc_b_finish.png" width="560" alt="Revision B, routed">

The picture is revision B after routing: fill strip west, four banks around the spine and the centre channel,
lookup logic and tag SRAMs east, rename pins south.

## Targets and results

The table below gives release 1.0. Every figure in it comes from one `make signoff` started from a clean checkout of commit 9bf48f2 with an empty
build folder, which took 49 minutes (2,914 s) of wall time on 15 cores and gave SIGNOFF PASS at all three levels,
with every check of the project passing (runs/release_1_0.rst). Figures that rest on the SRAM's typical-only timing view (every timing and power figure) are estimates, as
the sign-off reports and the Liberty views note.

| Target | Specification | moc_bank | kunzite_moc_a | kunzite_moc_b |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 38 ps | >= 0 at 1250 ps | +119.3 ps | +96.1 ps | +52.3 ps |
| Hold slack, FF, 8 ps | >= 0 | +13.4 ps | +17.5 ps | +3.9 ps |
| Flat setup / hold across the hierarchy (func, SS / FF) | >= 0 | - | +87.9 / +18.8 ps | +45.1 / +8.6 ps |
| Insertion delay to flops and SRAMs, SS | <= 595 ps (714 via divider) | 179.1 ps | 336.6 ps (562.9 axi_clk) | 324.0 ps (548.9 axi_clk) |
| Clock skew, SS | <= 100 ps | 14.9 ps | 30.6 ps | 27.6 ps |
| Static IR drop | 1.0% bank, 2.0% top | 0.31% | 1.78% | 1.75% |
| SLVT share of cells | <= 35% | 0.0% | 3.4% | 2.8% |
| Sustained hit rate | >= 7.95 ops/cycle | - (measured at the top) | 8.000 | 8.000 |
| Lookup to rename | <= 6 cycles | - (measured at the top) | 5 | 5 |
| Router violations, routing layers | 0, M1-M6 / M1-M7 | 0 | 0 | 0 |
| Die | 52% start (bank), 1.8 to 2.2 wide over deep (top) | 102.924 x 63.720 um | 318.394 x 158.490 um (2.01) | 308.394 x 158.490 um (1.95) |
| Widest plain channel | <= 12 um | 9.038 um | 1.152 um | 11.522 um |
| Cells at synthesis (placed) | 20,000 / 18,000 estimated | 3,047 (5,904) | 20,548 (30,730) | 20,548 (30,371) |
| Power at the workload, TT | - | 37.6 mW | 181.3 mW | 181.5 mW |
| Pins, revision A against B | only east pins move | - | 54 east pins moved by 10 um, none else | |
| Scan chains | 8, full scan | 8 (162-163 flops) | 8 (1,291-1,296 flops) | 8 |
| Timing model against the routed top | within 25 ps | - | 18.2 ps at SS (13.3 TT, 9.8 FF) | 16.7 ps at SS (11.8 TT, 8.9 FF) |
| Hand-off SDC against sign-off | same worst slack | - | equal to 0.001 ps, both modes | equal to 0.001 ps, both modes |

The design holds about 55,000 placed cells with its four banks, not about 98,000, because the bank's unpack is
mostly wiring (3,047 cells against 20,000 estimated); `SETS` stays 128, since 64 or 256 changes the SRAM count
rather than the logic (Specification, section 2). The first frozen outline, 3.2 times as wide as deep, missed the
aspect target; it was replaced before any hand-off by the outlines above (Specification, sections 11 and 15; run
record runs/kunzite_moc_replan.rst).

Release 1.1 (FUSE_DIS bit 3, section "Release 1.1" below) changes only the two tops, by an ECO on the routed
databases of release 1.0. The following figures come from one `make signoff` started from a clean checkout of
commit 45df2a0 with an empty build folder, which rebuilt release 1.0 with the figures above and then the ECO layouts
(runs/release_1_1.rst). Release 1.0's figure is given in parentheses where the ECO moved it.

| Target | Specification or ECO goal | kunzite_moc_a_eco | kunzite_moc_b_eco |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |
| Setup slack, SS, func | >= 0, at most 5 ps below release 1.0 | +94.5 ps (+96.1) | +49.3 ps (+52.3) |
| Hold slack, FF, func / shift | >= 0, at most 5 ps below release 1.0 | +18.6 / +17.5 ps | +3.9 / +4.0 ps (+3.9 / +4.9) |
| Flat setup / hold across the hierarchy (func, SS / FF) | >= 0 | +87.9 / +18.8 ps | +44.2 / +8.7 ps (+45.1 / +8.6) |
| Insertion delay, latest axi_clk sink, SS | <= 714 ps | 563.3 ps (562.9) | 549.4 ps (548.9) |
| Static IR drop, power at the workload | 2.0% | 1.78%, 181.3 mW | 1.75%, 181.5 mW |
| SLVT share of cells | <= 35% | 3.5% (3.4%) | 2.9% (2.8%) |
| Cells added, moved, removed | at most 26 (estimate 13), 0, 0 | 14, 0, 0 | 13, 0, 0 |
| Nets rerouted | recorded | 36 | 33 |
| New bit to the cleared elim inputs, setup SS | >= 0 | +657.1 ps | +669.7 ps |
| Pins | none moved against release 1.0 | none moved | none moved |
| Scan chains | 8, full scan | 8 (1,291-1,296 flops) | 8 (1,291-1,296 flops) |
| Timing model, hand-off SDC | within 25 ps, same slack | 18.2 ps, equal to 0.001 ps | 16.7 ps, equal to 0.001 ps |

Release 1.2 (FUSE_DIS bit 4 on spare cells, section "Release 1.2" below) changes only the two tops again: spare
clusters are placed into the routed layouts of release 1.1, and the bit is made on them in the metal and via layers
alone. The following figures come from one `make signoff` started from a clean checkout of commit 1afc037 with
an empty build folder, which rebuilt releases 1.0 and 1.1 with the figures above and then the spare bases and the
metal ECOs (runs/release_1_2.rst). Release 1.1's figure is given in parentheses where release 1.2 moved it.

| Target | Specification or goal | spare A | metal A | spare B | metal B |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Setup slack, SS, func | >= 0, at most 5 ps below the start | +94.5 ps | +94.5 ps | +49.3 ps | +49.8 ps |
| Hold slack, FF, func / shift | >= 0, at most 5 ps below the start | +18.6 / +17.5 ps | +18.6 / +17.5 ps | +3.9 / +4.0 ps | +3.9 / +4.0 ps |
| Flat setup / hold across the hierarchy (func, SS / FF) | >= 0 | +87.9 / +18.8 ps | +87.9 / +18.8 ps | +44.2 / +8.7 ps | +41.8 / +8.7 ps |
| Insertion delay, latest axi_clk sink, SS | <= 714 ps | 563.3 ps | 564.1 ps | 549.4 ps | 551.5 ps |
| Static IR drop, power at the workload | 2.0% | 1.78%, 181.29 mW | 1.78%, 181.29 mW | 1.75%, 181.48 mW | 1.75%, 181.48 mW |
| SLVT share of cells | <= 35% | 4.1% (3.5%) | 4.1% | 3.5% (2.9%) | 3.5% |
| Placed cells | <= 36,000 | 31,904 (30,744) | 31,904 | 31,464 (30,384) | 31,464 |
| Cells added, removed, moved, resized | spare base: at most twice the plan; metal: 0 | 1,160, 0, 0, 0 | 0, 0, 0, 0 | 1,080, 0, 0, 0 | 0, 0, 0, 0 |
| Nets rerouted | recorded | 229 | 39 | 117 | 39 |
| Spare clusters placed (complete), farthest register from a cluster | plan 58 / 54, <= 25 um | 58 (58), 24.6 um | 58 (54), 24.6 um | 54 (54), 23.9 um | 54 (49), 23.9 um |
| Masks changed | metal only, M8, V8, M9 kept | - | M1-M7, V1-V6 | - | M1-M7, V1-V6 |
| Pins | none moved against the start | none moved | none moved | none moved | none moved |
| Scan chains | 8, full scan | 8 (1,291-1,296 flops) | 8 (1,291-1,297 flops) | 8 (1,291-1,296 flops) | 8 (1,291-1,297 flops) |

Release 2.0 (power recovery, section "Release 2.0" below) is a new base of the partition and both tops, built
from synthesis on release 1.2's function with the power change. The following figures come from the sign-off runs
of commit fb31727 (records at a92c1cf) and the project's checks of the same layouts. One `make signoff` from a clean
checkout of fb31727 with an empty build folder rebuilt releases 1.0 to 1.2 with the figures above and gave these
figures again at the release bars, with every check passing, in 3 h 35 min (runs/release_2_0.rst).
Release 1.2's figure (the bank's: release 1.0's) is given in parentheses.

| Target | Specification or goal | moc_bank_r2 | kunzite_moc_a_r2 | kunzite_moc_b_r2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Power at the workload, TT | A <= 163.1 mW, B <= 163.3 mW | 25.27 mW (37.56) | 128.49 mW (181.29) | 128.72 mW (181.48) |
| Setup slack, SS, func | >= half of the earlier release's | +83.1 ps (+119.3) | +99.6 ps (+94.5) | +68.4 ps (+49.8) |
| Hold slack, FF, worst mode | >= 0 | +12.6 ps (+13.4) | +7.7 ps (+17.5) | +4.8 ps (+3.9) |
| Hold slack, FF, north inputs | >= 0 | - | +7.9 ps | +23.7 ps (+3.9) |
| Static IR drop | 1.0% bank, 2.0% top | 0.21% (0.31%) | 1.53% (1.78%) | 1.39% (1.75%) |
| Insertion delay, SS, latest sink | <= 595 ps (714 via divider) | 158.5 ps | 545.7 ps (axi_clk) | 600.6 ps (axi_clk) |
| Clock skew, SS | <= 100 ps | 13.5 ps | 36.1 ps | 31.5 ps |
| Cells at synthesis (placed) | 20,000 / 18,000 estimated | 3,060 (6,113) | 20,150 (30,683) | 20,150 (31,679) |
| Flat setup / hold across the hierarchy (func, SS / FF) | >= 0 | - | +91.1 / +13.6 ps | +62.7 / +18.6 ps |
| SLVT share of cells | <= 35% | 0.0% | 4.0% | 4.7% |
| Spare clusters, farthest register from one | bank 12, tops 58 / 54, <= 25 um | 12, 21.5 um | 58, 24.2 um | 54, 24.6 um |
| Timing model against the routed top | within 25 ps | - | 16.4 ps | 9.5 ps |
| Pins | bank: rd_match added, others kept; tops: none moved against release 1.2, A against B east only | 1,317 kept, 1 added | none of 1,656 moved | none moved; east only against A |
| Ports at the top, cycle for cycle | as release 1.2 | - | 132,124 cycles over 16 bench runs, none differing | |
| Sustained hit rate, lookup to rename | >= 7.95 ops/cycle, <= 6 cycles | - | 8.000, 5 | 8.000, 5 |

Release 3.0 (1 GHz speed grade, section "Release 3.0" below) builds the partition and both tops again from synthesis
at 1000 ps on release 2.0's function, floorplan and pins. The following figures come from the sign-off runs of the
working build at commit 2179b52 (flow at 100dfdf) and the project's checks of the same layouts
(runs/release_3_0.rst). One `make signoff` from a clean checkout of commit bb9e325 with an empty build folder
rebuilt releases 1.0 to 2.0 with the figures above and gave these figures again at the release bars, with every check
of the project passing and logs equal to the working build's, in 3 h 05 min (runs/release_3_0.rst, section 8).
Release 2.0's figure is given in parentheses.

| Target | Specification or goal | moc_bank_1g | kunzite_moc_a_1g | kunzite_moc_b_1g |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup slack, SS, func, at 1000 ps | >= +20 ps | +66.5 ps | +60.3 ps | +77.7 ps |
| Hold slack, FF, func / shift | >= 0, recorded | +9.6 / +9.6 ps | +17.7 / +18.0 ps | +15.6 / +15.9 ps |
| Power at the workload, TT | recorded | 27.35 mW (25.27) | 141.66 mW (128.49) | 141.58 mW (128.72) |
| Static IR drop | 1.0% bank, 2.0% top | 0.23% | 1.58% | 1.75% |
| Insertion delay, SS, latest sink | <= 595 ps (714 via divider) | 162.5 ps | 300.2 ps (545.7) | 312.9 ps (600.6) |
| Clock skew of clk's registers, SS | <= 100 ps | 17.7 ps | 38.1 ps | 39.0 ps |
| AXI registers against the core registers, worst corner and mode | within 50 ps | - | -40.2 ps (FF, func) | +22.7 ps (SS, func) |
| SLVT share of cells | <= 35% | 0.0% | 5.4% | 4.5% |
| Flat setup / hold across the hierarchy (func, SS / FF) | >= 0 | - | +46.4 / +15.1 ps | +70.6 / +18.1 ps |
| Cells at synthesis (placed) | recorded | 3,060 (6,138) | 20,334 (32,407) | 20,334 (30,990) |
| Starting utilization of the partition | 52% | 49.8% | - | - |
| Lookup to rename | <= 6 cycles, as release 2.0 | - | 5 | 5 |

## Views

`make views` writes the hand-off views after `make signoff`, `make views-eco` those of the release 1.1 layouts
under `build/NAME_eco/views`, `make views-spare` those of the release 1.2 layouts under `build/NAME_spare/views` and
`build/NAME_metal/views`, `make views-r2` those of release 2.0 under `build/NAME_r2/views` (the bank's under
`build/moc_bank_r2`) and `make views-1g` those of the 1 GHz grade under `build/NAME_1g/views` (the bank's under
`build/moc_bank_1g`): for each top revision NAME under `build/NAME/views`
the merged GDS, the LEF abstract, Liberty at slow, typical and fast, the final netlist, sign-off's SPEF at each
corner, self-contained SDC for the func and shift modes, and the pin order file; for the partition its GDS, LEF,
Liberty per corner, netlist and SPEF under `build/moc_bank`. The Integration Notes (doc/integration.rst) describe
them, with the clocks, resets, test, power and the obligations of the core.

## Status

Closed: specification, interface and design review (29 cases, nine from a review of the replanned outline and
one from the release bars); Murphi models of the invalidation ordering; reference model and self-checking testbench (twelve runs,
30 of 30 and 20 of 20 mutants caught, 99% line and branch coverage); RTL freeze with the replanned outlines;
both levels placed, clocked, routed and written to GDS and every hand-off view; SIGNOFF PASS at `moc_bank`,
`kunzite_moc_a` and `kunzite_moc_b`; the project's own checks pass on the final layouts (floorplan with aspect and
channels, clock, cell share, flat timing, pin comparison on DEFs and pin order files, scan shift through every
chain, four-state reset, timing models and hand-off constraints).

Closed for release 1.1: the frozen outlines are goals of the locked limits; the change is specified and reviewed
(design review cases 30 to 38), patched into a copy of the RTL, reference model and testbench (the move_elim test,
all twelve runs passing, 30 of 30 and 20 of 20 mutants caught, 99% line and branch coverage), added to both routed
tops by a scripted ECO, signed off with its own configurations, and passed at the release bars; the project's own
checks pass on the ECO layouts as well.

Closed for release 1.2: design review case 33 has its run (the enable_hold test) and the testbench judges a
fusion-bit write whose window covers a block (the fuse_window test), both in release 1.0's testbench with release
1.1's patches brought up to date; the spare-cell plan (Specification, section 18); bit 4 specified, reviewed (design
review cases 39 to 53) and patched into a copy after release 1.1's patches (the hints_off test, all twelve runs
passing, 30 of 30 and 20 of 20 mutants caught); both spare bases and both metal-only ECOs signed off with their own
configurations and passed at the release bars; the project's own checks pass on the four new layouts.

Closed for release 2.0: the power breakdown of release 1.2 and the plan (Specification, section 19); a fresh review
of the plan (design review cases 54 to 63); the release 2.0 pipeline model (`make model`); the change as a third
patch set, with the locked top testbench passing its twelve runs on it unchanged, the port comparison with release
1.2 finding no difference, and the partition's testbench extended for `rd_match` (100% lines and branches, 28 of 30
and 20 of 20 mutants); the bank and both tops from synthesis with spare clusters at both levels, signed off with
their own configurations, power 29% under release 1.2's and setup above half of it; the project's own checks on the
new layouts with their failing cases.

Closed for release 3.0: release 2.0's findings (the two surviving partition mutants are caught by the SRAM model
of the clocking rule, 30 of 30 and 20 of 20; each level's worst paths, the cause of revision B's fall to +68.4 ps and
of its later axi_clk, and the core clock's own insertion and skew, in runs/release_3_0.rst); release 2.0 timed at
1 GHz and grouped by unit and stage; the plan (Specification, section 20) and a fresh review of it (design review
cases 64 to 73); the grade's three levels from synthesis at 1000 ps, signed off with their own configurations and
the +20 ps setup goal met at each; the port comparison with release 2.0 finding no difference in 132,124 cycles;
the project's checks on the new layouts; one `make signoff` of all fifteen configurations from a clean checkout
of commit bb9e325, with every check passing, in 3 h 05 min.

Open: the feeds are modelled as 16 um pads along the M9 straps at the sites of
section 12.1, and the package's bump map still has to be laid out. Revision B meets hold at FF by 3.9 ps, on a
port input. The hold margin and every timing figure rest on the SRAM's typical-only view with a 10% derate. The
fill strip's share in clearing the channel mouth was not isolated (design review, case 22). The change as first
stated gave every slot to the group accepted at the port; the specification forms the held last instruction with
the next group of its block (design review, case 34). Bit 4 is sampled once per line as it enters W1, not per group
as the change asked, because per-group sampling would need a flag kept with every slot of the line so far (design
review, case 39). Up to release 1.2 the partition has no spare cells, so a fix inside release 1.2's `moc_bank` needs a new bank
base; release 2.0's bank holds twelve clusters. After release 1.2 the west strip's nearest complete spare cluster is
up to 31.4 um (A) and 34.7 um (B) from a register, since the hint gates used spares of three and four clusters
there. Release 2.0's revision B meets hold in shift by 4.8 ps, and its revision A meets hold at FF by 7.7 ps. The
grade's bank meets hold at FF by 9.6 ps. The grade moves the AXI registers' clock about 300 ps earlier against the clk
pin, which the AXI agent of a parent balanced to release 2.0 must be timed against again (Interface, section 11).

## Release 1.0

Release 1.0 ships revisions A and B of `kunzite_moc` with the `moc_bank` partition, from the layouts of commit
9bf48f2; later commits change documents only. The release bars of the sign-off command (`signoff run --release`),
run on the clean checkout's layouts, gave these verdicts:

| Level | Release verdict |
|---|---|
| moc_bank | SIGNOFF PASS |
| kunzite_moc_a | SIGNOFF PASS |
| kunzite_moc_b | SIGNOFF PASS |

A first attempt at commit d46fdb8 failed at the partition, whose valid pipeline the top never reads, so the top's
testbench could not catch faults in it (13 of 20 control mutants); the partition's own testbench is now its main
bench (design review, case 29). The known limitations are the open items of the status above.

## Release 1.1

Release 1.1 adds FUSE_DIS bit 3, move elimination disabled (RW, reset 0, reads back; Interface, sections 7.2 and
8). While it is set every slot is formed with elim = 0, and fusion, hints and the cache work as before. Lines
already cached keep their marks, so software writes the bit and then CTRL = 0x3. The partition `moc_bank` and its
views are those of release 1.0.

The tops are the ECO layouts `kunzite_moc_a_eco` and `kunzite_moc_b_eco`, made from the routed databases of
release 1.0 by `flow/eco.tcl` (commit 45df2a0; later commits change documents and one heading printed by the
pin check). The frozen RTL, testbench and scripts are unchanged, and the
change to the RTL, reference model and testbench is the patch set in `eco/move_elim_disable`, which make applies
to a copy. The release bars of the sign-off command on both ECO configurations gave these verdicts:

| Level | Release verdict |
|---|---|
| kunzite_moc_a_eco | SIGNOFF PASS |
| kunzite_moc_b_eco | SIGNOFF PASS |

Of the views, the GDS, netlist, SPEF and Liberty of each top change, and the hand-off SDC changes only in the
numbers of its port delays, which follow the mean clock arrival at the port registers (1.6 ps at most, in
revision A's func mode). The LEF abstract and the pin order files equal those of release 1.0 but for the layout's
name, and the pin comparison finds no pin moved.

## Using the repository

The sign-off command `signoff` is a required tool; only its SIGNOFF PASS counts as signed off. The other tools,
their versions and which one runs each step are listed in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at every level and release, the partition's flow through placement with the floorplan check and the equivalence proof, the early sign-off runs and every check's failing case, in three lists side by side |
| `make signoff` | rebuilds every level to GDS, signs off `moc_bank`, then both tops, then writes the views and runs the project's own checks; then applies the release 1.1 ECO to both tops, signs off both ECO configurations, writes their views and runs the same checks on them; then builds both spare bases and both metal ECOs of release 1.2, signs them off and runs the same checks and the mask check; then signs off the three release 2.0 levels at the release bars (built beside the others), writes their views and runs their checks; then does the same for the three levels of the 1 GHz grade; and reads the port comparisons with release 1.2 and with release 2.0, which run beside the builds |
| `make eco-a`, `make eco-b` | the release 1.1 ECO on a top's routed release 1.0 database (`make eco-source` applies the patches, `make eco-synth` synthesizes the patched RTL) |
| `make views-eco`, `make check-eco` | the views of the ECO layouts and the project's checks on them, with the pin comparisons against release 1.0 |
| `make spare-a`, `make spare-b` | the release 1.2 spare base on a top's release 1.1 layout |
| `make metal-a`, `make metal-b` | the release 1.2 metal-only ECO on a spare base (`make eco2-source` applies both releases' patches, `make eco2-synth` synthesizes the patched RTL) |
| `make views-spare`, `make check-spare`, `make check-masks` | the views of the release 1.2 layouts, the project's checks on them with the pin comparisons, and the masks that the metal ECO changes |
| `make r2-source`, `make views-bank-r2`, `make r2-a`, `make r2-b` | release 2.0: the patched sources, the new bank base to its views, and each top from synthesis to GDS |
| `make views-r2`, `make check-r2`, `make check-r2-ports` | the views of the release 2.0 layouts, the project's checks on them with the pin comparisons, and the port comparison with release 1.2 |
| `make g1-source`, `make views-bank-1g`, `make g1-a`, `make g1-b` | release 3.0, the 1 GHz grade: its sources, the bank to its views, and each top from synthesis to GDS |
| `make views-1g`, `make check-1g`, `make check-1g-ports` | the views of the grade's layouts, the project's checks on them with the pin comparisons, and the port comparison with release 2.0 |
| `make views` | the hand-off views of every level, after sign-off |
| `make bench`, `make bench-sim` | the testbench in Verilator and in the simulator |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make checks check-scan check-reset-x check-liberty check-handoff-sdc check-pin-orders` | the project's own checks |

Stages rerun only when the content of their inputs changes. `build/` is a working folder and is never committed.
Constraints are in constraints/ (by level and mode), layout scripts in flow/, sign-off configurations in signoff/,
run records and pictures in runs/, documents in doc/.

## Release 1.2

Release 1.2 adds FUSE_DIS bit 4, rename hints disabled (RW, reset 0, reads back; Interface, sections 7.2 and 8).
While it is set, every line that enters W1 is written with all hints 0, and fusion, move elimination and the cache
work as before. The bit is sampled once per line, as the line enters W1, so a block whose groups straddle the write
follows its last group. Lines already cached keep their hints, so software writes the bit and then CTRL = 0x3. The
partition `moc_bank` and its views are those of release 1.0.

The base layers of both tops now hold spare cells: 58 clusters in revision A and 54 in revision B, each of 19
spares and a tie cell, placed into the routed layouts of release 1.1 by `flow/spare.tcl` without moving any cell
(`kunzite_moc_a_spare`, `kunzite_moc_b_spare`; Specification, section 18). The tops of release 1.2 are the metal
ECOs `kunzite_moc_a_metal` and `kunzite_moc_b_metal`, made on the spare bases by `flow/metal.tcl` from 13 spares
each, with no cell added, removed, moved or resized and the fill unchanged. The masks of M1 to M7 and V1 to V6
change, and those of M8, V8 and M9 and of the base layers are reused. The frozen RTL and layout scripts are
unchanged, so releases 1.0 and 1.1 rebuild exactly; the change to the RTL, reference model and testbench is the
patch set in `eco/rename_hints_disable`, which make applies after release 1.1's to a copy. The figures above come
from commit 1afc037. The release bars of the sign-off command gave these verdicts:

| Level | Release verdict |
|---|---|
| kunzite_moc_a_spare | SIGNOFF PASS |
| kunzite_moc_b_spare | SIGNOFF PASS |
| kunzite_moc_a_metal | SIGNOFF PASS |
| kunzite_moc_b_metal | SIGNOFF PASS |

Of the views, the GDS, netlist, SPEF and Liberty of each top change; the LEF abstract and the pin order files equal
those of release 1.1 but for the layout's name, the hand-off SDC changes only in the numbers of its port delays, and
the pin comparisons find no pin moved.

## Release 2.0

Release 2.0 is a power recovery on a new base of the partition and both tops, built from synthesis. At the top's ports
it does exactly what release 1.2 does, cycle for cycle, in the same outlines, pins and pin order, and it draws 29% less
power at the workload: 128.49 mW in revision A and 128.72 mW in revision B, against 181.29 and 181.48 mW. Almost all of
the power was the SRAMs' clock energy, which their view charges on every edge. Each SRAM is now clocked only when it is
read or written, and the tags are read one cycle ahead, so that a bank reads its slots only for a lookup whose tag
matched its way (new bank input `rd_match`; Specification, section 19; Interface, section 2). Load enables on the
bank's op_data and W2 registers, the select's skid and the valid bits save the rest.

The partition now holds spare cells: twelve clusters of 13 spares and a tie cell, two in each unpack column and four
north of the SRAMs. The tops hold release 1.2's 58 and 54 clusters, placed with the placement. The sources of
releases 1.0 to 1.2 are unchanged, so they rebuild exactly; the change to the RTL and the partition's testbench is the
patch set in `eco/power_recovery`, which make applies after releases 1.1's and 1.2's to `build/r2/src`. The locked top
testbench runs on it unchanged, and the port comparison with release 1.2 finds no difference in 132,124 cycles.
The sign-off configurations are `moc_bank_r2`, `kunzite_moc_a_r2` and `kunzite_moc_b_r2`.

Every view of release 2.0 is new: the bank's LEF gains the pin `rd_match` beside `rd_hold`, with every other pin
where it was, and its Liberty, GDS, netlist and SPEF are new; the tops' LEF and pin order files equal those of release
1.2 but for the layout's name, and their GDS, netlist, SPEF and Liberty are new.

The figures above come from commit fb31727. The release bars of the sign-off command, run by `make signoff` on the
clean checkout's layouts, gave these verdicts:

| Level | Release verdict |
|---|---|
| moc_bank_r2 | SIGNOFF PASS |
| kunzite_moc_a_r2 | SIGNOFF PASS |
| kunzite_moc_b_r2 | SIGNOFF PASS |

## Release 3.0

Release 3.0 is a 1 GHz speed grade of release 2.0: the core clock runs at 1000 ps, axi_clk at 2000 ps (the outside
agent at 500 MHz) and scan shift at 10 ns, in the same outlines with the same pins and pin order, and with release
2.0's function cycle for cycle (Specification, section 20; Interface, section 11). The lookup still reaches rename
five cycles after it is taken. Timed at 1 GHz, release 2.0's layouts missed setup by up to 182 ps, mostly on paths from
axi_clk into the core, which lost 310 to 380 ps to the late AXI clock, and on deep paths that repair had left at
1250 ps (runs/timing_release_2_0_at_1g.rst). No change of the RTL was needed: the bank and both tops are built again
from synthesis at 1000 ps, the divider and the lockup latch after it hang on the clk root buffer, so that the AXI
registers are clocked within 50 ps of the core registers, no scan segment ends on the divider, and the flow's own
constraints leave scan_en's setup out of repair and hold scan_in and the AXI inputs 60 ps early. The grade draws
141.7 mW (A) and 141.6 mW (B) at the workload.

The sign-off configurations are `moc_bank_1g`, `kunzite_moc_a_1g` and `kunzite_moc_b_1g`, each with the locked limits
of the grade. The sources are release 2.0's (`make g1-source` copies them to `build/g1/src`; the patch set
`eco/speed_grade` is empty), so releases 1.0 to 2.0 rebuild exactly. Every view of the grade is new: Liberty at the
grade's constraints, GDS, netlist, SPEF and the self-contained SDC; the LEF abstracts and pin order files equal release
2.0's but for the layout's name. The AXI registers are clocked 282 to 343 ps after the clk pin at SS, against 584 to 640
ps in release 2.0, which the hand-off views carry (Interface, section 11).

The figures above come from commit 2179b52. The release bars of the sign-off command (`signoff run --release`), run on
the same layouts of the working build, gave these verdicts:

| Level | Release verdict |
|---|---|
| moc_bank_1g | SIGNOFF PASS |
| kunzite_moc_a_1g | SIGNOFF PASS |
| kunzite_moc_b_1g | SIGNOFF PASS |

One `make signoff` from a clean checkout of commit bb9e325 with an empty build folder rebuilt every level and gave
SIGNOFF PASS at all fifteen configurations (releases 1.0 to 2.0 with their recorded figures, and the grade's three
at the release bars with the figures above), with every check of the project passing on every layout and both port
comparisons finding no differing cycle, in 3 h 05 min (run record *Release 3.0, 1 GHz speed grade*, section 8).
Two earlier clean runs were ended with their sessions; the own clock check now runs a level's corners side by side
and finds the clock-generating registers once (commits 10c8cd2 and ab78149), which took a top's clock check from
about 30 minutes to about two.
