.. ---------------------------------------------------------------------------
.. integration.rst: views, outline, pins, clocks and obligations
.. ---------------------------------------------------------------------------

=============================
KUNZITE-MOC Integration Notes
=============================

1 Block
=======

KUNZITE-MOC is the decoded macro-op cache of one core, placed between the decoders
to the west, the branch predictor to the east and rename to the south. It is
delivered as the top kunzite_moc with four hardened copies of the way-bank partition
moc_bank inside. The top comes in two revisions built from the same RTL and the same
partition, which differ only in outline. Revision B has the outline frozen at RTL
freeze. Revision A is that outline plus a strip 10 um wide along the east edge, which
the branch predictor takes over in the next stepping. Both ship. The ports and their
cycle behaviour are given in the Interface, and the design in the Specification.

2 Views
=======

Every view is rebuilt by make from a clean checkout of the repository with the
installed tools. The following table lists the hand-off views of each level.

=====================  ===============================================================
View                   Contents
=====================  ===============================================================
GDS                    layout of moc_bank and of each top revision, partitions merged
LEF                    abstract of moc_bank and of each top revision, pins and
                       blockages up to M6 for the partition and M9 for the top
Liberty                timing model of each level at SS, TT and FF, written from an SDC
                       without driving cells
Netlist                final Verilog netlist of each level
SPEF                   parasitics of each level at each corner
SDC                    constraints of each level in the func and shift modes
Pin order              pin list of each top revision with side, layer, order and
                       position
=====================  ===============================================================

The timing figures of every view rest on the kit's typical-only SRAM model with a 10%
derate, so they are estimates at every corner.

3 Outline and pins
==================

The outlines are fixed at RTL freeze (Specification, section 15) and are listed
below.

=========  ====================  ============  ================================================
Level      Outline               Area          Note
=========  ====================  ============  ================================================
moc_bank   142.884 x 45.630 um   6,519.8 um2   eight SRAMs in four pairs along the south edge
Top, B     395.820 x 122.310 um  48,412.7 um2  frozen outline, about 3.2 times as wide as deep
Top, A     405.820 x 122.310 um  49,635.8 um2  revision B plus the 10 um east strip
=========  ====================  ============  ================================================

The pins of the top are grouped by interface on the sides listed below. Along each
edge the pins of a group are spread evenly over their stretch, each on a free track,
and the two layers take turns.

=====  ======  ====================================================================
Side   Layers  Ports and place
=====  ======  ====================================================================
West   M4, M6  fill port, 630 pins, along the edge below the north strip
East   M4, M6  lookup port, 54 pins, level with the centre channel
South  M5, M7  rename port, 791 pins across the spine
North  M5, M7  AXI4-Lite west of the spine, clk, rst_n, axi_rst_n, axi_phase,
               test_mode and scan ports over it, split report and invalidate east
               of it
=====  ======  ====================================================================

Between the revisions only the east pins move. They keep their order and layer and
move with the edge by exactly 10 um. North, west and south pins keep their positions.
A pin comparison of the two first layouts finds every north, west and south pin in
place and the 54 east pins moved by the strip (run record *Top, first layouts of
both revisions*, section 2).

The top routes signals on M1 to M7 and carries power on M8 and M9. Its supply is fed
on M9 by bump pads of 16 um, a VDD and a VSS pad at each site of a 50 um array
(Specification, section 12.1), 24 pairs in revision B and 27 in revision A. Each pad
must contact the M9 strap of its net along 16 um. The block's static IR drop is 3% at
most, 2.0% in the top and 1.0% in the partition, counted from those pads. The power
figures of the block are not measured yet.
The sign-off allowance is 2 mW for each of the 36 SRAMs.

4 Clocks
========

clk is the core clock at 800 MHz (1250 ps). The block's tree reaches every register
and SRAM clock pin within 595 ps of the clk pin, and 714 ps through the AXI clock
divider, with at most 100 ps of skew, to match the decoders and rename. The insertion
delays of the first top layouts are inside these limits, as the Specification,
section 7.4, gives.

The AXI4-Lite agent must run at 400 MHz from the same source as clk. It reports its
phase on axi_phase, which is high in the clk cycle that ends on a rising edge of its
clock and alternates in every clk cycle. The block registers axi_phase and divides clk
from it, so that its own axi_clk rises on the agent's edges. No separate AXI clock pin
exists. The AXI4-Lite ports are timed against axi_clk, and so against the agent's
edges, with 1000 ps each way. axi_phase must alternate from power-up on, including
during both resets, because the divider has no reset and the AXI reset synchronizer
runs on its output.

5 Resets
========

rst_n resets the core domain and axi_rst_n the AXI4-Lite domain. Both are asynchronous
and active low, and each is synchronized inside the block. rst_n must be low for at
least 8 clk cycles and axi_rst_n for at least 8 axi_clk cycles (16 clk cycles), with
clk running. They may be asserted together and released in any order, and either may
be asserted alone. What each reset does alone is given in the Interface, section 9.
Both reset pins are timed only to the first stage of their synchronizers.

6 Test
======

test_mode and scan_en must be 0 in function. For scan shift, test_mode and scan_en are
1 and clk runs at 10 ns, with every register of the block on clk. The block has eight
scan chains, from scan_in[k] to scan_out[k], each running through the top's own
segment and then through chain k of the four banks, with a lockup latch ahead of each
bank. The last bank drives scan_out through a gate without a latch. scan_in and
scan_out are timed at 625 ps each way in function and at half the shift period in
shift. The stitched chains exist in the netlist views, not in the RTL, where scan_out
is 0. In the netlist scan_out is gated with scan_en, so it reads 0 in function as
well.

7 Obligations of the core
=========================

The block relies on the neighbouring units for the rules below.

- The decoders send groups of 1 to 8 instructions in program order, mark the first
  group of a block with fill_start and the group that holds the exit branch with
  fill_end, and send at most one block at a time. A redirect is sent as a new
  fill_start.
- The core sends an instruction-cache invalidate, or writes a flush, only after every
  group fetched before it was accepted or dropped at the fill port.
- A split report carries the rn_set and rn_way that came with the op whose fused pair
  was split.
- Rename may make rn_ready wait for any event, the fill port included, because the
  fill port never stalls. A lookup is taken only at an edge with lk_ready high, and the
  branch predictor keeps it until then if it is still wanted.
- axi_phase alternates in every clk cycle and matches the AXI4-Lite agent's clock.
- test_mode and scan_en are 0 in function.

8 Status
========

The block is not signed off yet. Both top revisions have been taken once through
fill to GDS, with setup and hold met on the flow constraints and no routing
violation (run record *Top, first layouts of both revisions*). Sign-off has not been
run on either top layout, so the top's power, IR drop, DRC and LVS are not measured.
The partition's sign-off run has recorded its figures, among them 37.23 mW of power,
but has not passed yet. The results of each later run are added to the run records as
they become available.
