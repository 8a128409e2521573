.. ---------------------------------------------------------------------------
.. specification.rst: design, formats, pipelines, floorplan and freeze
.. ---------------------------------------------------------------------------

=========================
KUNZITE-MOC Specification
=========================

1 Design
========

KUNZITE-MOC is the decoded macro-op cache of one core of a wide Arm-architecture
server processor. It holds 4,096 slots in 4 ways of 128 sets (release 4.0: 8,192 in
4 ways of 256 sets, section 21), and each line holds
the eight 64-bit slots of one block. The decoders send groups of up to eight
decoded instructions. The fill unit fuses adjacent pairs, marks register moves
for elimination, records a producer-slot hint for each source, compacts the block
into slots and writes it as one line. The branch predictor sends one lookup per
cycle, made of a block start and an exit offset. All four ways are read at once,
and a hit delivers eight 96-bit rename-ready ops to rename five cycles after the
lookup was accepted. Split reports from the back end, instruction-cache
invalidates and a configuration flush remove lines. Configuration, fusion-rule
disables and event counters are reached over AXI4-Lite.

The block is built in ASAP7 for a core clock of 800 MHz (1250 ps). It is
implemented as four hardened copies of one way-bank partition under a top level.
The top is signed off in two revisions that share the RTL and the partition and
differ only in outline (section 14).

The levels are listed in the following table.

=========================  ===========  =============  ======================
Level                      RTL module   Sign-off name  Instances
=========================  ===========  =============  ======================
Partition (way bank)       moc_bank     moc_bank       u_bank0 to u_bank3
Top, revision A            kunzite_moc  kunzite_moc_a  1
Top, revision B            kunzite_moc  kunzite_moc_b  1
=========================  ===========  =============  ======================

The top contains the units below. Bank number equals way number, so u_bank0
holds way 0.

=================  ===============  ========================================================
Module             Place            Function
=================  ===============  ========================================================
moc_fill           west strip       fill port, fusion, move elimination, hints, compaction,
                                    line assembly, victim way, line-write register W1
moc_lookup         east strip       lookup port, four tag SRAMs, valid bits, hit compare,
                                    invalidation, lookup response, east hold copy
moc_bank (x4)      four quadrants   eight slot SRAMs, read and write registers, unpack,
                                    768-bit output register
moc_select         centre spine     two-level 4:1 way select, rename output register,
                                    one-entry skid, south hold copy
moc_csr            north strip      AXI4-Lite slave, configuration, counters, flush
moc_clock_reset    north centre     AXI clock divider, test clock mux, reset synchronizers
=================  ===============  ========================================================

The main figures and their origin are given in the following table.

=========================  =====================  ==============================================
Figure                     Value                  Origin
=========================  =====================  ==============================================
Slots                      4,096                  4 ways x 128 sets x 8 slots
Line                       512 bits               8 slots of 64 bits, plus a 64-bit tag word
Lookup rate                1 per cycle            one lookup accepted in every cycle without hold
Ops per hit                8                      768 bits to rename, 7.95 per cycle required
Lookup to rename           5 cycles               pipeline LK0 to LK4, limit 6
SRAMs                      36                     32 slot SRAMs in the banks, 4 tag SRAMs
Valid bits                 512 flops              4 ways x 128 sets
Cells per bank             3,047                  first synthesis, partition sign-off run
Cells at the top           20,536                 first synthesis with the banks hardened
                                                  (section 2)
Outline, revision B        308.394 x 158.490 um   frozen at RTL freeze (section 15)
=========================  =====================  ==============================================

2 Sizes
=======

The size of the cache is set by SETS, the number of sets per way, in the package
moc_pkg. The plan allowed SETS to be moved between 64 and 256 after the first
synthesis, which gives 2,048 to 8,192 slots at the same rate, to bring the cell
count near its estimate of 20,000 per partition and 18,000 at the top, about 98,000
placed. Releases 1.0 to 3.0 are built on the kit's 128 x 64 macro (fakeram7_128x64),
on which SETS sets the macro count and the number of valid bits, as the following
table shows. Release 4.0 takes 256 sets on the kit's 256 x 64 macro (fakeram_256x64,
section 21), one per slot and tag position, and so keeps 36 SRAMs.

=====  =====  ======  ===================  =========  =====  ==========  ========
SETS   IDX_W  Slots   Slot SRAMs per bank  Tag SRAMs  Total  Valid bits  Tag bits
=====  =====  ======  ===================  =========  =====  ==========  ========
64     6      2,048   8, half used         4          36     256         40
128    7      4,096   8                    4          36     512         39
256    8      8,192   16, two per slot     8          72     1,024       38
                      (release 4.0: 8 on   (4)        (36)
                      the 256 x 64 macro)
=====  =====  ======  ===================  =========  =====  ==========  ========

The first synthesis counted 3,047 cells per bank (partition sign-off run) and 20,536
at the top with the four banks hardened (run record *Top, first layouts of both
revisions*, section 1). A bank holds its registers, eight SRAMs and little logic, because the
unpack of a slot into an op is mostly wiring, so its count is far below the
estimate. SETS stays 128. A move would change the SRAM count, with half-used or
doubled macros against the 36 planned, and a few hundred valid flops, but not the
logic. Function is neither padded nor cut to reach a cell count. The placed counts
of each stage are given in the run records.

Every other size follows from the package, whose constants are listed below.

=========  =====  ==================================================
Constant   Value  Meaning
=========  =====  ==================================================
SETS       128    sets per way
IDX_W      7      set index width, log2(SETS)
WAYS       4      ways, one bank each
SLOTS      8      slots per line
INSN_W     72     decoded instruction
SLOT_W     64     slot
OP_W       96     rename-ready op
PC_W       46     word address (byte address bits 47:2)
LINE_W     42     instruction-cache line address (byte address bits 47:6)
TAG_W      40     tag field, wide enough for the tag at SETS = 64
=========  =====  ==================================================

Instructions are 4 bytes, so every address in the block is a word address. A
block start start[45:0] gives the set start[IDX_W-1:0] and the tag
start[45:IDX_W], zero-extended to 40 bits. The instruction-cache line of a start
is start[45:4], and a line of 64 bytes holds 16 instructions.

3 Formats
=========

3.1 Decoded instruction
-----------------------

The decoders deliver each instruction in the 72-bit format below.

=======  =====  ==================================================================
Bits     Field  Meaning
=======  =====  ==================================================================
71:68    cls    class (table below)
67:64    func   operation within the class, the condition code for BCOND
63:59    rd     destination register
58:54    rn     first source register
53:49    rm     second source register
48       rd_v   rd is written
47       rn_v   rn is read
46       rm_v   rm is read
45:44    hw     halfword position of MOVZ and MOVK
43:12    imm    32-bit two's complement immediate, branch offsets in instructions
11:0     side   decoder sideband, not kept by the cache
=======  =====  ==================================================================

The class codes are listed in the following table.

======  =======  ======  =======
Code    Class    Code    Class
======  =======  ======  =======
0       ALU      7       MOVK
1       ALUI     8       MOV
2       CMP      9       LOAD
3       BCOND    10      STORE
4       ADRP     11      BR
5       ADDI     12-15   other
6       MOVZ
======  =======  ======  =======

An instruction is cacheable when its immediate fits 26-bit two's complement, that
is when imm[31:25] are all equal. A block that holds an instruction that is not
cacheable is discarded (section 4.7).

3.2 Slot
--------

A slot holds one instruction or one fused pair in 64 bits, laid out as follows.

=======  =======  ============================================================
Bits     Field    Single instruction (pair = 0)
=======  =======  ============================================================
63       pair     0 single, 1 fused pair
62       elim     move marked for elimination
61:58    cls      class
57:54    func     operation
53:49    rd       destination
48:44    rn       first source
43:39    rm       second source
38       rd_v     rd is written
37       rn_v     rn is read
36       rm_v     rm is read
35:34    hw       halfword position
33:30    hint_rn  producer slot of rn, {valid, slot[2:0]}
29:26    hint_rm  producer slot of rm, {valid, slot[2:0]}
25:0     imm26    imm[25:0]
=======  =======  ============================================================

A fused pair of instruction a followed by instruction b uses the same layout with
pair = 1 and elim = 0. Its cls and func are those of a, and the other fields are
filled as the following table gives.

========  =================================  ==========================  ==========================
Field     CB (CMP, BCOND)                    AG (ADRP, ADDI)             WM (MOVZ, MOVK)
========  =================================  ==========================  ==========================
rd        0                                  a.rd                        a.rd
rd_v      0                                  1                           1
rn, rn_v  a.rn, a.rn_v                       0, 0                        0, 0
rm, rm_v  a.rm, a.rm_v                       0, 0                        0, 0
hw        0                                  0                           0
hints     for the sources of a               0                           0
imm26     {b.func, b.imm[13:0], a.imm[7:0]}  {a.imm[13:0], b.imm[11:0]}  {b.imm[9:0], a.imm[15:0]}
========  =================================  ==========================  ==========================

Slots that a line does not use are all zero.

3.3 Tag word
------------

The tag SRAM of way w holds, at the set of the block, the 64-bit word below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
63:56    zero      0
55:16    tag       start[45:IDX_W], zero-extended
15:12    exit      instruction count of the block minus one
11:8     count     slots used, 1 to 8
7:0      pair map  bit k set when slot k is a fused pair
=======  ========  ==========================================================

3.4 Op
------

Each bank unpacks every slot of a line, from the slot alone, into the 96-bit op
below. The op kind is 0 for a single instruction and, for a pair, 1 (CB), 2 (AG)
or 3 (WM) by the class of a.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
95:92    cls       class
91:88    func      operation
87:86    kind      0 single, 1 CB, 2 AG, 3 WM
85       elim      move marked for elimination
84:80    rd        destination
79:75    rn        first source
74:70    rm        second source
69       rd_v      rd is written
68       rn_v      rn is read
67       rm_v      rm is read
66:65    hw        halfword position
64:61    hint_rn   producer slot of rn
60:57    hint_rm   producer slot of rm
56:53    cond      imm26[25:22] for CB, else 0
52:21    imm_a     first immediate (table below)
20:9     imm_b     second immediate (table below)
8:0      zero      0
=======  ========  ==========================================================

The immediates depend on the kind as follows.

======  ==================================  ==========================
Kind    imm_a                               imm_b
======  ==================================  ==========================
single  sign-extended imm26                 0
CB      sign-extended imm26[21:8]           {4'b0, imm26[7:0]}
AG      sign-extended imm26[25:12]          imm26[11:0]
WM      {6'b0, imm26[25:16], imm26[15:0]}   0
======  ==================================  ==========================

An all-zero slot unpacks to an all-zero op, so the unused ops of a hit are zero.

4 Fill unit
===========

4.1 Blocks and groups
---------------------

A block is the run of instructions from a fetch target to its exit branch, at
most 16 instructions. The decoders send it over the fill port in groups of one to
eight instructions, in program order. The group that opens a block carries
fill_start, and its fill_pc is the block start. The group whose last valid
instruction is the exit branch carries fill_end. The fill_pc of the other groups
is not used. The exit offset of a block is its instruction count minus one.

The unit accepts one group in every cycle and never stalls its port (section
4.8). The port handshake is given in the Interface, section 3.

4.2 Fusion
----------

Two adjacent instructions of one block, a at position i and b at position i+1,
are fused into one slot when a rule below matches and the rule is not disabled in
FUSE_DIS.

====  =====  ======  ===  =========================================================
Rule  a      b       Bit  Further conditions
====  =====  ======  ===  =========================================================
CB    CMP    BCOND   0    b.imm fits 14-bit two's complement, and a.rm_v or
                          a.imm[31:8] = 0
AG    ADRP   ADDI    1    b.func = 0, a.rd_v, b.rd_v, b.rn_v, not b.rm_v,
                          b.rn = a.rd, b.rd = a.rd, a.imm fits 14-bit two's
                          complement, b.imm[31:12] = 0
WM    MOVZ   MOVK    2    a.rd_v, b.rd_v, b.rd = a.rd, a.hw = 0, b.hw = 1,
                          a.imm[31:16] = 0, b.imm[31:10] = 0
====  =====  ======  ===  =========================================================

Pairs are chosen greedily from the first instruction of the block. The pair
(i, i+1) is fused when it matches and instruction i is not already the second
half of a fused pair. Of a run CMP, BCOND, BCOND only the first two fuse, and of
MOVZ, MOVK, MOVK the same holds. The selection is made on all candidate pairs at
once by a parallel prefix, not by a serial chain.

The rule holds across group boundaries. When a group without fill_end ends, its
last instruction is held in the input stage until the next group of the block
arrives, so that it can pair with that group's first instruction (a straddling
pair). Pair match therefore sees the eight adjacent pairs of the held
instruction and the eight new ones. A group's last instruction that is the second
half of a pair fused within the group is matched and formed with that group. It
still stands as position 0 of the next window, where it is marked as taken and
forms no slot. A FUSE_DIS write applies to groups as the Interface, section 7.2
gives. Lines already cached keep the values they were written with until they are
replaced or cleared, and a flush is the way to clear them all.

4.3 Move elimination and hints
------------------------------

A single slot (not a pair) with cls = MOV, rd_v, rn_v, not rm_v, rd /= 31 and
rn /= 31 gets elim = 1, unless FUSE_DIS bit 3 is set. With bit 3 set every slot is
formed with elim = 0, while fusion, hints and the cache work as before.

Bit 3 is applied where the slot is formed, in the same stage and cycle as the
fusion disables, so a slot follows the FUSE_DIS value that its group sees at pair
match. The last instruction of a group without fill_end forms its slot with the
next group of the block (section 4.2), and so takes that group's value, as the
second half of a straddling pair does. Lines already cached keep their marks until
they are replaced, invalidated or flushed.

Each register source of a slot carries a producer-slot hint. The sources are rn
and rm of single slots and of CB slots, each only when its valid bit is set. For
a source r of slot j the hint is {1, k} for the largest k < j whose slot writes r,
and 0 when no earlier slot of the line writes r. A slot writes r when it is a
single instruction with rd_v and rd = r, or an AG or WM pair with rd = r. A CB
pair writes no register. Hints never point outside the line.

With FUSE_DIS bit 4 set, every hint of a line (hint_rn and hint_rm of every slot) is
0, while fusion, move elimination and the cache work as before. The hints are formed
over the whole line in line assembly (section 4.5), so bit 4 is sampled once per line,
in the cycle in which the line enters W1 (g+2 of the block's last group), and every
slot of the line follows that one value. This differs from bits 0 to 3, which a group
samples at pair match. A block whose groups straddle a write therefore follows its
last group's line, and a last group accepted at the clk edge just before T may already
see the new value. Counted in accepted groups, the window of bit 4 runs one clk cycle
earlier than that of bits 0 to 3 (Interface, section 7.2). Lines already cached keep
their hints until they are replaced, invalidated or flushed.

4.4 Compaction and line assembly
--------------------------------

After selection every single instruction and every fused pair takes one slot, in
program order. Compaction places each in its slot by a prefix count of the
surviving elements and an 8:1 select per output slot. Line assembly appends the
slots of every group of a block to the line, and the tag word is formed when the
fill_end group has been placed. A block of ten instructions with two fused pairs
fills all eight slots. An eleventh instruction would then need a ninth slot
unless it fuses with the tenth.

4.5 Pipeline
------------

The unit is pipelined for 1250 ps at the slow corner in three registers. For a
group accepted in cycle g they load as the following table gives.

==============  ========  ===================================================================
Register        Loads at  Work before it
==============  ========  ===================================================================
Port register   end g     the group as taken at the fill port
Group register  end g+1   pair match on the eight adjacent pairs with FUSE_DIS applied, greedy
                          selection by parallel prefix, slot forming with move elimination,
                          compaction by prefix count and an 8:1 select per slot
W1              end g+2   line assembly (the group's slots appended to the line so far,
                          discards, producer-slot hints, tag word), victim way
==============  ========  ===================================================================

The held instruction and the carry of a straddling pair load with the group
register, and the line so far loads with W1. A line therefore reaches W1 two cycles
after its end group, at the end of g+2. Without hold it moves to W2 at the end of
g+3 and is written in g+4, as the Interface, section 3, gives.

4.6 Line write
--------------

W1 is the last register of the fill unit. It holds the set, the way, the tag
word, the 512-bit line (slot k at bits 64k+63:64k) and a cancel flag, and is
placed in the centre channel. The victim way is a 2-bit counter that is 0 after
reset and advances by one with every line that leaves W1, cancelled lines
included. Discarded lines never reach W1 and do not advance it.

When hold is low, W1 moves into the W2 registers, one in moc_lookup for the tag
SRAMs and one in each bank for its slot SRAMs. The top drives the wr_valid input
of bank w with the W1 valid bit and W1 way = w. The SRAMs are written in the
cycle after W2 loads, if hold is low in that cycle, with
we = w2_valid && w2_way == w && !hold. The tag and all eight slots of a line are
written in the same cycle, so a lookup never sees a new tag with old slots. The
valid bit of the set and way is set at the end of the write cycle, unless the
line is cancelled or an invalidation clears that set and way at the same edge.
The valid bit of a cancelled line is cleared at that edge, because the write has
overwritten the line that was there.

4.7 Discards
------------

A block or line that cannot be cached is dropped and counted in DISCARDS. The
causes are listed below.

===============================================  ==============================================
Cause                                            What is dropped
===============================================  ==============================================
Block longer than 16 instructions                the block and its later groups
Block needing more than 8 slots                  as above
Instruction that is not cacheable                as above
fill_start while a block is open                 the unfinished block, held instruction included
Group without fill_start while no block is open  that group
Line completed while CTRL.enable is 0            the line
Line completed while W1 is full and held         the new line (section 4.8)
===============================================  ==============================================

Each cause counts once. A held last instruction that needs a ninth slot is counted
with the next group of its block, or at the next fill_start as an unfinished block.
A block discarded for one of the first three causes is dropped up to its fill_end
group or the next fill_start, whichever comes first, and its later groups are
dropped without a further count. A group without fill_start that arrives after that
is counted as a group outside a block.

4.8 Hold and the deadlock rule
------------------------------

A line in W1 or W2 is kept while hold is high, and no SRAM is written then, because
a write would replace the read of a held lookup. The clock gate of W1 closes only
when hold is high and W1 holds a line, so an empty W1 takes a line that completes
during a hold. The stages before W1 never hold. When W1 is full and held and a new
line completes, the new line is discarded and counted. fill_ready therefore never
depends on hold.

Without this rule a deadlock is possible. Rename may wait for a block that only
the fill port can deliver, while the fill port waits for W1, and W1 waits for
rename to release the hold.

4.9 Cancellation
----------------

An invalidation event (section 6) marks every block in flight that it matches, in
every register from the one after the fill port through W2, including the block
being assembled. A cancelled block still travels and is written, so the victim
way advances as usual, but its valid bit ends 0. The match of each event is given
in the following table.

=============================  ===================================================
Event                          Blocks in flight that it cancels
=============================  ===================================================
Split report of set s          blocks whose set start[IDX_W-1:0] is s
Invalidate of line L           blocks whose start line start[45:4] is L or L-1
Flush                          every block
=============================  ===================================================

A block is matched by its start alone. Later groups of a cancelled block join it
and keep the mark.

The marks of W1 and W2 are kept on the free-running clock, W2's in moc_lookup
(w2_cancel), so a line that waits through a hold, or moves from W1 to W2 in the
cycle of the event, is marked as well. The Murphi models showed that a line held in
W2 without a mark escapes the cancellation and is written valid (Invalidation
Ordering Models, section 5.1).

5 Lookup pipeline
=================

5.1 Stages
----------

A lookup is accepted in cycle n when lk_valid and lk_ready are high at the edge
that ends n. Each stage below is named by the register that loads at the end of
the cycle given.

=====  ========  ==============  ==========================================================
Stage  Loads at  Place           Work in that cycle
=====  ========  ==============  ==========================================================
LK0    end n     moc_lookup      port register at the east edge
LK1    end n+1   each bank,      set index carried to a register at each bank input and
                 moc_lookup      at each tag SRAM
LK2    end n+2   SRAMs           address mux (write or read), SRAMs capture the address
LK3    end n+3   moc_lookup,     SRAM read (218 ps, 240 ps derated), tag, exit and valid
                 each bank       compare into the hit-way register, unpack into the bank
                                 output register
LK4    end n+4   moc_select      both select levels along the spine into the rename output
                                 register at the south edge
=====  ========  ==============  ==========================================================

The op group is on the rename port in cycle n+5 and the hit or miss response in
cycle n+4. The limit is six cycles from the port to rename, so one cycle is
spare. It can take a repeater stage if the layout needs one. The latency is
measured by the workload run as the worst case seen.

The response register loads with the hit-way register, so lk_resp_valid and
lk_hit are one cycle ahead of the ops. The select in LK4 is one-hot in two levels.
Ways 1 and 3 are the north banks and are selected first in the north half of the
spine, so only one 768-bit bus runs south to be selected against ways 0 and 2.

5.2 Hit rule
------------

Way w hits when all of the following hold in the lookup's LK3 cycle:

- the valid bit of the set and way is set,
- the tag of the tag word equals the tag of lk_start,
- the exit field equals lk_exit,
- CTRL.enable is 1,
- no line was written to way w in the lookup's LK2 cycle, its SRAM cycle (write kill).

Every SRAM has one port, so a write to way w replaces that way's read in the same
cycle and the read data of way w is the previous read. The bank of way w loses that
read, and its op_valid stays low for the lookup (Interface, section 2). Any lookup
whose LK2 cycle carries a write to way w therefore treats way w as a miss, whatever
set was written. The lookup rate stays one per cycle, and the lookup may still hit in
another way.

When several ways hit, the lowest way number wins. Two valid copies of one block
arise when a write kill makes a cached block miss and the refill lands in another
way. The set, way, slot count and pair map of the winning way travel with the hit
to the rename port.

5.3 Rename backpressure
-----------------------

Rename holds the pipeline without a queue. The stall condition is
rn_valid && !rn_ready, and the hold is high only in the cycle after a stall. Two
registers load the stall in every cycle. hold_s in moc_select drives the banks'
rd_hold, the select and W1. hold_e in moc_lookup drives the lookup stages and
lk_ready. They are equal in every cycle. While hold is high every stage from LK0 to
LK3, the bank registers, W1 and W2 keep their contents through their clock gates,
the SRAM chip enables are low and lk_ready is low. An SRAM keeps its read data
while its chip enable is low, so a held read is still there in the next cycle.

rn_ready arrives 650 ps into the cycle. Within the cycle it reaches the clock gates
of the rename output register and of the skid, and the stall registers hold_s and
hold_e. The rename output register keeps its group while rn_valid && !rn_ready. A group that arrives
from the select in that same cycle, the last one before the hold acts, goes to a
one-entry skid. The skid drains into the rename output register in the first
cycle in which the output is accepted or empty. The skid can only fill in a stall
cycle, which is followed by a held cycle without arrivals, so it is empty in every
cycle in which hold is low and one entry is enough.

A hit that rename cannot take is never dropped and never answered as a miss. A
miss answer would let a refill place a second copy of a cached block.

5.4 Timing of the critical stages
---------------------------------

Each cycle offers 1212 ps after the 38 ps setup uncertainty. The SRAM figures rest on
its typical-only view with the 10% derate (section 9), so the following table is an
estimate.

=====  ==========================================  ==========================================
Stage  Fixed part                                  Left for logic and wire
=====  ==========================================  ==========================================
LK2    SRAM address setup 55 ps                    1157 ps from LK1 through the address mux
LK3    SRAM read 240 ps                            972 ps for the compare and priority in
                                                   moc_lookup, or the unpack in a bank
LK4    bank output register to its pin 350 ps      900 ps for two select levels and about
                                                   195 um of spine (section 10.2)
=====  ==========================================  ==========================================

6 Invalidation and ordering
===========================

6.1 Valid bits and events
-------------------------

The valid bits are flops in moc_lookup, one per set and way. A line write sets
one (section 4.6). Split reports, instruction-cache invalidates and flushes clear
them. Every event is registered at its port and presented in the next cycle,
together, to the valid array and to the fill unit on the bus inv, whose match
functions are inv_clears_set and inv_cancels_block in moc_pkg. Events of the same
cycle combine, and each clears and cancels what it would alone.

The following table gives what each event clears and cancels. An event is accepted
in cycle s, and its clear acts at the edge that ends s+1.

=================  ==========================================  ==============================
Event              Valid bits cleared at the end of s+1        Fills cancelled in s+1
=================  ==========================================  ==============================
Split report       every way of set split_set                  start[IDX_W-1:0] = split_set
Invalidate of L    every way of each set with                  start[45:4] = L or L-1
                   index[IDX_W-1:4] = L[IDX_W-5:0] or
                   L[IDX_W-5:0] - 1 (mod 2^(IDX_W-4))
Flush              every valid bit                             every block
=================  ==========================================  ==============================

6.2 Split report
----------------

A split report names the set and way of a fused pair that the back end split
because of a fault between its halves. The whole set is cleared, not only the
named way, because the block can be cached in two ways (section 5.2) and no copy
may survive. split_way is registered for the record only.

A lookup reads the valid bits in its LK3 cycle. A lookup accepted in s-1 reaches
LK3 in s+2, after the clear at the end of s+1, so every lookup accepted in s-1 or
later misses on the set. The requirement that a lookup three cycles after the
report miss is met with four cycles of margin. A hold only delays a lookup's LK3
cycle, so it never weakens this.

6.3 Instruction-cache invalidate
--------------------------------

An invalidate names a 64-byte line L, given as byte address bits 47:6. A block of
at most 16 instructions that holds bytes of L starts in L or in L-1, and the set
index bits IDX_W-1:4 of a block are the low bits of its start line. The sets
cleared are therefore those whose upper index bits equal the low bits of L or of
L-1, which are 32 of the 128 sets in all four ways (32 of 256 in release 4.0). Tags
are not compared, so the clear is a superset of the lines that can hold bytes of L.

A fill of a block that holds bytes of L may be in flight when the invalidate
arrives, and is cancelled (section 4.9). A group that the decoders still hold is
fetched again after the invalidate and may be cached. The core must send an
invalidate, or write a flush, only after every group fetched before it was
accepted or dropped at the fill port. A group accepted in the same cycle as the
invalidate counts as earlier.

6.4 Flush
---------

A write of 1 to CTRL.flush requests a flush in the core domain. The flush clears
every valid bit and cancels every block in flight in one cycle, like the events
above, and the write response is returned only after that clear. A flush is also
how a FUSE_DIS change reaches lines that are already cached.

6.5 Same-edge races
-------------------

When a clear and a line write meet on one set and way at the same edge, the valid
bit ends 0. A cancelled line written at any edge ends invalid. The outcome of every
race that can be seen at the ports is given in the Interface, section 8. These
ordering rules are also checked by the Murphi models of the model-checking record.

7 Clocks
========

7.1 Core and AXI4-Lite clocks
-----------------------------

The core clock enters at clk with a period of 1250 ps. The AXI4-Lite clock axi_clk
has a period of 2500 ps and is divided from clk inside moc_clock_reset, so that it
rises on the same core edges as the 400 MHz clock of the outside AXI4-Lite agent.
The agent divides the same source and reports its phase on axi_phase, which is
high in the core cycle that ends on a rising edge of its clock.

axi_phase is registered on clk in the port register p. The divider register d has
no reset and loads !p in every cycle. axi_clk is d through the test clock mux and
the clock buffer u_buf, on which the generated clock is defined. The following
table traces the divider for an agent edge at the end of cycle 1.

=======================  ====  ====  ====  ====  ====
Cycle                    0     1     2     3     4
=======================  ====  ====  ====  ====  ====
axi_phase                0     1     0     1     0
p (axi_phase of c-1)     1     0     1     0     1
d (!p of c-1)            1     0     1     0     1
=======================  ====  ====  ====  ====  ====

d rises at the start of cycles 2 and 4, which are the edges that end cycles 1 and
3, the agent's edges. Had d loaded p instead, it would rise one core cycle after
the agent and the AXI4-Lite paths would keep 250 ps of their 1500 ps. d is defined
from the second clk cycle, and because it has no reset no reset of either domain
stops axi_clk. axi_phase must alternate in every clk cycle in the func mode.

7.2 Test clock
--------------

test_mode = 1 selects clk in place of d in the clock mux, so every register runs on
clk. It is used for scan shift, which runs clk at 10 ns (section 9).

7.3 Clock gating
----------------

Every stage that holds does so through a clock gate built on the kit's ICG cell,
with enable = !hold || in_reset and the test enable on scan_en. Each gate is open
while its domain is in reset, so that synchronous resets act on gated registers.
The SRAM clock pins hang on the same tree as the registers.

7.4 Insertion delay and skew
----------------------------

The clock must arrive at every flop and SRAM clock pin within 595 ps of the clk
port, partitions included, and within 714 ps through the divider, to match the
decoders and rename. Skew among the registers of each clock is at most 100 ps. The
divider register d (section 7.1) is a source of axi_clk, not one of clk's registers,
so it is held to the insertion limit but not counted in clk's skew. The
limits apply at the slow corner with the 5% late derate, so a nominal delay counts
1.05 times. The split between the levels is given in the following table.

=========================================  =======  =======  =======
Path                                       Nominal  Derated  Limit
=========================================  =======  =======  =======
Top tree to each partition clock pin       330 ps
Partition tree to its registers and SRAMs  235 ps
clk port to a partition register           565 ps   593 ps   595 ps
clk port to an AXI register through d      680 ps   714 ps   714 ps
=========================================  =======  =======  =======

The partition has 2 ps of margin after the derate. The divider path has none, so
680 ps nominal is its ceiling. The figures are checked by the clock check at the
slow corner, at each level and flat.

The signed-off layouts of release 1.0 reach the clock pins at the slow corner as the following
table gives (clock check of the final layouts, run record *Top, replanned outline*,
section 3). The clk sinks include every register and SRAM of the four banks, timed
flat. Each figure is inside its limit.

====================  =================  =================  ======
Clock sinks, SS       Revision A         Revision B         Limit
====================  =================  =================  ======
10,309 on clk         306.0 to 336.6 ps  296.4 to 324.0 ps  595 ps
102 on axi_clk        560.0 to 562.9 ps  544.6 to 548.9 ps  714 ps
Skew on clk           30.6 ps            27.6 ps            100 ps
====================  =================  =================  ======

The partition alone reaches its 1,314 sinks in 164.2 to 179.1 ps at SS.

8 Resets
========

The core reset rst_n and the AXI reset axi_rst_n are asynchronous inputs, active
low. Each is synchronized into its own domain by a two-stage synchronizer (moc_sync)
without an asynchronous reset, rst_n on clk and axi_rst_n on axi_clk. The logic uses
synchronous resets only, because the kit's scan flops have no asynchronous reset.
The counters and the valid bits are in the core domain, and the AXI4-Lite slave and
the configuration registers are in the AXI domain.

rst_n must be held low for at least 8 clk cycles and axi_rst_n for at least 8
axi_clk cycles (16 clk cycles). While a domain is in reset every ready and valid of
its ports is low. What each reset does alone, and why these lengths are enough, is
given in the Interface, section 9.

9 Modes and corners
===================

The two timing modes are listed below. Setup uncertainty is 38 ps and hold
uncertainty 8 ps in both.

=====  =========  =======  =========  ===========================================
Mode   test_mode  scan_en  clk        axi_clk
=====  =========  =======  =========  ===========================================
func   0          0        1250 ps    2500 ps, generated by the divider
shift  1          1        10,000 ps  clk through the test clock mux
=====  =========  =======  =========  ===========================================

The func mode holds scan_en at 0. The shift mode leaves it free, so that its paths to
every scan flop's select and every clock gate's test enable are timed at the shift
period, both into a capture edge and back into shift (Interface, section 10).
Releases 1.0 to 1.2 hold it at 1 in the shift mode.

Timing is signed off at the kit's corners below, with 5% OCV derates, early and
late, on cells and nets.

======  =======  ===========  =====================================
Corner  Supply   Temperature  Use
======  =======  ===========  =====================================
SS      0.63 V   100 C        setup and hold, insertion delay
TT      0.70 V   25 C         power and static IR drop
FF      0.77 V   0 C          hold
======  =======  ===========  =====================================

The SRAM has a typical view only, so it carries a 10% derate at every corner, on
its delays and on its setup and hold times, and every figure that rests on it (SRAM
read and setup times, paths through SRAMs, their power) is an estimate. Releases 1.0
to 1.2 derate its delays only. SLVT cells make up at most 35% of the cells at each
level, and LVT is not limited.

10 Port budgets
===============

10.1 Top
--------

The budgets of the top are the external delays at its ports. They count from the
mean clock arrival at the port registers, and the share left inside is the period
minus the budget. Every input is driven by a BUFx2_ASAP7_75t_L and every output
loads 4 fF. The budgets per interface are listed in the following table.

=====================================  =====  ====  =======  ==========  =======
Ports                                  Side   Dir   Clock    Budget      Inside
=====================================  =====  ====  =======  ==========  =======
fill_* inputs                          west   in    clk      550 ps      700 ps
fill_ready                             west   out   clk      550 ps      700 ps
lk_valid, lk_start, lk_exit            east   in    clk      625 ps      625 ps
lk_ready, lk_resp_valid, lk_hit        east   out   clk      600 ps      650 ps
rn_* outputs                           south  out   clk      500 ps      750 ps
rn_ready                               south  in    clk      650 ps      600 ps
split_*, icinv_*, axi_phase            north  in    clk      450 ps      800 ps
s_axi_* inputs                         north  in    axi_clk  1000 ps     1500 ps
s_axi_* outputs                        north  out   axi_clk  1000 ps     1500 ps
clk, rst_n, axi_rst_n                  north  in    none     none
test_mode                              north  in    none     static
scan_en, in shift at 10 ns             north  in    clk      2500 ps     7500 ps
scan_in, scan_out                      north  both  clk      625 ps      625 ps
=====================================  =====  ====  =======  ==========  =======

The tightest inside share is that of rn_ready, which must reach the load enable of
the 768-bit rename output register and its skid, and the east hold register, in
600 ps. In the layouts the clock gates of the rename register and skid stand in the
spine about 45 um from the rename pins, and the hold register beside the lookup strip,
which takes most of its loads, about 230 um from the rn_ready pin. The 600 ps cover
that wire. Every other input and output is registered at the port.

10.2 Partition
--------------

The budgets of moc_bank are not part of the locked limits. They are derived from
the top's floorplan, so that each path between a top register and a bank register
is shared in one clock period, as the following table gives.

==============================  =========  ===========  ========================================
Bank ports                      Budget     Bank share   Path in the top
==============================  =========  ===========  ========================================
rd_valid, rd_set, rd_hold       700 ps in  550 ps       LK0 in the east strip or hold_s at the
                                                        spine, up to about 250 um of repeated
                                                        wire to the channel edge of a far bank
wr_valid, wr_set, wr_line       700 ps in  550 ps       W1 in the centre channel, a 512-bit bus
                                                        along about 256 um of channel to four
                                                        banks
op_valid, op_data               900 ps     350 ps       bank pin on the spine, two select levels
                                out                     and up to about 195 um of spine to the
                                                        rename output register
==============================  =========  ===========  ========================================

The bank keeps 550 ps from its pins to its input registers and 350 ps from its
output register to the pin, whose longest wire runs from the farthest unpack column
across the bank, about 100 um. The top takes the larger share because its paths cross
a bank width and the spine and fan out to four banks. The wire lengths are Manhattan distances between the placed
registers and pins of the first replanned layouts, and the split is checked by flat
timing across the hierarchy.

11 Floorplan
============

11.1 Top
--------

The top is arranged around the data flow. Fill enters from the west, lookups from
the east, and the 768-bit hit result leaves to rename at the south. The four banks
sit in a two-by-two array around a vertical spine. Each bank's output pins face the
spine and its input pins face the horizontal centre channel, so the copies are
placed as the following table gives.

=======  ========  ===========  ==============================
Bank     Corner    Orientation  Channel and spine edges
=======  ========  ===========  ==============================
u_bank0  SW        R0           north edge, east edge
u_bank1  NW        MX           south edge, east edge
u_bank2  SE        MY           north edge, west edge
u_bank3  NE        R180         south edge, west edge
=======  ========  ===========  ==============================

The regions of the top are listed below.

=====================  =============================================================
Region                 Contents
=====================  =============================================================
West strip             moc_fill, fill port registers
East strip             moc_lookup with its four tag SRAMs and the valid bits
Spine                  moc_select, north select level in the north half, south
                       level and the rename output register at the south end
Centre channel         region of 20 um between the bank rows with W1 and the
                       repeaters of the channel's buses
North strip            moc_csr, moc_clock_reset, split and invalidate port
                       registers, clock and scan entry
=====================  =============================================================

A strip is sized from the cells of its unit at 40% utilization where its cells set
it. A cell belongs to the first unit whose registers it feeds, and the fill unit
takes the cone of W1. The west strip, the spine and the north strip are set by their
wiring rather than by their cells, and the east strip by the tag SRAMs and the plain
channel beside them, as the table notes. Section 11.2 gives the track counts behind
them. The parts are given in the following table (run record
*Top, replanned outline*, section 1).

==============  =====  ==========  =====================================================
Part            Cells  Area (um2)  Size
==============  =====  ==========  =====================================================
West strip      8,212  1,159       24.192 um wide: 19.7 um at 40%, raised to 24 um
                                   for W1's inputs at the channel's mouth
Spine           3,932  736         50.112 um wide: 791 pins at 0.056 um and 1.4 um
                                   at each corner need 47.1 um, the wires crossing
                                   into the south half need 50 um
East strip      4,289  564         28.224 um wide: a tag SRAM of 16.72 um and a
                                   plain channel of 11.5 um to the banks; the
                                   logic also fills the 39.5 um between the tag
                                   stacks
North strip     2,153  300         10.800 um deep (40 rows)
Centre channel  588    171         20.192 um deep, W1 alone
==============  =====  ==========  =====================================================

The die follows from these parts and the bank of section 11.3, rounded up to the
placement site in width and to whole rows in height. The channel may grow by one
period of the M4 and M6 tracks (0.192 um), so that the north banks, which are turned
about the x axis, find an origin with every pin on a track. The outlines are given
below.

=========  ==========================================================  ==========  ==========
Direction  Parts (um)                                                  Revision B  Revision A
=========  ==========================================================  ==========  ==========
Width      24.192 west, 102.924 bank, 50.112 spine, 102.924 bank,      308.394 um  318.394 um
           28.224 east, rounded up to the site, and in revision A
           the 10 um east strip
Height     10.800 north, 63.720 bank, 20.192 channel, 63.720 bank,     158.490 um  158.490 um
           rounded up to rows
Area                                                                   48,877.4    50,462.3
                                                                       um2         um2
Aspect     width over height                                           1.95        2.01
=========  ==========================================================  ==========  ==========

Both revisions are about twice as wide as deep, within the range of 1.8 to 2.2. The
first frozen outline (395.82 x 122.31 um) was 3.2 times as wide as deep, because the
bank then stood 45.63 um deep along a width of 142.88 um. Its shape now comes from
section 11.3, and the strips were derived again from the same parts.

11.2 Channels
-------------

A plain channel holds only wires, repeaters, taps and fill, and is at most 12 um
wide. A gap between macros that is wider holds logic with registers and is a placed
region. The gaps of the floorplan are listed in the following table.

=================================  ==========  ======  ===================================
Gap                                Width (um)  Kind    Contents
=================================  ==========  ======  ===================================
SRAM rows of a bank                0.072       plain   none
Unpack columns of a bank           9.0         plain   unpack logic and op registers of
                                               or      two slots, where the placer puts
                                               placed  them
Spine, between west and east       50.112      placed  select levels, rename register
banks
Centre channel, between the bank   20.112      placed  W1 and the index repeaters
rows
East bank to tag SRAM column       11.522      plain   lookup logic where the placer
                                               or      puts it
                                               placed
Tag SRAMs of one stack             1.152       plain   none
Between the two tag SRAM stacks    39.504      placed  lookup port registers, level with
                                                       the centre channel
=================================  ==========  ======  ===================================

About 600 nets run along the centre channel, the 512-bit line and its tag word from
W1 and the index bus. Between the bank rows the channel offers 558 M2, 419 M4 and
314 M6 tracks over its 20.11 um. The router, after the M6 straps of the cell grid,
the rows' own M2 use and its layer adjustment of 0.25, counts 713 to 736 of them at
the channel's mouth, where the buses from the west strip turn into it, and routes
848 to 865 nets across that cut (about 118%, first replanned layout). Global routing
therefore reports gcell edges there over the adjusted capacity, all with free tracks,
and detailed routing closes them without a violation in both revisions. A plain
channel of 12 um would offer about 60% of these tracks, so the channel is a placed
region. W1 is held in it by a placement region during global placement. The region
is then removed, because the placer closes a region that holds cells to every other
cell, and the repeaters of the channel's buses need its rows. The channel runs 256 um
between the west strip and the east banks. The one replanned layout with a west
strip of 20 um ended global routing with overflow at the mouth, so the strip is
24 um wide, although that layout also had the narrower spine and the share of the
strip's width in the fix is not shown.

The select levels are one layer of AND-OR logic for each bit, and synthesis merges
the north level into the south one, so both north banks' ops, 1,536 wires, run into
the south half of the spine, where the rename output register stands. Across its
50.112 um the spine offers 1,392 M3, 1,044 M5 and 783 M7 tracks, of which the router
counts about 43 per um as usable after the power straps and its layer adjustment.
The first replanned layout, with a spine of 44.352 um, had about 1,640 nets crossing
into the south half against 1,919 tracks (85%) and overflowed in a few gcells under
the channel and at the spine's south corners. At 50.112 um the same nets take about
76% of 2,168 tracks, and the rename pins keep 1.4 um from the banks' edges at the
corners. Each bank's 768 op pins and op_valid enter from its 63.72 um spine edge on M4 and M6 by turns, 385 a layer, which is one pin in every
0.165 um of each layer, where M4 offers 1,327 tracks and M6 995.

11.3 Partition
--------------

A bank holds eight SRAMs of 16.72 x 21.6 um (2,889 um2) and 3,047 cells (483 um2 at
synthesis). At a starting utilization of 52%, with the SRAMs counted, its core needs
6,484 um2. Its die is 102.924 x 63.720 um (6,558.3 um2), which is 1.62 times as wide
as deep.

The SRAMs stand in four pairs along the bank's long outer edge, the south edge in
R0, so the pairs are 43.272 um deep. Each SRAM has its pins on one edge on M4, and each
pair faces east into its own unpack column of 9 um. The four pairs and their columns
take 4 x (16.72 + 9) = 102.88 um, rounded up to the site (102.924 um). The core's
depth follows from the area at 52% over that width, rounded up to rows (63.180 um),
and the die adds the two rows kept clear of the north pins (63.720 um). The SRAM rows
leave a band of 20.4 um along the north pin edge. The band holds the input registers
of the read and write ports (LK1 and W2), the write data on its way to the SRAM
inputs, and the clock gates. The op registers sit in the unpack columns and at the
spine edge.

The columns were narrowed from the 19 um of the first frozen outline to 9 um. The
unpack logic is mostly wiring (section 4.4), and in the first replanned layout 697 of the
768 op registers stand in the last column beside the spine edge, 63 in the band and 8
in the other columns (run record *Top, replanned outline*, section 1). Each SRAM pair has 276 M4 pins on its 43.27 um pin edge,
and a column of 9 um gives about 160 free M5 and 250 M3 tracks for the vertical wires
of the write data, addresses and controls. A stack of four SRAMs along the
short side would need 86.4 um and does not fit. The upper SRAM of each pair is turned
R180 and stands 0.072 um higher, which puts its pins on the M4 tracks. Rows stop two
rows short of the north pin edge, which keeps the static drop of the top rail, where
the M5 input pins meet the grid, within the partition's share.

11.4 Pins and layers
--------------------

The pin sides and layers are given in the following table. Pins on the west and east
edges use the horizontal layers, and pins on the north and south edges the vertical
ones.

============  ====================================  =====  ==========
Level         Ports                                 Side   Layers
============  ====================================  =====  ==========
Top           fill_*                                west   M4, M6
Top           lk_*                                  east   M4, M6
Top           rn_*                                  south  M5, M7
Top           s_axi_*, split_*, icinv_*, clocks,    north  M5, M7
              resets, axi_phase, test_mode, scan_*
Bank (R0)     op_*                                  east   M4, M6
Bank (R0)     rd_*, wr_*, clk, rst_n, scan_*        north  M5
============  ====================================  =====  ==========

The pins of each group are spread evenly over their stretch of the edge, each on
the nearest free track, with the layers taking turns. The fill pins span the west
edge below the north strip, the lookup pins stand level with the centre channel
between the tag SRAMs, and the 791 rename pins run across the spine. On the north
edge the AXI4-Lite pins stand west of the spine, the clock, reset, axi_phase, test
and scan pins over it, and the split and invalidate pins east of it. A bank's 548
north pins stand on its 102.924 um north edge on M5, which offers 2,144 tracks.

11.5 Routing layers
-------------------

Partitions route signals on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7 and carries power on M8 and M9, stepping down to the partitions'
M6 supply pins through M7.

12 Power grid and IR drop
=========================

The static IR drop is at most 3% of the supply on each rail, and the drops of the two
levels add, so the limit is shared as the following table gives. The drop is analysed
at the typical corner, 0.70 V.

=========  =====  =======  ==============================================
Level      Share  Drop     Current drawn
=========  =====  =======  ==============================================
Top        2.0%   14 mV    own cells, 2 mW per tag SRAM, and each bank's
                           power at its M6 supply pins
Partition  1.0%   7 mV     own cells, 2 mW per slot SRAM
Sum        3.0%   21 mV
=========  =====  =======  ==============================================

The top's analysis must carry the current of the four banks. Each bank instance is
given to it as a power figure, the one that the bank's own sign-off run reports with
its SRAMs, drawn at that instance's M6 supply pins.

12.1 Feeds
----------

The top's grid is fed at bumps on M9, not over all its straps. The bumps form a
regular array of VDD and VSS pairs on a 50 um pitch. The pair sites of revision B,
in um from the die's south-west corner, are

- x = 45 + 50i for i = 0 to 5 (45 to 295),
- y = 20 + 50j for j = 0 to 2 (20, 70 and 120).

At each site the VDD bump lies 2.5 um west of the site and the VSS bump 2.5 um east
of it. A site is used where both bumps lie inside the die, which gives 18 pairs in
both revisions, since revision A's extra strip does not reach the next column at
x = 345. The array starts 45 um in, so that its last column stands within 20 um of
the tag SRAMs; a replanned layout with the array at x = 20 + 50i dropped 2.2% on
VSS at u_tag0, with the last column 43.5 um away (run record *Top, replanned
outline*, section 2). The sources of the analysis are
generated from the outline by the same rule (flow/feed_sources.py).

A bump is a pad of 16 um. It contacts the M9 strap of its net nearest to its centre
along 16 um of that strap, centred on the site's y, and the part of a pad that
overhangs the die contacts nothing. The analysis gives each pad as points 2 um
apart along the strap, from y - 7 to y + 7 um, each a square of the strap's width.
All three rows lie inside the die. With the M9 straps of section 12.2 the pads land
on the straps in the following table.

=====  =====================
Net    Strap (x, um)
=====  =====================
VDD    42.5 + 50i
VSS    45.625 + 50i
=====  =====================

12.2 Top grid
-------------

At the workload the top draws about 181 mW, of which the four banks take 150 mW,
each 54 mA over 103 by 64 um, so the current density under a bank is about
5.7 W/mm2.
The feeds stand 50 um apart, so M8 and M9 are laid close to a plane at the deck's
greatest width of 2 um. M9 pairs repeat every 6.25 um, one eighth of the feed
pitch, so that a VDD strap lies under every VDD bump. M8 pairs repeat every 6 um
with the 1 um spacing that wires of that width need. Each net then has a third of
both layers. The grid is given in the following table.

=======  ===========  ==========  ==========  ==============================================
Layer    Over         Width (um)  Pitch (um)  Position (um)
=======  ===========  ==========  ==========  ==============================================
M9       all          2.0         6.25        VDD at x = 5.0 + 6.25k, VSS 3.125 east
M8       all          2.0         6.0         VDD at y = 2.0 + 6k, VSS 3.0 north
M7       cells        0.544       10.8        VSS at x = 1.0 + 10.8k, VDD 1.184 east
M7       banks        0.544       4.222       first pair 0.308 inside the west end of the
                                              bank's M6 pins, VSS 0.616 east of VDD
M7       tag column   0.544       one pair    VDD and VSS 0.308 either side of the middle
M6       cells        0.288       10.8
M5       cells        0.12        5.4
M5       tag column   0.6         one pair    VDD and VSS 0.336 either side of the middle
M1, M2   rows         0.018       0.54        rails
=======  ===========  ==========  ==========  ==============================================

The analysis draws a bank's current at the middle and at the stub end of each of
its M6 supply pins, and a tag SRAM's current at the middle of each of its M4 supply
pins. A bank pin is 0.288 um wide and brings about 5 mA to its middle, which costs
about 1.3 mV for each um between that point and the nearest via. Each bank therefore
has its own M7 pairs, with a VDD and a VSS strap 0.308 um either side of the middle
of its pins and beside each pin end. The pitch between them is (51.276 - 0.616)/12 =
4.222 um for a pin of 102.552 um. The four tag SRAMs stand in one column, and a VDD
and a VSS strap on M5 and on M7 run over the whole height astride the middle of
their M4 pins. M6 connects to M7 with a cut pitch of 0.078 um and M8 to M9 with
0.114 um, which keep the via spacing of the deck.

13 Scan and test
================

The design is full scan with eight chains at the top and eight in each partition,
stitched by location after the floorplan. Top chain k runs from scan_in[k] through
the top's own segment k, which takes its AXI registers first, and then through chain
k of u_bank0, u_bank1, u_bank2 and u_bank3 to scan_out[k]. A lockup latch
(DLLx1_ASAP7_75t_L) stands ahead of each bank. None stands between u_bank3 and
scan_out, because a latch there would launch at mid-cycle into the port's functional
budget of 625 ps. scan_en is the test enable of every clock gate, and test_mode = 1
puts every register on clk. Shift runs at 10 ns.

In the RTL, scan_out is 0 at both levels and each bank's scan_in is tied to 0. After
stitching, the flow gates each bank's scan input and each scan_out with scan_en in
an AND2 (AND2x2_ASAP7_75t_L), so that in the func mode they read 0 as the RTL ties
them. The scan check traces every chain in the stitched netlists and shifts a
pattern through it, and finds the lengths below in release 1.0. Release 1.1 adds
one scan flop to one chain of the top (section 16), and release 1.2 one more to the
same chain (section 17, which gives the counts after it).

=========  ======  ================  ==========  ==========================
Level      Chains  Length (flops)    Scan flops  Lockup latches per chain
=========  ======  ================  ==========  ==========================
Top        8       1,291 to 1,296    10,339      4
Partition  8       162 or 163        1,298       0
=========  ======  ================  ==========  ==========================

14 Revision B
=============

In the next stepping the branch predictor to the east grows into a strip 10 um wide
along the full east edge. That stepping is approved later, so both revisions ship.
The outline of revision B is the one fixed at RTL freeze. Revision A is that outline
plus the strip.

The partition is reused unchanged, and the top is placed and routed again from the
same RTL. North, west and south pins keep their positions. East pins keep their order
and layer and move with the edge, by exactly 10 um.

15 RTL freeze
=============

RTL freeze is declared on the design of release 1.0. The RTL
is the one frozen after the first layouts of both revisions, and only the outline
was frozen again. The first frozen outline (revision B 395.820 x 122.310 um, the
partition 142.884 x 45.630 um) was 3.2 times as wide as deep and missed the aspect
target of about 2:1. It was replaced before any hand-off by the outlines of sections
11.1 and 11.3, which are given in the following table.

========================  ==========  ==========  ============  ======
Level                     Width       Height      Area          Aspect
========================  ==========  ==========  ============  ======
Top, revision B (frozen)  308.394 um  158.490 um  48,877.4 um2  1.95
Top, revision A           318.394 um  158.490 um  50,462.3 um2  2.01
Partition (moc_bank)      102.924 um  63.720 um   6,558.3 um2   1.62
========================  ==========  ==========  ============  ======

Revision A is revision B plus the 10 um east strip (section 14). After freeze the RTL
changes only for a reason given by a report, a review or a failing test, and the
reason is recorded in the run records.

16 Release 1.1: move-elimination disable
========================================

Release 1.1 adds FUSE_DIS bit 3, which turns move elimination off while fusion and
the cache keep running (section 4.3, Interface, sections 7.2 and 8). It is made as a
functional ECO on the routed layouts of release 1.0 of both revisions. The frozen
RTL and layout scripts stay as they are, so that release 1.0 still rebuilds exactly.
The change to the RTL, the reference model and the testbench is a patch that the
build applies to a copy, and the layout change is a script on each revision's routed
database. The partition moc_bank does not change.

The testbench of release 1.0 later gained two tests, with the reference model that
they need. enable_hold writes CTRL.enable while a hold keeps lookups in LK0 to LK3
and a completed line in W1, and fuse_window writes the fusion bits at random points
of a stream of blocks. Both pass on the frozen RTL. Release 1.1's patches were
brought up to date so that they still apply.

The ECO adds the new register bit as a scan flop on the AXI clock, the gates of its
write, its read-back and the clearing of the eight elim bits of the group register.
No existing cell moves or is removed, and only the nets whose pins change are routed
again. Ports, pins, pin order and outline are those of release 1.0.

A slot belongs to the group with which it is formed. The held last instruction of a
group without fill_end therefore counts with the next group of its block, for bit 3
as for the fusion bits, and one line can hold slots formed under both values.

The new flop (u_csr/fuse_dis_q[3]) stands beside bit 2 on the same leaf of the
axi_clk tree and follows bit 2 in its scan chain, so that chain grows by one flop and
the top has 10,340 scan flops and 103 sinks on axi_clk.

17 Release 1.2: rename-hints disable
====================================

Release 1.2 adds FUSE_DIS bit 4, which lets rename ignore the producer-slot hints.
Every line that enters W1 while the bit is 1 has all its hints 0, and fusion, move
elimination and the cache keep running (section 4.3, Interface, sections 7.2 and 8).
It is made as a metal-only ECO on spare cells of the top, which are placed in
release 1.2's spare base (section 18). The frozen RTL and layout scripts stay as
they are, so that releases 1.0 and 1.1 still rebuild exactly. The change to the RTL,
the reference model and the testbench is a second patch set, which the build applies
after release 1.1's to a copy of its own, so release 1.2 rebuilds release 1.1 exactly
before its own change. The partition moc_bank does not change.

Bit 4 is sampled by each line as it enters W1, not by each group at pair match as
bits 0 to 3 are, because that is far cheaper. The hints are formed over the whole
line in that cycle, so the bit clears them all with one gate per producer slot, on
the term that tells the hint search whether the slot writes a register. A value per
group would need a flag kept with every slot of the line so far. Slot 7 is never a
producer, which leaves seven gates, and the stored rd_v of each slot is not gated.

The bit therefore does not follow the window of bits 0 to 3 group by group, with T
and B the edges of a write as the Interface, section 7.2, gives them. A block whose
groups straddle a write follows its last group's line, and every slot of that line
has the same value, so a group accepted before T can end in a line with the new
value. A last group accepted at the clk edge just before T may already see the new
value, because its line samples the bit two cycles later. Counted in accepted groups,
the window of bit 4 runs one clk cycle earlier than that of bits 0 to 3. The
guarantee that software relies on holds, since every slot of a group accepted after B
is in a line with the new value.

The new flop (u_csr/fuse_dis_q[4]) stands on the leaf of the axi_clk tree that holds
bits 2 and 3, and follows bit 3 in its scan chain (chain 3). That chain grows from
1,296 to 1,297 flops in both revisions, and the top then has 10,341 chained scan
flops and 104 sinks on axi_clk. In the layouts of both revisions the bit is the spare
flop spare_north_04_flop.

18 Spare cells
==============

From release 1.2 the base layers of both revisions of the top hold spare cells, so
that a late change can be made in the metal and via layers alone. The spares stand
in clusters spread over every standard-cell region. A change rewires the spares
that it needs: their inputs leave the tie net, their outputs drive the new logic,
and a spare flop joins a leaf of its clock tree and a scan chain. No cell is added,
moved or resized, and the fill stays. The partition moc_bank holds no spares in this
release, so a fix inside a way bank still needs a new bank base.

18.1 Cluster mix
----------------

The mix of a cluster follows from what this block's late changes need. Release
1.1's change used a scan flop, the next-state gates of a register bit with a write
enable (an AO32 and two inverters), an AO31 term of the read data, eight AND2 gates
at the group register and one delay cell for hold. The usual gating, inversion and
selection fixes are added to these. The kit has no two-input mux cell, so an AO22
serves for selection. Its select is inverted by a NOR2 with one input left on the tie
net, which works because the tie is low. A change that uses both inverters therefore
still has a selection. The cells of one cluster are listed in the following table.

=========  ===============  ======  =====  =====================================================
Role       Cell             Vt      Count  Reason
=========  ===============  ======  =====  =====================================================
flop       SDFHx2           RVT     1      a register bit with scan, as the top's flops; x2
                                           drives a read-back term, a scan link and a few gates
ao32       AO32x2           RVT     1      next state of a bit with write enable
ao31       AO31x2           RVT     1      read-back term of a register bit into the read data
and2       AND2x4           SLVT    4      gates at a register input on paths near the period;
                                           release 1.1 lost 35 ps at slot 7 with AND2x2 RVT, and
                                           two clusters give the eight gates of a slot register
delay      HB1xp67          RVT     1      hold delay for a new short path, as a scan link
inv        INVx2            RVT     2      the true output of a flop (SDFH has QN only) and a
                                           data inversion
nand2      NAND2x1          RVT     2      gating of the inverted polarity
nor2       NOR2x1           RVT     2      gating with an active-high disable, or the
                                           inverter of a selection
aoi21      AOI21x1          RVT     1      AND-OR fix in one stage
oai21      OAI21x1          RVT     1      OR-AND fix in one stage
aoi22      AOI22x1          RVT     1      two-term AND-OR fix
select     AO22x2           RVT     1      two-input selection with a NOR2 on the select
buf        BUFx4            RVT     1      drive of a long new wire
tie        TIELOx1          RVT     1      holds every input of the cluster low
=========  ===============  ======  =====  =====================================================

A cluster holds 19 spares and a tie cell, 9.342 um of row or 2.52 um2. RVT keeps the
leakage of idle cells low and matches the top's flops for hold. Only the AND2 gates
are SLVT, because they go on the paths that are already near the period.

Every input of a cluster, the flop's clock, scan enable, scan input and data
included, is held low by the cluster's tie cell, so the flop never toggles. The
outputs are open. Spares and tie cells are marked dont_touch, so that no repair
resizes or removes them.

A spare flop that no change uses is not a functional register. It stands on no scan
chain and no clock, and the floorplan and scan checks count it apart from the scan
flops. The spare base holds 58 of them in revision A and 54 in revision B, and 57
and 53 remain after release 1.2.

18.2 Places
-----------

Each region gets a grid of clusters with a pitch of at most about 25 um each way, and
a single row where a strip is shallower than a pitch. The west strip, which has the most
cells per area, gets at least one cluster for every 300 um2. A grid point that falls
on a macro gets no cluster. The grids and the clusters that they give are listed in
the following table.

==============  ==================================  ===========  ===========  =========
Region          Grid                                Revision A   Revision B   Registers
==============  ==================================  ===========  ===========  =========
West strip      2 columns, 6 rows                   12           12           1,466
Spine           2 columns, 6 rows                   12           12           1,900
Centre channel  4 columns in each half              8            8            577
East strip      3 columns, 6 rows                   14           10           934
North strip     12 columns                          12           12           311
Total                                               58           54
==============  ==================================  ===========  ===========  =========

The registers are those of release 1.1's revision A layout. The west strip's 12
clusters give one for every 298 um2, and the spine's one for every 617 um2.

The east strip runs from the east banks' edge to the core's east edge, and its
columns stand at 15%, 60% and 90% of that width. This puts them at 285.9, 303.1 and
314.6 um in revision A and at 284.4, 297.1 and 305.6 um in revision B. Its six rows
stand at 12.3, 36.9, 61.5, 86.1, 110.7 and 135.2 um, over the 147.552 um below the
north strip. In both revisions the tag column holds two stacks of two SRAMs. The
south stack starts at the die's south edge, with u_tag0 from 0 to 21.6 um and u_tag2
from 22.752 to 44.352 um, and the north stack holds u_tag1 from 83.856 to 105.456 um
and u_tag3 from 106.608 to 128.208 um. A column over the tag SRAMs therefore has
only two free points, at 61.5 um between the stacks and at 135.2 um above u_tag3.
The column beside the banks gives 6 clusters in both revisions. In revision A the
second column stands over the tag SRAMs and gives 2, and the third stands in the
10 um strip and gives 6, which makes 14. In revision B the second and third columns
both stand over the tag SRAMs and give 2 each, which makes 10.

The greatest distance from a register to the nearest cluster is set in each region
by half a pitch each way. It is 18.4 um in the west strip, 24.8 um in the spine,
23.0 um in the centre channel and 18.3 um in the north strip (18.7 um in revision
A), all of Manhattan distance. In the east strip the points stand as given above,
and no rows lie below the south tag stack, because it starts at the die's south
edge. The bound for the top is 25 um from every register to the nearest placed
cluster.

A cluster is complete while none of its spares is used. In a spare base every
cluster is complete, so the bound holds to the nearest complete cluster as well.
After a metal change it cannot, because the change takes the spares nearest to its
logic. The floorplan check therefore holds the bound to placed clusters on every
spare layout, and to complete clusters only on a layout in which no spare is used
yet. After each change it reports the distance to the nearest complete cluster,
which is what the next change has. The measured distances are given in the following table (Release
1.2 run record).

=======================================  ==========  ==========
Layout and nearest cluster               Revision A  Revision B
=======================================  ==========  ==========
Spare base, placed and complete          24.6 um     23.9 um
Release 1.2 metal ECO, placed            24.6 um     23.9 um
Release 1.2 metal ECO, complete          31.4 um     34.7 um
=======================================  ==========  ==========

The greater distances after release 1.2 are in the west strip, where the hint gates
took spares of three clusters in revision A and four in revision B. The next change
in the west strip has to live with them.

18.3 Placement and cost
-----------------------

The clusters are placed into free sites of release 1.1's routed layout. The fill
around them is removed and placed again, no other cell moves, and only the tie
nets are routed. Revision A gets 1,160 cells and revision B 1,080, which add 146 um2
and 136 um2 of cell area. The top's placed cells, as sign-off counts them against the
limit of 36,000, go from 30,744 to 31,904 in revision A and from 30,384 to 31,464 in
revision B. The tie nets add no load to any timed path.

18.4 Use
--------

A metal-only change takes the spares nearest to the logic that it changes. The used
cells are no longer tied, and the touched nets are routed again, while the supply
layers M8 and M9 and their vias stay as they are. Every metal and via layer that the
router changes is a mask to be made again, and the run record lists them.

Release 1.1's change, mapped onto the spares as a rehearsal of the mix, takes the
flop, the AO32, both inverters, the AO31 and the delay cell of the north cluster
next to FUSE_DIS bit 2, and the eight AND2 gates of the two west-strip clusters
next to the group register. It fits into three clusters, with every cell of its
own type. Release 1.2's change (section 17) is made in this way.

19 Release 2.0: power recovery
==============================

Release 2.0 is a new base of the partition and both tops, built from synthesis. At
the top's ports it does exactly what release 1.2 does, cycle for cycle, except in
the first cycle of a core reset, in which its core ports' readies and valids are low
(Interface, section 9.1); it keeps the same outlines and pin places, and it draws at
least a tenth less power at the workload. From this release the partition also holds
spare cells (section 19.5). The change is a third patch set, applied after those of
releases 1.1 and 1.2 to a copy of its own, so that releases 1.0 to 1.2 still rebuild
exactly from the same checkout.

19.1 Where the power goes
-------------------------

Sign-off counts each bank copy at its own run's power and adds 2 mW for each of the
36 SRAMs. The following table splits release 1.2's figures of revision A at the
workload (TT), from sign-off's power reports of the metal layout and of the bank.

=====================================  ========  =============================================
Part                                   mW        What switches in the workload
=====================================  ========  =============================================
SRAM allowance, 36 x 2 mW              72.0      constant
Slot SRAMs, clock pin (Liberty), x32   74.6      every clock edge, read or not
Tag SRAMs, clock pin (Liberty), x4     9.2       every clock edge, read or not
Bank cells, x4                         11.7      op_data registers (4.1), clock tree (2.4),
                                                 W2 line registers (2.1), output buffers
Fill                                   3.2       2,246 registers clocked every cycle, idle
Select                                 2.0       rename register and skid, every cycle
Top clock network                      2.4       buffers and gates of clk and axi_clk
Other top cells                        6.2       lookup, CSR, repair and port buffers
Total                                  181.3
=====================================  ========  =============================================

The SRAM's view charges 1.345 pJ on each edge of its clock pin, whatever its chip
enable, which is 2.15 mW at 800 MHz. With the energy of its other pins and its output
switching, a slot SRAM draws 2.33 mW and a tag SRAM 2.29 mW in the reports. Every SRAM
is clocked in every cycle in release 1.2, so 84 mW of the 109 mW above the allowance is
SRAM power that follows the clock. The cells of both
levels together draw 26 mW, and leakage is 0.54 mW at the top, so Vt is a timing
tool here, not a power one. A tenth of 181.3 mW is 18.1 mW, more than two thirds of
all the cell power, so the target can only be met at the SRAM clocks.

19.2 Measures
-------------

The measures below were chosen. Savings are estimates from the breakdown above,
for revision A at the workload. The run record gives the measured figures.

==========================================  =======  ============================================
Measure                                     Saving   Cost
==========================================  =======  ============================================
Each SRAM clocked only in a cycle that      1.4      a clock gate in the SRAM wrapper, 36 in
reads or writes it                                   all, on the SRAM's clock pin
Tags read one cycle ahead, so that a bank   54       LK1 holds the tag read, LK2 the compare and
reads its slots only for a matching tag              the new bank port rd_match (750 ps budget);
                                                     52 flops for the compare result (19.3)
Bank op_data loaded only after a read       3.0      a clock gate per bank
Bank W2 line loaded only with a write       1.8      a clock gate per bank
Skid loaded only in the first stall cycle   0.9      rn_ready also steers the skid's clock gate
Valid bits clocked only on a change         0.5      a clock gate on the 512 valid flops
==========================================  =======  ============================================

The estimate is about 61 mW, which leaves the target met with room for error in the
estimate. The following were weighed and not taken.

- Holding the unpack registers of the three banks that miss, with the hit way from
  LK3. It needs the compare's result at the banks' clock gates within the SRAM's own
  read cycle and saves the registers only (about 3 mW). The tag read ahead gives
  the banks the match a whole cycle earlier and saves the slot reads as well.
- Keeping the select's 800-bit inputs still without a hit. Every lookup of the
  workload hits, so it saves nothing there. The banks that were not read keep
  their outputs still anyway.
- Load enables in the fill unit (about 2.5 mW). Its pipeline (section 4.5) holds
  2,246 registers, mostly in the group register and W1, and each enable would need
  to be shown cycle-exact. They are not needed for the target.
- A slot read after a tag read that adds a stage after LK2, or way prediction. Both
  cost a cycle, on every lookup or on a wrong guess, and change what rename sees. The
  tag read ahead of section 19.3 uses the LK1 cycle instead.
- Fewer or smaller clock tree buffers, clock gates placed by hand, and sizing on
  slack. Together they reach at most 1 mW of the 5 mW of clock and buffer power.

19.3 Tag read ahead
-------------------

Each tag SRAM captures the lookup's set from the LK0 register at the end of LK1,
one cycle before the slot SRAMs. The lookup's tag, exit offset and set go to LK1
registers beside the compare. In LK2 each way compares its tag word with them,
and the result is sent to its bank as rd_match in the same cycle, so that a bank's
slot SRAMs capture the set only for a matching way. A match leaves out the valid bit
and CTRL.enable, which the lookup reads in LK3 as before, so a bank reads whenever
the lookup can hit there. The match, slot count and pair map of every way are
registered at the end of LK2, and LK3 forms the hit of section 5.2 from them.

=====  ========  ==============  ==========================================================
Stage  Loads at  Place           Work in that cycle (release 2.0)
=====  ========  ==============  ==========================================================
LK0    end n     moc_lookup      port register at the east edge
LK1    end n+1   moc_lookup,     tag SRAMs capture the set from LK0; set index at each bank
                 each bank       input
LK2    end n+2   moc_lookup,     tag read, tag and exit compare, rd_match to each bank; the
                 SRAMs           slot SRAMs of a matching way capture the set
LK3    end n+3   moc_lookup,     valid bits, CTRL.enable and the registered match into the
                 each bank       hit-way register; slot read and unpack in a matching bank
LK4    end n+4   moc_select      both select levels into the rename output register
=====  ========  ==============  ==========================================================

A line's tag is written from W1, one cycle ahead of its slots, which are written
from W2 as before, and the valid bit changes with the slots. A lookup therefore
reads the tag and the slots of a way on the same side of every write, and never
pairs a new tag with old slots. A lookup whose tag cycle carries a tag write to way
w finds the tag SRAM's previous read on its output, which may equal its own tag.
Its match of way w is therefore forced to 0 by a kill bit that LK1 registers from
the tag write and keeps through held cycles. That lookup's slot cycle is exactly the
slot cycle of the same line, so this is the write kill of section 5.2, moved one
cycle ahead with both reads, and LK3 needs no kill term of its own. Holds stop both
cycles alike, since every LK stage and a full W1 keep their contents while hold is
high, and no SRAM is read or written. An empty W1 may take a line during a hold
(section 4.8), and that line's tag is written only in the first cycle without hold.
Section 4.6's write of the tag and the slots in one cycle thus becomes, from release
2.0, the tag one cycle ahead of its slots.

A tag write whose slots never follow, because a core reset clears the line in W2,
leaves a tag with old slots behind. The first cycle of a core reset may still write
from W1 and W2. Either way the reset clears every valid bit, so the pair is never
read as a hit. A cancelled line writes its slots as usual, with its valid bit
clear (section 4.9).

rd_match leaves the tag SRAM, the compare and the wire to its bank in one cycle. Its
pin stands on the free M5 track beside rd_hold, at the middle of the bank's north
edge, so the way-0 net runs about 270 um from its tag SRAM and the others less. It
reaches the bank about 670 ps after the bank's mean register clock in the first
layouts, so the bank's budget for it is 750 ps, against 700 ps for its other inputs
(section 10.2). Inside the bank it drives the chip enables and clock gates of the
eight slot SRAMs. Flat timing
and sign-off time the whole path, the clock-gating checks of those gates included.

19.4 Load enables
-----------------

The bank's op_data register loads only at the end of a cycle that read the slots,
so a bank that was not read keeps its ops, and the select's inputs from it stay
still. op_valid still loads in every cycle without hold. W2's line and set load
only with a write to the bank's way. The skid's data of moc_select loads only in
reset and in a cycle of stall without hold, the only cycle in which it can fill.
Its full flag stays on the free-running clock and loads in every cycle, and the data
are read only while the flag is set, so the rename port does not change. The valid
bits are clocked only in reset, with a split, invalidate or flush event, or with a
slot write. The registers behind the other new gates have no reset, so those gates
need not open in reset. Every new clock gate has its test enable on scan_en, so the
chains shift as before.

19.5 Spare cells of the partition
---------------------------------

From release 2.0 each bank holds twelve spare clusters, placed in the placement
stage, once the logic is legal, into free sites near their grid points. A bank fix
gates a control term (ce, we, a valid or an enable), inverts one, selects between two
field values, or adds a pipeline or hold stage. The bank has no wide next-state
logic or hint search, so its mix is its own and smaller than the top's (section
18.1): a scan flop (SDFHx2), an AO22 for selection, two AND2 and an OR2 for gating and
merging terms, two inverters (one of them for the AO22's select), a NAND2, a NOR2,
an AOI21, an OAI21, a BUFx4 and a delay cell, all RVT, with a TIELO cell for the
inputs. The bank's paths are short, so neither SLVT nor the x4 gates of the top's
late group register are needed. That is 14 cells a cluster and 168 in all. Two
clusters stand in each unpack column, one beside each SRAM row, and four along the
band of input registers north of the SRAMs. Half an SRAM's height (10.8 um) and half
a column (4.5 um) bound the distance from a register in a column to its cluster, and
an eighth of the width (12.9 um) and half the band's depth (10.2 um of 20.4 um) in
the band, so no register stands more than 23.1 um from a cluster, within the top's
bound of 25 um.

The top's clusters (section 18) are placed in the same way and on the same grid.

19.6 Bottom row of the spine
----------------------------

The rename pins take the M5 and M7 tracks along the spine's south edge, and the M7
straps stop 1 um short of it, so the ground rail of the bottom row there is fed
only at the ends of its 50 um of M1. One release 2.0 layout of revision A put
82 hold buffers of the rename outputs into that row and dropped 3.8%
on VSS at its middle, against 2.0%. From release 2.0 that stretch of the bottom row
is left out of the rows, so it holds no cells, and the buffers stand one row up,
where the rail is strapped.

19.7 Targets
------------

Power at the workload (TT) must be at most 163.1 mW in revision A and 163.3 mW in
revision B, a tenth under release 1.2's 181.288 and 181.484 mW. Sign-off counts each
bank copy at its own run's power, whose activity comes from the bank testbench's
workload run. That run stands for a bank in the top's workload: a read in every
cycle, with rd_match high in one read in four, since the top's workload fills 16
sets of every way with distinct blocks and looks them up at random, so that each
lookup matches exactly one way. A write in 4% and a hold in 2% of cycles are kept.
The four copies are charged alike, which is right for the workload, whose lookups
spread evenly over the ways. Setup slack at SS
must keep at least half of release 1.2's at each level: +59.6 ps in the bank, +47.2
ps in revision A and +24.9 ps in revision B. The bank's power is recorded as well.

20 Release 3.0: 1 GHz speed grade
=================================

Release 3.0 is a faster bin of release 2.0: the core clock runs at 1000 ps, axi_clk
at 2000 ps (still divided by two from clk, on the edges of the outside agent's
500 MHz clock) and scan shift at 10 ns, as before. The grade keeps release 2.0's
function cycle for cycle, its outlines and every pin, and the 800 MHz releases stay
as they are. The top's port budgets keep their share of the period (the grade's
limits give them as percentages); the partition's are derived in section 20.4. The
grade is built from synthesis at 1.0 ns on release 2.0's floorplan, grid, pins and
spare clusters, and changed only where this section says why.

20.1 Release 2.0 at 1 GHz
-------------------------

Release 2.0's routed layouts were timed under the grade's constraints with
sign-off's own parasitics, and every failing endpoint was grouped by unit and
pipeline stage. The following table gives the groups. The depth counts logic cells
and, in brackets, all cells of the worst path. Cell delay runs from the launching
clock pin, and skew is the launch clock's network delay less the capture clock's,
so that a positive skew is lost from the cycle. The run record of release 3.0 gives
the whole table for both revisions and the bank.

=======================================  =====  ========  ========  =====  ==============  =====
Group, revision B (A)                    Ends   WNS (ps)  TNS (ns)  Depth  Cell/wire (ps)  Skew
=======================================  =====  ========  ========  =====  ==============  =====
FUSE_DIS into pair match, fill g+1       403    -181.6    -44.8     19     721 / 30        379
                                         (319)  (-120.0)  (-23.7)
Event counters, CSR, core domain         129    -141.5    -4.1      32     1048 / 9        39
                                         (57)   (-150.4)  (-2.9)
AXI read data and snapshot, CSR          25     -71.2     -1.0      5      609 / 23        378
Tag compare into rd_match, LK2           4      -68.6     -0.2      7      588 / 35        187
LK2 compare into the hit, lookup         14     -54.7     -0.5      13     915 / 52        35
Compaction into the line, fill g+2       105    -51.0     -1.9      13     885 / 56        34
                                         (38)   (-96.6)   (-1.6)
Invalidate into the cancels              1      -10.3     -0.0      10     909 / 14        40
rn_ready into the rename clock gate      1      -8.1      -0.0      2      197 / 22        154
rd_match into the slot SRAM enables      2      -16.9     -0.0      1      285 / 12        32
(bank)
=======================================  =====  ========  ========  =====  ==============  =====

Three causes stand out. First, every path from a register on axi_clk into the core
domain loses the skew between the two trees: the divider takes its clock at a leaf
of the register tree, about 300 ps from the clk pin, and adds its clock to output,
the clock mux and a tree of its own, so the AXI registers are clocked 310 to 380 ps
after the core registers. FUSE_DIS bit 2, read by the pair match of every position,
therefore starts 379 ps late in revision B. Second, the event counters, the pair
match, the compaction and the LK2 compare were repaired only to 1250 ps plus the
flow's 40 ps margin, so their depth (13 to 32 cells) and their repeated wires fill
the shorter cycle; no path there is long for lack of a register. Third, the two
paths that cross the die in one cycle, LK2's compare into the hit register at the
east edge and the tag compare into rd_match at the far banks (245 um), lose 35 to
55 ps of wire and 187 ps to the banks' own clock tree, which the top's budget at the
bank pin (600 ps) already holds.

20.2 Cycle budget
-----------------

A path between two core registers has 1000 ps less 38 ps of setup uncertainty, about
30 ps of setup and the 20 ps of the grade's slack goal, which leaves 912 ps from the
launching clock pin, less any skew by which the launch clock is later than the
capture clock. The budget below splits that for each stage of sections 4.5, 5.1 and
19.3, with release 2.0's worst path at 1 GHz beside it. A port's path counts from the
mean clock arrival as its budget does.

=========================  ====  ======  ===========  ====================================
Stage                      Skew  Clock   Logic and    Release 2.0 at 1 GHz
                                 to out  wire
=========================  ====  ======  ===========  ====================================
Fill g+1 (FUSE_DIS, pair   50    60      800          skew 379, 19 levels, 751 ps
match, select, forming)
Fill g+2 (compaction,      40    60      810          skew 34, 13 levels, 941 ps, 82 um
line assembly)                                        (A: 12 levels, 989 ps, 131 um)
LK2 to LK3 (compare into   40    60      810          skew 35, 13 levels, 967 ps, 200 um
the hit register)
Counters (CSR)             40    60      810          skew 39, 32 levels, 1057 ps
AXI read data and          50    60      800          skew 378, 5 levels, 631 ps
snapshot
Tag SRAM to rd_match at    --    240     340          588 + 35 ps to the pin of a far bank,
the bank pin (LK1 to LK2)        (read)               245 um, against a 600 ps budget
Bank op pins to the        --    --      192          met; the bank's share is 280 ps
rename register (LK4)
rn_ready to its four       --    --      392          -8 ps at the rename clock gate
loads                                                 (section 5.3)
=========================  ====  ======  ===========  ====================================

The skew of the first and fifth rows is the offset between the AXI registers and the
core registers, which section 20.5 takes from 310 to 380 ps down to within 50 ps in
either direction. The others are the spread of the core register tree. rd_match must
reach a bank pin 20 ps before its 600 ps budget, and the select has 912 - 720 = 192 ps
once the bank's budget of 720 ps is used up. rn_ready, at 520 ps, reaches the clock
gates of the rename output register and of the skid beside the spine and the two
hold registers hold_s and hold_e, the last about 230 um from its pin, in the 392 ps
left. Each row met once the cross-clock skew was taken down and the logic was mapped
and repaired for the shorter period, so no stage is split and the latency from
lookup to rename stays five cycles.

20.3 Changes
------------

The following changes were chosen. Gains are from the first layouts of the grade,
whose figures the run record gives. None changes the RTL, the latency or the
function, so the grade's sources are release 2.0's, and the fourth patch set
(eco/speed_grade) holds no change.

==========================================  ============================  ==========================
Change                                      Gain                          Cost
==========================================  ============================  ==========================
Synthesis and repair at 1000 ps, SLVT       every group of section 20.1   SLVT from 4.0 to 5.4% of
allowed within the 35% share, repair to a   met: +52.8 ps (A), +54.3 ps   revision A's cells; 184
40 ps margin as in release 2.0              (B), +66.4 ps (bank) in the   more cells at synthesis;
                                            first layouts                 leakage unchanged
The divider and the latch after it clocked  the AXI registers 268 ps      a lockup latch in one
from the root buffer beside the clk pin     earlier or more, within 50    chain; axi_clk insertion
(section 20.5)                              ps of the core's; FUSE_DIS    falls from 596 and 615 to
                                            +75.5 (A) and +152.0 ps (B)   316 and 347 ps
The divider never last in a scan segment    its clock to output kept at   none
                                            about 90 ps (section 20.5)
Flow constraints: scan_en's setup left out  repair works on functional    the views are written
of repair; scan_in and the AXI inputs held  paths; hold met in the shift  without the exception
60 ps early for hold                        mode as well
==========================================  ============================  ==========================

Repair works each path only to its margin, so a path freed of its skew keeps the gain
only where repair had nothing left to do on it, and the level's slack is then set by
the next group. The signed-off layouts meet setup by +52.4 ps (bank), +65.7 ps (A)
and +49.2 ps (B), led by rd_match into the slot SRAMs' chip enables in the bank, by a
scan input into an event counter's scan flop in revision A and by an event counter in
revision B. These figures and the table's figures of the AXI registers are those of
the run record *Reset entry and sign-off checks*.

The following were weighed and not taken.

- A register copy of FUSE_DIS in the core domain beside the fill. It makes the write
  take effect one core cycle later, which the window of the Interface, section 7.2,
  allows but which a cycle-for-cycle comparison with release 2.0 would show. With
  the divider on the root the path keeps its full cycle and meets by +75.5 ps or more.
- A stage at the select or ahead of it (latency six). The select met at release 2.0's
  layouts; the rename edge failed only on rn_ready's 520 ps into the output clock
  gate (-8 ps), which repair at the grade's period closes. A stage would cost a
  cycle of every lookup, a second skid entry for the rename stall (section 5.3), and
  about 800 flops a bank or at the select.
- Retiming inside the fill's window and compaction, or a second fill stage. A stage
  moves the line write of the Interface, section 3, the straddling pair's carry and
  FUSE_DIS's sampling cycle, and repair at the grade's period meets g+1 and g+2.
- Moving bank pins or banks. rd_match's 245 um to the far banks is the longest cross-
  die wire, and it meets at the bank's 600 ps budget with the layouts' repeaters.
- A split or carry-save event counter. The 64-bit increment met at the grade's period
  once mapped for it; a split counter changes what a read of both words returns.
- Sizing and Vt beyond the flow's repair, and a hand-built tree for the shorter period.
  The share of SLVT cells stays under 35% and the register tree keeps its skew.

Since the pipeline is unchanged, the rules that rest on its depth hold as in release
2.0: a lookup three cycles after a split report misses (section 6), one skid entry
covers the rename stall (section 5.3), a block that straddles two groups forms its
pair in the later group (section 4.2), and the tag is written one cycle ahead of its
slots (section 19.3).

20.4 Partition budgets
----------------------

The partition's budgets keep release 2.0's split of each path between the levels at
the same share of the period, as the following table gives. In revision A's
signed-off layout the bank's registers are clocked on average about 317 ps after the
clk pin (145 ps to the bank's pin and 172 ps inside). The top delivers rd_set and the
line write 511 and 533 ps after that, and rd_match 545 ps after it, inside their
budgets of 560 and 600 ps. The ops leave the bank pins about 165 ps after it, and
the worst path through the select to the rename register meets with 223 ps to spare.

==============================  =========  ===========  =========================================
Bank ports                      Budget     Bank share   Path in the top
==============================  =========  ===========  =========================================
rd_valid, rd_set, rd_hold       560 ps in  440 ps       LK0 or hold_s to the bank, up to 250 um
rd_match                        600 ps in  400 ps       tag SRAM, compare and up to 270 um
wr_valid, wr_set, wr_line       560 ps in  440 ps       W1 in the centre channel to four banks
rst_n                           560 ps in  440 ps       the core reset synchronizer
op_valid, op_data               720 ps     280 ps       two select levels and up to 195 um of
                                out                     spine to the rename output register
scan_in, scan_out (func)        500 ps     500 ps       half the period, as at the top
==============================  =========  ===========  =========================================

Flat timing across the hierarchy checks the split at every corner in both modes.

20.5 Clocks
-----------

The divider register d of section 7.1 takes its clock from the output of the root
buffer beside the clk pin, not from a leaf of the register tree. d's clock to output,
its output stage (an inverter that restores the polarity of the scan flop's only
output, QN), the clock mux and the axi_clk tree then reach the AXI registers 310 to
316 ps (A) and 338 to 347 ps (B) after the clk pin at SS, close to the core registers'
296 to 337 ps, in the signed-off layouts (run record *Reset entry and sign-off
checks*). d's edges are those of section 7.1's trace, so axi_clk still rises on the
agent's edges.
A path between the two clocks thus keeps nearly its whole cycle in both directions,
and the mean arrival of the AXI registers must lie within 50 ps of the core
registers' mean at SS, TT and FF in both modes. In release 2.0 d stands at 305 to
324 ps on the tree, and the AXI registers at 593 to 615 ps (same record). d is clocked
about 260 ps ahead of clk's registers, which section 7.4 allows for a clock source.
Its only data paths are its own input from the axi_phase register, its scan input and
its scan output, and each is timed at every corner in both modes.

d's output is a clock. In release 2.0's revision B the scan stitch ended a segment on
d, so that d drove the long hop to the next bank's lockup latch (68 um and a buffer),
its clock to output grew from 95 to 150 ps and a second level of the axi_clk tree
was added: the AXI registers moved from 549 to 641 ps (section 20.6). In the grade
no segment ends on d, and d hands its scan bit on through a lockup latch placed
beside it and clocked with it, since the next flop of its chain is clocked about
270 ps after d and a clock net takes no hold buffer. The latch closes on the edge
that launches d's bit and passes it at the falling edge. The chain that holds d
therefore has five lockup latches, the other seven four (section 13). In the shift
mode the test clock mux takes clk from a leaf of the register tree, as before, so
the AXI registers are clocked within the register tree's spread; d and its latch
stay on the root buffer in both modes.

The insertion limits of section 7.4 stand (595 ps, and 714 ps through the divider),
as does the skew limit of 100 ps among the registers of each clock.

20.6 Release 2.0 figures
------------------------

Release 2.0's revision B met setup by +124.0 ps in its first base and by +68.4 ps at
sign-off. The worst path at sign-off runs from FUSE_DIS bit 1 to the group register
(u_fill/choice_body). In the first base that path had +146.5 ps and the worst was an
event counter (+124.0 ps). At sign-off its axi_clk launch came 92 ps later (549 to
641 ps, as section 20.5 gives), its data path was 23 ps shorter and its capture clock
8 ps earlier, so 146.5 - 92 + 23 - 8 = +68.4 ps. Both layouts were timed by
sign-off's timing group; the run record gives each level's worst paths by mode and
corner and the core clock's own insertion and skew.

20.7 Power
----------

The grade's dynamic power follows the clock. Of release 2.0's 128.5 mW (revision A),
72 mW is the SRAM allowance, which the limits hold constant, and about 56 mW switches
with the clock, so 1.25 times the frequency gives about 70 mW there. Leakage was
4.7 mW over both levels, and the few cells that repair moves to SLVT add little. The
estimate at the workload is therefore about 143 mW for each revision. The signed-off
layouts draw 141.5 mW (A) and 141.9 mW (B) (run record *Reset entry and sign-off
checks*).

20.8 Targets
------------

Setup slack at SS must be at least +20 ps at each level, so that a later metal ECO
has room. Hold must be met at every corner in both modes, the paths between the two
clocks and d's scan paths included, and its slack at FF is recorded with the power
and its breakdown. Every
other target of the project stands: insertion and skew (section 7.4), SLVT at most
35% of cells, plain channels at most 12 um, full scan in eight chains, and flat timing
across the hierarchy at or above zero in both modes. The partition's starting
utilization is reported against 52%.

21 Release 4.0: 8K-slot derivative
==================================

Release 4.0 is a larger cache for a core with more front-end area. It holds 256 sets
per way (8,192 slots) with release 2.0's function, rate and latency at the 800 MHz
targets of sections 7 to 12, in both revisions. SETS moves from 128 to 256, and the
kit's 256 x 64 SRAM (fakeram_256x64) takes the place of the 128 x 64 macro at every
slot and tag position, so the block still holds 36 SRAMs. The change is a fourth patch
set after those of releases 1.1 to 2.0 (eco/cache_8k), beside the grade's, so that
releases 1.0 to 3.0 rebuild unchanged from the same checkout. The derivative has
outlines of its own, derived below from its first synthesis and placement (run record
*Release 4.0*, section 1), and is built from synthesis at every level.

21.1 Widths and pins
--------------------

IDX_W becomes 8. The tag is start[45:8], 38 bits, and still fills the 40-bit field of
the tag word (section 3.3) with bits 55:54 zero. Every width that follows SETS is
listed in the following table; no other port or format changes.

=======================  ==========  ==========  ===============================================
Item                     Release     Release     Remark
                         2.0         4.0
=======================  ==========  ==========  ===============================================
Set index (IDX_W)        7           8           start[IDX_W-1:0]
Tag bits used            39          38          zero-extended to TAG_W = 40
Valid bits               512         1,024       4 ways of SETS flops behind one clock gate
SRAM address             7           8           slot and tag SRAMs alike
Bank rd_set, wr_set      7 + 7       8 + 8       north edge, M5
Top split_set            7           8           north edge, M5 and M7
Top rn_set               7           8           south edge, M5 and M7
Bank signal pins         1,318       1,320
Top signal pins          1,656       1,658
=======================  ==========  ==========  ===============================================

The instruction-cache line of an invalidate is still 42 bits. A line covers 16
instructions, so an invalidate matches sets on set[IDX_W-1:4] against line bits 3:0
and now clears 16 of the 256 sets of each way (32 with the line before, section 6.3).

21.2 SRAM
---------

The macro is the kit's own fakeram_256x64, with the kit's LEF and Liberty view under
that name (the kit spells it without the "7" of fakeram7_128x64). It is 16.720 x
42.000 um (702.2 um2 in its LEF), 42.0 um tall against the 128 x 64 macro's 21.6 um
at the same width. Its pins stand along one 42 um edge on M4 and its supply on M4
bars across its width, as before. Its Liberty view differs from the 128 x 64 view
only in the address width and the area: the same typical corner only, the same
clock-to-output, setup and hold tables, and the same pin energies. Every figure that
rests on it is an estimate, as section 9 gives. The 10% derate of section 9 and the
clocking rule of section 19 (clocked only in a cycle that reads or writes it) stand.
The simulation model of the derivative, like release 2.0's, fails a run in which the
macro sees a clock edge without its chip enable.

21.3 Partition floorplan
------------------------

The bank keeps release 2.0's data flow (section 11.3): the line and the set come in on
the north edge, the SRAMs stand in four pairs along the south edge with their pin
edges facing east into the unpack columns, and the ops leave on the east edge toward
the spine. A pair is now 2 x 42.000 + 0.072 = 84.072 um deep.

Synthesis gives 3,071 cells (486 um2) beside 5,617.9 um2 of SRAM, so the core needs
6,104 / 0.52 = 11,738 um2 at the starting utilization of 52%. A stack of four SRAMs
would be 168 um deep, and a single row of eight would give a top about 3.5 times as
wide as deep, so the four pairs stay. Their depth then sets the core's depth to at
least 84.072 + 1.08 of halo + one row, 85.42 um, and the width that keeps 52% is at
most 11,738 / 85.42 = 137.4 um. The widest bank that still starts at 52% gives the top
closest to two to one (section 21.4), so the unpack columns grow from 9 to 17.59 um.
The width is 4 x (16.72 + 17.59) = 137.24 um, rounded up to 2,542 sites (137.268 um).
The site count must be 2 modulo 4, as release 2.0's (1,906) is, or the north pins of
the two banks that the top mirrors about the y axis fall between the M5 tracks. The
core is 317 rows (85.590 um) deep and the die adds the two rows kept clear of the
north pins, 137.268 x 86.130 um. Its aspect is 1.59.

A column of 17.59 um is wider than a plain channel, so each is a placed region for
the unpack logic, the op registers and the W2 line registers of its pair. The band
north of the SRAMs, 20.4 um deep in release 2.0, is now about one micron, so LK1, W2
and the clock gates stand at the north ends of the columns, under the pins that feed
them. The north edge carries 551 pins on M5, about 2,860 tracks, and the east edge
769 op pins on M4 and M6 by turns, one in every 0.224 um of each layer, where M4
offers 1,794 tracks and M6 1,345.

21.4 Top floorplan
------------------

The top keeps section 11.1's arrangement: four banks in a two-by-two array around the
spine with the centre channel between the rows, the fill strip west, the lookup strip
with the tag SRAMs east, the rename pins south and the north strip on top. Each strip
is derived by the rules of section 11.1 from the first synthesis of the derivative
(23,440 cells), as the following table gives.

==============  =====  ==========  =====================================================
Part            Cells  Area (um2)  Size
==============  =====  ==========  =====================================================
West strip      8,204  1,160       24.192 um: 15.1 um at 40% over 192.5 um, raised to
                                   24 um for W1's inputs as in release 2.0
Spine           3,935  736         50.112 um: 792 rename pins at 0.056 um and 1.4 um at
                                   each corner need 47.2 um; the 50 um floor stands
East strip      7,067  944         28.224 um: a tag SRAM of 16.72 um and a plain
                                   channel of 11.5 um
North strip     2,197  301         10.800 um (40 rows)
Centre channel  589    172         20.192 um (20.028 um between the banks), W1 alone
==============  =====  ==========  =====================================================

The lookup unit grows by 3,200 cells, mostly the 512 added valid flops and their set
decode. As in release 2.0, the placer puts the valid bits, LK1's set and the hit
registers in the spine, level with the centre channel and nearest to the four banks'
read pins, and keeps LK0 and the tag compare in the east strip. The tag SRAMs stand in two stacks of
two as before, flush with revision B's east edge. A stack is 85.152 um deep, within a
bank's 86.130 um, and the 21.0 um between the stacks, level with the centre channel,
holds the lookup port registers. The outline follows in the following table.

=========  ==========================================================  ==========  ==========
Direction  Parts (um)                                                  Revision B  Revision A
=========  ==========================================================  ==========  ==========
Width      24.192 west, 137.268 bank, 50.112 spine, 137.268 bank,      377.082 um  387.082 um
           28.224 east, rounded up to the site, and in revision A
           the 10 um east strip
Height     10.800 north, 86.130 bank, 20.192 channel, 86.130 bank,     203.310 um  203.310 um
           rounded up to rows
Area                                                                   76,664.5    78,697.6
                                                                       um2         um2
Aspect     width over height                                           1.855       1.904
=========  ==========================================================  ==========  ==========

Both revisions lie within the locked range of 1.8 to 2.2. The strips cannot be made
narrower, and a bank with deeper columns or a third SRAM row would push the aspect
below 1.8, so this is the plan's nearest approach to two to one. The gaps of the
floorplan are listed in the following table. Every plain channel is within 12 um.

=================================  ==========  ======  ===================================
Gap                                Width (um)  Kind    Contents
=================================  ==========  ======  ===================================
SRAM rows of a bank                0.072       plain   none
Unpack columns of a bank           17.59       placed  unpack logic, op and W2 registers
Spine                              50.112      placed  select levels, rename register,
                                                       valid bits and LK1 to LK3
Centre channel                     20.028      placed  W1 and the repeaters of its buses
East bank to tag SRAM column       11.522      plain   lookup logic where the placer puts it
                                               or
                                               placed
Tag SRAMs of one stack             1.152       plain   none
Between the two tag SRAM stacks    21.024      placed  lookup port registers
=================================  ==========  ======  ===================================

North, west and south pins of both revisions stand in the same places, and the east
pins keep their order and layers and move with the edge by 10 um, as in section 14.

21.5 Wire lengths and budgets
-----------------------------

The larger top lengthens the paths that cross it. The following table gives the
Manhattan distance between the placed registers, macros and pins at the two ends of
each path in the routed layouts of revision B of both releases, each bit taken to its
own pin and the farthest given, and the worst slack of the path at SS in the
derivative's sign-off timing (revisions A and B, run record *Release 4.0*). Every
path is repeated wire in one cycle of 1250 ps, and a budget at a bank pin leaves the
bank its share of section 10.2.

===============================  ========  ========  ============  ==============
Path                             2.0 (um)  4.0 (um)  Budget        Slack, 4.0 A /
                                                                   B (ps)
===============================  ========  ========  ============  ==============
LK0 (east strip) to a bank's     232       282       700 ps at     +275.8 /
rd pins                                              the bank pin  +349.4
Tag SRAM to its bank's rd_match  278       343       750 ps at     +118.0 /
                                                     the bank pin  +159.7
Tag SRAM to the LK2 match        206       256       1250 ps       +399.2 /
registers                                                          +436.1
LK2 registers to the LK3 hit     173       192       1250 ps       +250.5 /
registers                                                          +176.5
W1 line bit to its bank pins     272       342       700 ps at     +317.4 /
                                                     the bank pin  +294.1
W1 tag word to the tag SRAMs     329       408       1250 ps       +288.6 /
                                                                   +353.3
Bank op bit to its rename        193       240       900 ps in     +345.1 /
register bit                                         the top       +299.9
Split and invalidate registers   84        74        1250 ps       +280.8 /
to the valid bits                                                  +335.5
Split and invalidate registers   110       96        1250 ps       +195.6 /
to the fill's cancels                                              +256.9
Lookup response registers to     174       223       650 ps        +246.5 /
the east pins                                        inside        +252.0
rn_ready pin to its loads        114       111       600 ps        +112.5 /
                                                     inside        +128.6
===============================  ========  ========  ============  ==============

Every crossing path grows by 50 to 80 um, which costs about 25 to 40 ps of repeated
wire at SS. The tightest is the tag match into the far banks' rd_match, which
section 19.3 gave at about 670 ps from the bank's mean register clock in release
2.0; with 65 um more it keeps +118 ps in revision A. The clears do not grow, because
the valid bits and the split and invalidate registers stand together in the spine
as in release 2.0. The placer keeps release 2.0's arrangement of the lookup: LK0,
the LK1 tag and exit registers and lk_resp_valid in the east strip beside the tag
SRAMs and the lookup pins, the LK2 match registers along the channel between them,
and the valid bits, LK1's and LK2's set, lk_hit and the two hold registers in the
spine, level with the centre channel. The bank's own shares (550 ps in, 350 ps out)
do not change, and the longest op wire inside the bank, from the farthest column
across the bank, grows from about 100 to 135 um.

21.6 Power grid and drop
------------------------

The grids of section 12.2 are kept, with the straps found by query over the new
outlines: at the top M5 at 5.4 um, M6 and M7 at 10.8 um, M8 and M9 close to a plane,
a wide pair on M5 and M7 over the tag column, and each bank's own M7 pairs from its
M6 pins; in the bank M5 at 2.7 um and M6 at 5.4 um, joined to each SRAM's M4 bars
wherever an M5 strap crosses them.

Every row keeps its whole length. Release 2.0 left the spine's stretch of the top's
bottom row out (section 19.6). The cause was the pin placement: it kept pins clear of
each strap from the strap's offset as its west edge, where the grid draws the strap
centred on it, so a rename pin stood at the least spacing west of every VSS strap of
the spine and the grid left out the strap's via to the bottom row's ground rail,
which was then fed only at the spine's west end. In the derivative the pins keep
clear of the straps as drawn, every VSS strap of the spine reaches that rail, one
every 5.4 um as elsewhere, and no row is cut. The 792 rename pins still fit within
the spine's south edge.

The feed array of section 12.1 is laid out again over the new outlines: x = 45 + 50i
up to 345 um and y = 20 + 50j up to 170 um, 7 by 4 pairs in both revisions, and its
last column stands 15 um from the tag SRAMs.

The partition's SRAMs are as wide as before, and each is crossed by the M5 straps
every 2.7 um over twice the height, so the current of an SRAM reaches the grid through
twice as many crossings. The bank draws about what release 2.0's did (section 21.9),
so its drop is expected near release 2.0's 0.21%, against the partition's 1.0%. The
top draws each bank's sign-off power at its M6 pins as before; the four banks and the
tag SRAMs draw about what release 2.0's did over a grid half as large again with 28
feed pairs in place of 18, and the drop is expected near release 2.0's 1.4 to 1.5%,
against 2.0%.

21.7 Clock tree
---------------

The clk port stands on the north edge over the spine. The farthest macro from it, the
south tag SRAM, is 384 um of Manhattan distance from the port to its centre, against
315 um in release 2.0 (revision B). At the speed of the tree's repeated wire the 69 um
add about 35 ps. The banks' own trees are as shallow as before (165 to 178 ps at the
flow's SS estimate), so a partition register is expected about 380 ps after the clk
port with the 5% late derate of section 7.4, within 595 ps. The AXI registers are
clocked through the divider, which takes its clock at a leaf of the register tree
as in release 2.0, so the larger tree reaches them later. Release 2.0's revision B
reached them at 600.6 ps at SS, 92 ps of which came from a scan segment that ended
on the divider (section 20.5). The derivative keeps release 3.0's rule that no scan
segment ends on the divider, and the estimate is 620 to 660 ps, derated, against the
714 ps limit. It is the target with the least margin, and the clock check reports it
at every corner and mode. Skew within each clock stays under 100 ps.

21.8 Spare cells
----------------

Both levels keep release 2.0's cluster mixes and its rule that every register stands
within 25 um of a complete cluster (sections 18.2 and 19.5). The grids are scaled to
the larger outlines so that half a cluster pitch each way stays within that distance
in every region, as the following table gives.

==============  =================================  ==========  ==========  ==========
Region          Grid                               Half pitch  Revision A  Revision B
                                                   (um)
==============  =================================  ==========  ==========  ==========
Bank columns    1 column in each, 4 rows           10.5, 8.8   16 (bank)
West strip      2 columns, 8 rows                  6.0, 12.0   16          16
Spine           2 columns, 8 rows                  12.5, 12.0  16          16
Centre channel  5 columns in each half             13.7, 10.0  10          10
East strip      3 columns, 9 rows                  see below   19          11
North strip     12 columns                         15.7, 5.4   12          12
Total, top                                                     73          65
==============  =================================  ==========  ==========  ==========

The east strip's nine rows put one row at 96.1 um, between the tag stacks, where the
lookup port registers stand. The two columns over the tag SRAMs give a cluster only
there, and revision A's third column stands in the strip that it adds. The bank holds
16 clusters in place of release 2.0's 12, all in its columns, since its SRAM pairs are
84 um deep and the band north of them is about a micron, too shallow for a cluster: a
first layout with four clusters in the band pushed their cells down into the columns.
The band's registers stand at the column tops, within reach of each column's top
cluster.

21.9 Cells and power
--------------------

The estimates per level are given in the following table, from the first synthesis
and from release 2.0's figures at the workload (TT).

==================  ==================  ====================  ==================================
Level               Cells, synthesis    Cell ceiling          Power at the workload
                    (placed estimate)   (locked)
==================  ==================  ====================  ==================================
moc_bank            3,071 (about        40,000                about 25.5 mW: release 2.0's
                    6,200)                                    25.3 mW, the SRAMs the same, the
                                                              bank's cells a little more
kunzite_moc, each   23,440 (about       44,000                about 131 mW: release 2.0's
revision            37,000)                                   128.5 mW with 512 more valid flops
                                                              behind their gate, longer wires and
                                                              about 20% more clock tree
==================  ==================  ====================  ==================================

The SRAM allowance stays 72 mW (36 x 2 mW), and the SRAMs' Liberty energy is the same
as before because the view is, so the derivative's power differs from release 2.0's
only by its cells and wires.

21.10 Outlines and targets
--------------------------

The outlines are fixed with the derivative's RTL (the patch set above, whose RTL does
not change after its first synthesis): revision B at 377.082 x 203.310 um, revision A
at 387.082 x 203.310 um with the 10 um east strip, and the partition at 137.268 x
86.130 um. They are locked after this release. The goals of each level are setup slack
at SS of at least +20 ps, so that a later metal ECO has room, hold at FF in both modes
recorded, and power with its breakdown recorded. Every other target of the project
stands: insertion and skew (section 7.4), SLVT at most 35% of cells, the partition at
52% starting utilization on M1 to M6, the top to M7 with M8 and M9 for power, plain
channels at most 12 um, full scan in eight chains, and flat timing across the
hierarchy at or above zero in both modes.
