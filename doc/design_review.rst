.. ---------------------------------------------------------------------------
.. design_review.rst: failing cases of the plan and their cover
.. ---------------------------------------------------------------------------

=========================
KUNZITE-MOC Design Review
=========================

The plan was reviewed against the requirements before design work began, and a
second review then worked concrete cases through the ordering, clocking and power
rules. The table below keeps each failing case that was shown, its severity, the fix
or the reason for none, and the run that covers it. Rows 1 to 13 come from the first
review and rows 14 to 19 from the second. Rows 20 to 28 come from a third review of
the replanned outline (Specification, sections 10 to 12 and 15), which worked area,
pin, track, timing and IR cases on the first replanned layouts before the layouts
that were signed off. Row 29 was found when the release bars were first run. Rows 30
to 37 come from a fresh review of the release 1.1 change (FUSE_DIS bit 3), which
worked a block straddling the write, a straddling pair, each reset alone and a flush
behind the bit through the revised Specification and Interface before the patch was
written. Row 38 was found while the testbench of the change was written from the
documents. Rows 39 to 48 come from a review of the release 1.2 change (FUSE_DIS
bit 4) and of the spare cells, which worked straddling blocks, the edges of a write,
each reset alone, a flush behind the bit and the cluster counts and distances through
the Specification and the Interface. Rows 49 to 52 were found while the testbench
tests enable_hold, fuse_window and hints_off were written from the documents, and row
53 when the floorplan check ran on the metal-ECO layouts. The test move_elim runs
after the fusion run and after the second axi run, enable_hold after collide,
fuse_window after split, and hints_off after invalidate and after reset_together.
Rows 54 to 63 come from a fresh review of the release 2.0 power recovery
(Specification, section 19), which worked a hit in each way, the kinds of miss, a
lookup after a split report, an invalidate in flight, fills against lookups, holds,
scan shift and each reset alone through the Specification and the Interface, cycle
by cycle against release 1.2. Rows 64 to 73 come from a fresh review of the 1 GHz
speed grade of release 3.0 (Specification, section 20, and Interface, section 11),
which worked lookups one to three cycles after a split report, a hit in each way
with rename stalled in each stage, an invalidate in flight, a fill against the set
being looked up, a straddling pair across a stall, an AXI access after each reset,
each reset alone, scan shift and every boundary budget at the new period. It found
every functional case unchanged from release 2.0. Rows 74 to 82 come from a fresh
review of the 8K-slot derivative of release 4.0 (Specification, section 21), which
worked a split report on a set of the upper half with lookups one to three cycles
after it, a fill of set 255 against a lookup of set 127, an invalidate in flight, the
core reset over 1,024 valid bits, every set field from the lookup port to rename and
back, area and pins against each outline, every boundary budget at the new wire
lengths, insertion delay at the larger top and the drop along the taller SRAM
columns. It found every functional case sound at 256 sets, provided that all eight
bits of each set field are carried, and the invalidation-ordering models unchanged,
since they are sized at two sets and their set and line matches reduce to the same
test at any index width. A covering run that has not passed yet is marked so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering run
   * - 1
     - A fill writes set 5 of way 2 in the SRAM cycle of a lookup of set 9. Way 2 reads
       nothing for set 9, its outputs still hold an older read, and the stale tag can
       match and deliver the ops of another line.
     - high
     - Every lookup whose SRAM cycle carries a write to way w treats way w as a miss,
       whatever set is written (write kill).
     - bench run collide, in every way, the bank's own bench with reads lost to writes,
       and the Murphi pipeline model
   * - 2
     - The block's divider can rise on the other core edge than the agent's 400 MHz
       clock. An AXI4-Lite path then keeps 250 ps of its 1500 ps (212 ps after
       uncertainty), and a handshake can be taken twice.
     - high
     - The north input axi_phase, registered on clk, loads the divider in every cycle,
       and the AXI4-Lite ports are timed against axi_clk.
     - bench run axi, started in each phase. Top sign-off timing of the axi_phase input
       has not passed yet.
   * - 3
     - With both resets asserted together the divider waited for a reset from the AXI
       synchronizer, which has no clock until the divider runs. In four-state
       simulation axi_clk stays unknown, and the AXI readies stay low when axi_rst_n is
       released first.
     - medium
     - The divider has no reset and only follows axi_phase, so axi_clk runs from the
       second clk cycle in every case.
     - bench run reset_crossing, with axi_rst_n released before rst_n and accesses in
       between, and the four-state reset check on the RTL and the stitched netlist
   * - 4
     - From an all-ones start the hold registers close the stage clock gates, so the
       gated stages miss their synchronous reset and rn_valid rises with garbage after
       the release.
     - high
     - Every stage clock gate is open while its domain is in reset, and lk_ready is low
       in reset.
     - bench runs reset_alone and reset_together from a random start, the bank's own
       bench with reset in flight, and the four-state reset check. Gate-level simulation
       of the top in sign-off has not passed yet.
   * - 5
     - A group matched before a flush writes a valid line after it, fused by a rule
       that software had just disabled.
     - medium
     - A flush cancels every fill in flight, its write response waits for the clear,
       and a fusion disable reaches cached lines only through a flush.
     - Murphi message model, bench runs fusion and axi
   * - 6
     - A fill write in a held cycle either sets a valid bit without its data or replaces
       the read of the held lookup.
     - high
     - Line writes wait while the pipeline is held.
     - bench run random, with rename backpressure and concurrent fills, the bank's own
       bench under hold, and the Murphi pipeline model
   * - 7
     - The fused-pair map sat only in the tag SRAM at the top, so a bank could not
       unpack a fused slot.
     - medium
     - Each slot carries its own pair flag, and the map travels with the hit to rename.
     - bench run fusion, with a pair in every slot position and a straddling pair
   * - 8
     - The lookup port had no receiver for lk_ready, and the review proposed dropping
       it and answering a miss under backpressure.
     - medium
     - Not adopted. The requirements give the port's rate and budgets, not its
       handshake, and a hit answered as a miss lets a refill place a second copy of a
       cached block. lk_ready is kept under the 600 ps budget.
     - bench runs workload at full rate and random, where no lookup may be lost, and the
       Murphi pipeline model
   * - 9
     - lk_ready, registered at the east edge from the south hold copy, fell one cycle
       after the stages held, so a lookup was taken into a held LK0.
     - medium
     - The stall is registered at the east edge as well, and that copy drives lk_ready
       and the east clock gates.
     - bench run random and the Murphi pipeline model. Top sign-off timing of the
       rn_ready paths has not passed yet.
   * - 10
     - With the select split over two register stages a lookup reached rename in n+6,
       and the spare cycle did not exist.
     - medium
     - Both select levels run in one cycle into the rename output register, so the ops
       are on the port in n+5.
     - bench run workload, which measures 5 cycles to rename against the goal of 6
       (partition sign-off run). Top sign-off timing of the select path has not passed
       yet.
   * - 11
     - Four slot SRAMs stacked on the 75 um side of a bank need 86.4 um.
     - high
     - The eight SRAMs sit in two rows of four along the bank's long outer edge, each
       pin edge facing its own unpack column.
     - floorplan check in CI on the placed bank
   * - 12
     - About 600 nets run along a 12 um plain centre channel with about 530 usable
       tracks, which is 113% of its capacity.
     - medium
     - The channel is a placed region of about 20 um that holds the line-write register
       W1 and the index repeaters.
     - global routing of both top revisions, without overflow (run record *Top, first
       layouts of both revisions*)
   * - 13
     - An insertion split of 350 ps in the top and 245 ps in the partition reaches the
       595 ps limit before the 5% derate, and 625 ps after it.
     - medium
     - 330 ps plus 235 ps nominal, 593 ps derated, and 680 ps nominal through the
       divider.
     - clock check at the slow corner on each level and flat, passed on the bank. The
       first top layouts are inside the limits (run record *Top, first layouts of both
       revisions*, section 2), and the check has not passed on the tops yet.
   * - 14
     - A write kill makes a cached block miss, and its refill lands in another way, so
       the block is cached in two ways. A split report of one way leaves the other copy
       valid.
     - high
     - A split clears all four ways of its set and cancels fills to it. When several
       ways hit, the lowest way wins.
     - bench run split, with a block cached in two ways and then split, and the Murphi
       message model
   * - 15
     - Fill writes wait for rename while rename waits for the decoders, whose groups the
       full fill unit no longer takes (deadlock).
     - high
     - Hold is high only after a cycle with rn_valid && !rn_ready. A completed line that
       meets a held, full W1 is discarded, so fill_ready never depends on the hold.
     - bench run random, with rn_ready waiting for fill progress
   * - 16
     - A divider that loads the registered axi_phase rises one core cycle after the
       agent's clock.
     - high
     - The divider loads the inverse of the registered axi_phase.
     - bench run axi, with the agent's clock generated apart from axi_phase and checked
       by the handshake timing
   * - 17
     - A group fetched before an invalidate and taken at the fill port after it is
       cached with stale contents.
     - high
     - Specified. The core sends an invalidate or a flush only after every earlier group
       was accepted or dropped, and the block cancels every accepted fill that the
       event concerns.
     - bench run invalidate and the Murphi message model
   * - 18
     - A block abandoned by a redirect is joined to the next block, and the line holds
       instructions of two paths.
     - high
     - fill_start discards the unfinished block and the held instruction.
     - bench run fusion, with a redirect after each group of a block
   * - 19
     - The top's IR-drop analysis leaves out the current of the four banks, so its drop
       is understated.
     - medium
     - None needed. Sign-off counts each bank with the power of its own sign-off run
       (37.23 mW), drawn at that bank's M6 supply pins, so the case was already
       handled.
     - sign-off static IR drop of both tops, not passed yet
   * - 20
     - Across the spine the cell grid's M7 straps keep rename pins out of 28% of the M7
       tracks at the south edge, and the last strap pair covers the end of the pins'
       stretch. 22 rename pins on M7 are pushed past the spine, 16 into u_bank2's halo
       and 6 over the bank, where the router is left with shorts on rn_ops[764] and
       rn_ops[766].
     - high
     - The keep-out assumed that the straps reach the edge, but the grid ends them at
       the first M8 strap, 1 um above it. The rename pins now take M7 tracks without
       a keep-out, and the grid stage stops if a strap across the spine comes within
       0.8 um of the edge. Each pin takes the nearest free track within its stretch,
       and the floorplan stage stops if there is none.
     - floorplan check of both revisions, the router's DRC report and sign-off drc and
       routing of both tops
   * - 21
     - With feed sites at 20 + 50i, revision B's last column stands 43.5 um from the tag
       SRAMs' supply straps (20 um in the first frozen outline). Sign-off's static drop
       on the first replanned layout of revision B is 2.12% on VDD and 2.22% on VSS at
       u_tag0, against 2.0%.
     - high
     - The feed array starts 45 um from the west edge (sites 45 + 50i), which brings
       the last column within 18.5 um of the tag SRAMs in both revisions. The M9 grid
       is unchanged, since 42.5 um is on its 6.25 um pitch.
     - sign-off ir of both tops
   * - 22
     - The centre channel's budget counts 880 usable tracks for about 600 nets (68%).
       The router's adjusted capacity at the channel's mouth is 713 to 736 tracks and
       its use there 848 to 865 (118%), so global routing reports gcell edges over the
       adjusted capacity, all with free tracks.
     - medium
     - The budget is restated with the router's figures. The channel keeps its 20 um,
       because detailed routing closes the mouth without a violation in both
       revisions. Widening the west strip from 20 to 24 um does not change the
       capacity across the mouth. It was kept, since the one run with 20 um ended
       global routing with overflow there, but that run also had the narrower spine,
       so the strip's share in the fix is not shown.
     - global and detailed routing of both tops
   * - 23
     - The bank's die was sized at 52% and the two rows kept clear of the north pins
       were then taken from it. The core of 6,447 um2 is less than the 6,484 um2 that
       52% of the netlist needs, so the starting utilization is 52.3%.
     - medium
     - The core is sized at 52% and the die adds the two clear rows, which gives
       102.924 x 63.720 um (6,558.3 um2), within the 6,650 um2 goal.
     - floorplan check and sign-off goals of the partition
   * - 24
     - The clock figures of section 7.4 come from the first frozen outline, and no
       clock check had run on the replanned tops.
     - low
     - The table is replaced by the clock check's figures on the signed-off layouts.
     - clock check of every level
   * - 25
     - The wire lengths behind the port budgets are understated. The index path from
       LK0 to a west bank's pins is 240 to 260 um, not about 230, and the bank-to-rename
       path up to 193 um, not 150 or 170.
     - low
     - Sections 5.4 and 10.2 quote the placed lengths. The budgets hold, since 260 um
       costs about 80 to 130 ps of the 700 ps share.
     - sign-off slack and flat timing of both tops
   * - 26
     - The flow constraints time scan_en through the AND2 of each chain end to scan_out,
       with 625 ps at each end, which cannot be met. Every run reads about -157 ps,
       repair stalls on those eight ends, and the real worst slack is hidden.
     - low
     - The flow constraints declare that port-to-port path false for setup, since
       scan_en is 0 throughout the functional mode. Releases 1.0 to 1.2 hold it static
       in both sign-off modes, and from release 2.0 the shift mode times the path at
       the shift period.
     - flow reports of both tops
   * - 27
     - The rename hold register and the clock gates of the rename register and skid
       are placed in the east strip, about 220 um from rn_ready, where the 600 ps
       budget of rn_ready assumed the spine.
     - low
     - None in the floorplan, since the paths meet timing. Section 10.1 states where
       the gates stand and that the budget covers that wire.
     - sign-off slack of both tops
   * - 28
     - Text errors: section 1 still gives the first frozen outline, the bank has 548
       north pins and not 577, a track count mixes M4 and M5, and the channel is 20.04
       um deep between the banks.
     - low
     - Corrected.
     - none needed
   * - 29
     - The top never reads a bank's op_valid, since the write kill is decided in the
       lookup unit. Faults in the bank's valid pipeline (LK1, LK2 and op_valid) change
       only that unread output, so the top-level testbench, which is the partition's
       main bench, cannot see them. At the release bars, where the partition's own
       bench does not count, 13 of 20 control mutants are caught against 14 needed.
       A checker of op_valid in the top-level testbench catches all seven survivors
       but reads inside the design, which the sign-off design check forbids.
     - medium
     - The partition's own bench, which drives the bank at its ports and checks
       op_valid in every cycle, is its main bench. A workload run with the top's
       traffic (a read in every cycle, occasional line writes, rare holds) gives the
       bank's power, 37.6 mW against 37.1 mW from the top's workload. With it alone
       20 of 20 control mutants are caught.
     - sign-off mutants of moc_bank with the release bars
   * - 30
     - The Interface named no edge from which an AXI reset returns FUSE_DIS to 0 in the
       core. A group accepted in the four clk cycles from A1 to A3 could carry
       either elim value, and a verifier could not tell which.
     - medium
     - Interface, section 9.3 gives A3, the axi_clk edge that ends the first cycle in
       reset. Sampling cycles before A1 see the old value, after A3 the reset value,
       in between either.
     - bench test move_elim (AXI reset alone with bit 3 set)
   * - 31
     - The window of a FUSE_DIS write was stated four ways (after the write, after the
       response, before the taking), and a group accepted at the edge that takes the
       write fell in none of them, so a strict testbench could fail a correct
       design.
     - medium
     - Interface, section 7.2 defines the edges T and B once. A group samples FUSE_DIS in
       its pair match cycle; before T it sees the old value, after B the new one, in
       between either. Section 8 and the Specification, section 4.2 refer to it.
     - bench test move_elim (18 writes of bit 3 at random points of a stream of groups)
   * - 32
     - A group's last instruction that is the second half of a pair fused within its group
       (CMP, BCOND at positions 6 and 7) is also held for the next group, and the
       held-instruction rule gave it the next group's FUSE_DIS, so pair map and slot
       count had two readings under a fusion-bit write.
     - medium
     - Specification, section 4.2: such a pair is matched and formed with its own group.
       The held copy is marked as taken and forms no slot. No design change, since
       the group register already works so.
     - bench test move_elim (a pair at the end of its group)
   * - 33
     - CTRL.enable is sampled in a lookup's LK3 cycle, which a hold delays without limit,
       and when a line enters W1, so a lookup or line from before the taking of a
       CTRL write could see the new enable outside the stated window.
     - medium
     - Interface, section 7.2 states the sampling cycle of each and applies the window of T
       and B to it.
     - bench test enable_hold (CTRL.enable written while a hold keeps lookups in LK0 to
       LK3 and a line in W1)
   * - 34
     - The change assigns every slot to the group accepted at the fill port, while the
       Specification forms the held last instruction with the next group, so one MOV
       could have two expected elim values.
     - low
     - Specification, section 16: a slot belongs to the group with which it is formed. The
       held instruction follows the next group, as the second half of a straddling
       pair does for the fusion bits.
     - bench test move_elim (block straddling the write, held MOV)
   * - 35
     - The flush row promised elim = 0 for every line written later, but a cancelled line
       that waited in W1 through the flush is still written, with its marks, at the
       bank's write port.
     - low
     - The row speaks of lines that become valid later, and says that a cancelled line can
       still be written with marks and ends invalid.
     - bench test move_elim (flush behind the bit)
   * - 36
     - Pair match was said to see nine adjacent pairs of nine instructions, which form
       eight.
     - low
     - Corrected in the Specification, sections 4.2 and 4.5.
     - none needed
   * - 37
     - Section 15 froze the RTL on this revision of the specification, which now holds bit
       3, and the scan and clock sink counts of sections 7.4 and 13 did not count
       the new flop.
     - low
     - Section 15 names release 1.0. Sections 7.4 and 13 mark their figures as release 1.0,
       and section 16 gives the new flop's chain and the counts of release 1.1.
     - scan shift check of the ECO layouts
   * - 38
     - The flush row promised no valid line with elim = 1 after the flush response, but the
       documents did not say that the flush's clear comes after the FUSE_DIS
       response, so a block begun between the taking of the flush and that response
       might have kept its old marks.
     - low
     - The row states that the flush is performed, and clears, only after the FUSE_DIS
       response was taken, so every block begun before that response is cleared or
       cancelled. No design change.
     - bench test move_elim (flush offered while the FUSE_DIS response waits)
   * - 39
     - Each line samples bit 4 as it enters W1, while the change asked for the window of
       bits 0 to 3. A block straddling a write of 1 has every hint 0 in the slots of its
       groups accepted before T, and a single-group block accepted at the clk edge just
       before T may already have every hint 0.
     - medium
     - No design change. The per-line sampling stays, because it takes one gate per
       producer slot where a value per group needs a flag with every slot of the line
       so far. Interface, section 7.2 and the Specification, sections 4.3 and 17 state
       that a straddling block follows its last group's line, that a last group
       accepted at the clk edge just before T may see the new value, and that the
       window of bit 4 runs one clk cycle earlier than that of bits 0 to 3.
     - bench test hints_off (writes of bit 4 at random points of a stream of groups,
       straddling blocks)
   * - 40
     - The east strip's 14 clusters in revision A and 10 in revision B could not be
       derived, since the Specification gave neither the places of its columns nor
       those of the tag SRAMs. Read as one column beside the banks and one over the tag
       SRAMs, the grid gives 8 in revision B.
     - low
     - The counts stand. Specification, section 18.2 gives the columns at 15%, 60% and
       90% of the strip's width, the six rows and the edges of the four tag SRAMs,
       which leave two free points in a column over them. Revision A has 6 + 2 + 6 = 14
       and revision B 6 + 2 + 2 = 10.
     - floorplan check of the spare bases (clusters per region)
   * - 41
     - The 25 um bound to the nearest cluster was derived from the spine alone. Read
       with standard-cell rows below the south tag stack, a register at the south-east
       corner of revision B stands 34.8 um from the nearest cluster.
     - low
     - The south tag stack starts at the die's south edge, so no rows lie below it and
       the bound holds. Specification, section 18.2 gives the distance of each region
       (west 18.4, spine 24.8, channel 23.0, north 18.3 or 18.7 um) and the east
       strip's points, and the floorplan check measures the bound on the placed
       database.
     - floorplan check of the spare bases (spare_register_distance_um)
   * - 42
     - Release 1.2 gave no scan chain or place in it for bit 4 and no axi_clk sink
       count, so the chain lengths after it could not be derived. The idle spare flops
       are on no chain, and a check that counts every scan flop off a chain fails on
       them.
     - medium
     - Specification, section 17: bit 4 follows bit 3 in chain 3, which grows from
       1,296 to 1,297 flops in both revisions, and the top has 10,341 chained scan
       flops and 104 sinks on axi_clk. Section 18.1: an unused spare flop is no
       functional register, stands on no chain and no clock, and is counted apart.
       Section 13 points to section 17.
     - floorplan and scan shift checks of the metal-ECO layouts
   * - 43
     - A last group accepted at the clk edge just before B puts its line's sampling cycle
       at B, so the line may see either value of bit 4, while the bit 4 row of
       Interface, section 8 required the new one for a line entering W1 after B.
     - low
     - The row speaks of a line whose sampling cycle (g+2 of the last group) starts
       after B. The flush row adds that a line whose sampling cycle starts at or before
       B belongs to a block whose first group was accepted before B, so the flush's
       clear catches it.
     - bench test hints_off
   * - 44
     - A line sampled just before T can wait in W1 or W2 and be written after bit 4 has
       changed to 1, still with its hints, against three statements that every line
       written or cached while the bit is 1 has every hint 0. The bit 3 sentence of the
       AXI reset had the same flaw.
     - low
     - The FUSE_DIS table and the Specification, section 17 speak of every line that
       enters W1 while the bit is 1. Interface, section 9.3 speaks of lines that
       entered W1 while bit 4 was 1 and of lines whose slots were all formed while bit
       3 was 1.
     - bench test hints_off
   * - 45
     - A split report or a replacement removes a cached line with hints after a write
       of bit 4 without a flush, while two statements said that cached lines change
       only through a flush.
     - low
     - Interface, section 8 and the Specification, section 4.2: lines already cached
       keep the values they were written with until they are replaced or cleared, and
       a flush is the way to clear them all.
     - none needed (wording)
   * - 46
     - An AXI reset asserted inside the setup window of edge a is taken by the
       synchronizer only at the next edge, so FUSE_DIS returns to 0 one axi_clk edge
       after the A3 that the old definition of A1 gives, and a line sampled in between
       still has every hint 0.
     - low
     - Interface, section 9.1 defines A1 and R1 as the edge at which the first
       synchronizer stage takes the new level. A change inside the setup window moves
       it one edge later.
     - bench tests reset_alone and reset_crossing (resets from a random start)
   * - 47
     - The grid of each region was said to be denser where its logic is, but the north
       strip, with the least logic per area, has the most clusters per area. The spares
       were said to stay within the top's cell count, which no limit stated.
     - low
     - Specification, sections 18.2 and 18.3 state the rule used (a pitch of at most
       about 25 um each way, one row in a strip shallower than a pitch, at least one
       cluster per 300 um2 in the west strip). The top's cells grow from 30,744 by
       1,160 in revision A and from 30,384 by 1,080 in revision B, against the limit of
       36,000 placed cells.
     - none needed (wording)
   * - 48
     - A change that adds a register bit uses both inverters of its cluster, which
       leaves none for the select of the AO22 that serves for selection.
     - low
     - Specification, section 18.1: a NOR2 with one input left on the tie net serves
       as the select's inverter, since the tie is low.
     - none needed (wording)
   * - 49
     - A lookup samples CTRL.enable in its LK3 cycle, which a hold delays, but that
       cycle was not stated exactly under a hold, so a testbench could not place a held
       lookup against the window of a write.
     - low
     - Interface, section 7.2 gives the LK3 cycle as the cycle at whose end the lookup
       moves from LK2 into LK3 with hold low, and states that a hold delays it by one
       cycle for each held cycle.
     - bench test enable_hold
   * - 50
     - A line samples CTRL.enable "in the cycle in which it enters W1", which can be read
       as g+2 of its last group or as g+3, its first cycle in W1.
     - low
     - Interface, section 7.2 gives cycle g+2 of the last group, the cycle at whose end
       the line loads W1, for CTRL.enable as for bit 4. A line that then waits in W1 or
       W2 keeps what it sampled.
     - bench test enable_hold
   * - 51
     - A flush cancels the fills in flight in some core cycle between the taking of its
       write and its response, and LINES does not count a line cancelled before or in
       the cycle in which it leaves W1. A line that leaves W1 while a flush is in
       flight may therefore be counted or not, and no collision row said so. The
       testbench counted it always and failed a correct design on 17 of 40 seeds.
     - low
     - A collision row in Interface, section 8 states that LINES may or may not count
       such a line. The testbench accepts a LINES reading short by at most the number of
       lines that left W1 while a flush was in flight.
     - bench test hints_off (flush behind the bit)
   * - 52
     - Interface, section 7.2 said that a group accepted before T forms its slots with
       the old FUSE_DIS, which does not hold for its held last instruction or a pair
       that straddles into the next group. Only the next paragraph corrected it.
     - low
     - The sentence names the exception. The held last instruction, alone or as the
       first half of a straddling pair, is formed with the next group and follows it.
     - bench test fuse_window
   * - 53
     - The spare plan bounded the distance from every register to the nearest complete
       cluster by 25 um, which cannot hold after a metal change, because the change uses
       spares. The metal ECOs of release 1.2 leave registers of the west strip 31.4 um
       (revision A) and 34.7 um (revision B) from a complete cluster.
     - low
     - Specification, section 18.2 holds the bound to placed clusters (24.6 and 23.9 um
       after the metal ECOs) and reports the distance to a complete cluster after each
       change as what the next change has.
     - floorplan check of the metal-ECO layouts
   * - 54
     - A lookup whose tag cycle carries a tag write to its way finds the tag SRAM's
       previous read, which can equal its own tag. Read as "gives no match" alone,
       section 19.3 let such a lookup hit with another lookup's ops where release 1.2
       misses.
     - high
     - Section 19.3 forces the match of that way to 0 by a kill bit that LK1 registers
       from the tag write and keeps through held cycles, so that the lookup's slot cycle,
       the slot write's, kills it exactly as in release 1.2.
     - port comparison with release 1.2 over the twelve bench runs; release 2.0 pipeline
       model and its break without the kill
   * - 55
     - The slot SRAMs' saving rests on the bank's own power run, whose activity the plan
       did not state. Read on every lookup, the top would report about 177 mW.
     - high
     - Section 19.7 states that the bank's workload run reads in every cycle with
       rd_match in one read in four, as each lookup of the top's workload matches one way
       of four, and that the four copies are charged alike.
     - bank testbench workload run; sign-off power of moc_bank_r2 and both tops
   * - 56
     - Section 19.4 read literally gated the skid's full flag with its data, so the flag
       could not clear and a group would reach rename twice.
     - medium
     - The gate covers the skid's data only. The full flag stays on the free-running
       clock, and the data gate also opens in reset.
     - port comparison with release 1.2; bench runs random and random2 with backpressure
   * - 57
     - The budget of rd_match rested on about 200 um of wire, which the floorplan gives
       only at the spine end of a bank's edge. With the pin at the middle of the edge the
       way-0 net is about 270 um.
     - medium
     - Section 19.3 places the pin beside rd_hold at the middle of the north edge and
       gives the longest net. The budget stays 850 ps, and flat timing and sign-off time
       the whole path.
     - sign-off slack of kunzite_moc_a_r2 and kunzite_moc_b_r2; flat timing check
   * - 58
     - The SRAM clock power of section 19.1 did not follow from the charge per edge that
       it stated (2.15 mW against the 2.33 mW of the table).
     - low
     - Section 19.1 gives both figures: 2.15 mW from the clock pin and 2.33 mW with the
       other pins and the outputs, as the reports show.
     - power breakdown of the release 1.2 sign-off runs
   * - 59
     - Section 19.3 named a cancel as a way for a tag to lose its slots, while section
       4.9 writes a cancelled line.
     - low
     - Only a core reset leaves a tag without its slots. A cancelled line writes its
       slots with the valid bit clear.
     - bench runs reset_alone and invalidate
   * - 60
     - The spare distance in the bank's band used 9.5 um for half its depth, where
       section 11.3 gives a band of 20.4 um.
     - low
     - Section 19.5 uses 10.2 um, so the bound in the band is 23.1 um.
     - floorplan check of moc_bank_r2
   * - 61
     - The bank's spare mix was described as the top's without its wide gates, which it
       is not.
     - low
     - Section 19.5 describes the bank's own mix and the reason for each cell.
     - none needed
   * - 62
     - The bank's op_data before its first read, and through a core reset, was undefined
       for a verifier of the bank alone.
     - low
     - The Interface, section 2 states that op_data has no reset, is unknown until the
       first read and keeps its value through a core reset.
     - bank testbench
   * - 63
     - Two reasons for measures not taken contradicted the design: the chosen tag read
       ahead is itself a tag read before the slots, and the fill unit's stage count was
       wrong.
     - low
     - Section 19.2 rejects a slot read that adds a stage after LK2, and counts the fill
       unit's registers as section 4.5 has them.
     - none needed
   * - 64
     - The divider register, clocked from the root buffer, lay about 250 ps ahead of
       every other clk register, against the 100 ps skew that section 20.5 kept, and
       no section said whether the clock check counts it.
     - medium
     - Section 7.4 treats the divider as a source of axi_clk: it is held to the
       insertion limit and not counted in clk's skew. Section 20.5 names its three
       data paths, which sign-off times at every corner in both modes. The clock
       check sets apart a register that drives the clock mux, and only that one.
     - clock check of the grade's tops; sign-off timing of kunzite_moc_a_1g and
       kunzite_moc_b_1g
   * - 65
     - The AXI registers' clock arrival, the reference of the s_axi_* budgets, moves
       from 584 to 640 ps to 282 to 343 ps after the clk pin, which the Interface did not
       state.
     - medium
     - Interface, section 11 gives the arrival of both releases and points to the
       hand-off timing views for the arcs from the clk pin, which carry the move.
     - timing model check of the grade's tops
   * - 66
     - No budget or hold figure was given for the scan ports and scan_en in the shift
       mode, and the functional scan budgets read as if they bound the lockup latches.
     - medium
     - Interface, section 11 gives every port half of the 10 ns shift period in the
       shift mode, and states that the functional mode holds scan_en at 0, so the
       scan budgets there bound only the first and last flops of each chain.
     - sign-off timing of the grade in the shift mode; scan shift check
   * - 67
     - Section 20.2 allowed 50 ps of skew into the core for the fill and 100 ps for
       the other crossings, and nothing checked either.
     - low
     - One figure: the AXI registers' mean arrival lies within 50 ps of the core
       registers' mean at every corner in both modes (section 20.5). The clock check
       reports it.
     - clock check of the grade's tops (clock_axi_offset figures)
   * - 68
     - The cycle budget of section 20.2 left no room for setup and the +20 ps goal, so
       a path that met it missed the goal.
     - low
     - Section 20.2 budgets 912 ps: the period less the uncertainty, about 30 ps of
       setup and the goal, and gives skew, clock to output and logic per stage.
     - sign-off of the grade's three levels
   * - 69
     - Several figures did not follow from one another: the divider's gain at the
       level against the FUSE_DIS path's own, the cross-clock offsets, the fall of
       revision B's FUSE_DIS path, and rd_match's length.
     - low
     - Section 20.3 gives the gain of each change at the level and explains that
       repair stops at its margin once a path is no longer critical; section 20.6
       adds up the FUSE_DIS path's fall (launch, data, capture); 245 um is the
       Manhattan distance from the tag SRAM to the pin of the farthest bank.
     - timing breakdown of release 2.0 at 1 GHz; run record of release 3.0
   * - 70
     - Section 20.5 named an inverter in the axi_clk path, which read as an inversion
       of the divided clock.
     - low
     - It is the divider flop's output stage, restoring the polarity of QN; d's edges
       stay those of section 7.1's trace.
     - none needed
   * - 71
     - Hold was only "recorded" in section 20.8.
     - low
     - Section 20.8 requires hold at every corner in both modes, the paths between
       the clocks and the divider's scan paths included, and records its slack.
     - sign-off of the grade's three levels
   * - 72
     - Section 5.3 named the rename output register as rn_ready's only load, where
       the skid's clock gate and hold_s and hold_e also take it.
     - low
     - Section 5.3 lists the four loads, and section 20.2 budgets them at 392 ps.
     - sign-off timing of the grade's tops
   * - 73
     - The grade's scan structure was underspecified: the chain with the fifth
       latch, and where the test clock mux takes clk.
     - low
     - Section 20.5 gives five latches in the chain that holds the divider and four
       in the others, and the mux's clk from a leaf of the register tree.
     - scan shift check of the grade's tops
   * - 74
     - The Interface still gave rn_set, split_set, rd_set and wr_set as 7 bits and had
       no section for the derivative. A back end built from it returns split_set 72
       for set 200, set 72 is cleared, and a lookup of set 200 three cycles later hits
       the split line. The later clock arrival at the port registers was not stated.
     - high
     - Interface section 12 gives the four ports at 8 bits, the pin counts, the sets
       an invalidate clears and the mean clock arrival of the derivative's port
       registers; the port tables note the wider sets.
     - top bench runs split and capacity at 256 sets, with split sets drawn over all
       256
   * - 75
     - Section 2 said that the kit's only 64-bit SRAM was the 128 x 64 macro, while
       section 21.2 built on a 256 x 64 one under another spelling, and called it
       twice the height.
     - medium
     - Section 2 names both macros and the release of each; section 21.2 says the
       macro and its views are the kit's own fakeram_256x64, 42.0 um tall, with the
       estimate mark on every figure that rests on it.
     - none needed
   * - 76
     - The spare grids broke the 25 um bound: 29.8 um in a bank column, 27.3 um in
       the centre channel and about 35 um at the east edge of revision B's strip
       between the tag stacks.
     - medium
     - Four clusters in each bank column (16 in the bank, none in its band, which
       is too shallow for one), five columns in each channel half, and nine east rows
       with one between the tag stacks (73 and 65 at the top); section 21.8 gives
       each region's half pitch.
     - floorplan check of the derivative's three layouts (spare distance)
   * - 77
     - Section 21.6 kept the spine's bottom row, which release 2.0 had cut after a
       3.8% drop on its ground rail under the rename pins.
     - medium
     - The cause was found in the pin placement, which kept pins clear of each strap
       half a strap width west of where the grid draws it, so that the VSS straps of
       the spine lost their via to the bottom rail. The derivative keeps pins clear
       of the straps as drawn, and every VSS strap reaches the rail.
     - grid of both revisions (a via every 5.4 um along the spine's bottom rail);
       sign-off drop of both tops
   * - 78
     - The rd_match estimate started from release 2.0's figure at 1 GHz and the wrong
       distance, and overstated the margin.
     - medium
     - Section 21.5 gives the measured slack of the tag match at the far banks' pins
       in sign-off's timing, +118.0 ps (A) and +159.7 ps (B), with release 2.0's 670 ps
       on the budget's reference.
     - sign-off timing of both tops
   * - 79
     - Section 21.5 left out one-cycle paths that cross the larger top: the tag
       compare into LK2, LK2 into the hit registers, the W1 tag word to the tag
       SRAMs, the split and invalidate registers to the fill's cancels, and the
       lookup outputs.
     - low
     - Section 21.5 lists each with its length in both releases and its slack.
     - sign-off timing of both tops
   * - 80
     - Sections 21.4 and 21.5 placed the valid bits and hold_e inconsistently with
       each other and with sections 10.1 and 11.1, the op budget's remark named the
       wrong level, and the gap beside the tag SRAMs was called plain while it holds
       logic.
     - low
     - Section 21.5 states the placement of the lookup's registers as the routed
       layouts have it, the op row gives 900 ps in the top, and the gap is plain or
       placed, as in section 11.2.
     - none needed
   * - 81
     - The AXI insertion estimate did not say whether it was derated, and the
       derivative did not carry release 3.0's rule that no scan segment ends on the
       divider, which had cost release 2.0's revision B 92 ps.
     - low
     - Section 21.7 gives a derated estimate against 714 ps and carries the scan rule
       into the derivative's flow.
     - clock check of both tops at every corner and mode
   * - 82
     - Smaller figures did not follow: 550 bank north pins in place of 551, a core
       depth of 85.35 um in place of 85.42 um, a feed count by a rule that section
       12.1 no longer gave, a missing section 12.3, and 32 of 128 sets in section 6.3.
     - low
     - Each figure is corrected; section 12.1 gives the feed array at x = 45 + 50i
       that every release has used; sections 1, 2 and 6.3 name the derivative's
       figures.
     - none needed
