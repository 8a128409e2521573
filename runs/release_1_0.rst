..
   ----------------------------------------------------------------------------
   release_1_0.rst: clean-checkout sign-off and release bars
   ----------------------------------------------------------------------------

==============================
Release 1.0, sign-off records
==============================

1. Clean-checkout sign-off
==========================

``make -j2 signoff`` ran from a fresh clone of commit 9bf48f2 with an empty build
folder. It built every level to GDS, signed off moc_bank, kunzite_moc_a and
kunzite_moc_b in that order, wrote the views and ran every check of the project.
It ended with exit 0 after 2,914 s of wall time. The verdict lines were::

    SIGNOFF PASS moc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kunzite_moc_a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level passed its record check, and every figure of the three reports equals
that of the runs recorded in runs/signoff.csv. The project's checks printed no miss.
Their main figures were as follows.

=========================================  ==================  ==================
Check                                      Revision A          Revision B
=========================================  ==================  ==================
Floorplan: aspect, widest plain channel    2.01, 1.152 um      1.95, 11.522 um
Flat timing: setup SS, hold FF (func)      +87.9, +18.8 ps     +45.1, +8.6 ps
Clock: latest clk and axi_clk sink, SS     336.6, 562.9 ps     324.0, 548.9 ps
Timing model against the routed top        18.2 ps at worst    16.7 ps at worst
Hand-off constraints against sign-off      0.000 ps            0.000 ps
Scan shift, flops a chain                  1,291 to 1,296      1,291 to 1,296
Four-state reset, unknown outputs          0                   0
Pins moved, A against B                    54 east, by 10 um
=========================================  ==================  ==================

The partition's floorplan check gave a widest plain channel of 9.038 um and a
utilization of 54.2% at the stitched placement. CI (``.ci/run``, with an empty
home folder) passed on a fresh clone of the same commit in 331 s.

2. Release bars
===============

``signoff run --release`` then ran on the same layouts for each level in turn, with
the verdicts below::

    SIGNOFF PASS moc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kunzite_moc_a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. First release attempt
========================

The same sequence at commit d46fdb8 passed every ordinary sign-off run and check,
but the release bars failed at the partition::

    FAIL  mutants      1 of 2 items passed, 123 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF FAIL moc_bank (not signed off): 28 passed; failed: mutants

Both tops then failed only their levels check on the partition's release report.
At a release only a design's main bench counts. The partition's main bench was then
the top-level testbench, observing u_bank0, and the seven surviving control mutants
sat in the bank's valid pipeline (lk2_valid and op_valid), whose output the top never
reads. A checker of each bank's op_valid in the top-level testbench caught all seven
in a scratch copy, but the sign-off design check refused it, since it reads inside
the design, so it was not committed.

The partition's own testbench, which drives the bank at its ports and checks op_valid
in every cycle, became its main bench, with a workload run that carries the top's
traffic (Design Review, case 29). With it alone every mutant of the draw is caught,
20 of 20 in control logic. Its workload gives the bank 37.56 mW against 37.12 mW
from the top's workload, and the tops 181.3 and 181.5 mW against 179.5 and 179.7 mW.
Every other figure stayed the same.
