..
   ----------------------------------------------------------------------------
   reset_entry.rst: reset entry and sign-off checks of releases 2.0 to 4.0
   ----------------------------------------------------------------------------

======================================
Reset entry and sign-off checks
======================================

1. Faults and weak checks
=========================

Two faults and three checks that were weaker than the documents said were found in
releases 2.0, 3.0 and 4.0, which all take the frozen RTL through their patch sets.

=====  ===============================================  ===============================================
Item   Found                                            Mend
=====  ===============================================  ===============================================
1      fill_ready, lk_ready, lk_resp_valid and          each output gated with the synchronized core
       rn_valid cleared only at the edge that ends      reset (patch set ``eco/reset_entry``)
       the first cycle in reset; a group and a lookup
       offered in that cycle were taken and lost
2      the gated SRAM models stopped every shift-mode   the rule judged only while scan_en is low, as
       run (u_lookup.u_tag3.u_ram of release 4.0)       the bench copies it into ``sram_rule_pkg``
3      the SRAM's derate reached its delays, not its    ``-cell_check`` derates, early and late 1.10, in
       setup and hold times (50.0 ps either way)        every constraint file of the three releases
4      a_one_hit_way checked first_hit, one-hot by      the earlier forms restored, armed once a reset
       construction; invariants checked only as kept    has been seen, in every release's sources
       from one cycle to the next; a_hit_bank_read
       dropped
5      no sign-off mode timed scan_en, although the     scan_en free in the shift mode, 2500 ps at the
       grade's flow exceptions rested on it             tops and 5000 ps at the banks
=====  ===============================================  ===============================================

2. Tests that failed before the mends
=====================================

Both tests are in the testbench patch of ``eco/reset_entry``, so releases 2.0, 3.0
and 4.0 carry them, and each was run on sources without its mend.

The top bench's model now expects fill_ready, lk_ready, lk_resp_valid and rn_valid
low in every cycle of a core reset, the first included, and both readies low in the
first cycle after it. The run reset_entry drops rst_n in cycle x under a hitting
lookup and a group offered in every cycle, once with rename ready and once stalled,
checks all four low from x+2 to x+10 and both readies high in x+11, which starts at
R3. It follows reset_alone in the tops' run lists, which keep twelve runs. On release
2.0 and 4.0 sources without the RTL patch of the set it failed::

  ERROR cycle 152: reset_entry: fill_ready 1, lk_ready 1, lk_resp_valid 1, rn_valid 1
  in cycle x+2, all four must be low

and sign-off's bench of kunzite_moc_b_r2 and kunzite_moc_b_8k on those sources failed
every run with a core reset (``fill_ready is high in a cycle of the core reset or the
first after it``).

The run shift, in the bank's bench and chained after ``axi +seed=1`` in the top's,
holds scan_en at 1 (and test_mode at the top) for about 200 cycles with the functional
inputs idle, judges nothing in shift, since a netlist's chains then shift every
register, and resets and runs traffic afterwards. Each bench copies scan_en into
``sram_rule_pkg``; at the top only where the gated models are in use (the bench
define ``SRAM_RULE`` of release 4.0). With the models of before the mend, sign-off's
bench failed the shift run of moc_bank_r2 and moc_bank_8k at
``moc_bank_tb.dut.u_slot0.u_ram`` and that of kunzite_moc_b_8k at
``kunzite_moc_tb.dut.u_lookup.u_tag0.u_ram`` (``clock edge without chip enable``),
and no other run.

With both mends, design, bench and coverage pass on all six configurations of the
three releases (lines / branches 100 / 100% at the banks, 99.49 / 99.06% at the tops),
every bench's runs take under 4 s together, mutants of kunzite_moc_b_r2 are caught 30
of 30 and 20 of 20, and ``make check-cases-capacity`` passes in 495 s.


3. Layouts
==========

Items 1 and 3 change the tops' RTL and every flow constraint file of the three
releases, so all nine levels were built again from synthesis with the earlier
scripts and settings. Release 2.0's top took constraint files of its own
(``constraints/kunzite_moc_r2_*``), so that releases 1.0 to 1.2 keep theirs. The
assertions of item 4 stand outside synthesis: release 1.0's tops synthesized from the
changed sources gave netlists equal byte for byte to those of the earlier sources.

The first sign-off timing of the rebuilt levels passed everywhere but in the grade's
revision A, which missed setup by 3.7 ps (func, SS) on scan_in[6] to
u_lookup/w2_start_tag[36]/SI. Hold repair had padded that port path with a weak input
buffer and two delay cells, and it held +120.8 ps of hold at FF. The router's
extraction read it 5 ps better than sign-off, and the repair after routing aimed at
zero. That repair now takes a setup margin that a level may set (25 ps for the
grade's revision A). With the margin at its default of 0 a rebuilt release 2.0
revision A gave the same routed DEF byte for byte, so no other layout moved. The
grade's revision B then passed its first whole sign-off run in every check but the
grade's +20 ps setup goal, at +11.9 ps on the same kind of path (scan_in[6] into its
chain's first flop), and took the same 25 ps margin: +49.2 ps at sign-off.

With scan_en timed in shift, sign-off's crossing check found rst_n and axi_rst_n
into their synchronizers in the shift mode as well, since the synchronizers'
functional inputs are no longer held off there. Both entries now name both modes.

4. Sign-off
===========

Each of the nine levels gave SIGNOFF PASS in a whole sign-off run of the working
build with ``--record``, and the following table gives its figures with those of the
earlier layout in parentheses. Every goal holds, and the thinnest margins are the
grade's revision B at +49.2 ps of setup and release 2.0's revision B at +10.3 ps of
hold (icinv_line[23] at FF in the func mode).

================  ====================  =========================  ===============
Level             Setup, SS, func (ps)  Hold, FF, worst mode (ps)  Power, TT (mW)
================  ====================  =========================  ===============
moc_bank_r2       +80.6 (+83.1)         +12.1 (+12.6)              25.27 (25.27)
kunzite_moc_a_r2  +61.7 (+99.6)         +12.3 (+7.7)               128.46 (128.49)
kunzite_moc_b_r2  +88.7 (+68.4)         +10.3 (+4.8)               128.39 (128.72)
moc_bank_1g       +52.4 (+66.5)         +10.6 (+9.6)               27.35 (27.35)
kunzite_moc_a_1g  +65.7 (+60.3)         +17.0 (+17.7)              141.53 (141.66)
kunzite_moc_b_1g  +49.2 (+77.7)         +17.3 (+15.6)              141.87 (141.58)
moc_bank_8k       +70.5 (+79.9)         +13.3 (+15.6)              27.72 (27.72)
kunzite_moc_a_8k  +69.7 (+59.1)         +16.2 (+8.9)               139.00 (139.04)
kunzite_moc_b_8k  +63.5 (+66.6)         +18.4 (+14.9)              138.93 (139.33)
================  ====================  =========================  ===============

5. Scan enable in shift
=======================

``runs/scan_enable.tcl`` reads a level's sign-off run in the shift mode and reports
the worst setup path from scan_en to a scan flop's select or a clock gate's test
enable at SS, the least hold slack of those paths at FF, and the settle time that the
setup path leaves, the shift period less the budget and the slack. It was run on the
sign-off timing runs of the nine layouts. The tops count the partitions' scan flops
through the banks' timing views, and the eight chain ends that scan_en gates apart.

=========  ==================  ==================  ==================
Release    Settle, bank / A /  Hold at FF, bank /  Endpoints, bank /
           B (ps)              A / B (ps)          top
=========  ==================  ==================  ==================
2.0        422 / 789 / 810     +26.4 / +43.5 /     1,310 / 5,157
                               +35.4
3.0        838 / 1975 / 1708   +31.0 / +21.2 /     1,310 / 5,157
                               +40.9
4.0        483 / 672 / 832     +45.3 / +63.2 /     1,312 / 5,676
                               +53.8
=========  ==================  ==================  ==================

The grade's tops need the longest settle, since their flow leaves scan_en's setup out
of repair and the enable's tree is not sped up. Every figure leaves most of the
7500 ps that the budget gives. With ``set_case_analysis 1`` on scan_en added to a
copy of the bank's shift constraints, as the shift mode stood before, the report
found no timed path from scan_en and exited 1.

6. Port comparisons
===================

The comparison of release 2.0 with release 1.2 first ran against release 1.2's own
sources: 13,306 of 132,052 cycles differed, from the first reset-entry cycle of each
run on, since the bench then reacts otherwise. Its reference is now release 1.2 with
the reset-entry RTL patch and release 2.0's bench (``checks/port_compare.mk``), and
132,072 cycles compared with none differing. The grade's comparison with release 2.0,
both with the mend, compared 132,072 cycles with none differing. Both run release
1.2's twelve bench runs and the four chained steps of releases 1.1 and 1.2, not the
new reset_entry and shift runs.

7. Release bars and clean checkout
==================================

One ``make -j4 signoff`` from a clean checkout of commit 9cb8be5 with an empty build
folder rebuilt every level of releases 1.0 to 4.0 and exited 0 in 11,317 s (3 h 08 min).
It gave SIGNOFF PASS at all eighteen configurations, the nine of releases 2.0 to 4.0
at the release bars (``--release``), whose record check compared every main figure
with the whole runs above, every check of the project passed on every layout, and
both port comparisons found no differing cycle. Releases 1.0 to 1.2 rebuilt with
their recorded figures.

CI from a fresh clone of commit 9cb8be5, with an empty home folder, passed in 1,124 s
(``.ci/run``, ``make ci``): every level's bench, coverage and mutants, the partitions'
flows through placement with their proofs, the early sign-off runs and every check's
failing case.

8. Not checked
==============

- Releases 1.0 to 1.2 keep the faults and their constraints (Release Notes, section
  2.5), and their sign-off was not repeated with the new checks.
- The power breakdowns of the earlier layouts (``runs/power_release_*.rst``) were not
  made again for the new ones.
- The project's simulator fails the bank bench's workload run ("scenario not reached:
  read of the set just written"), and the gated models report an edge without chip
  enable at the first clock edge of each bank run there. Both predate this change and
  were not looked into. Sign-off's bench and gate runs, in Verilator, pass.
- The port comparisons leave out the new reset_entry and shift runs.
