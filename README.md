# KUNZITE-MOC

KUNZITE-MOC is the decoded macro-op cache of one core of a 128-core Arm-architecture server processor. It holds
4 ways of 128 sets of eight-slot lines (4,096 slots of 64 bits). A fill unit fuses adjacent instruction pairs
(compare and branch, address generation, wide move), marks register moves for elimination, records producer-slot
rename hints and writes each block as one line. A lookup from the branch predictor reads all four ways at once,
and a hit delivers eight 96-bit rename-ready ops to rename five cycles after the lookup is taken. The design is
ASAP7 at 800 MHz, with four hardened copies of the way-bank partition `moc_bank` under the top `kunzite_moc`,
which ships as revision A and as revision B with a 10 um strip ceded at the east edge.

<img src="runs/kunzite_moc_a_finish.png" width="640" alt="Revision A, routed">

The picture is revision A after routing: fill strip west, four banks around the spine, lookup and tag SRAMs east.

## Targets and results

Every figure below comes from the sign-off runs and the project's own checks at commit 73cb252, in which all
three levels gave SIGNOFF PASS. Figures that rest on the SRAM's typical-only timing view are estimates, as the
sign-off reports note.

| Target | Specification | moc_bank | kunzite_moc_a | kunzite_moc_b |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 38 ps | >= 0 at 1250 ps | +126.1 ps | +66.5 ps | +80.6 ps |
| Hold slack, FF, 8 ps | >= 0 | +17.8 ps | +18.6 ps | +17.9 ps |
| Flat setup / hold across the hierarchy (func, SS / FF) | >= 0 | - | +62.6 / +18.4 ps | +71.2 / +15.0 ps |
| Insertion delay to flops and SRAMs, SS | <= 595 ps (714 via divider) | 182.7 ps | 327.8 ps (562.6 axi_clk) | 341.8 ps (608.3 axi_clk) |
| Clock skew, SS | <= 100 ps | 21.9 ps | 30.0 ps | 34.7 ps |
| Static IR drop | 1.0% bank, 2.0% top | 0.31% | 1.42% | 1.42% |
| SLVT share of cells | <= 35% | 0.0% | 2.3% | 2.4% |
| Sustained hit rate | >= 7.95 ops/cycle | 8.000 | 8.000 | 8.000 |
| Lookup to rename | <= 6 cycles | 5 | 5 | 5 |
| Router violations, routing layers | 0, M1-M6 / M1-M7 | 0 | 0 | 0 |
| Cells at synthesis (placed) | 20,000 / 18,000 estimated | 3,047 (5,735) | 20,540 (30,919) | 20,540 (31,745) |
| Die | 52% start (bank), about 2:1 (top) | 142.884 x 45.630 um | 405.82 x 122.31 um | 395.82 x 122.31 um |
| Power at the workload, TT | - | 37.2 mW | 180.0 mW | 179.9 mW |
| Pins, revision A against B | only east pins move | - | 54 east pins moved by 10 um, none else | |
| Scan chains | 8, full scan | 8 (162-163 flops) | 8 (1291-1296 flops) | 8 |

Two figures depart from the plan. The design holds about 54,000 placed cells with its four banks, not about
98,000, because the bank's unpack is mostly wiring (3,047 cells against 20,000 estimated); `SETS` stays 128, since
64 or 256 changes the SRAM count rather than the logic (Specification, section 2). The top is 3.2 times as wide as
deep, not about twice, because a bank at 52% starting utilization is 45.63 um deep where the plan took 75 um
(Specification, section 11).

## Status

Closed: specification, interface and design review; Murphi models of the invalidation ordering; reference model
and self-checking testbench (twelve runs, 30 of 30 and 20 of 20 mutants caught, 99% line and branch coverage);
RTL freeze with the frozen outlines (Specification, section 15); both levels placed, clocked, routed and written
to GDS, LEF and Liberty; SIGNOFF PASS at `moc_bank`, `kunzite_moc_a` and `kunzite_moc_b`; the project's own
checks (floorplan, clock, cell share, flat timing, pin comparison, scan shift through every chain, four-state
reset) pass on the final layouts.

Open: the tops' own abstract (LEF) and timing views (Liberty) are not built yet; the partition's are, and the tops
are delivered as GDS, DEF, netlist, SPEF and SDC. The CI run from a clean clone took 4 minutes 46 seconds. The frozen outline is stated in the specification but is not yet part of the locked sign-off limits. The
feeds are modelled as 16 um pads along the M9 straps, and the package's bump map still has to be laid out
(runs/kunzite_moc_ir.rst). No ECO has been asked for.

## Using the repository

The sign-off command `signoff` is a required tool; only its SIGNOFF PASS counts as signed off. The other tools,
their versions and which one runs each step are listed in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at every level, the partition's flow through placement with the floorplan check and the equivalence proof, and the early sign-off runs |
| `make signoff` | rebuilds every level to GDS, signs off `moc_bank`, then both tops, then runs the project's own checks |
| `make views-bank`, `make gds-top-a`, `make gds-top-b` | the hand-off views under build/: the partition's GDS, LEF and Liberty per corner; each top's GDS, DEF, netlist and SPEF |
| `make bench`, `make bench-sim` | the testbench in Verilator and in the simulator |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make checks check-scan check-reset-x` | the project's own checks |

Stages rerun only when the content of their inputs changes. `build/` is a working folder and is never committed.
Constraints are in constraints/ (by level and mode), layout scripts in flow/, sign-off configurations in signoff/,
run records and pictures in runs/, documents in doc/.
