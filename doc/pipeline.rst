Bank pipeline
=============

Each of the four flow-tracker banks of ``rss_top`` is a pipeline that takes one descriptor or
command a cycle from its crossbar arbiter. It reads the flow's two-way set, compares in two
stages and writes the set back, then decides on the flow's reorder context and either delivers
the descriptor into the bank output FIFO or stages it in a slot. Staged descriptors leave in
drain runs, which own the slot macro until they end. Every decision of the last stage is taken
from flops, and the flow-table write and the timeout scan never reach the compare logic in the
same cycle. This document gives the stages cycle by cycle, every bypass, hold and hazard, so
that the pipeline can be modelled from it. The outcomes seen at the pins are those of the
interface document (Flow tracking, Contexts and timeout, Output streams).

Cycle numbers below are those of an in-order packet without contention, counted from its last
tuple beat at the ``rx`` pins (cycle 0). A value "in cycle n" is held in a register during cycle
n, and the edge at the end of cycle n is written e(n).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - cycle
     - stage
     - work
     - macro ports
   * - 9
     - landing
     - partition output lands in one of the two entries that its port has for its bank
     -
   * - 10
     - IN
     - descriptor or timeout command chosen by the bank's round-robin arbiter
     - flow macro read address from IN (from RD while RD waits), sampled at e(10)
   * - 11
     - RD
     - the flow macro reads the set
     - flow macro read data, registered at e(11) into the set word
   * - 12
     - CA
     - tag match, both ways' sequence ranges and expected number plus one, the may-write flag,
       context read request
     - context store read address sampled at e(12)
   * - 13
     - CB
     - classification, context allocation, new set word, context word registered
     - flow macro write at e(13), context store read data
   * - 14
     - CTX
     - stage, deliver or start a drain run, from flops
     - slot macro write (staging) or read (first slot of a run), WRC loaded at e(14)
   * - 15
     - FIFO
     - bank output FIFO, four entries
     - slot macro reads of a drain run
   * - 16
     - QM
     - ``qm_merge`` output register, descriptor at the ``qmK`` pins
     -

An in-order descriptor takes 16 of the 18 cycles allowed, one more than the plan's 15, and two
stay spare. The partition uses cycles 1 to 8, so the top uses cycles 9 to 16.

.. list-table:: Latency from the last tuple beat
   :header-rows: 1

   * - cycle
     - level
     - step
   * - 0
     - pins
     - last tuple beat at the ``rx`` pins
   * - 1 to 8
     - ``rss_port``
     - beat register, tuple, hash passes, table read, descriptor, partition output register
   * - 9
     - ``rss_top``
     - landing entry
   * - 10
     - ``rss_top``
     - bank input register (IN) after arbitration
   * - 11
     - ``rss_top``
     - flow set read (RD)
   * - 12
     - ``rss_top``
     - compare, first half (CA)
   * - 13
     - ``rss_top``
     - compare, second half and flow-table write (CB)
   * - 14
     - ``rss_top``
     - context stage (CTX)
   * - 15
     - ``rss_top``
     - bank output FIFO
   * - 16
     - ``rss_top``
     - ``qm`` output register, descriptor at the pins

Registers of a bank
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - register
     - contents
   * - IN, spare
     - valid, command bit, descriptor [121:0]. A command holds its context in bits [3:0], its way
       in bit 4, the timestamp that the scan found in bits [45:25] and its set in bits [73:66],
       where a descriptor has its set, and 0 in every other bit.
   * - RD, CA
     - valid, command bit, descriptor
   * - set word
     - 64-bit word of the set of the item in CA
   * - W1
     - the flow-table write made at the last edge: valid, set, 64-bit word
   * - CB
     - valid, command bit, descriptor, set word, both ways' hit flags and range flags, both ways'
       expected number plus one, sequence number plus one, wants-context and may-write flags,
       context index, context word with its data-now and have flags
   * - CTX
     - valid, phase, kind (one-hot), status, gap bit, descriptor, context index, way, set word
       after CB, expected number plus one and its upper part plus one, context word, rotated
       bitmap, the decision flags (ends at decision, needs room, needs WRC, writes a slot,
       starts a run), the timeout's first staged position with its rebased and expired flags
   * - hazard flags
     - the next CA item's set equals the next CB item's set, or the next CTX item's set, and the
       same two for the next RD item
   * - drain engine
     - active and more-than-one flags, slots left in sequence order, offset of the lowest,
       base slot, gap mask, timeout bit, and the slot read in flight with its gap and timeout bits
   * - state
     - active-context mask (16 bits), replacement pointer
   * - in ``context_store``
     - WRC and WRCL of each bank, registered write-ready of each bank, registered bypass selects,
       the written mask of each bank with the WRC loads of the last edge, scan pointer, wait
       counter, and the scan's read, check and test registers
   * - in ``qm_merge``
     - four-entry FIFO of each bank with its count, output register, and the output register's
       valid bit and both read pointers of the cycle before

Flow table
----------

A bank's flow table is two ``sram_128x64`` macros. Set hash[9:2] gives macro hash[9] and word
hash[8:2], and the word holds way 0 in bits [31:0] and way 1 in bits [63:32]. Every write
carries the whole 64-bit word with a mask of all ones. The word written is always current,
because no write to a set can come between the time its writer reads the set in CA and the
write (see Hazards).

.. list-table:: Flow entry (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - valid
   * - [30:21]
     - tag, hash[19:10]
   * - [20:5]
     - expected sequence number E
   * - [4]
     - context active
   * - [3:0]
     - context index

Set word
~~~~~~~~

The flow macros read, at each edge, the set of the item that RD holds in the next cycle: IN's
set when RD is empty or moves on, RD's own set while RD waits. RD's data is therefore always
from the edge just before it moves on.

At the edge where RD moves into CA, the set word is loaded with W1's word if W1 holds a write
to RD's set, and with the macro's data otherwise. W1 is then the write made at the edge of the
read, for which the macro returns X in both halves. Writes before that edge are in the macro's
data.

While CA holds its item, a write to CA's set is forwarded into the set word at the edge where it
is made. No write can come at the edge where RD moves on (the RD hazard below), so the set word
contains every write to its set when CA uses it, and CA works from flops without a bypass.

Hazards
~~~~~~~

The flow table's writers are CB, as it moves on, and a drain run's commit in CTX. An item may
write in CB unless it is a descriptor whose hit way stages into its context (1 to 16 ahead with
a context) or is late (d of 32,768 or more). A command counts as a writer, because its run
commits later. A run's commit is due from the cycle in which a gap fill whose next slot is taken
enters CTX up to and including the cycle in which its run starts, so also in every cycle in which
it waits there for FIFO room or the WRC port. For a timeout command it is due from the cycle in
which the command enters CTX up to and including the cycle in which it starts its run or leaves.

- The item in CA waits (CA hazard) while the item in CB has the same set and may write, or while
  CTX has the same set and a commit due.
- The item in RD does not move into CA (RD hazard) on the same terms, with RD's set.

The set comparisons are made a cycle ahead and registered, and the CB may-write flag comes from
CA, so both hazards are two gates from flops. An item held by the CA hazard sees the write in
its set word in the next cycle and goes on.

Compare
-------

CA works from the set word, the descriptor and flops only. For each way it finds the hit (valid
and tag), and with d = (S - E) mod 65,536 the flags equal (d = 0), window (1 <= d <= 16) and late
(d >= 32,768). None of them means 17 to 32,767 ahead. It also finds S + 1, each way's E + 1, the
same flags for a miss (d = S), the may-write flag, and for a command the check that the command's
way is valid and active with the command's context. A command that fails the check is dropped
as it leaves CA. All of these are registered into CB.

CB classifies from those flags as follows, writes the new word at the edge where it moves into
CTX, and passes the kind, status and gap bit to CTX.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - case
     - entry written by CB
     - kind to CTX
   * - hit, d = 0, no context
     - E = S + 1
     - deliver, status 0
   * - hit, d = 0, context
     - E = S + 1
     - gap fill
   * - hit, 1 <= d <= 16, context
     - none
     - stage
   * - hit, 1 <= d <= 16, no context, a context free
     - context = lowest free, active
     - stage into new context
   * - hit, 1 <= d <= 16, no context free
     - E = S + 1
     - deliver, status 5
   * - hit, 17 <= d <= 32,767, context
     - E = S + 1, context inactive
     - beyond drain
   * - hit, 17 <= d <= 32,767, no context
     - E = S + 1
     - deliver, status 3 with gap
   * - hit, d >= 32,768
     - none
     - deliver, status 1
   * - miss, free or replaceable way, S <= 16
     - valid, tag, E = 0, then as a hit with d = S
     - as a hit
   * - miss, free or replaceable way, S > 16
     - valid, tag, E = S + 1
     - deliver, status 6
   * - miss, both ways with a context
     - none
     - deliver, status 4
   * - command
     - none
     - timeout

On a miss the way is chosen in this order: an invalid way (way 0 first), then the replacement
pointer when both ways are valid without a context, then the one way without a context. The
pointer flips only on a replacement where both ways could be replaced. A context is allocated as
the lowest one clear in the active-context mask. Contexts are released only in cycles where CB
cannot move on, so the mask is exact when CB allocates.

Pipeline movement
-----------------

The stages move as an elastic pipeline, and a bubble closes up when the stage behind can fill
it. Each stage moves on when the next one takes its item:

- CTX takes a new item when it is empty or its item leaves this cycle (below).
- CB moves into CTX when CTX takes it and CB has its context word, or needs none.
- CA moves into CB when CB takes it and the CA hazard is clear.
- RD moves into CA when CA takes it and the RD hazard is clear.
- IN moves into RD when RD takes it.

IN has a spare entry. The crossbar's arbiter grants a bank when its spare entry is empty and no
timeout command waits, so the acceptance comes from a flop. A descriptor granted while IN cannot
move waits in the spare entry and enters IN next. A timeout command is taken, ahead of the ports,
only in a cycle in which the spare entry is empty, and no port is granted in that cycle. It goes
into IN when IN is free and into the spare entry otherwise. A command therefore never shares the
spare entry with a descriptor, and while a descriptor waits there the command waits in the store.

Context stage
-------------

The two banks of a pair share one ``sram_32x46`` (banks 0 and 1 store 0, banks 2 and 3 store 1).
Bank b of a pair owns addresses 16b to 16b + 15.

.. list-table:: Context word (46 bits)
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - bitmap, bit n set when slot n holds a descriptor (sequence number mod 16 = n)
   * - [23:16]
     - flow set
   * - [24]
     - flow way
   * - [45:25]
     - timestamp (timebase when the present oldest gap became the oldest)

Context read
~~~~~~~~~~~~

An item whose matching way has a context, and a command that passes its check, asks for its
context as it moves from CA into CB, whatever d is. The store grants its read port to one
requester a cycle, in this priority: the forced scan read (63 cycles without a scan read), a
retry from CB (the two banks alternating), a request from CA (the two banks alternating), and a
free scan read. A granted read's word arrives in the next cycle. An item in CB whose read lost
retries in every cycle until it is granted or a write of CTX is merged into it (see Context
bypass), and it does not move into CTX before it has its word. It may move in the cycle the word
arrives. A merged write becomes its word at the edge of the merge, so it may move from the next
cycle.

Context bypass
~~~~~~~~~~~~~~

A read sampled at e(y) returns, in cycle y + 1, the first match of three sources: the bank's WRC
as it is loaded at e(y), WRCL (the write that reaches the macro at e(y), for which the macro
returns X) and the macro's data. Both matches are made against the state that WRC and the write
port take at e(y) and are registered there, so a write loaded into WRC at the very edge of the
read is returned.

A write that CTX makes in its deciding cycle y (a stage, a stage into a new context, or a gap fill
whose next slot is empty) is merged into the word of the item in CB when that item wants the same
context. When CB has its word in cycle y (registered in an earlier cycle or arriving in cycle y)
and moves into CTX at e(y), CTX loads the written word in place of CB's own. When CB holds at
e(y), the written word replaces CB's word, and a read that has not been granted is no longer
retried.

The merge alone does not let CB move. An item without its word in cycle y holds at e(y) even when
CTX could take it, so a retry granted in cycle y belongs to the item that stays in CB. Its word
arrives in cycle y + 1 and is the written word, which the read bypass returns through WRC, and
the next item in CB only ever takes the word of its own read. With the read bypass, every write
to a context reaches the next item that wants that context, whichever edge the two meet at.

A run's commit is never merged into CB. Every item that wants the run's context is of the run's
flow, and it is held in CA while the commit is due (see Hazards), so it reads the context after
the commit has been loaded into WRC.

Work in CTX
~~~~~~~~~~~

When an item enters CTX, its bitmap is rotated so that bit 0 is the slot of E + 1 (for a gap
fill, S + 1), the slot of S is tested, and the flags that its decision needs are registered. CTX
then decides from flops, in phases.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - kind and phase
     - context and slot
     - output
   * - deliver
     - none
     - as classified, needs room for one
   * - stage, slot n free
     - slot n written, WRC = bitmap with bit n
     - none (STAGED counts), needs the WRC port
   * - stage, slot n taken
     - none
     - status 2, needs room for one
   * - stage into new context
     - slot n written, WRC = {timestamp now, way, set, bit n}
     - none, needs the WRC port
   * - gap fill, slot S + 1 empty
     - WRC = timestamp now
     - status 0, needs room for one and the WRC port
   * - gap fill, slot S + 1 taken
     - run start (below)
     - status 0, then the run, needs room for two and the WRC port
   * - beyond drain
     - context released, drain of every staged slot
     - the run, then the descriptor with status 3 and gap
   * - timeout, first cycle
     - stamp test and lowest staged position
     - none
   * - timeout, second cycle
     - bitmap and E + 1 moved to the lowest staged number
     - none
   * - timeout, third cycle
     - run start, or leave if not expired
     - the run

Every WRC load is a whole 46-bit word written with a mask of all ones, built from CTX's own
context word with the fields in the table replaced. CTX's word stays current while the item waits
in CTX, because nothing else writes that context meanwhile: the other bank of the pair owns other
addresses, the scan never writes, and the items of the same flow behind it cannot write before it
leaves.

The slot macro address is {context, slot}. The slot is written only after the bitmap test, so a
duplicate never overwrites a staged descriptor. An item waits in CTX while it lacks room in the
FIFO or the WRC port. Room for one means the FIFO holds fewer than four and no slot read is in
flight, room for two means at most two and no slot read in flight, and a slot read needs the
FIFO count plus the read in flight to be at most three. The WRC port is free when WRC is empty
or granted in this cycle, which the store registers a cycle ahead for each bank.

CTX leaves in its deciding cycle for every kind but a run start, a beyond drain and a timeout.
An item that starts a run or a beyond drain goes to the drain phase and leaves when the run ends.

Write port arbitration
~~~~~~~~~~~~~~~~~~~~~~

WRC of each bank asks for the store's write port, and when both ask, the banks alternate. A
write reaches the macro at the edge after its grant. The scan never writes.

Drain runs
----------

A gap-fill or timeout run is the unbroken line of staged slots from bit 0 of the rotated bitmap
up to the next hole, at position h (16 if the bitmap is full). In the cycle the run starts, CTX
does all of this at once:

- reads slot bit 0, the run's first descriptor,
- commits the flow entry, E = (E + 1) + h, context active if slots remain, through the flow
  macro's write port (CTX does not leave in that cycle, so CB cannot write at the same edge),
- writes WRC = {timestamp now, way, set, bitmap without the run} if slots remain, and releases
  the context otherwise,
- and loads the drain engine with the rest of the line.

The engine then reads one slot a cycle while the FIFO has room. Each read descriptor leaves the
slot macro in the cycle after its read and enters the FIFO at the end of that cycle, with status
0, the staged bit, and its gap and timeout bits. The item leaves CTX at the edge of the engine's
last read, or in the cycle after the start for a run of one.

A beyond drain releases the context in its deciding cycle and loads the engine with every staged
slot from E + 1 to E + 16 in sequence order, with the gap bit on the first after each hole. CB
already wrote E = S + 1. The descriptor itself is pushed with status 3 and the gap bit once the
last slot read has entered the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - kind
     - run
     - flow entry committed
     - context
   * - gap fill
     - consecutive slots from S + 1, no gap bit
     - E = S + 1 + h, at the run's start
     - slots remain: WRC = bitmap without the run, timestamp now, else released
   * - beyond
     - every staged slot from E + 1 to E + 16, gap on the first after each hole
     - written by CB already (E = S + 1, inactive)
     - released in the decision cycle
   * - timeout
     - lowest staged number j and the consecutive slots after it, gap on the first, timeout
       on all
     - E = j + h, at the run's start
     - as for gap fill

Gap fill, cycle by cycle (run of L, trigger T deciding in cycle t, next item G of another set,
follower F of T's set):

.. list-table::
   :header-rows: 1

   * - cycle
     - CTX
     - slot macro
     - FIFO write at the end
     - F
   * - t
     - T, run start and commit
     - read S + 1
     - T
     - waits in CA (commit due)
   * - t + k (1 <= k < L)
     - T in the engine, leaving at the end of t + L - 1
     - read S + 1 + k
     - run descriptor k
     - CA at t + 1, CB at t + 2
   * - t + L
     - next item
     -
     - run descriptor L
     -

For a run of one, T spends cycle t + 1 in the drain phase and leaves at its end. The next item
enters CTX in the cycle after T leaves and pushes only once no slot read is in flight, so at the
end of t + L + 1 at the earliest. F enters CTX at t + 3, or after T leaves for a longer run. A
gap fill whose next slot is empty decides and leaves in one cycle, and the item behind it may
enter CTX in the next.

Timeout
-------

Each ``context_store`` scans its 32 contexts in turn with the read port, in a cycle that no bank
uses it, and takes the port from the banks when 63 cycles have passed without a scan read. This
visits every context at least once in 2,048 cycles. One scan read is in flight at a time, from
its read to its age test, so an idle store reads a context every fourth cycle. The scan's read
data goes through the same bypass as a bank's.

The scan registers the word it read (check), then takes the age in two halves. In the next cycle
it subtracts and compares the low 11 bits of timebase and timestamp, and registers the high 10
bits of the timebase beside the result, so both halves are taken from the count of that one
cycle. In the cycle after, it subtracts the high halves with the low half's borrow and compares
them with the limit. A context gives its bank a timeout command with the context, the flow's set
and way, and the timestamp it read, when its bitmap is not zero, its age (timebase minus
timestamp, modulo 2^21) exceeds TIMEOUT, and its word belongs to its present allocation. The
scan does not read while the bank that its pointer names already has a command, so no result is
lost.

The last condition matters because an allocation sets the context's active bit at the edge where
CB moves on, while its first write (the stage's WRC load) comes a cycle or more later. A scan read
in between returns the word of the context's previous owner, or a never-written word after
power-up, with a stale timestamp. The store therefore keeps a written mask for each bank. A WRC
load with a context's index at e(y) sets the context's bit at e(y + 1), and the bit is cleared at
the end of every cycle in which the context's active bit is clear. The context counts as current
in a cycle when its written and active bits are both set, and its word is used only if it is
current in the cycle its read data arrives and in the two cycles after. The mask is set a cycle
late to keep it off the banks' write path, which costs nothing, because a context's age is near
zero just after its first write.

The command enters IN ahead of the ports at the next free turn. In CA it checks that the way is
valid and active with the same context, and is dropped if not. In CTX it goes on only if the
context still holds the timestamp that the scan found and its bitmap is not zero. A gap fill or
a run that moved the timestamp since the scan cancels it, because a new timestamp is younger
than the smallest legal limit when the command arrives. In its first CTX cycle the command makes
this test and finds the lowest staged position, in its second it rotates the bitmap and moves
E + 1 to that position, and in its third it starts a timeout run like a gap fill's, or leaves.
CB writes nothing for a command.

The timebase is a 21-bit count of core cycles in ``top_registers``, kept as three 7-bit parts
whose carries are registered flags of the parts below, so it counts exactly like a plain
counter. It does not advance in a cycle where any of the four bank output FIFOs holds four
entries, nor in a cycle that follows one in which the queue manager refused a stream
(``qmK_valid`` 1 and ``qmK_ready`` 0). The second rule is needed because a bank can wait for FIFO
room with its FIFO at three. A gap fill that starts a run needs room for two, so while its
stream is held off that FIFO never fills, and without the second rule the contexts of every
bank would age. ``qm_merge`` sees the refusal a cycle later from flops alone, as an output
register that was and still is valid with neither FIFO popped, so ``qmK_ready``, which starts the
longest path of the top, gets no extra load.

Output
------

``qm_merge`` holds the two four-entry bank FIFOs of its stream. Its output register loads when
it is empty or taken, from the bank that did not go last when both have an entry, and
``qmK_valid`` stays 1 with the data unchanged until ``qmK_ready``. A descriptor written into the
FIFO at e(14) is in the output register in cycle 16. The FIFO count is updated by choosing,
with ``qmK_ready``, between the two values prepared for a pop and for none.

Crossbar
--------

Each partition keeps its descriptors in four queues, one of 32 entries for each bank, in its
two FIFO register files, with the bank (hash[1:0], descriptor bits [65:64]) as the upper address
bits. It holds two credits for each bank, one for each landing entry that the top keeps for it.
In each cycle it reads the head of one queue that has a descriptor and a credit, round robin
over the banks, and spends that credit. The word goes to the output register in the next cycle
and is at ``desc_data`` with ``desc_valid`` for one cycle. A descriptor whose queue is empty
goes straight to the output register when its bank has a credit and no read returns in that
cycle.

At the top every port has two landing entries for each bank, a head and a tail. An arrival
goes into the head when the entries are empty, or when the only descriptor is granted in the
same cycle, and otherwise into the tail, which moves into the head at the next grant. Each
bank's arbiter grants one of the four ports' heads round robin, after the last port it granted,
in a cycle where the bank's spare entry is empty and it has no timeout command waiting. A grant
sets the port's ``desc_credit`` bit for that bank in the next cycle, from a flop. A round trip
from a read to the credit's return takes five cycles, so two credits let one port send 0.4
descriptors a cycle to one bank, more than a port at 200 Gb/s offers.

A core reset clears the queues, the landing entries and the credit flops, and sets every
credit back to two, so the two sides agree again once both are out of reset. This needs
``rst_n`` low for longer than three cycles, as the Integration notes require, so that every
level's synchronizer sees it. A descriptor that arrives in a cycle in which a read returns goes
into its queue, even when the queue is empty, and leaves two cycles later than by the bypass.
That happens only when another descriptor was waiting, so it counts as contention for the
latency bound.

A port's descriptors for one bank keep their order, while a descriptor for a busy bank never
holds back one for another bank. An arriving descriptor is written into every entry of its port
that can take it, and it is counted only in its own bank's. This keeps ``desc_data`` off the
entries' clock-gate enables, which see only ``desc_valid``, the counts and the grants.

Flow-table clear
----------------

From the synchronized release of ``rst_n`` the banks write zero into words 0 to 127 of both flow
macros of every bank in parallel, one word a cycle. The clear takes 128 cycles. During it and
during reset, the banks take nothing, the scan is off and ``top_registers``
gives no ``core_done``, so a ring access that waits completes after the clear. ``rx_tready`` is 0 until the clear ends, so no descriptor reaches the landing entries during it. The descriptor
slots and the context store are not cleared, because every context starts from an allocation,
and the active-context masks and the written masks reset to 0.

The ordering counters are four bytes each. The low byte adds the events of the cycle, and a
carry out of a byte reaches the next byte in the next cycle. A ring access waits while a carry
is on its way, so a read returns the whole count.

Capacity
--------

A bank takes one descriptor a cycle, and a staged descriptor costs one more cycle when it
drains. A run costs nothing to start, because its first slot is read in the trigger's own CTX
cycle. The split compare adds one cost: a descriptor that reaches RD or CA while an older item of
its own set may still write the flow entry waits one cycle. The capacity of one bank is

   C = 1 / (1 + s + r + h)

in descriptors per cycle, where s is the staged share, r the share of descriptors whose context
read loses to the other bank of the pair or the forced scan read, and h the share that wait on
their set. A wait behind a run overlaps the run's drain cycles and is counted once. Descriptors
of different flows in different sets never wait, so h is small when a bank interleaves many
flows, and it is 1 for a single flow arriving back to back, whose every descriptor follows a
writer of its set. The gap-fill term of the earlier pipeline is gone, because a gap fill whose
next slot is empty leaves CTX in one cycle.

.. list-table:: One bank at saturation, RTL simulation
   :header-rows: 1

   * - pattern
     - s
     - h
     - C
     - measured
   * - 16 flows in order, round robin
     - 0
     - 0
     - 1.00
     - 0.978
   * - 16 flows, pairs swapped (half staged)
     - 0.5
     - 0
     - 0.67
     - 0.656
   * - 16 flows, runs of four reversed (three in four staged)
     - 0.75
     - 0
     - 0.57
     - 0.568
   * - one flow in order
     - 0
     - 1
     - 0.50
     - 0.495
   * - one flow, every other descriptor staged
     - 0.5
     - 1
     - 0.40
     - 0.397

The full load is 1.19 per cycle over four banks, about 0.3 per bank, and the workload's 16 flows
per bank keep h near 0, so a bank with three in four staged keeps about half its capacity in
hand. A single flow that one bank must order alone now reaches 0.4 to 0.5 per cycle instead of
0.67 to 1.0. Beyond drains take three cycles more than their runs and timeout commands two or
three, and both are rare under the workload.

The formula holds for one bank. When both banks of a pair are saturated, they also share the
store's read and write ports and one output stream, and the cost of a turn rises.

.. list-table:: Cycles a turn, both banks of a pair saturated or one bank alone (RTL simulation)
   :header-rows: 1

   * - pattern, in each bank
     - pair
     - one bank
   * - one flow in order
     - 2.00
     - 2.00
   * - one flow, pairs swapped
     - 2.50
     - 2.50
   * - one flow, windows of 17 reversed (16 in 17 staged)
     - 2.01
     - 1.94
   * - 16 flows, pairs swapped
     - 2.79
     - 1.50
   * - 16 flows, windows of 9 reversed
     - 3.46 to 3.48
     - 1.88
   * - 16 flows, windows of 17 reversed
     - 3.93 to 4.01
     - 2.02

Timeout limit and port queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gap filler can wait behind a full queue of its own bank at its port, so the timeout limit must
exceed the time that queue takes to empty. In the worst case its 32 entries and the port's two
landing entries of that bank are full and the other three ports keep the bank busy, so the port
gets every fourth turn and the queue empties in 34 x 4 x T cycles, where T is the bank's cycles a
turn. Before that, the gap filler can wait at the port while another bank's full queue holds
``rx_tready`` low, for as long again. The timebase advanced in every cycle of the runs above,
since no FIFO filled and no stream was refused, so all of those cycles count. With T of 3 the two
waits take 816 cycles, and with the T of 4.0 of the last pattern above about 1,090. Both are
inside the smallest legal limit of 4,096, which covers T up to 15.

Timing
------

The flat figures come from a synthesis of ``rss_top`` with the partitions as their abstract,
using the flow's Yosys and ABC settings and the LVT SS Liberty, timed in OpenSTA with ideal
clocks, no wires, a 1,000 ps clock, 30 ps uncertainty, a late derate of 1.09 on cells and 1.14
on the macros, and the netlist buffered for fanout and capacitance. The placed figures come from
the placed top at SS under the flow's own constraints, with placement parasitics and ideal
clocks. That placement predates the scan's written masks and the timebase's stop on a refused
stream, so those two rows have no placed figure yet. All are estimates, and the macro figures
rest on typical-only views. ABC maps the whole flat netlist anew after any change, so a group
that a change does not touch can move by about 45 ps between runs.

The required time at every macro pin is 920 ps, which is 1,000 ps less the 30 ps uncertainty and
the 50 ps setup of the macro views. The long-life set-up derates cell delays and leaves the setup
values of the checks as the Liberty gives them. At a flop the required time is 935 to 952 ps,
depending on the slew at its data pin.

.. list-table:: Worst arrival per endpoint group, over all banks and stores
   :header-rows: 1
   :widths: 52 16 16 16

   * - endpoint group
     - flat
     - placed
     - required
   * - flow macro write data
     - 680 ps
     - 804 ps
     - 920 ps
   * - flow macro read address and enable, at the end of the stall chain
     - 654 ps
     - 751 ps
     - 920 ps
   * - flow macro write address and enable
     - 516 ps
     - 572 ps
     - 920 ps
   * - slot macro address, enable, write enable and write data
     - 393 ps
     - 497 ps
     - 920 ps
   * - context macro read address and enable
     - 567 ps
     - 717 ps
     - 920 ps
   * - context macro write port
     - 313 ps
     - 400 ps
     - 920 ps
   * - IN and spare entry, at the end of the stall chain
     - 622 ps
     - 770 ps
     - 935 to 952 ps
   * - W1 and the set word
     - 653 ps
     - 773 ps
     - 935 to 952 ps
   * - active-context mask and releases
     - 538 ps
     - 633 ps
     - 935 to 952 ps
   * - CTX registers (decision flags, rotated bitmap, expected number)
     - 624 ps
     - 811 ps
     - 935 to 952 ps
   * - drain engine
     - 519 ps
     - 566 ps
     - 935 to 952 ps
   * - context store bypass selects
     - 704 ps
     - 768 ps
     - 935 to 952 ps
   * - scan pointer, after the read grant
     - 607 ps
     - 721 ps
     - 935 to 952 ps
   * - timeout commands and the scan's written masks
     - 579 ps
     - not placed
     - 935 to 952 ps
   * - timebase
     - 516 ps
     - not placed
     - 935 to 952 ps
   * - ordering counters
     - 483 ps
     - 554 ps
     - 935 to 952 ps
   * - output register, read pointers and turn of ``qm_merge``
     - 638 ps
     - 797 ps
     - 935 to 952 ps
   * - FIFO count from ``qmK_ready`` (500 ps port budget)
     - 701 ps
     - 872 ps
     - 933 ps

The latest placed endpoint is the FIFO count from ``qmK_ready``, whose path starts at the 500 ps
input budget, and it sets the top's worst slack at this stage (61 ps). The stop of the timebase
on a refused stream is therefore taken from flops and puts no load on ``qmK_ready``.

Model notes
-----------

A cycle model needs these state elements for one bank pair: IN with its spare entry, RD, CA with
its set word, W1, CB with its context word and flags, CTX with its phase and flags, the drain
engine, the active-context mask and the replacement pointer, the FIFO count, WRC and WRCL of both
banks, the registered write-ready and bypass selects of the store, the round-robin bits of both
store ports, the timeout commands, the scan's pointer, wait counter and in-flight stages, the
written masks, and the stream's output valid bit and read pointers of the cycle before. The
movement of each stage and both hazards are evaluated first in a cycle, from state, then the
context read grant and the CTX decision, and all registers update at the edge. The word of a
flow-table or context read that meets a write to the same word at the same edge is unknown, so
a model should give it a value that no entry can have.
