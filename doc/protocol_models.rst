=============================
Erromango-LSU protocol models
=============================

The fill, replay and error-report rules of Erromango-LSU are checked by two
Murphi models in ``model/``, written from *Erromango-LSU interface* before the
RTL. The message model (``lsu_messages.m``) follows operations, results,
reports and fill commands between the issue unit, the LSU, the data cache and
the core's miss logic, without time. The pipeline model (``lsu_pipeline.m``)
follows one pipe and the fill port cycle by cycle, with the tables that a
lookup reads and the collision rules of section Fill against lookup, and
the error queue of both pipes with its dropped marks. Both are checked with
Rumur, an explicit-state model checker.


Running the models
==================

You need the Debian package ``rumur``. Run the models from the repository
root:

.. code-block:: sh

   make model               # or: make -C model
   make -C model faults     # broken variants, each must fail

For each model the make file generates the verifier with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and runs it. The
generated C, the binaries and the logs go to ``build/model`` (set ``BUILD``
to move them). A run fails when the verifier reports an error, when a cover
is never reached, when ``rumur`` is missing, and when the check takes longer
than 300 s (``MODEL_TIME_LIMIT``). The models are not part of CI.

The pipeline model is checked in four runs, one for each part: the lookups
(``lsu_pipeline``) and the error queue under free, periodic and jittered
traffic (``lsu_pipeline_free``, ``lsu_pipeline_periodic`` and
``lsu_pipeline_jittered``). The make file selects the part with
``MODEL_PART``, which sets the model's ``PART`` constant, so each part has
its own time limit. A run of one part counts the covers of the other parts
as reached.

Each model has a ``FAULT`` constant, 0 by default, which selects one broken
variant. ``make -C model faults`` builds every variant and passes only if
each one fails with its own error message.


Message model
=============

Two operations run against one address map. Operation k is issued to pipe
k and addresses virtual page k. Operation 0 is a load or a store, operation 1
a load, and either can cross a quadword into the other page. Page 0 maps to
frame 0 in directory set 0. Page 1 maps to frame 0 or 1 in set 0 or 1, which
gives the four cases that matter: one line shared in one set, two synonyms
of one line in different sets, two lines that compete for one set, and two
independent lines. A line is one absolute line, so the frame names it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Model
   * - Issue unit
     - Sends an operation, takes its result, resends a replayed one, and
       splits a crossing one into two parts at the returned EA.
   * - LSU
     - One part in flight per pipe. The lookup follows section Lookup with
       the causes NOT_READY, FILL_COLLISION, TLB_ECC_DOUBLE, TLB_ECC_SINGLE,
       TLB_MULTI, TLB_MISS, STATE_PARITY, DIR_ECC_SINGLE, DIR_MISS and
       CROSSING in their priority order. A replayed part returns its result
       at once, and a hit waits for its data-cache access.
   * - Tables
     - TLB of one set and two ways, directory of two sets and one way.
   * - Error queue
     - One entry. A report that finds it full is dropped.
   * - Fill port
     - One command accepted at a time. A lookup may be replayed with
       FILL_COLLISION while a command for its TLB or directory set waits to
       execute, and otherwise sees the tables before or after it.
   * - Data cache
     - One line per directory entry with a data version, and memory behind
       it. A store writes both.
   * - Core miss logic
     - Takes one report at a time and serves it with fill commands (see
       below).
   * - Faults
     - At most one soft error per run: a single error in a TLB word, a
       double error that includes the valid bit of a TLB tag word, a single
       error in a directory half, or a state parity error.
   * - Sweep
     - Operations issued before ``fill_ready`` rises are replayed with
       NOT_READY, and no command is sent before it.

The core miss logic serves a report as follows:

- TLB_MISS: if the page is already mapped in a way, the way is rewritten in
  place, otherwise the page is written into a free way.
- TLB ECC cause: the reported way is rewritten, or invalidated if the core
  holds it as invalid. Directory ECC and STATE_PARITY are handled the same
  way on the directory entry.
- DIR_MISS: the line is first invalidated in its other set (aliasing rule),
  then a different line in the target entry is invalidated. The core waits
  until every access that hit an invalidated entry has been done, loads the
  line into the data cache and sends DIR_WRITE.
- CROSSING: no action, because the issue unit splits the operation from the
  result bus.

The core holds an entry that it has filled until the operation that asked
for it has completed or been split, and defers a miss that would take that
entry. It drops a report whose operation has already completed.

The model checks the following:

- Every operation and part in flight is in exactly one pipe slot, and every
  result belongs to an operation in flight, so no operation is lost and none
  gets two results.
- No report carries NOT_READY or FILL_COLLISION, no fill command is sent
  while ``fill_ready`` is low, and the core never receives TLB_MULTI.
- Every hit accesses a data-cache way that holds its line, and every load
  returns the last value stored to its line.
- A line is valid in at most one directory set.
- No entry is taken from one operation and given to another twice without
  progress.
- From every reachable state, every operation can still complete (Rumur
  liveness), and no state is without a successor.


Pipeline model
==============

One pipe runs from C0 to C6 with the timing of section Pipeline. The TLB has
one set of two ways, and the directory is set 0 with two ways, each entry
holding its state (valid, the low frame bits, parity) and its RAM half (the
high frame bits). Frames take three values, chosen so that a half from one
frame and state bits from another can match a third. Set 1 takes commands
but has no contents, because a lookup of set 0 never reads it. The operation
always looks up the same page and set, since the others are symmetric.

The fill register holds the command of cycle W, accepted in A = W - 1, and
writes the tables at the end of W. Commands 0 to 4 are modelled, with the
injection choices of section Error injection (valid bit, other tag or data
bits, directory half, state parity), one injected error at a time. The TLB
SRAM is read at the end of C1 unless a TLB command holds its port in that
cycle, in which case the read does not happen. The directory half is read at
the end of C1, and a read of a half that is written at the same edge is
undefined. The state entries are read in C2. Only the replays of section
Fill against lookup are modelled, with no stall or bypass.

One operation is in the pipe at a time, because lookups in one pipe do not
interact.

The error queue is checked apart from the lookups, from start states of its
own in which each pipe's C3 is an input. The queue has four entries and
follows *Erromango-LSU interface*, section Queue full: one dropped mark for
each ``issP_id``, shared by both pipes, in two generations, the last free
entry kept for a report with an older mark while one is left, and the
favored pipe, which changes when both pipes report with equal ranks and
exactly one report enters.

Operations are not tied to a pipe. Each report names its operation and the
pipe it is on, and an operation is never on both pipes in one cycle. Three
kinds of traffic drive the queue from the core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Traffic
     - Operations
     - Each cycle
   * - Free
     - 3.
     - Each pipe gives one of: nothing (an empty C3 or a replay with
       NOT_READY or FILL_COLLISION), a report, a completion or a CROSSING
       report of any operation. ``err_ready`` is free.
   * - Periodic
     - Up to 5, at most two at each phase of a round of 4 cycles. Every
       arrangement is tried.
     - Every operation reports at its phase in every round, on a pipe chosen
       at each report. ``err_ready`` is free until a cycle that the checker
       chooses. From then on the consumer is held, and ``err_ready`` is high
       in that cycle and once every C cycles after it, with C from 1 to 4.
   * - Jittered
     - Up to 3, placed as for periodic traffic.
     - Every operation reports once in every round, 0 to 2 cycles after its
       phase, on either pipe, and each pipe reports at most once a cycle.
       The consumer is driven as for periodic traffic.

These sizes are chosen to show the two ways in which the earlier rule (marks
of each pipe and id, and a lone report that takes any free entry) could keep
an operation out of the queue. Two operations at one phase, resent on the
other pipe in the next round, leave an older mark on the first pipe that
never clears. A consumer that takes one report every 4 cycles against a
round of 4 cycles frees an entry at the same phase of every round, and the
lone report of the next phase takes it. A consumer period of 3 is also
tried, because it is coprime with the round. In the design an operation
that is replayed is resent 7 cycles after its previous C0, and there are 64
ids, so neither the period of 7 nor more than 5 operations is checked.

The model checks the following:

- Every lookup that is not replayed with NOT_READY or FILL_COLLISION gives
  the outcome (cause, TLB way, directory way, frame) of a lookup on the
  tables as they stood at the start of its C1. So it sees entirely the old
  or entirely the new contents of every command, and an invalidated entry is
  never hit afterwards.
- No such lookup uses a TLB read that did not happen or a half read at the
  edge that wrote it.
- The dca access of a hit, in C3, names a directory entry that still holds
  the line in that cycle.
- An error in an invalid entry changes nothing, except a double error that
  includes the valid bit (TLB_ECC_DOUBLE) and a state parity error
  (STATE_PARITY). An error in a used word always gives its ECC or parity
  cause unless a TLB cause ranks higher. A double error that includes the
  valid bit of a valid entry gives the outcome of an invalid entry.
- The queue never holds more than four reports. On free traffic, every
  reported replay is either queued or counted as dropped, and reports leave
  in the order they entered.
- On free traffic, a dropped report other than CROSSING leaves its mark set,
  a completion or CROSSING leaves it clear, and no other mark is set or
  cleared. The clear on entry is checked through the count of pop intervals
  below (FAULT 14). Every older mark is also a mark, no mark is left newer at
  the end of a cycle without an older mark, and the older generation gains
  no member while older marks remain.
- On free traffic, no report of lower rank enters while one of higher rank
  is dropped. The favored pipe changes when both pipes report with equal
  ranks and exactly one of them enters, and at no other time. The first such
  cycle after the reset goes to pipe 0.
- On free traffic, while an older mark is left, the reports without an
  older mark that enter in a cycle take fewer entries than are free. A
  report with an older mark is dropped only when the queue is full or
  another report with an older mark enters in the same cycle.
- On free traffic, an operation is dropped in at most 2 pop intervals while
  it has an older mark. A pop interval is the cycles after one transfer up
  to and including the next.
- On periodic traffic with n operations, no operation is dropped in more
  than max(1, 2 (n - 1)) successive rounds, counted from the cycle in which
  the consumer is held. This is checked for every arrangement, every
  consumer period from 1 to 4 and every state in which the consumer is
  held, and the bound is reached for every n from 1 to 5.
- On jittered traffic, under the same conditions, no operation is dropped in
  more than max(1, 2 (n - 1)) pop intervals before one of its reports
  enters, and the bound is reached for every n from 1 to 3.

The bound on free traffic follows from the checks before it. While an
operation X has an older mark, the queue can only become full when a report
with an older mark enters, and X is dropped only on a full queue or beside
such a report. So every pop interval in which X is dropped, other than the
one in which its mark became older, holds the entry of another member of its
generation, which then cannot return. A generation forms from the drops of
one cycle (at most 2 marks) or in the cycle in which the one before empties,
and then it cannot hold the operation that emptied it (at most 3 - 1 = 2).

The bound on periodic traffic comes from a count, not a proof. An operation
can be dropped while it waits behind a generation of older marks and then
while it waits in its own. Each has at most n - 1 members, and while an older
mark is left the last free entry can only be taken by an older mark. With a
transfer in every round, each generation loses a member about once a round,
which gives 2 (n - 1) rounds. A lone operation can still meet a queue that
was filled before the consumer was held, once. The model checks the bound
for the sizes above only. In jittered traffic an operation that
reports late in one round and early in the next can be dropped twice before a
transfer, so the check counts pop intervals instead of rounds.

Broken variants
===============

.. list-table::
   :header-rows: 1
   :widths: 14 8 48 30

   * - Model
     - FAULT
     - Variant
     - Error reported
   * - messages
     - 1
     - The core fills a line without invalidating its other set.
     - load returns stale data
   * - messages
     - 2
     - The core reuses an invalidated entry without waiting for the accesses
       that hit it.
     - access to a data cache way that no longer holds the line, or load
       returns stale data
   * - messages
     - 3
     - The core ignores a TLB_MISS for a page that it has mapped.
     - liveness property violated
   * - messages
     - 4
     - The core writes a page for every TLB_MISS report.
     - TLB_MULTI
   * - messages
     - 5
     - The core serves every miss at once and holds no entry.
     - entry taken twice without progress
   * - pipeline
     - 1
     - No replay for C1 = W of a directory command.
     - half read at the edge that wrote it
   * - pipeline
     - 2
     - No replay for C1 = W - 1 of a directory command.
     - dca access names a directory entry that has changed
   * - pipeline
     - 3
     - The TLB hit uses the raw valid bit.
     - single error in a used TLB word is not reported
   * - pipeline
     - 4
     - No replay for C1 = W of a TLB command.
     - lookup uses a TLB read that did not happen
   * - pipeline, free
     - 5
     - Both reports enter when one entry is free.
     - queue overflows
   * - pipeline, periodic
     - 6
     - The earlier rule: marks of each pipe and id, and a lone report takes any
       free entry. Run with at most 3 operations.
     - operation dropped in more than max(1, 2 (n - 1)) successive rounds of
       periodic traffic
   * - pipeline, periodic
     - 7
     - Marks of each pipe and id, with the last free entry kept. Run with at
       most 3 operations.
     - as for FAULT 6
   * - pipeline, periodic
     - 8
     - One mark per id, without the kept entry.
     - as for FAULT 6
   * - pipeline, jittered
     - 8
     - As above.
     - operation dropped in more than max(1, 2 (n - 1)) pop intervals of
       jittered traffic
   * - pipeline, free
     - 8
     - As above.
     - report without an older mark takes the last free entry while an older
       mark is left
   * - pipeline, free
     - 9
     - The reset favors pipe 1.
     - first tie after the reset does not favor pipe 0
   * - pipeline, free
     - 10
     - Marks never become older.
     - marks become older once no older mark is left
   * - pipeline, free
     - 11
     - Marks become older in every cycle, even while older marks remain.
     - older generation gains a member while older marks remain
   * - pipeline, free
     - 12
     - The rank ignores the older generation.
     - favored pipe changes other than when equal ranks decide
   * - pipeline, free
     - 13
     - A report without a mark ranks above a newer mark.
     - report of lower rank enters while one of higher rank is dropped
   * - pipeline, free
     - 14
     - A report that enters keeps its mark.
     - operation with an older mark is dropped in 3 pop intervals
   * - pipeline, free
     - 15
     - A cleared mark stays in the older generation.
     - every older mark is also a mark
   * - pipeline, free
     - 16
     - The last free entry is kept from older reports too.
     - operation with an older mark is dropped while the queue has room for it
   * - pipeline, free
     - 17
     - A completion leaves the mark set.
     - mark does not follow the events of its operation
   * - pipeline, free
     - 18
     - The pop takes the newest entry.
     - report leaves out of order
   * - pipeline, free
     - 19
     - A report dropped while the other enters is not counted.
     - every reported replay is queued or counted as dropped
   * - pipeline, free
     - 20
     - The count misses the pop in a cycle in which both reports enter.
     - queue holds what was pushed and not popped

The make file runs FAULT 6 and 7 with ``MODEL_CONST=PERIODIC_OPS=3``, which
sets that constant in the copy of the model. With marks of each pipe and id
and up to 5 operations, the search does not reach the failing round within
the time limit. FAULT 12 is not caught by the rank check. Because the last
free entry is kept, a report with an older mark enters whenever one without
it does, so the order between them never decides which report enters, and
only the favored pipe differs.

Results
=======

Both models pass in their normal configuration, and every broken variant
fails with its own error. The figures below are from the last runs of
``make -C model`` and ``make -C model faults``, pinned to three cores with 4
threads. Generating and compiling each verifier takes about 7 s more. Each
state of the pipeline model has 318 bits. A variant stops at its first
error, so its state count and its first error depend on the thread
schedule. For that reason FAULT 2 of the message model may end on either of
its two errors.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Run
     - States
     - Rules fired
     - Check time
   * - lsu_messages
     - 1,928,126
     - 7,210,094
     - 52 s
   * - lsu_pipeline
     - 1,807,328
     - 48,721,908
     - 158 s
   * - lsu_pipeline_free
     - 60,864
     - 8,886,144
     - 62 s
   * - lsu_pipeline_periodic
     - 1,025,493
     - 2,722,485
     - 67 s
   * - lsu_pipeline_jittered
     - 685,581
     - 3,597,031
     - 54 s
   * - lsu_messages, FAULT 3
     - 1,760,754
     - 6,530,584
     - 65 s
   * - lsu_pipeline, FAULT 2
     - 1,331,652
     - 17,610,410
     - 56 s
   * - lsu_pipeline_periodic, FAULT 6
     - 281,019
     - 476,231
     - 12 s
   * - lsu_pipeline_periodic, FAULT 7
     - 361,058
     - 571,483
     - 14 s
   * - lsu_pipeline_periodic, FAULT 8
     - 283,650
     - 795,095
     - 16 s
   * - lsu_pipeline_jittered, FAULT 8
     - 368,949
     - 1,836,158
     - 26 s
   * - other variants
     - 6 to 464,294
     - up to 1,599,993
     - 4 s or less

``make -C model`` took 7 min 7 s and ``make -C model faults`` 6 min 38 s
in all. In the message model, most of the time is the liveness check, which
Rumur runs on one thread after the search.

Every cover of both models was reached in its own part, among them a report
dropped on a full queue, a crossing completed in two parts, a line moved
between its two sets, a pipe 1 report dropped while the pop frees an entry,
a pipe 0 report dropped while pipe 1 enters, an older mark entering while a
newer one is dropped, the last free entry kept from a report without an
older mark, an older mark dropped beside another that enters, an operation
with an older mark dropped in 2 pop intervals, a dropped CROSSING report, a
drop while the consumer takes one report every 4 cycles, the bound on
periodic traffic for each n from 1 to 5 (8 rounds for n = 5), the bound on
jittered traffic for each n from 1 to 3, and a hit whose access falls in W
of a directory command.

What the models found
=====================

Each case below is a directed test for the testbench. A in a cycle number is
the cycle in which the fill command transfers, W = A + 1.

**The C1 = W - 1 replay keeps dca accesses in step with the directory.** With
this replay removed and the access check turned off, the pipeline model
finds no lookup that mixes old and new contents (1,882,440 states, no
error). A lookup with C1 = W - 1 reads the half at the end of W - 1 and the
state in W, both old. The rule matters one cycle later: in FAULT 2 the model
gives a lookup of set 0 with C1 = W - 1 of a DIR_INVALIDATE of way 1. It hits
way 1, and its dca access goes out in W + 1, when the entry is already
invalid. With the rule, the last dca access that names the old contents of an
entry is in cycle W, and its quadword returns in W + 1. The data cache must
keep the old line of the way until it has returned that quadword, and the
core's miss logic must not reuse the way before then. Test: DIR_INVALIDATE of way w of set s in A, loads of set s with C0 =
A - 2 (hit, dca in W) and C0 = A - 1 (FILL_COLLISION).

**TLB commands leave one access behind.** A TLB command replays only C1 = W,
so a lookup with C1 = W - 1 of a TLB_INVALIDATE or TLB_WRITE uses the old
translation and sends its dca access in W + 1 and its result in W + 4 (cover
reached). This is correct inside the LSU, but the core must allow for it
when it retires a translation. Test: TLB_INVALIDATE in A, load with C0 =
A - 1 hits with the old frame.

**A double error in the valid bit hides a valid TLB entry.** The corrected
valid bit is the raw bit for an uncorrectable word, so a double error that
includes bit 45 of a valid entry reads as invalid. The entry is not used, no
TLB_ECC_DOUBLE is raised, and a lookup of its page gets TLB_MISS (or hits the
other way). In an invalid entry the same error reads as valid and raises
TLB_ECC_DOUBLE, so "an error in a word of an invalid way is ignored" in
section Lookup holds only for a way that reads as invalid. The message model
shows the consequence (FAULT 3): a core that drops a TLB_MISS for a page it
has mapped leaves the operation replaying for ever. The core must rewrite the
way in place when it gets a TLB_MISS for a page that it holds. Tests: inject
a double error that includes bit 45 into a valid entry and look up its page
(cause 8, then a hit after the rewrite), and into an invalid entry (cause 5).

**One miss gives several reports.** Every replay pushes a report, so a miss
is reported again by each replay until the fill executes. A core that writes
a page for every TLB_MISS report puts it into a second way, and the next
lookup gets TLB_MULTI (FAULT 4). The rule of *Erromango-LSU interface*,
section TLB copies, that a page is valid in at most one TLB way of its set,
binds the core as the aliasing rule does for directory lines. Test: a load
that misses the TLB and is replayed several times before the core's
TLB_WRITE, with a core model that checks its fills for a page mapped twice.

**Forward progress is the core's job.** With every LSU rule kept, a core
that serves each miss at once can invalidate an entry that it has just filled
for one operation before that operation uses it. Two operations that need
one directory entry (two lines of one set, or two synonyms of one line under
the aliasing rule) then take it from each other without progress (FAULT 5:
the entry is filled for operation 0, taken for operation 1, and taken back
for operation 0, with both still replaying). The model's core holds a filled
entry until its requester completes, and every operation then completes.
*Erromango-LSU interface*, section Forward progress, states this duty of the
core. Test: two loads, one per pipe, through synonyms of one line with
different ``EA[13:12]``, with a core model that serves misses at once, must
both complete within a bound.

**The aliasing rule is needed, and is not enough alone.** Without the
invalidation (FAULT 1), a store through one synonym in set 0 updates that
copy, and a load through the other synonym in set 1 returns the old data.
With the invalidation but without waiting for the accesses that hit the old
entry (FAULT 2 of the message model), either a hit reads the way after the
core has loaded another line into it, or a store lands in the old copy after
the line was copied to its new set, and a later load there returns old data.
The core must not reuse or copy the line of an invalidated entry before the
dca accesses that can still name it have been served, which is up to cycle W
of the invalidation.

**Marks of each pipe do not follow a resent operation.** In FAULT 7 (and in
the same trace for FAULT 6), operations A and B share phase 0, and the queue
was filled before the consumer is held to one report every 4 cycles. In the
first round both are dropped on the full queue, A on pipe 0 and B on pipe 1,
and both marks become older. In the second round one entry is free, A enters
from pipe 0 and B is dropped again. In the third round A is on pipe 1 and B
on pipe 0, where B has no mark, while its older mark on pipe 1 stays and no
mark can become older. With the last entry kept (FAULT 7) neither report may
take it, and without (FAULT 6) the favored pipe takes it for A. B is dropped
in 3 successive rounds, over the bound of 2 for two operations. With one
mark per id, B's mark follows it to pipe 0.

**A lone report takes the entry freed by each transfer.** In FAULT 8,
operation A has phase 0 and B phase 2, and the consumer takes a report in
the cycle of phase 0 in every round. A reports in that cycle, when the queue
is still full, and is dropped. B is the only report at phase 2 and takes the
freed entry, so the queue is full again when A reports, and A is dropped in
3 successive rounds. Marks alone do not help, because no two reports meet.
With the last free entry kept while an older mark is left, the model finds
no such run, because B may not take the entry that A's older mark holds.

Decisions made while writing the models
=======================================

- The core takes its next report only after its last fill command has
  executed, so that it decides on the tables as they are. In the first run
  the core picked the same free TLB way for two pages, because both reports
  were served before the first TLB_WRITE executed.
- The core drops a report whose operation has already completed, and each
  part of a split operation has its own identity. The core cannot release a
  held entry otherwise, so the issue unit must give the two parts distinct
  tags.
- The core ignores CROSSING reports, and rewrites or invalidates the entry
  named by an ECC or parity report.
- A directory half read at the edge that writes it, and a TLB read in a cycle
  whose port is taken by a write, have no defined value. The pipeline model
  fails any lookup that uses one without a replay.


What the models leave out
=========================

Both models are far smaller than the design: two operations, two pages and
two frames in the message model, and one page and one directory set in the
pipeline model. Results leave each pipe in issue order because the pipe has
a fixed latency, and since each model has only one operation or part in
flight per pipe, neither checks order beyond that.

The liveness check of the message model asks that completion stay reachable
from every state. It assumes no fairness, so a schedule that repeats without
progress is caught only where an invariant counts it, as for an entry taken
twice without progress.

The message model has no time, so a collision is any lookup made while a
command for its set waits to execute, and the wait for accesses stands in
for the cycle count. A crossing always reaches into the other page. The
model leaves out the core reset, the register port, counters and injection,
OPERAND_PARITY, RESIDUE, DIR_ECC_DOUBLE and DIR_MULTI (one directory way).
It also leaves out more than one pending report, because a two-entry queue
took 385 s. The four-entry queue is checked only in the pipeline model.

The pipeline model leaves out the other pipe's lookups (they see the same
tables at the same times), the contents of the second directory set, the
sweep of more than one TLB set, the result data, the counters other than
DROPPED_REPORTS, register writes in the cycle of an event, and both resets
in mid-traffic.

The error queue part is written from the rule of section Queue full, not translated
from the RTL, and it has no report contents. Its operations are few: 3 in
free traffic, up to 5 in periodic traffic and up to 3 in jittered traffic,
in a round of 4 cycles, where the design has 64 ids and resends a replayed
operation 7 cycles after its previous C0. The bounds are checked only for
these sizes, for consumer periods from 1 to 4, and not for a consumer that
takes reports at irregular times once held. Free traffic has no fairness,
so it bounds the pop intervals in which an operation with an older mark is
dropped, but not how long a newer mark waits, because an operation with an
older mark may never report again. Periodic and jittered traffic have no
completions, CROSSING reports or unreported replays, and every operation
reports in every round, so an operation never gets a new id there. The
bound on jittered traffic is given in pop intervals, and no bound in rounds
is checked for it. Queue order, the count of dropped reports and the mark
and rank checks run on free traffic only. The clear of a mark on entry is
checked only through the bound on pop intervals.
