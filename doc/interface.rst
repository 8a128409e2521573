.. ---------------------------------------------------------------------------
.. interface.rst: ports, handshakes, registers, collisions and resets
.. ---------------------------------------------------------------------------

=====================
KUNZITE-MOC Interface
=====================

1 Ports of kunzite_moc
======================

KUNZITE-MOC has a fill port from the decoders on the west edge, a lookup port from
the branch predictor on the east edge, a rename port on the south edge, and split
report, invalidate, AXI4-Lite, clock, reset and test ports on the north edge. Every
input and output is registered at the port, except that rn_ready also steers the
hold of the rename output register. Budgets are the external delays of the
Specification, section 10.1, counted from the mean clock arrival at the port
registers. A transfer takes place at a rising edge of its clock at which valid and
ready are both high.

The fill port is listed in the following table. The instruction format is given in
the Specification, section 3.1.

===========  =====  ===  ====  =====  ======  ===================================================
Name         Width  Dir  Side  Clock  Budget  Meaning
===========  =====  ===  ====  =====  ======  ===================================================
fill_valid   1      in   west  clk    550 ps  a group is offered
fill_start   1      in   west  clk    550 ps  first group of a block
fill_end     1      in   west  clk    550 ps  the group's last valid instruction ends the block
fill_pc      46     in   west  clk    550 ps  word address of the group's first instruction
fill_count   4      in   west  clk    550 ps  instructions in the group, 1 to 8
fill_insn    576    in   west  clk    550 ps  instruction k at bits 72k+71:72k, k < fill_count
fill_ready   1      out  west  clk    550 ps  a group can be taken
===========  =====  ===  ====  =====  ======  ===================================================

The lookup port is listed below.

=============  =====  ===  ====  =====  ======  ===============================================
Name           Width  Dir  Side  Clock  Budget  Meaning
=============  =====  ===  ====  =====  ======  ===============================================
lk_valid       1      in   east  clk    625 ps  a lookup is offered
lk_start       46     in   east  clk    625 ps  word address of the block start
lk_exit        4      in   east  clk    625 ps  exit offset, instruction count of the block - 1
lk_ready       1      out  east  clk    600 ps  a lookup can be taken
lk_resp_valid  1      out  east  clk    600 ps  response to one accepted lookup, for one cycle
lk_hit         1      out  east  clk    600 ps  the response is a hit, valid with lk_resp_valid
=============  =====  ===  ====  =====  ======  ===============================================

The rename port is listed below. The op format is given in the Specification,
section 3.4.

========  =====  ===  =====  =====  ======  ===============================================
Name      Width  Dir  Side   Clock  Budget  Meaning
========  =====  ===  =====  =====  ======  ===============================================
rn_valid  1      out  south  clk    500 ps  an op group is offered
rn_ops    768    out  south  clk    500 ps  op k at bits 96k+95:96k, zero for k >= rn_count
rn_count  4      out  south  clk    500 ps  slots used in the line, 1 to 8
rn_set    7      out  south  clk    500 ps  set of the hit line (8 bits in release 4.0)
rn_way    2      out  south  clk    500 ps  way of the hit line
rn_pair   8      out  south  clk    500 ps  bit k set when op k is a fused pair
rn_ready  1      in   south  clk    650 ps  rename takes the group
========  =====  ===  =====  =====  ======  ===============================================

The split report and invalidate ports are listed below. They have no ready.

===========  =====  ===  =====  =====  ======  ============================================
Name         Width  Dir  Side   Clock  Budget  Meaning
===========  =====  ===  =====  =====  ======  ============================================
split_valid  1      in   north  clk    450 ps  a fused pair was split by a fault
split_set    7      in   north  clk    450 ps  rn_set of the op (8 bits in release 4.0)
split_way    2      in   north  clk    450 ps  way carried with the op, for the record only
icinv_valid  1      in   north  clk    450 ps  an instruction-cache line is invalidated
icinv_line   42     in   north  clk    450 ps  the line as byte address bits 47:6
===========  =====  ===  =====  =====  ======  ============================================

The AXI4-Lite slave port is listed below. All its ports are on the north edge,
clocked by axi_clk, with a budget of 1000 ps each way.

=============  =====  ===  ==================================================
Name           Width  Dir  Meaning
=============  =====  ===  ==================================================
s_axi_awvalid  1      in   write address valid
s_axi_awaddr   12     in   write byte address, bits 1:0 ignored
s_axi_awready  1      out  write address taken
s_axi_wvalid   1      in   write data valid
s_axi_wdata    32     in   write data
s_axi_wstrb    4      in   byte strobes, bytes with strobe low are not written
s_axi_wready   1      out  write data taken
s_axi_bvalid   1      out  write response valid
s_axi_bresp    2      out  always 0 (OKAY)
s_axi_bready   1      in   write response taken
s_axi_arvalid  1      in   read address valid
s_axi_araddr   12     in   read byte address, bits 1:0 ignored
s_axi_arready  1      out  read address taken
s_axi_rvalid   1      out  read data valid
s_axi_rdata    32     out  read data
s_axi_rresp    2      out  always 0 (OKAY)
s_axi_rready   1      in   read data taken
=============  =====  ===  ==================================================

The clock, reset and test ports are listed below. All are on the north edge.

=========  =====  ===  ==========  =======================================================
Name       Width  Dir  Timing      Meaning
=========  =====  ===  ==========  =======================================================
clk        1      in   1250 ps     core clock, 10 ns in shift
rst_n      1      in   async       core reset, active low
axi_rst_n  1      in   async       AXI reset, active low
axi_phase  1      in   clk 450 ps  high in the clk cycle that ends on a rising edge of the
                                   agent's 400 MHz clock, alternates every cycle
test_mode  1      in   static      1 runs every register on clk, for scan
scan_en    1      in   shift       scan enable and clock-gate test enable, 0 in func,
                                   2500 ps in shift (section 10)
scan_in    8      in   clk 625 ps  scan chain inputs
scan_out   8      out  clk 625 ps  scan chain outputs, 0 in the func mode
=========  =====  ===  ==========  =======================================================

2 Ports of moc_bank
===================

The partition moc_bank holds one way. Its ports are listed in the following table.
Sides are those of the R0 copy, whose orientations in the top are given in the
Specification, section 11.1. All ports are on clk.

==========  =====  ===  =====  ======  ====================================================
Name        Width  Dir  Side   Budget  Meaning
==========  =====  ===  =====  ======  ====================================================
clk         1      in   north          core clock
rst_n       1      in   north  700 ps  synchronous reset, active low, the top's core reset
rd_valid    1      in   north  700 ps  read of set rd_set, from LK0
rd_set      7      in   north  700 ps  set to read (8 bits in release 4.0)
rd_hold     1      in   north  700 ps  hold, from hold_s
rd_match    1      in   north  750 ps  tag of this way matched, in the SRAM cycle (release 2.0)
wr_valid    1      in   north  700 ps  line write to this way, from W1
wr_set      7      in   north  700 ps  set to write (8 bits in release 4.0)
wr_line     512    in   north  700 ps  slot k at bits 64k+63:64k
op_valid    1      out  east   900 ps  op_data holds a read line
op_data     768    out  east   900 ps  op k at bits 96k+95:96k, unpacked from slot k
scan_en     1      in   north  shift   scan enable and clock-gate test enable
scan_in     8      in   north  625 ps  scan chain inputs
scan_out    8      out  north  625 ps  scan chain outputs, 0 in the RTL
==========  =====  ===  =====  ======  ====================================================

The bank registers rd_valid and rd_set (LK1) and wr_valid, wr_set and wr_line (W2)
at the end of every cycle in which rd_hold is low. Its SRAMs are written in a cycle
in which W2 is valid and rd_hold is low, at W2's set, and otherwise read at LK1's set
when LK1 is valid and rd_hold is low. The output register loads the unpacked SRAM
outputs in the next cycle without hold. A read presented in cycle c with rd_hold low
in c, c+1 and c+2 is on op_data in c+3, with op_valid high. Each cycle with rd_hold
high adds one cycle, and during it every bank register keeps its value. A read that
meets a write in its SRAM cycle is lost. Its op_valid stays low in c+3 and op_data
keeps the last line read, and the top treats that way as a miss by the write kill.

From release 2.0 the bank reads its SRAMs for a lookup only when rd_match is high in
the read's SRAM cycle, the first cycle without hold after LK1 was loaded (c+1 above,
later by the held cycles). rd_match is not looked at in any other cycle. A read
without the match, like a read lost to a write, leaves op_valid low in c+3, and
op_data loads only after a read, so it keeps the last line read through every cycle
without one. op_data has no reset, so it is unknown until the first read after power
up, and it keeps its value through a core reset. W2's line and set load only with
wr_valid. Writes and held cycles behave as before at the ports.

3 Fill port
===========

The fill port never stalls. fill_ready is high in every cycle outside the core
domain's reset and the first cycle after it (section 9), whatever fill_valid, the
rename port or hold do. A group is taken at each edge with fill_valid high.

fill_count must be 1 to 8. Instructions at positions fill_count and above, the
fill_pc of a group without fill_start and the sideband of every instruction are
ignored. A group may carry both fill_start and fill_end. How groups form blocks,
which pairs fuse and which blocks are discarded is given in the Specification,
section 4.

Let g be the cycle in which the block's last group was accepted. Without hold the
line moves from W1 to W2 at the end of g+3, and its slots are written and its valid
bit set in g+4. Each cycle with hold high from g+3 until the write adds one cycle. A
lookup accepted in g+3 or later sees the line. The n-th line that leaves W1 after the
core reset, counted from 0, is written to way n mod 4. Cancelled lines count, and
discarded lines do not.

4 Lookup port
=============

lk_ready is low in cycle c when rn_valid && !rn_ready held in cycle c-1, or when the
core domain is in reset in cycle c or c-1. It is high otherwise, and it never
depends on lk_valid. Each lookup taken gets exactly one response, and responses come
in the order of the lookups.

Without hold, a lookup accepted in cycle n is answered in cycle n+4 with
lk_resp_valid high for that one cycle and lk_hit set for a hit. A hit puts its op
group on the rename port in cycle n+5. Hold is high in a cycle when rn_valid &&
!rn_ready held in the cycle before. A lookup moves one stage on at the end of each
cycle after n in which hold is low. Its response is in the cycle after the third
such cycle, and its op group leaves the select at the end of the fourth. A lookup
misses when CTRL.enable is 0. The hit rule and the write kill are given in the
Specification, section 5.2.

5 Rename port
=============

rn_valid is driven from a register and never depends on rn_ready in the same cycle.
While rn_valid is high and rn_ready low, every output of the rename port keeps its
value. rn_ready must not wait for lk_ready, lk_resp_valid or lk_hit, or for anything
that waits for them, because the hold keeps lk_ready low and stops the responses until
rename takes the group. It may depend on rn_valid and on every other port, including
progress at the fill port, since fill_ready does not depend on the hold. With
rn_ready high the port delivers one op group per cycle, so the rate is eight ops per
cycle at one lookup per cycle when every lookup hits a full line.

Op groups come in the order of the hits. A hit is never dropped and never turned
into a miss by backpressure. rn_set and rn_way name the line that the group came
from. They are the values that a split report for one of its pairs carries.

6 Split and invalidate ports
============================

A split report or an invalidate is taken in every cycle in which its valid is high
and the core domain is out of reset. One of each can be taken per cycle, and both
may come in the same cycle. What each clears and cancels, and when, is given in the
Specification, section 6.1, and the outcome at the ports in section 8.

The core must send an invalidate, or write a flush, only after every group fetched
before it was accepted or dropped at the fill port.

7 Registers
===========

7.1 Access
----------

The registers are reached over the AXI4-Lite slave on axi_clk. Write address and
write data may come in either order or together, and the write is performed once
both are taken. awready and wready stay low from the taking of their part until the
write has been performed, and rise in the cycle in which bvalid rises. A second
address and data can then be taken while the first response waits, but the second
write is performed only after that response has been taken. arready likewise stays
low from the taking of a read until its data is on the bus, and rises with rvalid.
Reads and writes run independently.

Outside reset and with no access outstanding on its channels, the slave takes a
write address, write data or read address within 2 axi_clk cycles of its valid. The
write response follows within 16 axi_clk cycles of taking the later of address and
data, and the read data within 16 axi_clk cycles of taking the address. Only an
earlier access, until its response is taken, counts as outstanding, so the data of a
write whose address was taken, or the reverse, is taken within 2 axi_clk cycles as
well. A write or read taken while an earlier response waits is answered within 16
axi_clk cycles of the later of its taking and the taking of that response. Every
response is OKAY. Unmapped addresses read 0 and ignore writes.

7.2 Register map
----------------

The registers are listed in the following table.

======  ==========  ======  ==========  ===================================================
Offset  Name        Access  Reset       Function
======  ==========  ======  ==========  ===================================================
0x000   ID          RO      0x4D4F4301  block identifier and version
0x004   CTRL        RW      0x00000001  enable and flush (table below)
0x008   FUSE_DIS    RW      0x00000000  fusion rules, move elimination and hints disabled
0x010   LOOKUPS_LO  RW      0x00000000  lookups accepted, bits 31:0
0x014   LOOKUPS_HI  RW      0x00000000  lookups accepted, bits 63:32
0x018   HITS_LO     RW      0x00000000  hits answered, bits 31:0
0x01C   HITS_HI     RW      0x00000000  hits answered, bits 63:32
0x020   LINES_LO    RW      0x00000000  lines written, bits 31:0
0x024   LINES_HI    RW      0x00000000  lines written, bits 63:32
0x028   DISCARDS    RW      0x00000000  blocks and lines discarded, 32 bits
======  ==========  ======  ==========  ===================================================

The fields of CTRL and FUSE_DIS are given below. Bits not listed read 0 and ignore
writes.

========  ====  ======  =====  ============================================================
Register  Bit   Access  Reset  Function
========  ====  ======  =====  ============================================================
CTRL      0     RW      1      enable. At 0 every lookup misses and every completed line
                               is discarded. Valid bits are kept.
CTRL      1     W1, R   0      flush. Writing 1 starts a flush, and the write response is
                               returned after it. Reads 1 while a flush is in progress.
FUSE_DIS  0     RW      0      CB fusion disabled
FUSE_DIS  1     RW      0      AG fusion disabled
FUSE_DIS  2     RW      0      WM fusion disabled
FUSE_DIS  3     RW      0      move elimination disabled. At 1 every slot is formed with
                               elim = 0 (Specification, section 4.3).
FUSE_DIS  4     RW      0      rename hints disabled. Every line that enters W1 while the
                               bit is 1 has hint_rn = 0 and hint_rm = 0 in every slot
                               (Specification, section 4.3).
========  ====  ======  =====  ============================================================

A write to CTRL sets the enable bit from bit 0 of the data in the same write, so a
flush that keeps the cache enabled is written as 0x3. A write of 0 to bit 1 does
nothing.

The window of a write to CTRL or FUSE_DIS is bounded by two axi_clk edges. T is the
edge at which the later of write address and write data is taken, and B the edge at
which the write response is taken. Each group, lookup and line samples the bits that
act on it once, in the cycle that the following table gives.

======  ===============================  ==================================================
Sample  Bits                             Sampling cycle
======  ===============================  ==================================================
Group   FUSE_DIS bits 0 to 3             its pair match cycle, g+1 for a group accepted in
                                         cycle g
Lookup  CTRL.enable                      its LK3 cycle, the cycle at whose end it moves
                                         from LK2 into LK3 with hold low (n+3 without hold)
Line    CTRL.enable and FUSE_DIS bit 4   cycle g+2 of the block's last group, the cycle at
                                         whose end the line loads W1
======  ===============================  ==================================================

A hold delays a lookup's LK3 cycle by one cycle for each held cycle, however long the
hold lasts. It never moves a line's sampling cycle, because the stages before W1 never
hold, and a line that then waits in W1 or W2 keeps what it sampled. A group, lookup
or line whose sampling cycle starts before T sees the old value, one whose sampling
cycle starts after B sees the new value, and any other may see either. Every slot
formed with a group sees that group's one value of bits 0 to 3, and every slot of a
line its one value of bit 4. A group accepted before T therefore forms its slots with
the old bits 0 to 3 and a group accepted after B with the new ones. The exception is
the held last instruction of a group without fill_end, alone or as the first half of
a pair that straddles into the next group, which is formed with the next group and
follows it.

FUSE_DIS bit 3 acts on the slots of a group as the fusion bits act on its pairs, so
the slot of a held last instruction follows the next group as well. A pair with both
halves in one group is formed with that group. Lines already cached keep their elim
marks until they are replaced or cleared, so software that turns move elimination off
writes bit 3 and then CTRL = 0x3.

FUSE_DIS bit 4 acts on whole lines. A line has every hint as the Specification,
section 4.3, gives, or every hint 0. Every slot of a group accepted after B is in a
line with the new value, because the block's last group is accepted no earlier.

A block whose groups straddle the write follows its last group's line, so a group
accepted before T can still end with the new value. Counted in accepted groups, the
window of bit 4 is one clk cycle earlier than that of bits 0 to 3. A last group
accepted at the clk edge just before T may already see the new value, and one
accepted at B sees it, while the bits 0 to 3 of that group may still be either.
Lines already cached keep their hints until they are replaced or cleared, so software
that turns the hints off writes bit 4 and then CTRL = 0x3.

7.3 Counters
------------

The counters live in the core domain and count up by one per event, wrapping at their
width. The events are listed in the following table.

==========  =====  =======================================================================
Counter     Width  Event
==========  =====  =======================================================================
LOOKUPS     64     a lookup accepted at the port, hit or miss
HITS        64     a response with lk_hit high
LINES       64     a line as it moves from W1 to W2, unless it was cancelled before or in
                   that cycle. A line cancelled later, while it waits in W2, is still
                   counted. A cancelled line is counted neither here nor in DISCARDS.
                   A cancelled block that is discarded for a cause of the
                   Specification, section 4.7, is counted in DISCARDS as usual.
DISCARDS    32     each cause of the Specification, section 4.7, once per block or line
==========  =====  =======================================================================

Each event reaches its counter at most 8 clk cycles after it occurs (for a discard,
after the acceptance of the group that shows its cause), so a read or a counter write
may or may not see an event of the 8 cycles before it. A read whose address is taken
32 or more clk cycles after the last accepted group and lookup, with rn_ready high in
between, returns every event. A write to a counter word loads that word, byte by byte
as the strobes give. The snapshot and the write race are given in section 8. The core
reset clears the counters, and a read while the core domain is in reset returns 0.

8 Collisions and ordering
=========================

The following table gives the outcome wherever two requests meet on one address or
resource, or states that the order is free. Cycle s is the cycle in which an event is
taken at its port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Line write to way w and a lookup, any sets, in the lookup's SRAM cycle (n+2
       without hold)
     - Way w misses for that lookup, and the other ways compare as usual. The lookup is
       answered and may hit in another way. Of a stream of lookups to a block cached
       only in way w, exactly one misses for each line written to way w.
   * - Two valid copies of a block in ways v < w
     - Way v supplies the hit, and rn_way is v.
   * - Split report in s and lookups accepted in s-1 to s+3 on its set
     - Every one misses, and so does every later lookup until the set is filled again.
       Lookups accepted in s-2 or earlier see the set before the clear.
   * - Split report of one copy of a block cached in two ways
     - Both copies are removed, because every way of the set is cleared.
   * - Split report or invalidate in s and a fill of a matching block in flight (its
       first group accepted in s or earlier, its line not yet written)
     - The line is written but ends invalid. It is counted in LINES only if it moved
       from W1 to W2 at the end of s or earlier, and not in DISCARDS. A block that is
       discarded instead is counted in DISCARDS as usual (section 7.3).
   * - Invalidate of line L and a block whose first group is accepted in s+1 or later
     - The block is a new fetch and is cached as usual.
   * - Invalidate of line L and lines already cached
     - Every way of the 32 sets of the Specification, section 6.3, is cleared at the end
       of s+1. Lookups accepted in s-1 or later miss on them.
   * - Split report or invalidate and a line write to the same set and way at the same
       edge
     - The valid bit ends 0.
   * - Split report, invalidate and flush in the same cycle
     - Each clears and cancels what it would alone.
   * - Flush and fills in flight
     - After the write response, no line is valid that was written, or whose first group
       was accepted, before the flush write was taken. Blocks whose first group is
       accepted between the taking of the write and its response may or may not be
       cached.
   * - Flush and a line that moves from W1 to W2 between the taking of the flush write
       and its response
     - The line may or may not be counted in LINES. The flush cancels every fill in
       flight in one core cycle somewhere in that window, and a line is counted only if
       it moved before that cycle or was not in flight in it (section 7.3). A LINES
       reading can therefore fall short of a count that takes every such line, by at
       most the number of lines that moved in the window. None of them is counted in
       DISCARDS.
   * - Flush and a read of CTRL
     - A read returns bit 1 as it stands when the read is performed, between the taking
       of its address and its data. Bit 1 is set from the cycle after the flush write
       is performed until the edge at which bvalid rises.
   * - AXI write to a counter word and an increment of that counter in the same core
       cycle
     - The written value wins and that increment is lost. A write with every strobe low
       also loses that increment. The write is applied in one core cycle between the
       taking of the write and its response. Increments before it are overwritten and
       increments after it count.
   * - Read of a 64-bit counter over the 32-bit bus
     - A read of LO returns bits 31:0 and copies bits 63:32 of the same cycle into a
       snapshot of that counter. A read of HI returns the snapshot taken by the last read
       of LO, or 0 if there was none since the core reset. A write to HI changes the
       counter, not the snapshot.
   * - Write address and write data
     - Either order or together. Nothing is written until both are taken.
   * - A read and a write of the same register at the same time
     - The order is free. The read returns the value before or after the write.
   * - CTRL.enable or FUSE_DIS written while lookups and groups are in flight
     - As section 7.2 gives, with the edges T and B defined there. Lines already cached
       keep the values they were written with until they are replaced or cleared, and a
       flush is the way to clear them all.
   * - FUSE_DIS written while a block is in fusion, with groups accepted before the
       taking of the write and after its response
     - Each group follows its own value. Pairs and single slots formed with a group
       accepted before T follow the old value, those formed with a group accepted
       after B follow the new one. The held last instruction of a group, and a pair
       that straddles two groups, are formed with the later group and follow it. A pair
       with both halves in one group is formed with that group. One line can therefore
       hold slots formed under both values.
   * - FUSE_DIS bit 4 written while a block is in fusion, with a group whose pair match
       falls before T and whose line's sampling cycle (g+2 of the last group) starts
       after B
     - The group's pairs and elim marks follow the old bits 0 to 3, as the row above
       gives, while the hints of its line follow the new bit 4, because the line samples
       bit 4 in that cycle. All the slots of the line follow that one value, those of
       groups accepted before T included.
   * - FUSE_DIS bit 3 written to 1, then a flush (CTRL = 0x3) written at once behind it
     - The flush is performed only after the FUSE_DIS response has been taken (section
       7.1), and its clear therefore catches every block whose first group was accepted
       before that response. After the flush response no valid line holds a slot with elim = 1, and every
       line that becomes valid later has elim = 0 in every slot while bit 3 stays 1. A
       cancelled line that waited in W1 through the flush can still be written with
       marks, and ends invalid.
   * - FUSE_DIS bit 4 written to 1, then a flush (CTRL = 0x3) written at once behind it
     - The flush is performed only after the FUSE_DIS response has been taken, as for
       bit 3. A line whose sampling cycle starts at or before B belongs to a block whose
       first group was accepted before B, so the flush's clear catches it. After the
       flush response no valid line holds a hint other than 0, and every line that
       becomes valid later has every hint 0 while bit 4 stays 1. A cancelled line that
       waited in W1 through the flush can still be written with hints, and ends
       invalid.
   * - Two lookups of one set in consecutive cycles
     - Independent. Each is answered as if alone.
   * - Line write and a lookup of that line
     - A lookup whose SRAM cycle follows the write cycle sees the new line and its valid
       bit. A lookup whose SRAM cycle precedes it sees the old line with its old valid bit.

9 Resets
========

9.1 Entering and leaving reset
------------------------------

rst_n and axi_rst_n are asynchronous and active low. Each passes a two-stage
synchronizer on its domain's clock, rst_n on clk and axi_rst_n on axi_clk. Let A1 be
the rising edge of the domain's clock at which the first synchronizer stage takes the
low level of the reset input, and A2 the next. Let R1 be the edge at which that stage
takes the high level again, and R2 the next. The domain is in reset in every cycle
from A2 up to R2. A change of the input inside the setup window of an edge may be
taken only at the next edge, which moves A1 or R1 one edge later, and a testbench
must allow for both.

No port accepts a transfer while the logic behind it is in reset. Every ready and
valid of a domain's ports is low in every cycle in which that domain is in reset.
These are fill_ready, lk_ready, lk_resp_valid and rn_valid for the core domain, and
s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid for the AXI
domain. The four core outputs are registers gated with the synchronized core reset, so
they are low from the cycle that starts at A2. Releases 1.0 to 1.2 lack that gate: in
the first cycle in reset fill_ready and lk_ready are still high and lk_resp_valid and
rn_valid keep their values, so a group or lookup offered in that cycle is taken and
lost (Release Notes, section 2.5). fill_ready and lk_ready are also low in the first
cycle after the core reset, because they are driven from registers, and rise in the
cycle that starts at R3.
The four-state reset check, on the RTL and on the stitched netlist, sees fill_ready
and lk_ready rise 3 clk cycles after rst_n rises, and s_axi_awready, s_axi_wready and
s_axi_arready 3 clk cycles after axi_rst_n rises in its phase of axi_clk. Every
control output is known and at rest after the release.
rn_valid and lk_resp_valid stay low after the reset until a lookup is accepted and
answered. The AXI slave may take an access from the first axi_clk cycle after its
reset. A transfer accepted before its domain entered reset may be lost.

9.2 Core reset alone
--------------------

A core reset clears the valid bits, so every line is invalid after it. It also clears
the lookup, fill and line-write pipelines, the skid, both hold registers, the victim
way, the counters and their snapshots. Blocks in flight are dropped without a count.
CTRL and FUSE_DIS are kept, all five bits of FUSE_DIS included, so move elimination
and the hints stay disabled through a core reset.

The AXI side keeps working during a core reset. A counter read returns 0, and a
counter write is dropped with an OKAY response. A counter access whose window includes
the end of the core reset may be dropped (a read returns 0) or performed after it. A
flush written while the core domain is in reset completes at once with an OKAY
response, since the reset clears every valid bit. A flush in progress when the core
domain enters reset also completes.

9.3 AXI reset alone
-------------------

An AXI reset returns the slave, CTRL and FUSE_DIS to their reset values, so the core
sees the cache enabled and every fusion rule, move elimination and the hints enabled
again. The registers take their reset values at A3, the axi_clk edge that ends the
first cycle in reset. A group, lookup or line whose sampling cycle (section 7.2)
starts before A1 sees the old values, one whose sampling cycle starts after A3 sees
the reset values, and any other may see either. Lines whose slots were all formed
while bit 3 was 1 keep elim = 0, and lines that entered W1 while bit 4 was 1 keep
every hint 0, until they are replaced or cleared. An access in progress is abandoned
and gets no response. A counter write abandoned in this way may or may not have been
applied. A flush that has already started in the core domain finishes there. The
counters and their snapshots are kept. The core domain keeps running, and lookups,
fills and counting go on. The agent is reset with axi_rst_n and starts new accesses
after it.

9.4 Both resets
---------------

The two resets may be asserted together and released in any order. After a release
of axi_rst_n before rst_n, register accesses behave as in section 9.2 until the core
domain leaves reset. During power-up clk must run and axi_phase must alternate while
both resets are low.

9.5 Minimum lengths
-------------------

rst_n must be low at 8 consecutive rising edges of clk, and axi_rst_n at 8 consecutive
rising edges of axi_clk, which is 16 clk cycles. Each domain is then in reset for at
least 7 of its own cycles, one being lost when the assertion falls in a setup window.

The core reset needs one edge in reset to clear every register that has a reset,
because every stage's clock gate is open during reset and every stage's valid bit has
its own synchronous reset. The depth of the pipelines adds nothing, since no stage
has to be clocked empty. A second edge clears the registers that load from those,
such as the discard events. A counter access or flush waiting at the core is answered
at the first edge in reset, and the AXI side takes the answer at its next axi_clk
edge, at most 2 clk cycles later. Seven cycles cover the longest of these, four clk
cycles, with margin.

The AXI reset has a clock in every case, because axi_clk runs from the second clk
cycle after clk starts. The divider has no reset and only follows axi_phase, so no
reset stops it. One axi_clk edge in reset clears the slave and the configuration, and a
second clears its registered outputs. A flush or counter access that reached the core
before the reset finishes there, and a new access waits until the core side is idle
again, so its completion is never taken as the response of a later access. The 7
axi_clk cycles in reset (14 clk cycles) leave the core part of such an access time to
finish before the first new access can be taken.

10 Test ports
=============

In the func mode test_mode and scan_en must be 0. In the shift mode test_mode and
scan_en are 1, clk runs at 10 ns and axi_clk is clk. Eight chains run from scan_in[k]
to scan_out[k] as the Specification, section 13, gives. The RTL drives scan_out to 0
at both levels, and the chains exist only after stitching. In the stitched netlist
scan_out is gated with scan_en, so it reads 0 in the func mode as well.

In the shift mode scan_en is 1 at every shift edge and 0 at a capture edge. It may
change at most 2500 ps after a clk edge, counted as every budget from the mean clock
arrival at the port registers, and must then be stable until the next edge. Sign-off
times it at the shift period to every scan flop's select and every clock gate's test
enable, those of the partitions included, setup at SS and hold at FF. The settle time
in the following table is what the latest of these paths needs before the clk edge at
which the new value is used, so scan_en must change at least that long before the
edge. The hold column is the least hold slack of these paths. The chain ends gated by
scan_en meet their own 5000 ps budget as well.

=========  ===========  ===========  ===========  ==========================
Release    Settle, A    Settle, B    Settle,      Hold at FF, A / B /
                                     moc_bank     moc_bank
=========  ===========  ===========  ===========  ==========================
2.0        789 ps       810 ps       422 ps       +43.5 / +35.4 / +26.4 ps
3.0        1975 ps      1708 ps      838 ps       +21.2 / +40.9 / +31.0 ps
4.0        672 ps       832 ps       483 ps       +63.2 / +53.8 / +45.3 ps
=========  ===========  ===========  ===========  ==========================

The figures come from sign-off's timing of the layouts of commit 9cb8be5 (run record
*Reset entry and sign-off checks*, section 5). The partition's settle time counts
from its own scan_en pin, whose budget is half the shift period. The grade's flow
leaves scan_en's setup out of repair (Specification, section 20.3), so its tops need
the longest settle. Releases 1.0 to 1.2 hold scan_en at 1 in their shift constraints,
and their settle time is not timed.

11 Release 3.0: 1 GHz speed grade
=================================

The grade has release 2.0's ports, pins, function and cycle timing, and differs only in
its clock periods and budgets, which the following table gives for the top. Every
budget keeps the share of the period of section 1, and counts from the mean clock
arrival at the port registers, as there.

==========================================  =======  ==========  ==================
Ports                                       Clock    Release     Release 3.0
                                                     2.0         (share)
==========================================  =======  ==========  ==================
clk period                                  clk      1250 ps     1000 ps
axi_clk period (agent's clock)              axi_clk  2500 ps     2000 ps (500 MHz)
scan shift period                           clk      10 ns       10 ns
fill_* inputs, fill_ready                   clk      550 ps      440 ps (44%)
lk_valid, lk_start, lk_exit                 clk      625 ps      500 ps (50%)
lk_ready, lk_resp_valid, lk_hit             clk      600 ps      480 ps (48%)
rn_* outputs                                clk      500 ps      400 ps (40%)
rn_ready                                    clk      650 ps      520 ps (52%)
split_*, icinv_*, axi_phase                 clk      450 ps      360 ps (36%)
s_axi_* inputs and outputs                  axi_clk  1000 ps     800 ps (40%)
scan_in, scan_out (func)                    clk      625 ps      500 ps (50%)
==========================================  =======  ==========  ==================

axi_phase is high in the clk cycle that ends on a rising edge of the agent's 500 MHz
clock and alternates every cycle, as section 1 gives for 400 MHz. The drive of every
input (BUFx2_ASAP7_75t_L) and the load of every output (4 fF) are unchanged.

The AXI port registers, the reference of the s_axi_* budgets, are clocked earlier in
the grade: 310 to 347 ps after the clk pin at SS, where release 2.0 clocks them 593 to
615 ps after it (Specification, section 20.5; run record *Reset entry and sign-off
checks*). Their inputs are therefore due, and their outputs change, that much earlier
against the clk pin. The hand-off timing views give every arc from the clk pin and
carry the move, and an integrator who balanced the AXI agent to release 2.0's arrival
must time it again with them.

In the shift mode every port but scan_en is held to half the 10 ns shift period, 5000
ps in and out, with hold at 0, and scan_en to 2500 ps (section 10), as in release
2.0. The functional mode holds test_mode and scan_en at 0, so the functional scan
budgets above bound only the paths from scan_in to the first flop of each chain and
from the last one to scan_out.

A lookup accepted in cycle n still has its response in n+4 and its op group on the
rename port in n+5; the fill, split, invalidate, register and reset rules of sections
3 to 9 hold cycle for cycle, and the minimum reset lengths of section 9.5 count the
same edges. The partition moc_bank keeps the ports and pins of section 2. Its
budgets at the grade's period are 560 ps for rst_n, rd_valid, rd_set, rd_hold,
wr_valid, wr_set and wr_line, 600 ps for rd_match, 720 ps for op_valid and op_data,
and 500 ps for scan_in and scan_out in func (Specification, section 20.4).

12 Release 4.0: 8K-slot derivative
==================================

The derivative holds 256 sets per way, 8,192 slots, with release 2.0's function, clocks,
budgets and cycle timing (Specification, section 21). Every port of sections 1 and 2
keeps its name, side, clock and budget, and only the ports that carry a set widen, as
the following table gives.

=========  =========  =======  =======  ========================================
Port       Level      Release  Release  Meaning
                      2.0      4.0
=========  =========  =======  =======  ========================================
rn_set     top        7        8        set of the hit line
split_set  top        7        8        rn_set of the op that was split
rd_set     moc_bank   7        8        set to read
wr_set     moc_bank   7        8        set to write
=========  =========  =======  =======  ========================================

The top has 1,658 signal pins and the partition 1,320. The set of a block is its start's
bits 7:0, and a split report must return all eight bits of rn_set: a report that
dropped bit 7 would clear the set 128 away and leave the split line valid. An
instruction-cache invalidate clears every way of the 32 sets of 256 whose bits 7:4
equal bits 3:0 of the line or of the line before it (Specification, section 6.3), and
the collision rules of section 8 hold with those sets. Every lookup, fill, split,
invalidate, register and reset rule of sections 3 to 9 holds cycle for cycle; a core
reset clears all 1,024 valid bits at one edge, and the minimum reset lengths of
section 9.5 are unchanged.

The derivative has outlines of its own: revision B 377.082 x 203.310 um, revision A
387.082 x 203.310 um, and the partition 137.268 x 86.130 um. North, west and south pins
of the two revisions stand in the same places, and the east pins keep their order and
layers and move with the edge by 10 um. Pins stand on the sides and layers of the
Specification, section 11.4.

The larger top has clock trees of its own, so its port registers are clocked at other
times against the clk pin than release 2.0's. Revision B clocks them later, and
revision A slightly earlier. The mean arrival at SS moves as the following table gives
(sign-off's timing of the routed layouts, run record *Reset entry and sign-off
checks*). The budgets count from these arrivals, so the inputs are due, and the outputs
change, that much later or earlier against the clk pin; the hand-off timing views give
every arc from the clk pin and carry the move, and an integrator who balanced the
agents to release 2.0 must time them again with them.

=======================  ============  ============  ============  ============
Port registers, SS       2.0, A        2.0, B        4.0, A        4.0, B
=======================  ============  ============  ============  ============
core (clk)               308.7 ps      290.1 ps      306.9 ps      321.7 ps
AXI (axi_clk)            551.5 ps      571.6 ps      541.3 ps      588.8 ps
=======================  ============  ============  ============  ============
