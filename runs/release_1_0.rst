..
   ----------------------------------------------------------------------------
   release_1_0.rst: clean-checkout sign-off and release bars
   ----------------------------------------------------------------------------

==============================
Release 1.0, sign-off records
==============================

1. Clean-checkout sign-off
==========================

``make -j2 signoff`` ran once from a fresh clone of commit d46fdb8 with an empty
build folder. It built every level to GDS, signed off moc_bank, kunzite_moc_a and
kunzite_moc_b in that order, wrote the views and ran every check of the project.
It ended with exit 0 after 3,177 s of wall time. The verdict lines were::

    SIGNOFF PASS moc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kunzite_moc_a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kunzite_moc_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level passed its record check, so its figures lie within 2% of
runs/signoff.csv, and every figure of the three reports equals that of the runs
recorded there. The project's checks printed no miss. Their main figures were as
follows.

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
utilization of 54.2% at the stitched placement.

2. Release bars
===============

``signoff run --release`` then ran on the same layouts for each level in turn. The
partition failed one check, and both tops failed only on the partition's release
report::

    FAIL  mutants      1 of 2 items passed, 123 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF FAIL moc_bank (not signed off): 28 passed; failed: mutants

    FAIL  levels       0 of 1 items passed, 0 s
            fail moc_bank: build/signoff/release_moc_bank/report.json says FAIL
    SIGNOFF FAIL kunzite_moc_a (not signed off): 29 passed; failed: levels
    SIGNOFF FAIL kunzite_moc_b (not signed off): 29 passed; failed: levels

At a release only a design's main bench counts. The partition's main bench is the
top-level testbench, which observes u_bank0, and all seven surviving control mutants
sit in the bank's valid pipeline (lk2_valid and op_valid), whose output the top never
reads. The partition's own bench catches all of them, and so do the ordinary sign-off
runs, where it counts.

A checker of each bank's op_valid, written from the Interface, section 2, was added
to the top-level testbench in a scratch copy. With it the main bench caught 20 of 20
control mutants and every run still passed, but the sign-off design check failed with
"20 places where the bench reaches inside the design", so the checker was not
committed. The fix needs a decision on the design or on the partition's main bench
(Design Review, case 29), and the release bars stay open until then.
