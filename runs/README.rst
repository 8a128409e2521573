..
   ----------------------------------------------------------------------------
   README.rst: table of the runs that decided something
   ----------------------------------------------------------------------------

=========
Run table
=========

Each run below decided something, and its record in this folder gives the report
lines, the cause and the fix. Setup is at SS with 5% OCV and 38 ps uncertainty,
hold at FF, on the flow's constraints up to the flow's last stage and on the
sign-off modes for sign-off runs. A dash marks a figure that the run did not give.

==========================  ========  ============  ========  =====  =====  ========  ====  ==========  ==============================
Run                         Commit    Stage         WNS (ps)  TNS    Hold   Overflow  DRC   Area (um2)  Record
==========================  ========  ============  ========  =====  =====  ========  ====  ==========  ==============================
bank, first layout          ced6956   fill          +90.7     0      +19.0  0         0     3,725       moc_bank_first_layout.rst
bank, grid at 2.9% drop     ced6956   sign-off      +101.3    0      +17.0  0         0     6,520 die   moc_bank_signoff.rst
bank, first whole run       d52d7a5   sign-off      +126.1    0      +17.8  0         0     6,520 die   moc_bank_signoff.rst
bank, signed off            2198cf8   sign-off      +126.1    0      +17.8  0         0     6,520 die   moc_bank_signoff.rst
top A, first layout         fa097df   fill          +17.6     0      +16.3  0         0     4,457       kunzite_moc_first_layout.rst
top B, first layout         fa097df   fill          +24.3     0      +8.1   0         0     4,177       kunzite_moc_first_layout.rst
top A, drop at 16.5%        fa097df   sign-off      -         -      -      0         0     49,636 die  kunzite_moc_ir.rst
top A, grid rebuilt         8f60964   fill          +59.7     0      +18.4  0         0     49,636 die  kunzite_moc_ir.rst
top A, signed off           b4ca6a0   sign-off      +66.5     0      +18.6  0         0     49,636 die  kunzite_moc_replan.rst
top B, signed off           f58ccbe   sign-off      +80.6     0      +17.9  0         0     48,413 die  kunzite_moc_replan.rst
replan, layout 1            -         global route  -         -      -      19        -     -           kunzite_moc_replan.rst
replan, layout 2, B         -         fill          +33.4     0      +14.6  0         3     50,270 die  kunzite_moc_replan.rst
replan, layout 3, B         3b99235   sign-off      +50.4     0      +17.1  0         0     50,615 die  kunzite_moc_replan.rst
bank, replanned             ef2ad14   sign-off      +119.3    0      +13.4  0         0     6,558 die   kunzite_moc_replan.rst
top A, replanned            ef2ad14   sign-off      +96.1     0      +17.5  0         0     50,462 die  kunzite_moc_replan.rst
top B, replanned            ef2ad14   sign-off      +52.3     0      +3.9   0         0     48,877 die  kunzite_moc_replan.rst
clean make signoff, 3       d46fdb8   sign-off      as above  0      same   0         0     same        release_1_0.rst
release bars, 3 levels      d46fdb8   release       as above  0      same   0         0     same        release_1_0.rst
clean make signoff, 3       9bf48f2   sign-off      as above  0      same   0         0     same        release_1_0.rst
release bars, 3 levels      9bf48f2   release       as above  0      same   0         0     same        release_1_0.rst
ECO B, AND2x2 RVT gates     -         sign-off      +40.7     0      +3.9   0         0     48,877 die  release_1_1.rst
ECO B, AND2x4 SLVT gates    -         sign-off      +49.1     0      +3.9   0         0     48,877 die  release_1_1.rst
ECO A, no hold cell         -         sign-off      +94.5     0      +16.0  0         0     50,462 die  release_1_1.rst
ECO A, hold cell            5b5302a   sign-off      +94.5     0      +17.5  0         0     50,462 die  release_1_1.rst
clean make signoff, 5       ad56c6f   sign-off      as above  0      same   0         0     same        release_1_1.rst
clean make signoff, 5       45df2a0   sign-off      as above  0      same   0         0     same        release_1_1.rst
release bars, 2 ECO tops    45df2a0   release       as above  0      same   0         0     same        release_1_1.rst
spare A, first grid         0a1476d   fill          +25.0     0      +13.4  0         0     50,462 die  release_1_2.rst
spare A, signed off         4b9a333   sign-off      +94.5     0      +17.5  0         0     50,462 die  release_1_2.rst
spare B, signed off         4b9a333   sign-off      +49.3     0      +3.9   0         0     48,877 die  release_1_2.rst
metal A, first gate choice  -         fill          +24.9     0      +13.5  0         0     50,462 die  release_1_2.rst
metal A, signed off         bd4a469   sign-off      +94.5     0      +17.5  0         0     50,462 die  release_1_2.rst
metal B, signed off         bd4a469   sign-off      +49.8     0      +3.9   0         0     48,877 die  release_1_2.rst
clean make signoff, 9       1afc037   sign-off      as above  0      same   0         0     same        release_1_2.rst
release bars, 4 new levels  1afc037   release       as above  0      same   0         0     same        release_1_2.rst
bank 2.0, first base        039dad4   sign-off      +123.8    0      +12.4  0         0     6,558 die   release_2_0.rst
top A 2.0, clusters first   -         sign-off      +35.2     0      +18.5  0         0     50,462 die  release_2_0.rst
top A 2.0, first base       039dad4   sign-off      +124.3    0      +16.6  0         0     50,462 die  release_2_0.rst
top B 2.0, first base       039dad4   sign-off      +124.0    0      +7.5   0         0     48,877 die  release_2_0.rst
top A 2.0, drop 3.8%        -         sign-off      +97.8     0      +17.9  0         0     50,462 die  release_2_0.rst
bank 2.0, signed off        fb31727   sign-off      +83.1     0      +12.6  0         0     6,558 die   release_2_0.rst
top A 2.0, signed off       fb31727   sign-off      +99.6     0      +7.7   0         0     50,462 die  release_2_0.rst
top B 2.0, signed off       fb31727   sign-off      +68.4     0      +4.8   0         0     48,877 die  release_2_0.rst
clean make signoff, 12      fb31727   release       as above  0      same   0         0     same        release_2_0.rst
bank 2.0 at 1 GHz           f7dd1e7   sign-off      -16.9     -33    +12.6  0         0     6,558 die   timing_release_2_0_at_1g.rst
top A 2.0 at 1 GHz          f7dd1e7   sign-off      -150.4    -29k   +7.7   0         0     50,462 die  timing_release_2_0_at_1g.rst
top B 2.0 at 1 GHz          f7dd1e7   sign-off      -181.6    -53k   +4.8   0         0     48,877 die  timing_release_2_0_at_1g.rst
1G, synthesis at 1000 ps    -         sign-off      +52.8     0      +14.6  0         0     50,462 die  release_3_0.rst
1G B, synthesis at 1000 ps  -         sign-off      +54.3     0      +7.9   0         0     48,877 die  release_3_0.rst
1G, divider on the root     -         sign-off      +73.7     0      -151   0         0     50,462 die  release_3_0.rst
1G A, latch on the root     -         sign-off      +55.0     0      -24.9  0         0     50,462 die  release_3_0.rst
bank 1G, signed off         2179b52   sign-off      +66.5     0      +9.6   0         0     6,558 die   release_3_0.rst
top A 1G, signed off        2179b52   sign-off      +60.3     0      +17.7  0         0     50,462 die  release_3_0.rst
top B 1G, signed off        2179b52   sign-off      +77.7     0      +15.6  0         0     48,877 die  release_3_0.rst
release bars, 3 grade       2179b52   release       as above  0      same   0         0     same        release_3_0.rst
clean make signoff, 15      bb9e325   release       as above  0      same   0         0     same        release_3_0.rst
bank 8K, first outline      e2cbfe5   sign-off      +86.2     0      +10.7  0         0     11,823 die  release_4_0.rst
top B 8K, first outline     e2cbfe5   sign-off      +80.2     0      +18.0  0         0     76,664 die  release_4_0.rst
bank 8K, after review       bf05aca   sign-off      +74.5     0      +13.5  0         0     11,823 die  release_4_0.rst
top A 8K, after review      bf05aca   sign-off      +63.0     0      +18.4  0         0     78,698 die  release_4_0.rst
top B 8K, after review      bf05aca   sign-off      +73.4     0      +14.4  0         0     76,664 die  release_4_0.rst
bank 8K, signed off         03a48f6   sign-off      +79.9     0      +15.6  0         0     11,823 die  release_4_0.rst
top A 8K, signed off        03a48f6   sign-off      +59.1     0      +8.9   0         0     78,698 die  release_4_0.rst
top B 8K, signed off        03a48f6   sign-off      +66.6     0      +14.9  0         0     76,664 die  release_4_0.rst
clean make signoff, 18      2b77cbe   release       as above  0      same   0         0     same        release_4_0.rst
bank 2.0, reset entry       9cb8be5   sign-off      +80.6     0      +12.1  0         0     6,558 die   reset_entry.rst
top A 2.0, reset entry      9cb8be5   sign-off      +61.7     0      +12.3  0         0     50,462 die  reset_entry.rst
top B 2.0, reset entry      9cb8be5   sign-off      +88.7     0      +10.3  0         0     48,877 die  reset_entry.rst
bank 1G, reset entry        9cb8be5   sign-off      +52.4     0      +10.6  0         0     6,558 die   reset_entry.rst
top A 1G, reset entry       9cb8be5   sign-off      +65.7     0      +17.0  0         0     50,462 die  reset_entry.rst
top B 1G, reset entry       9cb8be5   sign-off      +49.2     0      +17.3  0         0     48,877 die  reset_entry.rst
bank 8K, reset entry        9cb8be5   sign-off      +70.5     0      +13.3  0         0     11,823 die  reset_entry.rst
top A 8K, reset entry       9cb8be5   sign-off      +69.7     0      +16.2  0         0     78,698 die  reset_entry.rst
top B 8K, reset entry       9cb8be5   sign-off      +63.5     0      +18.4  0         0     76,664 die  reset_entry.rst
clean make signoff, 18      9cb8be5   release       as above  0      same   0         0     same        reset_entry.rst
==========================  ========  ============  ========  =====  =====  ========  ====  ==========  ==============================

The first signed-off runs at the top gave a static drop of 1.42% in both revisions,
the replanned ones 1.78% (A) and 1.75% (B) against 2.0%, and the bank 0.31% against
1.0%. The replanned runs' figures are kept in signoff.csv, which the sign-off
command's record check compares with each later run. Overflow for layout 1 is the
count of congested gcells in revision A. Layouts 1 and 2 and three ECO runs were
built from working copies between commits, and carry no commit. The clean run of
ad56c6f signed off all five levels but missed the floorplan check of revision A's
ECO layout, whose chain tracer stopped at a clock inverter; that of 45df2a0 passed
every check. The first metal gate choice of release 1.2 was built from a working
copy. The clean run of 1afc037 signed off all nine levels, and its checks of the
metal layouts were finished in the same checkout after the disk had filled. The clean run of fb31727
signed off all twelve configurations, those of release 2.0 at the release bars.
Release 2.0's rows at 1 GHz time its signed-off layouts (fb31727) under the grade's
constraints with the configurations of commit f7dd1e7; TNS is in ps. The grade's
first three layouts were built from working copies between commits; the rows without
"B" or "A" give revision A, and the third's hold is in the shift mode. The clean run of bb9e325
signed off all fifteen configurations, the grade's and release 2.0's at the release
bars, with every figure as recorded (revision B's release 1.1 ECO layout within
0.1 ps) and every check passing, in 3 h 05 min. Release 4.0's rows before its
signed-off layouts ran sign-off's physical groups alone (no bench, power or drop);
its signed-off rows are whole runs with ``--record``, of layouts built at 03a48f6
whose records were committed at 2b77cbe. The clean run of 2b77cbe signed off all
eighteen configurations, those of releases 2.0 to 4.0 at the release bars, with every
check passing, in 3 h 04 min, in two lists side by side. The rows at 9cb8be5 are
whole sign-off runs with ``--record`` of the nine levels of releases 2.0 to 4.0, laid
out again from synthesis with the reset-entry and sign-off mends, and their figures
replace the earlier ones in signoff.csv. The clean run of 9cb8be5 signed off all eighteen configurations, those of releases 2.0
to 4.0 at the release bars, with every check passing, in 3 h 08 min.
