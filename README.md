# KUNZITE-MOC

KUNZITE-MOC is the decoded macro-op cache of one core of a 128-core Arm-architecture server processor. It holds 4
ways of 128 sets of eight-slot lines (4,096 slots of 64 bits). A fill unit fuses adjacent instruction pairs
(compare and branch, address generation, wide move), marks register moves for elimination, records producer-slot
rename hints and writes each block as one line. A lookup from the branch predictor reads all four ways at once, and
a hit delivers eight 96-bit rename-ready ops to rename five cycles after the lookup is taken. The design is ASAP7,
with four hardened copies of the way-bank partition `moc_bank` under the top `kunzite_moc`, which ships as revision
A and as revision B with a 10 um strip ceded at the east edge. Release 2.0 runs at 800 MHz, release 3.0 is a
1 GHz speed grade of the same function, outlines and pins, and release 4.0 is a derivative with 256 sets per way
(8,192 slots) on the 256 x 64 SRAM, at 800 MHz, in larger outlines.

<img src="runs/kunzite_moc_b_1g_finish.png" width="560" alt="Revision B of release 3.0, routed">

The picture is revision B of release 3.0 after routing: fill strip west, four banks around the spine and the centre
channel, lookup logic and tag SRAMs east, rename pins south.

## Targets and results

The table gives the targets of the specification against the figures of the signed-off layouts, as bank / revision
A / revision B. Every timing and power figure is an estimate on the SRAM's typical-only timing view, as the
sign-off reports and the Liberty views note. Releases 1.0 to 1.2, the figures before each change and the verdicts
of each release are in the [Release Notes](doc/release_notes.rst).

| Target | Specification or goal | Release 2.0, 800 MHz | Release 3.0, 1 GHz | Release 4.0, 8K slots, 800 MHz |
|---|---|---|---|---|
| Layouts and run | | commit 9cb8be5, the working build's whole sign-off runs, given again by a clean `make signoff` in 3 h 08 min ([run record](runs/reset_entry.rst)) | commit 9cb8be5, the working build's whole sign-off runs, given again by a clean `make signoff` in 3 h 08 min ([run record](runs/reset_entry.rst)) | commit 9cb8be5, the working build's whole sign-off runs, given again by a clean `make signoff` in 3 h 08 min ([run record](runs/reset_entry.rst)) |
| Sign-off verdict at the release bars | SIGNOFF PASS | PASS / PASS / PASS | PASS / PASS / PASS | PASS / PASS / PASS |
| Setup slack, SS 0.63 V 100 C, func | >= half of release 1.2's (2.0), >= +20 ps (3.0) | +80.6 / +61.7 / +88.7 ps | +52.4 / +65.7 / +49.2 ps | +70.5 / +69.7 / +63.5 ps (>= +20 ps) |
| Hold slack, FF, worst mode | >= 0 | +12.1 / +12.3 / +10.3 ps | +10.6 / +17.0 / +17.3 ps | +13.3 / +16.2 / +18.4 ps |
| Flat setup / hold across the hierarchy (func, SS / FF) | >= 0 | A +53.9 / +13.4 ps, B +81.1 / +10.7 ps | A +69.4 / +16.6 ps, B +41.6 / +18.5 ps | A +64.3 / +18.2 ps, B +56.4 / +18.8 ps |
| Power at the workload, TT | A <= 163.1 mW, B <= 163.3 mW (2.0), recorded (3.0) | 25.27 / 128.46 / 128.39 mW | 27.35 / 141.53 / 141.87 mW | 27.72 / 139.00 / 138.93 mW (recorded) |
| Static IR drop | 1.0% bank, 2.0% top | 0.21 / 1.29 / 1.48% | 0.23 / 1.69 / 1.78% | 0.22 / 1.05 / 1.14% |
| Insertion delay, SS, latest sink | <= 595 ps (714 via divider) | 167.7 / 595.9 / 614.9 ps (tops: axi_clk) | 183.8 / 336.9 / 346.7 ps (B: axi_clk) | 189.6 / 580.2 / 632.8 ps (tops: axi_clk) |
| Clock skew of clk's registers, SS | <= 100 ps | 17.9 / 30.7 / 43.2 ps | 14.2 / 38.3 / 31.7 ps | 11.7 / 31.3 / 39.9 ps |
| AXI registers against the core registers | within 50 ps (3.0) | - | A -28.3 ps (FF, func), B +31.1 ps (SS, func) | - |
| SLVT share of cells | <= 35% | 0.2 / 3.9 / 4.9% | 0.0 / 5.1 / 8.9% | 0.2 / 4.7 / 4.3% |
| Cells at synthesis (placed) | 20,000 / 18,000 estimated | 3,060 (5,962) / 20,144 (32,724) / 20,144 (30,665) | 3,060 (6,058) / 20,910 (32,297) / 20,910 (31,833) | 3,063 (6,188) / 23,341 (36,254) / 23,341 (35,929) |
| Spare clusters, farthest register from one | 12 / 58 / 54, <= 25 um | 21.8 / 24.7 / 24.5 um | 20.3 / 24.3 / 24.7 um | 16 / 73 / 65, 18.8 / 24.3 / 24.3 um |
| Die (aspect) | 52% start (bank), 1.8 to 2.2 wide over deep (top) | 102.924 x 63.720 / 318.394 x 158.490 (2.01) / 308.394 x 158.490 um (1.95) | same outlines, bank start 49.8% | 137.268 x 86.130 (52.0% start) / 387.082 x 203.310 (1.904) / 377.082 x 203.310 um (1.855) |
| Timing model against the routed top, hand-off SDC | within 25 ps, same worst slack | A 7.7 ps, B 9.3 ps, SDC equal to 0.001 ps | A 16.7 ps, B 19.1 ps, SDC equal in both modes | A 6.1 ps, B 19.0 ps, SDC equal in both modes |
| Pins against the earlier release | none moved (bank: rd_match added in 2.0), A against B east only | bank 1,317 kept and 1 added, tops none of 1,656 moved | bank 1,318 kept, tops none of 1,656 moved | new outlines; bank LEF and pin order file alike (1,320 pins); A against B east only (54 of 1,658) |
| Ports at the top, cycle for cycle | as the earlier release (2.0: except in the first cycle of a core reset, Interface 9.1) | 132,072 cycles against 1.2 with the reset-entry mend, none differing | 132,072 cycles against 2.0, none differing | release 2.0's function with 8-bit sets; capacity run over all 1,024 lines |
| Sustained hit rate, lookup to rename | >= 7.95 ops/cycle, <= 6 cycles | 8.000, 5 | 8.000, 5 | 8.000, 5 |

## Status

Closed (in full in each release's section of the release notes):

- Release 1.0: specification, interface, design review (cases 1 to 29), Murphi models of the invalidation ordering,
  reference model and self-checking testbench, RTL freeze with the replanned outlines, both levels to GDS and every
  hand-off view, SIGNOFF PASS and the project's own checks.
- Release 1.1: FUSE_DIS bit 3, move elimination disabled (cases 30 to 38), added to both routed tops by a scripted
  ECO.
- Release 1.2: FUSE_DIS bit 4, rename hints disabled (cases 39 to 53) on spare bases by metal-only ECOs, and the
  spare-cell plan.
- Release 2.0: power recovery from synthesis (cases 54 to 63), 29% under release 1.2's power, with spare clusters
  at both levels and the pipeline model.
- Release 3.0: the 1 GHz grade from synthesis at 1000 ps (cases 64 to 73) and release 2.0's findings, with the
  grade's worst paths recorded.
- Release 4.0: the 8K-slot derivative with 256 sets per way on the 256 x 64 SRAM (patch set `eco/cache_8k`, cases
  74 to 82), from synthesis in new outlines, with spare clusters at both levels and the capacity run.
- Reset entry and sign-off checks (release notes, section 8): the core ports low from the first cycle of a core
  reset and the SRAM models' clocking rule held off in shift, each with a test that failed before its mend; the
  SRAM's setup and hold times derated; scan_en timed in shift with its settle time (Interface, section 10); the
  units' assertions in full. Releases 2.0 to 4.0 rebuilt from synthesis at commit 9cb8be5; a clean `make
  signoff` of 9cb8be5 gave SIGNOFF PASS at all eighteen configurations of releases 1.0 to 4.0 (2.0 to 4.0 at the
  release bars), with every check passing, in 3 h 08 min; CI of 9cb8be5 passed in 1,124 s.
- The Interface and Integration Notes state rename's bar on waiting for the lookup port, CTRL bit 1 as a read
  performs it, the cycle of a line write, the lag of a counter, the counting of cancelled blocks and held ninth
  slots, a counter write with no strobe, a counter access at the end of a core reset and the AXI bounds (commit
  641e6f3).
- The Specification (section 19), the Integration Notes (section 13) and the release notes (section 5) state that
  release 2.0's ports equal release 1.2's cycle for cycle except in the first cycle of a core reset (commit
  74e8fcd, documents only).
- Releases 1.0 to 1.2 stay frozen with the faults of release notes, section 2.5.

Open, each given in full in the release notes, section 9:

- The feeds are modelled as 16 um pads on the M9 straps (Specification, section 12.1), and the package's bump map
  is not yet laid out.
- Every timing figure and hold margin rests on the SRAM's typical-only view with a 10% derate.
- Thin hold margins at FF: revision B of releases 1.0 to 1.2 by 3.9 ps on a port input, release 2.0's revision B by
  10.3 ps and revision A by 12.3 ps, the grade's bank by 10.6 ps.
- The fill strip's share in clearing the channel mouth was not isolated (Design Review, case 22).
- The held last instruction is formed with the next group of its block, not as the release 1.1 change was first
  stated (Design Review, case 34).
- Bit 4 is sampled once per line as it enters W1, not per group (Design Review, case 39).
- Release 1.2's bank has no spare cells, so a fix inside it needs a new bank base (release 2.0's holds twelve).
- After release 1.2 the west strip's nearest complete spare cluster is up to 31.4 um (A) and 34.7 um (B) from a
  register.
- The grade clocks the AXI registers about 270 ps earlier against the clk pin, so a parent's AXI agent balanced to
  release 2.0 must be timed again (Interface, section 11).
- Release 4.0 clocks its port registers at other times against the clk pin than release 2.0 (Interface, section
  12), its bank's power rests on a workload run that clocks the slot SRAMs more often than release 2.0's, and its
  capacity cases (`make check-cases-capacity`) run outside CI and `make signoff`.

## Using the repository

The sign-off command `signoff` is a required tool, and only its SIGNOFF PASS counts as signed off. The other tools,
their versions and which one runs each step are listed in [tools/README.rst](tools/README.rst). `make ci` is the
test command, which CI runs from a fresh clone ([.ci/run](.ci/run)).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at every level and release, the partition's flow through placement with the floorplan check and the equivalence proof, the early sign-off runs and every check's failing case, in four lists side by side |
| `make signoff` | rebuilds every level of releases 1.0 to 4.0 to GDS and signs off its eighteen configurations (2.0's to 4.0's at the release bars), writes their views, runs the project's own checks on every layout and reads the port comparisons with release 1.2 and with release 2.0; releases 1.0 to 1.2 and releases 2.0 to 4.0 run as two lists side by side |
| `make views` | release 1.0's hand-off views after sign-off (`views-eco`, `views-spare`, `views-r2`, `views-1g` and `views-8k` for the later releases) |
| `make bench`, `make bench-sim` | the testbench in Verilator and in the simulator |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make check-cases-capacity` | release 4.0's capacity run on its sources and on the two bad copies of tests/cases, which must fail (outside CI, about 5 minutes) |
| `make checks check-scan check-reset-x check-liberty check-handoff-sdc check-pin-orders` | the project's own checks |

Each release's own targets are listed in its section of the release notes. Stages rerun only when the content of
their inputs changes. `build/` is a working folder and is never committed. Constraints are in constraints/ (by
level and mode), layout scripts in flow/, sign-off configurations in signoff/, run records and pictures in runs/.

## Documents

- [Specification](doc/specification.rst): design, formats, pipelines, floorplan and each release's change
- [Interface](doc/interface.rst): ports, handshakes, registers, collisions and resets
- [Integration Notes](doc/integration.rst): hand-off views, outline, pins, clocks and obligations of the core
- [Design Review](doc/design_review.rst): failing cases of the plan and their cover
- [Invalidation Ordering Models](doc/models.rst)
- [Release Notes](doc/release_notes.rst): each release's change, figures and verdicts, and the open items
- [Run table](runs/README.rst) and the run records and layout pictures in runs/
- [Layout checks](checks/README.rst) and [Tools of the flow](tools/README.rst)
