.. ---------------------------------------------------------------------------
.. models.rst: model checking of the invalidation ordering
.. ---------------------------------------------------------------------------

==========================================
KUNZITE-MOC Invalidation Ordering Models
==========================================

1. Models
=========

The ordering between line writes, lookups and the three invalidation events
(split report, instruction-cache invalidate, flush) is checked in Murphi models
before the valid-bit and line-write RTL is written. They are checked
explicitly by Rumur at two sets and two ways. The message model takes each
transfer as one atomic step, and the pipeline model steps the fill and lookup
pipelines one clock cycle per rule. The release 2.0 pipeline model steps them
in the same way, with the tags read and written one cycle ahead of the slots
(section 6).

The models and their sizes are listed below.

=====================  =====================================================  ============================
Model                  Holds                                                  Size
=====================  =====================================================  ============================
``moc_messages.m``     valid lines, fills (assembly, fill pipeline, W1, W2),  2 sets, 2 ways, 2 fills in
                       the invalidation bus, flush request and done,          flight, 3 blocks (two share
                       lookups                                                set 0), 6 lines
``moc_pipeline.m``     LK0 to LK3, SRAM read data, hit-way and response       2 sets, 2 ways, one block per
                       registers, rename output register and skid, hold,      set, lookups and splits to
                       valid bits, block in assembly, W1, W2, split port      set 0, fills to both sets
                       register
``moc_pipeline_r2.m``  as the pipeline model, with tag and slot SRAMs apart,  2 sets, 2 ways, 2 blocks in
                       tag read data, match register and core reset           set 0, lookups of block 0
=====================  =====================================================  ============================

Every field of an empty register is undefined, so idle contents do not
multiply the states. In the pipeline model the contents of an invalid line are
dropped as well, because with the write kill and the held write enable in force
they can never reach a hit.

1.1 Message model
-----------------

A fill opens a block, ends it, enters W1 with a victim way, moves to W2 and is
written as one message to the valid array. A new block discards the one in
assembly, and a line that completes while W1 is occupied is discarded. The
victim way is chosen freely and fills may overtake each other, which covers
every counter order. A split report names the way that delivered the block. An
event on the invalidation bus is taken by the valid array and the fill unit in
the same step, as the specification requires. A flush is written through the
register slave, reaches the core as a request and is answered by a done
message after the clear. A message that its receiver does not expect in its
state (a second flush request, a done without a flush, an unknown bus event)
is an error.

An instruction-cache invalidate of line L clears every set whose line bits are
L or L - 1 (the set index wraps at four line values in the model) and cancels
every fill whose block starts in line L or L - 1. A block can reach one line
beyond its start line, so it holds bytes of L exactly when it starts in L or
L - 1.

1.2 Pipeline model
------------------

One rule is one clock cycle. Its inputs are a lookup, a fill group (start of a
block, end of a block into a victim way, or none), a split report and rn_ready.
The registers load at the end of the rule in the order of the hardware, with
the timing below.

==============================  ==================================================
Event                           Edge
==============================  ==================================================
lookup accepted in n            LK0 at end of n, lk_ready = !hold
SRAM address capture and read   end of n + 2 (ce low while held, read lost on we)
write kill of way w             we of way w at the capture edge, any set
compare and hit-way register    end of n + 3, valid bits as seen in that cycle
response pulse                  seen in n + 4
rename output register          end of n + 4, or the skid when rename stalls
split accepted in s             port register at end of s
clear of all ways of the set    end of s + 1
cancellation marks              cycle s + 1 (block in assembly, W1, W2)
line write                      cycle after W2 loads, we = w2_valid && !hold
hold                            stall (rn_valid && !rn_ready) registered
==============================  ==================================================

W1 and W2 load only while hold is low. A line that completes while W1 is held
is discarded. The rename output register and the skid load from the select
only in cycles in which hold is low.

2. Properties
=============

Both models carry ghost state that the hardware does not have. A line copy
(array entry, SRAM word, SRAM read data, fill in flight) is marked stale when
an invalidation that must remove it is accepted, and a fill in flight is marked
doomed when a matching event reaches the fill unit. In the pipeline model the
checker may watch one split. Each split can be the watched one, so every split
is covered. A lookup is strict when it was accepted in s - 1 or later for the
watched split in s.

The properties are listed below.

==================================================  =================  =================
Property                                            Message model      Pipeline model
==================================================  =================  =================
no lookup hits a line that an invalidation removed  rule, invariant    strict lookups
no valid line stays stale after its clear landed    invariant          invariant
a cancelled (doomed) fill never becomes valid       line write         valid update
no copy of a split block survives the split         split handling     by the above
a write never lands in a held cycle                 (not timed)        every cycle
no lookup is lost or duplicated                     (not timed)        every cycle
the skid never overflows                            (not timed)        every cycle
one response pulse per lookup                       (not timed)        every cycle
a flush completes                                   liveness           (not modelled)
fills drain                                         liveness           (not checked)
unexpected message                                  error              (none)
==================================================  =================  =================

Lost and duplicated lookups are found by conservation. The number of lookups
held in LK0 to LK3, the rename output register and the skid must change by
exactly the accepted lookup minus the misses leaving LK3 and the groups taken
by rename.

3. What the models leave out
============================

The models leave out the following:

* the core and AXI resets, cfg_enable and the fusion disables,
* the depth of the fill pipeline between the block in assembly and W1 (every
  stage there is marked the same way, so one stands for all),
* the exit offset and the tag compare across blocks of one set in the pipeline
  model (one block per set), which the message model covers with two blocks in
  set 0,
* lookups and splits to set 1 in the pipeline model, where set 1 only takes
  fill writes that kill reads of the other set,
* instruction-cache invalidate and flush in the pipeline model, because they
  reach the valid array and the fill unit on the same bus in the same cycle as
  a split and differ only in the match,
* progress of the pipeline model. Its drain property was proved (918,032
  states) but the liveness pass took 215 s on top of the search, so it was
  taken out to keep the run short. The message model keeps its liveness checks.

4. Results
==========

The models were checked with Rumur 2025.02.02, the generated C compiled with
``cc -O2 -mcx16`` and run on 4 threads. The results of one run of ``make
model`` are listed below.

=====================  =========  ===========  ======  ===============
Model                  States     Rules fired  Time    Result
=====================  =========  ===========  ======  ===============
``moc_messages.m``     722,930    5,493,788    15 s    no error found
``moc_pipeline.m``     918,032    35,479,424   57 s    no error found
``moc_pipeline_r2.m``  1,508,312  45,146,240   111 s   no error found
=====================  =========  ===========  ======  ===============

Each model has a switch for every rule that the checks depend on. Turning a
switch off must end in an error, and ``make model`` runs those cases after the
models. The broken runs of the same run are listed below (states at the first
error vary with the threads).

======================================  ===========================================  ========
Run                                     First error                                  States
======================================  ===========================================  ========
messages, split clears one way only     copy of a split block survives               24,267
messages, icinv cancels L and L + 1     cancelled fill becomes valid                 1,462
messages, W2 not marked                 cancelled fill becomes valid                 1,564
pipeline, W2 not marked                 cancelled fill becomes valid                 181,524
pipeline, no write kill                 lookup after a split hits the split line     62,000
pipeline, write enable ignores hold     line write in a held cycle                   62,128
pipeline, select loads while held       lookup lost or duplicated                    23,350
pipeline, response register held        response repeated                            47,840
release 2.0, tag written from W2        slot read of a matching way lost to a write  7,534
release 2.0, no tag kill                slot read of a matching way lost to a write  6,433
release 2.0, reset keeps valid bits     hit pairs a tag with slots of another line   19,577
release 2.0, write enables ignore hold  line write in a held cycle                   433,245
======================================  ===========================================  ========

With the invalidation-wins rule turned off alone the pipeline model still
passes, because the W2 mark already cancels a line written at the edge of the
clear. The rule is kept, since it is the only protection for a write at that
edge if the mark is ever lost.

5. Counterexamples and decisions
================================

5.1 Line held in W2 escapes the cancellation
--------------------------------------------

With the marks applied to the block in assembly, the fill pipeline and W1 only,
both models find a cancelled line that becomes valid. The pipeline trace is as
follows:

1. Cycle c: a line of set 0, way 0 loads into W2 at the end of c. Rename stalls
   in c and a split of set 0 is accepted in c.
2. Cycle c + 1: hold is high, so W2 is not written. The split clears set 0 at
   the end of c + 1 and marks the fill unit, but the line in W2 is not marked.
3. Cycle c + 2: hold is low, W2 is written and valid[0][0] is set with a line
   that was in flight when the split was accepted. Every later lookup of the
   block hits it.

The same happens for an instruction-cache invalidate and a flush. The rule
adopted is that an invalidation event also marks W2, which carries wr_cancel
into the write, so the valid bit of a held line ends 0. Testbench case: split,
invalidate and flush each accepted while rename stalls with a line to the
matching set in W2, followed by lookups of the block from s + 3 on, which must
miss.

5.2 Instruction-cache invalidate cancels the wrong neighbour
------------------------------------------------------------

With fills cancelled when their start line is L or L + 1, the message model
finds a block that starts in line L - 1, reaches into L and is written valid
after the invalidate of L. A block can only reach forward, so the matching
neighbour is L - 1. Trace: a fill of the block starting in line 1 opens, an
invalidate of line 2 is accepted and taken, the fill ends and is written, and
the line is valid although it holds bytes of line 2. The rule adopted is the
specification's, start line L or L - 1. The package's cancel match must
compare the start line with L - 1. Testbench case: invalidate of L while a
block that starts in the last words of L - 1 is being assembled.

5.3 Split of one way leaves a second copy
-----------------------------------------

With a split that clears only the named way, the message model fills the same
block twice (two lookups miss while the first fill is in flight), into ways 0
and 1, and a split naming way 0 leaves the copy in way 1 valid. The rule
adopted is that a split clears every way of its set. Testbench case: two fills
of one block in flight, a split of the way that delivered it, and a lookup
from s + 3 on.

5.4 Write kill
--------------

Without the write kill, a lookup whose SRAM read is lost to a write in the same
cycle compares the read data of the previous lookup of that way. The pipeline
trace reads a stale line of set 0, then loses the next read to a write of a new
line into the same way and set, whose valid bit is set at that edge, and the
strict lookup hits the stale data. The rule is that a write to way w kills way
w for the lookup whose read is at that edge, whatever the set. Testbench case:
a fill to each way at the read edge of a lookup, to the same and to the other
set.

5.5 Hold at the select and the response
---------------------------------------

Two points of the hold were decided in the model. The rename output register
and the skid take a group from the select only in a cycle in which hold is
low, because the hit-way register keeps its group through a held cycle and
would be delivered twice (the run without this qualifier duplicates a lookup
and overflows the skid). The response register loads in every cycle and holds
0 after a held cycle, because a held response register repeats lk_resp_valid.
Testbench case: random rn_ready with back-to-back hits, checking one response
and one rename group per accepted lookup.

6. Release 2.0 pipeline model
=============================

``moc_pipeline_r2.m`` is the pipeline model brought to release 2.0
(Specification, section 19.3). Each way has a tag SRAM and a slot SRAM. The
tag SRAMs capture the lookup's set from LK0 one cycle before the slot SRAMs,
the compare in LK2 registers a match for every way and lets only a matching
way read its slots, and LK3 forms the hit from the registered match and the
valid bits. A line's tag is written from W1 and its slots from W2, and the
valid bit changes with the slots. The timing that differs from section 1.2 is
given below.

==============================  ==================================================
Event                           Edge
==============================  ==================================================
tag SRAM address capture        end of n + 1 (ce low while held)
kill bit of way w               loads with LK1 from a tag write of way w at the
                                capture edge (any set), kept through held cycles
match register                  end of n + 2, from the tag read data
slot SRAM address capture       end of n + 2, matching ways only (a read lost to
                                a write leaves the previous read data)
hit-way register                end of n + 3, registered match and valid bits as
                                seen in that cycle
tag write                       cycle in which W1 moves to W2,
                                we = w1_valid && w1_way == w && !hold
slot write and valid bit        cycle after W2 loads, as in release 1.2
core reset                      every register and valid bit cleared at one edge,
                                SRAM contents kept
==============================  ==================================================

Two points of the specification are modelled here that the release 1.2 model
leaves out. An empty W1 takes a line that completes during a hold
(Specification, section 4.8), where the release 1.2 model discards it. A core
reset is a rule of its own, which may or may not still write the SRAMs from W1
and W2 in its first cycle, so a tag written from W1 can be left without its
slots.

Two blocks share set 0, so that a tag compare can fail. Lookups ask for block
0, and a line of set 0 holds block 0 or block 1, chosen when the block ends
because nothing sees it earlier. A line's contents are named by its block, so a
tag paired with slots of another line shows as slots of block 1 behind a tag
of block 0. Two lines of one block are not told apart, which is enough because
either block can be chosen for every line.

Release 1.2's rule is computed beside the new one. It reads the whole line at
the slot read edge, is killed by a slot write at that edge and compares the
block of the line read. Both rules read the same slot array at the same edge,
so where both hit they deliver the same slots. The properties that the model
adds to those of section 2 are listed below.

=========================================================  ======================
Property                                                   Checked
=========================================================  ======================
a hit delivers the slots of the line whose tag it matched  every hitting way
every way hits exactly when release 1.2's rule hits        every way of a lookup
no slot read of a matching way is lost to a write          slot read edge
no tag or slot write lands in a held cycle                 every cycle
=========================================================  ======================

The ways are a scalarset, since every rule treats them alike. rn_ready is low
only while the rename output register is full, and no lookup is offered while
hold is high, because neither changes anything otherwise. While the tag kill,
the tag write from W1 and the held write enable are in force, the model drops
the slots of an invalid line, the tag of an invalid line with no line for its
place in W2, the read data of ways that did not match and the split marks of
block 1. A hit on dropped read data stops the run at the read of an undefined
value, and the broken runs keep all of it.

The model leaves out the exit offset, CTRL.enable, the slot count and pair map
(which travel with the tag and follow its line), the lowest-way priority (every
hitting way is checked), the wire timing of rd_match and the load enables of
the Specification, section 19.4. Instruction-cache invalidate and flush are
left out for the reason given in section 3.

6.1 Counterexamples
-------------------

The broken runs of section 4 end as follows. The first error depends on the
threads, and the other error seen in repeated runs is given as well.

* Tag written from W2. A lookup reads the tag of line X one cycle before line
  Y, of the same way, writes its tag and slots at one edge. The tag matches,
  and the slot read falls on Y's slot write and is lost. In other runs the
  lookup whose tag read falls on that edge misses, where release 1.2 hits it.
* No tag kill. A lookup whose tag read falls on the tag write of line Y keeps
  the previous lookup's tag read data, which matches, and its slot read falls
  on Y's slot write. The slots it keeps can be those of a line that a split
  removed, and the lookup then hits them under Y's valid bit.
* Reset keeps the valid bits. Way 1 holds a valid line of block 1, and a line
  of block 0 for way 1 is in W1 when reset comes. The first reset cycle writes
  its tag and the slots never follow, so a lookup after the reset matches the
  new tag and hits the slots of block 1. In the mirrored trace the lookup
  misses where release 1.2 still hits the old line.
* Write enables ignore hold. A tag or slot write lands in a held cycle.

With the invalidation-wins rule turned off alone the model still passes, as
the release 1.2 model does (section 4).

6.2 Results for the specification
---------------------------------

No slot read of a matching way meets a slot write, so the write kill of the
Specification, section 5.2, at the slot read edge never acts in release 2.0.
The model has none, and every hit equals release 1.2's.

An empty W1 that takes a line during a hold does not disturb the timing,
because its tag is written only with hold low, in the cycle in which it moves
to W2, and the lookup stages wait through the same held cycles.

With the slot write of a cancelled line left out, the model reaches the same
1,508,312 states. Every event that cancels a line clears its set no later than
the edge of the line's slot write, so the valid bit ends 0 either way. The
model follows the Specification, section 4.9, in which a cancelled line is
still written.

7. Release 4.0, 256 sets
========================

The models are unchanged for the 8K-slot derivative. Each is sized at the smallest
case in which requests collide, two sets, one that lookups and splits use and one
that takes only fill writes, and the rules compare a set or a line only for
equality. At IDX_W = 8 the set of a block, the set of a split report and the sets of
an invalidate are still matched by equality on the set index, and by the line and
the line before it on the index's upper bits, so a model with more sets adds only
states that are copies of these. The errors that the index width can bring, a
field cut to seven bits on its way from the lookup port to rename and back, or a
valid-bit or SRAM address that drops its top bit, are not ordering errors, and the
testbenches' capacity and split runs at 256 sets stand for them. ``make model`` was
run again on the derivative's commit, with every model passing and every broken
run caught (run record *Release 4.0*).

8. Running
==========

``make model`` runs the three models and then the broken runs, each under a
limit of five minutes, and fails if a model finds an error, a broken run finds
none, or Rumur is missing. It is not part of CI. Generated C and logs are
written to ``build/model``. The run of section 4 took 4 min 7 s for the three
models and twelve broken runs.
