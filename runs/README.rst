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

==========================  =======  ============  ========  =====  =====  ========  ====  ==========  ==============================
Run                         Commit   Stage         WNS (ps)  TNS    Hold   Overflow  DRC   Area (um2)  Record
==========================  =======  ============  ========  =====  =====  ========  ====  ==========  ==============================
bank, first layout          ced6956  fill          +90.7     0      +19.0  0         0     3,725       moc_bank_first_layout.rst
bank, grid at 2.9% drop     ced6956  sign-off      +101.3    0      +17.0  0         0     6,520 die   moc_bank_signoff.rst
bank, first whole run       d52d7a5  sign-off      +126.1    0      +17.8  0         0     6,520 die   moc_bank_signoff.rst
bank, signed off            2198cf8  sign-off      +126.1    0      +17.8  0         0     6,520 die   moc_bank_signoff.rst
top A, first layout         fa097df  fill          +17.6     0      +16.3  0         0     4,457       kunzite_moc_first_layout.rst
top B, first layout         fa097df  fill          +24.3     0      +8.1   0         0     4,177       kunzite_moc_first_layout.rst
top A, drop at 16.5%        fa097df  sign-off      -         -      -      0         0     49,636 die  kunzite_moc_ir.rst
top A, grid rebuilt         8f60964  fill          +59.7     0      +18.4  0         0     49,636 die  kunzite_moc_ir.rst
top A, signed off           b4ca6a0  sign-off      +66.5     0      +18.6  0         0     49,636 die  README (targets table)
top B, signed off           f58ccbe  sign-off      +80.6     0      +17.9  0         0     48,413 die  README (targets table)
==========================  =======  ============  ========  =====  =====  ========  ====  ==========  ==============================

The signed-off runs at the top also give the static drop (1.42% in both
revisions against 2.0%), the bank's drop (0.31% against 1.0%) and the sign-off
figures kept in signoff.csv, which the sign-off command's record check compares
with each later run.
