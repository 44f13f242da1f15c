Model checking
==============

Two Murphi models check the reorder rules of a flow-tracker bank at the smallest sizes where
requests collide. The message model follows whole descriptors through the rules of Interface
(Flow tracking, Contexts and timeout). The pipeline model follows one bank of Bank pipeline cycle
by cycle and compares every output with a one-at-a-time reference of the same rules carried in
the model. Both are checked with Rumur 2025.02.02. ``make model`` runs ``model/murphi/run.sh``,
which writes each configuration's constants into a copy of the model, generates the verifier,
compiles it with ``gcc -O2 -mcx16`` and runs it on two threads. A configuration passes when the
verifier reports no error. A cover statement that is never reached is an error too, so a
configuration that cannot reach an outcome it claims fails. Sources, verifiers and logs are kept
in ``build/model``.

.. list-table:: Results
   :header-rows: 1

   * - model
     - configuration
     - states
     - check (s)
   * - message
     - single: one flow, 14 packets from number 9, one context
     - 477,893
     - 24
   * - message
     - pair: two flows of one set, 4 packets each (flow 1 from number 10), one context
     - 1,106,056
     - 40
   * - message
     - pair2: as pair with two contexts
     - 1,228,453
     - 48
   * - message
     - trio: three flows of one set, 3 packets each, two contexts, no loss or resend
     - 255,680
     - 10
   * - pipeline
     - timeout: flows of 3 and 2 packets from number 0, one lost packet
     - 657,225
     - 63
   * - pipeline
     - beyond: flows of 4 and 1 packets, flow 1 from number 7
     - 201,932
     - 23
   * - pipeline
     - duplicate: flows of 3 and 1 packets, flow 1 from number 7, one resent copy
     - 380,454
     - 38

Generating and compiling take about 20 s a configuration, so the message model finishes in about
three and a half minutes and the pipeline model in about three. The check times are wall time on
two threads.

Message model
-------------

``model/murphi/reorder_msg.m`` holds one set of one bank with its two ways, a pool of contexts and
the flows that share the set. A sender numbers each flow and sprays its packets over two ports,
each a FIFO of two entries, and the bank takes the head of either port in any order, so any
skew between the ports is reached. A sender may lose one packet (it never arrives) and may send
one packet a second time, which is how a duplicate of a staged descriptor arises. The bank
handles each descriptor and each timeout drain in one step, as the Interface says it must
appear.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - chip
     - model
   * - sequence space
     - 65,536
     - 12
   * - window and slots a context
     - 16
     - 3
   * - beyond window
     - 17 to 32,767 ahead
     - 4 and 5 ahead
   * - late
     - 32,768 or more ahead
     - 6 to 11 ahead
   * - new flow with status 6
     - number above 16
     - number above 3
   * - contexts
     - 16 a bank
     - 1 or 2
   * - numbers a sender keeps open
     - far below 32,768
     - 5

Time advances in ticks. A tick adds one to the age of every busy context, and the age saturates
one above the limit, where the context may be drained at any later point. When a packet arrives,
every earlier packet of its flow still on its way must arrive within one tick (the skew), and
the limit of one tick stands for the rule that the smallest TIMEOUT exceeds the time to empty a
port FIFO. A lost packet has no such deadline.

The queue manager's view checks every delivery:

- Data. The descriptor was sent and not yet delivered, so each copy leaves exactly once.
- Order. An in-order descriptor without the gap bit is the flow's next number, one with the gap
  bit is ahead of it, and a late descriptor is behind it.
- Status. A duplicate has its twin staged, status 4 needs two other flows with contexts, status
  5 needs every context held by other flows, and a flow with status 3, 4, 5 or 6 has nothing
  staged after it.
- Timeout. A context is drained only when the packet of its present gap is not on its way.

Invariants check ownership. A flow holds at most one way, an active way owns a busy context
whose owner is that flow, a busy context belongs to exactly one way and holds a descriptor, and
every staged descriptor sits in a slot of its flow's context within the window. A liveness
property checks progress: from every state the run can still end with every packet sent or
lost, both ports empty and nothing staged.

Decisions
~~~~~~~~~

- A replaced flow is forgotten by the bank, so the order check restarts when the bank installs a
  flow, from the E of the new entry. Without this the trio configuration fails at once (M1).
- Status 3 always carries the gap bit, also when no hole precedes it, and statuses 5 and 6
  never do, as Interface (Flow tracking) states.
- A sender keeps at most five numbers open, fewer than half the sequence space, so that a
  late packet can never look ahead. This is the model's form of the assumption that a flow never
  has 32,768 numbers in flight.
- A resent copy is a descriptor of its own for the data check and has no skew deadline.

Findings
~~~~~~~~

M1. A flow that loses its way to a replacement comes back as a new flow, and with a number from
0 to 16 its entry starts at E = 0. A late or resent descriptor of that flow is then staged or
delivered as in order behind numbers already delivered in order. Trace (trio): flow 0's number 0
is delivered in order in way 0, flow 1's number 10 takes way 1 with status 6, and flow 2's number
4 finds both ways without a context and replaces flow 0 in way 0 (the pointer then moves to way
1). A resent copy of flow 0's number 0 then misses, replaces flow 1 in way 1, starts at E = 0 and
is delivered in order a second time.

M2. The same re-entry delays in-order traffic until the timeout and marks it with a false gap.
Trace (trio, no loss): as in M1 up to flow 2's replacement of flow 0, then flow 0's number 1
misses, replaces flow 1 in way 1 and starts at E = 0. It is staged to wait for number 0, which
was delivered long before, and leaves only through the timeout drain, with the gap and timeout
bits. This happens to every flow that is replaced within its first 17 numbers or just after the
wrap of its numbers, so a set shared by three active flows costs a timeout each time.

Both follow from Interface (Flow tracking) as written. The bench cases are three flows on one
set with reordering, with a late or resent descriptor of a replaced flow, and with a replaced
flow's next number following at once.

What it leaves out
~~~~~~~~~~~~~~~~~~

More than three flows and more than one set or bank, the crossbar's fairness, more than one lost
packet and one resent copy a run, a timebase that stops under back-pressure from the queue
manager, and everything below the level of whole descriptors. Sizes are those of the table
above.

Pipeline model
--------------

``model/murphi/bank_pipe.m`` follows one bank of Bank pipeline cycle by cycle: IN with its spare
entry, RD with the flow macro's read, CA with its set word, W1, CB with its context word, CTX with
its phases, the drain engine, the active-context mask and replacement pointer, the output FIFO
and the ``qm`` output register, WRC, the context store with the written mask, the slot macro, and
the timeout scan (read, check, two age halves) with its command. Two flows share one set, so
every item meets the same-set holds. The bank has two contexts of two slots, the sequence space
is 8 (staged 1 and 2 ahead, beyond 3 ahead, late 4 to 7 ahead), and both flows can stage at once.
In the beyond and duplicate configurations flow 1 starts at number 7, so that it is a new flow
(status 6) and wraps. The output FIFO has two entries and the room rules keep their form: room
for one is fewer than two and no slot read in flight, room for two is an empty FIFO and no read
in flight, and a slot read needs the count and the read in flight to be at most one. With four
entries the few descriptors of a run never fill the FIFO.

The pair bank appears only at the store. In any cycle it may take the read port ahead of this
bank, which stands for its retry or request winning the alternation and for a forced scan, and it
may win the write port when both ask. That allows more than the alternation does, so every
behaviour of the bank beside a real pair bank is included, and the same holds for the other bank
of the pair. The queue manager's ready is free in every cycle.

Macro reads follow the models' rule. A flow-table read sampled at the edge of a write to the same
set, and a context read at the edge of a write to the same context, return an undefined word, and
so do the context store after power-up, the word of a released context and a drained slot. The
verifier stops on any use of an undefined value, so every path that would use X or a stale word
is an error.

Each timestamp write makes a new token, which stands for the timebase at that moment. The scan
may find any current context expired, and CTX's test compares the command's timestamp with the
context's, as Bank pipeline (Timeout) states. While no command or scan read is in flight, the
tokens are renumbered from zero.

At the cycle where an item takes its CTX decision, the reference handles it by the Interface
rules, one at a time, and queues its outputs. Every write into the output FIFO must be the head
of that queue, with the same descriptor, status, gap, staged and timeout bits. The reference
drains for a command only while the way still has the context and the context's own timestamp
is the one it had when the scan read it. A command dropped in CA is checked against the
reference at its place in the order, after the items ahead of it.

Further checks:

- Ownership. A context is allocated only without an owner, the context of every decision belongs
  to the flow's way, the mask equals the reference's busy contexts between items, a slot is
  written only when empty, and a drain reads only staged slots.
- Single writers. No flow-table write comes at the edge where RD moves on, CB moves only into a
  CTX that does not commit, no item in CB wants the context of a run that starts, WRC is free
  when CTX writes it, the slot macro has one access a cycle, and the output FIFO takes one write
  a cycle and never overflows.
- Data and order. The reference delivers each copy once and applies the message model's order
  checks, and the bank's outputs equal the reference's.
- Progress. With the queue manager ready and the store to itself, a bank with work moves within
  three cycles (the longest seen is one), and an idle bank has delivered every output of the
  reference.

Progress is checked this way rather than with a liveness property, whose proof in Rumur does
not finish in five minutes at these sizes. The rest of progress follows from the message model's
liveness, because the bank's outputs are the reference's and the scan can read any active
context whenever no command is out.

Decisions
~~~~~~~~~

- CB moves into CTX only once it has its context word, as Bank pipeline (Pipeline movement)
  says. A CTX write merged into CB's word counts from the next cycle, so an item whose read has
  not been granted waits one cycle after the merge. If CB could move in the merge cycle itself, a
  retry granted in that cycle would return a word that the next item in CB must not take (P4).
- The reference's timestamp for a command is taken after the CTX decision of the cycle of the
  scan read, because that read returns what WRC loads at its edge.
- A timeout run start needs the WRC port and room for a slot read. A beyond drain's decision needs
  nothing, and its final push needs room for one.
- The bank starts after the flow-table clear, and the forced scan counts as the pair bank taking
  the read port in the cycle of a scan read.

Findings
~~~~~~~~

P1 to P3 were found against an earlier text of Bank pipeline. Its present text carries the fixes
(Context bypass, Hazards, Timeout), the model follows that text, and the traces remain bench
cases.

P1. A context read missed a CTX write made at the edge where the read was sampled. Trace (cycles
from the first grant): flow 0's number 1 is granted in cycle 1 and number 0 in cycle 2. Number 1
is in CB in cycle 4 as a new entry and enters CTX at the end of cycle 5, while number 0 waits in
CA because a writer of its set is in CB. In cycle 6 number 1 stages into new context 0 and loads
WRC at the end of the cycle, and at the same edge number 0 moves into CB and its context read is
sampled. The read's bypass saw WRC as it was in cycle 6 (empty), and the replacement rule covered
only writes at the end of cycle 7 and later, so number 0's gap fill got a word without bit 1.
After reset that word is X. Later it is the old word of the context, the gap fill finds slot 1
empty, writes the old bitmap back with a new timestamp, and the staged descriptor is lost. The
bench case is a new flow whose number 1 arrives one cycle before its number 0 at an idle bank,
and a flow with a context whose stage and gap fill arrive back to back.

P2. A follower wrote back a set word older than a run's commit. Trace: as P1 up to cycle 7, where
number 0 enters CTX as a gap fill with a run, and flow 1's number 7 is granted. The pair bank wins
the write port in cycles 7 to 10, so the stage's WRC waits and the gap fill cannot decide. Its
commit was due only in its deciding cycle, so number 7 passes through RD and CA into CB with a set
word in which flow 0 has E = 1 and context 0. In cycle 11 the gap fill decides and commits E = 2
with context 0 released, and in cycle 12 number 7 enters CTX and writes its whole word, which
puts back E = 1 and context 0 for flow 0. A timeout command for context 0 then passes CA's check
and reads a released context. The bench case is a gap fill with a run held by a full FIFO or a
busy store write port while a descriptor of the other flow of its set arrives.

P3. The scan could read a context between its allocation in CB and its first write in CTX, which
is many cycles when CTX waits for the WRC port. After reset the word is X, so the scan's test and
command are X in a four-state simulation. Later it is the last owner's word, whose old timestamp
looks expired. The written mask now keeps such a word out. The case takes two flows that stage
at once. Flow 0's stage waits in CTX for the WRC port, which the other flow's write holds while
the pair bank wins the port, and the scan reads the new context meanwhile. The bench case is that pattern
with the store otherwise idle.

P4. Bank pipeline (Context bypass) says that a merge holds whether CB holds or moves at the edge
of the write, and whether CB's word has been read yet. Bank pipeline (Pipeline movement) says that
CB does not move before it has its word. When the model let CB move in the merge cycle without
its word, it failed. Flow 0's number 1 in CB lost its read to the pair bank and retried in the
cycle where flow 0's number 2 staged into a new context, and the merge gave it the word, so it
moved on. The retry's word for context 1 then arrived for flow 1's number 0, which had entered CB
and lost its own read to that retry. Number 0 took context 1's bitmap as its own, its gap fill
found no run, and flow 1's staged number 1 was never released. The RTL was then read against
this case: CB moves only with its word, and a merge counts from the next cycle, so a retry
granted in the merge cycle belongs to the item that stays in CB. Bank pipeline (Context bypass)
now says so, which is the rule the model follows.

With the present text every configuration passes. Put back as they were, the three earlier rules
fail the timeout configuration after about 24,000 states (P1), 73,000 (P2) and 164,000 (P3).

Seeded faults
~~~~~~~~~~~~~

Each fault below was put into a copy of a model, and the check named found it.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - found by
   * - message
     - no new timestamp when E moves with descriptors staged
     - no timeout while the missing packet is on its way
   * - message
     - a gap-fill drain that ignores holes
     - in-order descriptor is the next number
   * - message
     - a duplicate written over the staged descriptor
     - a staged descriptor sits in a slot
   * - pipeline
     - RD moves into CA regardless of the same-set hold
     - no flow-table write at the edge where RD moves on
   * - pipeline
     - set word taken from the macro when W1 holds the write
     - use of an undefined word in CA
   * - pipeline
     - no forwarding of a write into CA's set word
     - the mask equals the reference's busy contexts
   * - pipeline
     - a context read that misses the WRC loaded at its edge
     - use of an undefined context word
   * - pipeline
     - no merge of a CTX write into CB's word
     - the mask equals the reference's busy contexts
   * - pipeline
     - a commit due only in the gap fill's deciding cycle
     - no item in CB wants the context of a run that starts
   * - pipeline
     - a scan without the written mask
     - use of an undefined context word in the scan
   * - pipeline
     - no timestamp test for a command
     - bank output without an expected descriptor
   * - pipeline
     - a run started with room for one, or a slot read without room
     - bank FIFO overflow
   * - pipeline
     - no bitmap test before a stage (duplicate configuration)
     - a slot holds one descriptor

What it leaves out
~~~~~~~~~~~~~~~~~~

The pair bank's own pipeline and ``qm_merge``'s alternation between two banks, the crossbar and
its fairness, other sets (which never write each other's words), a full set, replacement and
status 5 (two flows and two contexts never reach them, and the message model covers their
rules), the timebase, TIMEOUT and its stop under back-pressure, the scan pointer's order (the scan
may read either context in any free cycle), counters, resets and the flow-table clear.
