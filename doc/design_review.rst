Design review
=============

The plan of the receive flow-steering and reorder unit was reviewed twice by working concrete
cases through it, and each fault shown is kept below with its fix and the test or run that
covers it (R1 to R15 from the first review, S1 to S6 from the second). A third review covered
the top's clock plan, against the top's tree stage and its routed second pass (C1 to C12). Its
revision (one trunk per clock, balance delays at the trunk's end and a 20 ps macro lead), which
the top clock study tried and which is not yet in the flow, was reviewed in the same way against
its tree stage, clock stage and global route (C13 to C19).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flow table was direct mapped (hash[10:0] with a 9-bit tag). Two of 64 random flows
       shared an entry 63% of the time, and while one had a context the other's early packets
       left at once and passed their own predecessors.
     - high
     - Each 64-bit word holds a two-way set, 256 sets per bank, set hash[9:2] and tag
       hash[19:10]. The outcome for a full set is specified.
     - ``reorder`` (two flows of one set reordered together, a third flow on a full set),
       pipeline model with two flows in one set
   * - R2
     - The bypass matched the flow entry, but a 1R1W read of a word returns both halves
       undefined when either half is written in that cycle. The other way's flow was written
       back corrupt, about once in 1,700 descriptors at full load.
     - high
     - The flow macro's read data is registered into a set word. When the write made at the
       edge of the read is to the same set (macro and word), the set word takes that write's
       whole 64-bit word instead, and every later write to the set is forwarded into it while
       the item waits (Bank pipeline, Set word).
     - ``reorder`` (the two ways of one word one and two cycles apart), SRAM models that return
       X on a colliding read, pipeline model
   * - R3
     - The bitmap arrived a cycle after the flow entry. A duplicate of a staged descriptor
       overwrote its slot and the first one was never delivered, and a gap fill followed by the
       flow's next descriptor made two slot accesses in one cycle.
     - high
     - A context stage after the compare reads the context, bypasses writes in flight, tests
       the bitmap and only then writes a slot. Latency became 15 of 18 cycles, and 16 once the
       compare was split into two stages (Bank pipeline, Stages).
     - ``reorder`` (duplicate of a staged descriptor, gap fill with the next descriptor one
       cycle behind), ``latency`` (16 cycles measured)
   * - R4
     - Drains and timeouts wrote the flow entry outside the pipeline. A late gap filler already
       past its flow read was written back after a timeout drain and revived a context that
       another flow now held.
     - high
     - The flow table is written only inside the bank pipeline, by CB and by a drain run's
       commit at the run's start, never both at one edge. A timeout enters at the bank input
       as a command, an item of the same set waits before the compare while a write to its
       set is due (the same-set hold), and the slot macro belongs to a drain until its run
       ends (Bank pipeline, Hazards and Drain runs).
     - ``timeout`` (gap fillers that arrive as their context ages out), message model,
       pipeline model
   * - R5
     - With ``qm0_ready`` low for 1,500 cycles and a 1,000-cycle timeout, a flow drained with a
       gap flag while its missing packet waited in a port FIFO.
     - high
     - The timebase stops while any bank output FIFO is full and after every cycle in which
       the queue manager refused a descriptor. TIMEOUT takes 4,096 to 1,048,575 timebase
       cycles and resets to 4,096, twice the about 2,050 cycles that the banks were measured to
       take to empty a full 128-entry port FIFO (Interface, Contexts and timeout).
     - ``backpressure``
   * - R6
     - Both banks of a pair needed the one write port of their context store in the same cycle,
       and the scan needed the read port. One access was lost about once in 45 cycles per pair.
     - medium
     - Each context store has an arbiter on both ports. A context read is requested from CA,
       and an item whose read loses retries from CB and waits there until its word arrives. A
       context write waits in its bank's write register, and the context stage waits only
       while that register is still full. The scan takes free cycles and one forced read in 64
       (Bank pipeline, Context stage).
     - ``reorder`` (both banks of a pair staging in one cycle), pipeline model with the shared
       store and its stall
   * - R7
     - A staged descriptor costs a second cycle for its drain. One flow sprayed round robin with
       one port late gives 0.57 descriptors per cycle in its bank against 1.19 offered, and with
       4 or 8 flows a bank often carried more than 48% of the traffic.
     - high
     - Bank capacity is stated as 1/(1 + s + r + h), with the staged share s, the lost
       context reads r and the same-set holds h, and the workload uses 64 flows, 16 in each
       bank, with no set holding three (Specification, Throughput).
     - ``workload`` (``port_gbps_min`` of at least 200, 332 measured with about 36% of
       descriptors staged)
   * - R8
     - Each level synchronized ``ring_rst_n`` on its own, so a write in the first ring cycle
       after reset reached a node still in reset and never returned.
     - medium
     - A ready bit runs along the ring as the AND of every node's synchronized reset and leaves
       as ``ring_out_ready``. The host sends only while it is 1.
     - ``ring`` (access in the first cycle after ``ring_out_ready`` rises), ``ring_reset``
       (reset during an access in flight)
   * - R9
     - Chains stitched by location ran from ``clk`` flops into ``ring_clk`` flops with no
       lockup latch, and no constraint timed that shift step.
     - medium
     - Chain 7 holds the ``ring_clk`` flops and chains 0 to 6 the ``clk`` flops at every
       level, with lockup latches at each crossing between levels.
     - chain check of the CI floorplan script, scan shift simulation of every chain
   * - R10
     - The heights summed to 211 um in a 210 um die, and a 20 um strip under the 84 um slot
       macros had 546 usable M4 and M6 tracks for about 524 crossbar wires before the clock
       corridor.
     - high
     - The crossbar may cross the macros above M4, where their obstructions stop, as well as
       the strip below them. The outline is restated so that the heights add up, and it was
       built as 405.888 x 202.944 um with a band of 108.2 um (Specification, Floorplan).
     - top global route at first placement, no overflow on M2 to M7, congestion map in the
       run record Placement of both levels
   * - R11
     - About 2,560 um2 of cells and 913 um2 of macros in a 9,000 um2 partition core start at
       39%, not 52%.
     - medium
     - The core is sized from the first synthesis as (cells + taps + macros) / 0.52, which
       gave 84.24 x 84.24 um.
     - starting utilization check of the CI floorplan script, 52.0% at first placement
   * - R12
     - A macro clock pin loads 25 fF. On a BUFx12 leaf of 20 flops the clock transition reached
       52 ps with one macro pin and 78 ps with a register file's pair, against 45 ps.
     - medium
     - Each macro gets a leaf buffer of its own beside its clock pins, balanced as one more sink
       of the register tree.
     - clock transition at every macro clock pin, from the clock tree stage and sign-off
   * - R13
     - The compare and update budget used the macro's underated 218 ps, which is 249 ps at the
       1.14 derate and leaves about 670 ps for the logic.
     - low
     - Corrected in the plan. The one-stage compare still missed timing at placement and was
       split into CA and CB (run record Compare stage of the banks).
     - placed timing at SS, no path through the banks within 115 ps of failing at first
       placement (estimate)
   * - R14
     - The plan had the project write Liberty for both register files, but the kit ships
       typical-only Liberty for them with pins that match their LEF.
     - low
     - The kit's Liberty serves every macro, and the project writes behavioural models for all
       four macro types.
     - sign-off macros check at both levels
   * - R15
     - Flow F expects 11 with 12 staged. 13 is staged at the edge that captures the context read
       for 11, so the drain sends 12 and stops, and 13 waits for the timeout.
     - high
     - The context stage bypasses every context write still in flight to the same context.
     - ``reorder`` (staging write and gap fill of one context in consecutive cycles), pipeline
       model
   * - S1
     - A flow sends a packet every 4 cycles and 100 is lost. 117 onwards are more than 16 ahead
       and leave at once, passing the staged 101 to 116. The timeout then sets the expected
       number to 117, which has already left, and the flow stays unordered until its number
       wraps. An early descriptor that found no free context left the same kind of hole.
     - high
     - A descriptor 17 to 32,767 ahead first releases every staged descriptor of its flow with
       gap flags, then leaves with status 3, and the expected number becomes its own plus one.
       A descriptor with no free context also moves the expected number past itself (Interface,
       Flow tracking).
     - ``timeout`` (lost packet in a fast flow), ``reorder`` (every context of a bank in use),
       message model
   * - S2
     - Flow entries were never released. After about 10,000 short connections every set held
       two dead flows, so every new flow was delivered unordered until the next core reset.
     - high
     - A miss on a full set replaces a way that has no context, alternating between the ways
       when both qualify. Status 4 is given only when both ways have a context (Interface, Flow
       tracking).
     - ``reorder`` (replacement of the way without a context, then a full set), ``random``
   * - S3
     - 100 fills a gap and 117 of the same flow follows it into the bank a cycle later. 117 is
       compared with 101 before the drain, finds slot 5 taken by 101 and leaves as a duplicate.
       Later 118 onwards wait for a timeout and carry a false gap flag.
     - high
     - A drain run caused by a descriptor completes before the next descriptor is handled
       (Interface, Flow tracking), so 117 meets the expected number 104 and is staged. The run
       commits 104 at its start, and 117 waits before the compare while that commit is due
       (Bank pipeline, Hazards).
     - ``reorder`` (gap fill followed at once by the flow's next descriptor, which meets the
       same-set hold, both one to be delivered and one to be staged), ``timeout`` (100 filling
       a gap with 117 one cycle behind), pipeline model
   * - S4
     - The age of a context was undefined. Counted from allocation, a healthy flow with one port
       eight packets behind never empties its context, so every timeout period its staged
       descriptors are forced out with a gap flag ahead of the late packet.
     - high
     - Age counts from the moment the present oldest gap became the oldest. The timestamp is
       written at allocation and again whenever the expected number moves while descriptors
       stay staged (Interface, Contexts and timeout).
     - ``timeout`` (age since the present gap: a skewed flow keeps its context for several
       timeout periods with no timeout release), message model
   * - S5
     - The first expected number of a new flow was undefined. Learnt from the first arrival,
       packet 1 of a new flow leaves before a late 0. Started at 0, a flow running before a core
       reset falls outside the window.
     - medium
     - Senders number each flow from 0. A miss with a number from 0 to 16 starts at 0 and is
       handled normally, and one above 16 leaves with status 6 and the expected number set past
       it (Interface, Flow tracking).
     - ``reorder`` (new flows whose first numbers arrive out of order, 1 before 0 among them,
       and new flows starting above 16), ``core_reset`` (running flows picked up with status
       6)
   * - S6
     - The two banks of a pair share one context store. With one port late, four packets make
       seven context reads, and at the pair's full load of 0.595 packets per cycle that is 1.04
       reads per cycle against the store's 1.00, before the scan.
     - high
     - A drain run keeps the context word that its trigger read and writes it back once, so
       the store sees at most one read per descriptor, 0.61 per cycle with the scan (Bank
       pipeline, Drain runs). Capacity is budgeted per bank pair with the staged share, lost
       context reads and same-set holds (Specification, Throughput).
     - ``workload`` (332 Gb/s on the slowest port with about 36% of descriptors staged,
       against at least 200)
   * - C1
     - The tree builder's own repair of long clock wires puts five signal buffers (BUFx4f and
       BUFx6f) between ``clk`` and the own root, after the step that removes such buffers. The
       trunk builder then finds its first load within 50 um of the pin, adds no repeater and
       returns the pin's net as the trunk end. The partitions' feed therefore starts at the pin,
       a path from ``u_port1`` into its landing skid gets no pessimism credit, and the own root
       switches 272.8 ps after the edge at SS (43.2 ps of it a balance buffer) against 130 ps
       planned. The ring trunk has five such buffers (tree stage).
     - high
     - The signal buffers come off the clock pins' nets after the tree is built, and the
       trunk's repeaters run from the pin to the own root. The tree stage fails when a clock
       pin's net drives a signal buffer or when the core clock's feed starts at the pin.
     - not covered yet
   * - C2
     - Once the feed taps the trunk end as planned, an early own side cannot be balanced. Its
       delay buffers go in front of the pin's other loads, and a feed that starts below the
       pin is skipped. The tree stage reads the own sinks 49.8 ps before the partitions at SS,
       and it closed that to 11.2 ps only because the feed started at the pin (C1).
     - medium
     - Delay buffers for the own side go on the trunk end's net, in front of the own root and
       the port registers' feed, so that the partitions keep the shared trunk.
     - not covered yet (the tree stage prints the gap after balancing but holds it to no limit)
   * - C3
     - The insertion budget adds a late figure to mean ones. The partition's 283.6 ps is a late
       arrival, while the top's sinks are balanced on the mean of early and late, about 8% below
       their late arrival. With the pins at 270 ps the own sinks' mean is 486 ps, and 40 ps above
       it is 568 ps late, not below 560 ps. At the tree stage the feed has ten buffers of about
       27 ps and brings the pins to 336.6 ps late, so the latest partition sink is at 620.2 ps,
       and bank 3's flow macro is clocked at 634.9 ps (limit 590, placement estimates). The
       routed second pass read 594.2 ps.
     - high
     - The budget is stated in late arrivals at SS, with 560 ps at every sink. A partition pin
       then gets 276 ps, so the feed must lose about two of its stages, and the own units may
       lie at most 20 ps from the partitions' mean (C5).
     - clock check of the routed top, insertion at SS against 590 ps
   * - C4
     - A macro's leaf buffer may tap any leaf net of the macro's clock, at 0.5 ps per um. The
       buffer of bank 3's high flow macro tapped a net 168.9 um away and came 91.4 ps after that
       leaf's flops. Its pins are clocked at 634.9 ps late at SS, 141 ps after the flops that
       it exchanges data with, and before hold repair its write data missed hold by 83.7 ps at
       FF (tree stage, estimate).
     - high
     - A macro buffer taps only a leaf net within 50 um, or a farther one through repeaters as
       the unit moves do, and is then balanced as a unit to its partners' mean. The tree stage
       fails a macro that ends more than 10 ps from that mean.
     - partly. A macro's buffer taps only a leaf within 50 um of it, and its unit is balanced
       to 40 ps before the other units, which the clock report of global route shows. The net
       that the leaf shares may still come from a driver 169 um away, and nothing fails on a
       macro's offset yet
   * - C5
     - The skew plan of 80 ps is the own sinks' 40 ps either side, which leaves 20 ps for the
       partition pins and for routing. Routing widened the own spread from 59 to 101 ps on the
       second pass, which read 100.8 ps across the block (115.1 ps flat). The balance at SS also
       drifts. From SS to FF the own tree scales by 0.60, the feed by 0.64 and the partition's
       tree by 0.62, so the partitions' mean comes 11.0 ps after the own mean at SS and 24.7 ps
       after it at FF (tree stage).
     - medium
     - The own units are balanced to within 20 ps of the partitions' mean at placement, which
       keeps about 45 ps for routing, and the feed is balanced to the middle of the gaps at SS
       and FF.
     - clock check of the routed top at SS and FF (100.8 ps at SS on the second pass)
   * - C6
     - The port registers' feed takes the 259 registers that reach a port through buffers and
       inverters, but sign-off judges 287, at every corner, against 50 ps from their mean (5% of
       the period, where the plan says 30 ps). The other 28 stay on the own tree, whose units
       lie between about 519 and 574 ps at SS at the tree stage against the feed's mean of 538.8
       ps. One on the latest unit is 35 ps from the mean before routing, and half the second
       pass's routing growth takes it past 50 ps. The second pass missed this bar by 7.2 ps at
       SS, 5.3 ps at TT and 5.1 ps at FF.
     - medium
     - The feed takes every register on a port path as sign-off counts it, through logic as
       well, and the tree stage compares its count with sign-off's. The plan states the bar as
       50 ps at SS, TT and FF.
     - sign-off clocks check (port skew at every corner)
   * - C7
     - The plan puts a lockup latch at each crossing between levels but says neither where it
       stands nor what clocks it, and each ends on the own tree far from its cluster. At the
       tree stage ``scan_lockup0_u_port0`` is clocked at 617.6 ps late at SS (limit 590),
       ``scan_lockup7_u_port0`` about 100 ps after the ring clock's other own sinks, and
       ``scan_lockup7_u_port3`` sees 69.3 ps of clock transition at FF (limit 45). A latch only
       protects the step after it, and into it partition 2's ``scan_out[7]`` missed hold by
       38.8 ps at FF before repair.
     - medium
     - Each lockup stands within 30 um of an own leaf that clocks it, and the hold into it is
       budgeted as an ordinary path between the levels.
     - clock transition at every sink after the repair stage, sign-off clocks check, clock
       check of the routed top
   * - C8
     - Every net above the last buffer level counts towards the trunk share, but the clock
       layers are only a layer range for the global router. The routed second pass held 86.6%
       of that length on M6 and M7 (2,017 of 15,005 um off). The worst nets were a delay chain
       of the tree builder (147.5 um off) and two unit moves (78.8 and 56.1 um off). The tree
       stage still builds such a chain above the register tree (``delaybuf_32_clk`` to
       ``delaybuf_35_clk``) and adds 114 balance delay buffers and the trunk's signal buffers
       (C1), none with a rule. Reaching 90% needs 517 um less off the layers.
     - medium
     - Every clock net above the last buffer level is held to M6 and M7 by a layer range of its
       own, delay chains included, and the share is measured at the global route, where a miss
       can still be mended.
     - trunk-layer script on the routed top (86.6% on the second pass)
   * - C9
     - The risk table gives the trunk a reserved M6 and M7 corridor, but neither the Clock tree
       nor the Floorplan defines one. The feeds' runs from east to west all lie at one height
       just above the partitions, in the strip that holds the landing registers and the crossbar.
       A wire at twice the width and spacing takes three M6 tracks of 64 nm, and 45 feed nets
       carry the rule at the tree stage. The only global route with a working double rule (top
       clock tree study) detoured nets in bank 1 and read setup -353 ps.
     - high
     - The Floorplan names the corridor (its heights on M6 and columns on M7), keeps signal
       routing out of it, and counts its tracks against the crossbar's at the cuts between
       banks.
     - third top pass: global route had no overflow with the rule on 45 nets, but sign-off's drc
       found 46 width markers (M6.W.3, M7.W.3) on the double-width wires, so the rule is now
       double spacing at the layers' own width (not yet routed). The corridor is not defined yet
   * - C10
     - The ring clock has no budget, though the clock check holds it to 590 and 100 ps as well,
       and the plan's reason for its feed at the pin has the sides reversed. At the tree stage its
       own sinks arrive 167.1 ps before the partitions' ring flops, and five delay buffers on
       the own side leave 35.1 ps. The routed second pass read 113.8 ps of ring clock skew at SS
       (limit 100), with the partition pins 39 ps apart.
     - medium
     - The plan gives the ring clock a budget table of its own and says that its own side is the
       early one. Its balance ends with a trim of the root's size, as the port feed's does, so
       that less than one delay step remains.
     - clock check of the routed top, ring clock rows
   * - C11
     - The release of ``ring_rst_n`` is bounded to 600 ps, like that of ``rst_n``, so that it
       reaches every synchronizer within one core period. The ring domain runs at 10 ns and its
       ready bit already orders the release, yet the bound fails at the tree stage at 747.9 ps
       through 23 buffers to partition 3's pin, 59.4 ps late.
     - low
     - ``ring_rst_n`` is bounded by the ring pins' share of a ring period (4.5 ns), and 600 ps
       stays for ``rst_n``.
     - setup at SS at every stage and sign-off slack
   * - C12
     - Each chain ends in partition 3 at the east end of the row and returns about 400 um to
       ``scan_out`` on the west edge. In ``func`` that output is a 1 GHz path with 400 ps
       outside, and at the tree stage ``u_port3`` to ``scan_out[6]`` misses by 96.5 ps at SS,
       with 443 ps from the partition pin to the port over six SLVT repeaters. Four more chains
       miss by 2 to 20 ps.
     - medium
     - Each chain runs through partitions 0 to 3 first and then through the top's own segment,
       stitched from east to west, so that it ends near the west edge. The lockups stay at each
       crossing between levels.
     - setup at SS in ``func`` at the tree stage, sign-off slack
   * - C13
     - Bank 0's two flow macros escape the balance. Their buffers tap ``clknet_3_2_0_clk_regs``,
       which also drives ``drain_base[2]`` and ten leaf buffers, so the unit walk stops at
       ``clkbuf_3_2_0_clk_regs`` and counts both macros among its 125 sinks (mean 480.2 ps, within
       the tolerance). Only 12 of the 14 macros become units. At the tree stage the two are clocked
       at 510.8 and 515.0 ps in mid arrival at SS, 43 to 47 ps after their target of 467.7 ps, and
       the later one sets the stage's insertion of 557.6 ps. At global route they lie 10 ps after
       the own mean instead of 20 ps before it. Before hold repair their write data take the five
       worst misses of the block at FF (-54.1 to -55.2 ps, ``ctx_word[26]`` clocked at 276.0 ps
       into a macro clocked at 372.1 ps), and their buffer inputs see 100.6 and 107.7 ps at SS.
     - high
     - A macro buffer is always a unit of its own, and it never taps a net that drives a flop
       directly. ``drain_base[2]`` moves onto a leaf. The tree stage fails when its units report
       lists fewer than 14 macros or when a macro ends more than 10 ps from its target.
     - tree stage. Flops on branch nets move onto leaf buffers, every macro buffer is a unit,
       and the stage fails below 14 macro units or beyond 10 ps. A macro outside the window
       tries pairs of buffer sizes and one more delay buffer. In the seventh top pass all 14
       macros ended within 9.3 ps of their target
   * - C14
     - The routed figures are projected with the release run's mean ratios (0.893 at the
       partition pins, 0.91 at the own sinks), but the limits are set by the extreme sinks, and
       those grew. On the release run the latest own sink (``ctx_data[22]`` below bank 2's context
       gate) went from 581.0 ps at the tree stage to 615.1 ps flat, because its leaf net was
       routed around a slot macro. The same 34.1 ps on this plan's latest sink at the tree stage
       (557.6 ps) gives 591.7 ps against 590 ps. The skew projection of 83 ps scales the own
       sinks' spread at global route (59 ps without ``drain_base[2]``) down to 54 ps, while
       routing widened that spread from 59 to 101 ps on the second pass (C5). Half of that
       widening at the early end (21 ps) takes the block to 104 ps.
     - high
     - The plan projects each limit from the growth of the extreme sinks on the release run, not
       from mean ratios, and holds the tree stage to the result (about 555 ps at the latest sink).
       Insertion and skew are claimed only from a routed run's flat clock check.
     - flat clock check of the seventh top pass: ``clk`` 582.1 ps of insertion and 78.3 ps of
       skew, against 586.9 ps at the tree stage and 607.1 ps at global route, so the extreme
       sinks did not grow from the tree stage to the extraction on this plan
   * - C15
     - The trunk and the feed now spend part of the partition's share of the insertion. The
       plan's clock table gave the top 240 ps from the block pin to a partition pin, so that a
       partition at its 350 ps limit still met 590 ps. The revised budget sets no limit on
       those rows and plans 285 ps, and this plan reads 310.5 to 311.9 ps at the tree stage and
       318.4 to 320.1 ps at global route (286 ps projected after routing). A partition that meets
       its own 350 ps then reaches 636 ps, and the partition as signed off (283.6 ps in its own
       report) reaches 595.5 ps at the tree stage. The block meets 590 ps only while the partition
       stays under about 304 ps flat. No target of the partition holds that, so a partition change
       that adds 45 ps to its tree fails the block while both levels pass their own checks.
     - medium
     - The Clock tree splits the 590 ps into a limit on the partition pins' late arrival and a cap
       on the partition's insertion, each with its routing allowance, and the cap joins the
       partition's targets. The top's tree stage fails when the pins' late arrival plus the
       partition's reported latest sink exceeds 590 ps.
     - not covered yet (the flat clock check finds it only once the top is routed)
   * - C16
     - The balance takes the partition's insertion from its own clock report (235.7 ps mean),
       which is timed with the SDC's BUFx4 driving the clock pin. In the block a BUFx12 leaf drives
       it with 22.4 ps of transition at SS (clock stage), and on the release run the latest
       partition sink came 23.6 ps earlier flat than in the partition's report (260.0 against
       283.6 ps). The balance therefore places the partitions' flops about 20 ps later than they
       are. The 30 ps aim for drift was fitted to the release run's flat result and so covers this
       offset as well as the feed's shrink in routing. The study of the clock plan proposes 5 ps
       once routing no longer shrinks the feed, which would leave the own sinks about 15 ps after
       the partitions' flops instead of level with them.
     - medium
     - The partition's clock figures for the balance come from its database timed with the feed's
       leaf buffer driving its clock pins, so that the aim covers routing drift alone. The aim is
       then set from a routed run.
     - partly. The aim is 5 ps from the seventh top pass on, which put one 37.2 ps delay on the
       own side. The partition's clock figures still come from its own report
   * - C17
     - The 28 ``clk`` lockup latches (``scan_lockup0`` to ``scan_lockup6`` of each partition)
       stand within 30 um of the leaf buffers ``clkbuf_leaf_66_clk_regs`` to
       ``clkbuf_leaf_69_clk_regs``, so they get no run of their own (the four lockup leaves of the
       stage are all on ``ring_clk``). They are DLLx1 latches, which open on the falling edge,
       while the clock report and the balance read rising arrivals only. At the clock stage the
       late falling edge reaches them 575.7 to 602.0 ps after the clock's falling edge at SS,
       against 516.1 to 531.9 ps for the rising edge. The stage's skew report gives
       ``scan_lockup0_u_port0`` 602.0 ps of latency, above 590 ps, while its clock report gives
       557.6 ps of insertion.
     - low
     - The Clock tree states that a lockup latch counts at its closing (rising) edge, against which
       the hold into it is checked, and that its opening edge is covered by the half cycle that
       the latch adds. Every check that reads falling edges applies the same rule.
     - not covered yet
   * - C18
     - The projected trunk share leaves about 125 um for whatever the detailed route adds. The
       study counts about 2.3 um of pin access on M2 to M5 for each of 734 trunk nets (1,690 um)
       and the guides' 0.4% (75 um), 9.3% of 18,875 um, so the share comes to 90.7%. One detour
       like the release run's ``delaynet_30_clk`` (176.3 um off the layers) or
       ``clkbuf_split_33_net`` (130.1 um) takes it under 90%, and the guides do not show such
       detours, since they held 96.3% on the release run, which routed 88.3%. Many trunk nets are
       only a buffer's width long, between chained delay buffers and their unit (88 unit delay
       buffers on ``clk``, 15 on ``ring_clk`` and 12 on the port feed at the tree stage), and such a
       net counts wholly as pin access.
     - medium
     - Unit delays use fewer nets above the last buffer level (a move to a later tap, or one slower
       cell in place of a chain of BUFx4). The tree stage counts the trunk nets' pin access at
       2.3 um each against the 10% allowance and fails above 8%.
     - trunk-layer script on the seventh top pass: 92.1% of 20,202.6 um on M6-M7
   * - C19
     - The flow's timing sessions never apply the 45 ps clock limit. The SDC sets it with
       ``set_max_transition -clock_path``, but at the clock stage every clock pin, sinks included,
       is checked against the 90 ps data limit (``g_bank[3].u_bank.rd_data[16]`` at 52.4 ps is
       reported as met against 90 ps). The clock stage's repair and its nine slew misses therefore
       leave out the 24 sinks above 45 ps at SS (19 at FF) and the 101 above the 35 ps that the
       Clock tree asks of the estimate. The worst are ``drain_base[2]`` of bank 0 (64.9 ps) and
       bank 3's ``rd_data`` flops (48.8 to 52.4 ps). They wait for the repair stage after routing,
       which moves far sinks onto buffers of their own after the balance. On the release run that
       made ``drain_base[2]`` 46 ps earlier and the earliest flop of the block.
     - medium
     - After the tree is built the flow sets the clock limit on the clock network's pins by name,
       and the tree and clock stages report and repair sinks against 35 ps in the estimate, so
       that the balance is made on leaves that the repair stage will keep.
     - partly. The timer refuses the limit on pins or nets (STA-0100), so the flow's repairs
       still do not apply it. The tree and clock stages count the sinks above 45 ps, the tree
       stage holds every clock net to 40 ps in its estimate, global route and the repair stage
       split every net above the leaves and resize every clock gate whose loads read over 42 ps,
       and the own clock transition check holds every clock pin, buffers and clock gates
       included, to 45 ps at SS and FF on the extraction (build of ab4defb: partition 43.9 ps,
       top 44.3 ps, ``runs/clean_signoff_ab4defb.rst``)

Review of the split bank pipeline
---------------------------------

The compare stage was split in two after the first placement (Bank pipeline). A reviewer who
had no part in it read only the requirements, the Interface and the Bank pipeline and worked
cases through them. Each finding was then reproduced against the RTL with a directed
simulation that reaches the exact cycle. Rows P2 and P4 were faults of the RTL, and the others
were gaps of the document that the RTL already handled.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A stage waits in CTX for the context-store write port while a stage of the same context
       moves in behind it, or writes at the edge that samples the next one's read. Under the
       document's replacement rules the second keeps the old bitmap and orphans a slot.
     - high
     - The RTL merges every CTX write into the word of the item behind it, whether that item
       holds, moves or has its read still ungranted, and a read sampled at an edge sees the
       write loaded at that edge. The Bank pipeline now states that rule. No RTL change.
     - directed simulation of both edges, which fails on the two narrower rules the reviewer
       assumed; ``reorder`` and ``random``
   * - P2
     - ``qm0_ready`` held low with bank 0's FIFO at three and a gap fill waiting for room for
       two, so no FIFO is ever full. The timebase ran 6,000 cycles and a bank 2 context timed
       out, its filler then leaving as late.
     - medium
     - The timebase also stops after every cycle in which the queue manager refused a
       descriptor, detected from flops (Interface, Contexts and timeout). Fixed in the RTL.
     - directed simulation (timebase 284 before and after the stall); ``backpressure``
   * - P3
     - The scan's age test takes the low half of the timebase in one cycle and the high half
       in the next, so a carry between them overstates the age by 2,048.
     - medium
     - Both halves come from one sample of the timebase in the RTL. The Bank pipeline says so.
     - unit simulation of the context store across a carry (ages 1, 2,047, 2,048 and 2,049)
   * - P4
     - The scan reads a context in the cycle it is allocated, before its first write, and
       issues a timeout command from the previous owner's word.
     - low
     - A written mask per bank qualifies every scan read. The stale command was already
       cancelled by the timestamp test, so nothing changed at the pins. Fixed in the RTL.
     - directed simulation (no spurious command in it or in the ten bench runs)
   * - P5
     - Macro pins were budgeted as flop endpoints, and the read address of the flow macro and
       the slot macro pins were left out of the timing table.
     - low
     - The Bank pipeline's timing table lists every macro pin with its placed figure, each
       against 920 ps (the derates act on cell delays, not on the macro's setup).
     - placement of the top (runs table)
   * - P6
     - With both banks of a pair saturated a turn of the arbiter costs up to four bank cycles,
       so a full port FIFO takes about 2,050 cycles to empty, equal to the old minimum TIMEOUT
       of 2,048.
     - low
     - The smallest legal TIMEOUT is now 4,096, the reset value (Interface, Contexts and
       timeout).
     - measured cycles per turn in a directed simulation; ``timeout``

Review of the crossbar slots and the ring handshake's phase
-----------------------------------------------------------

Two faults were found on the signed-off design of 63d1946 with runs of the bench (X1 and X2).
Their fixes change the crossbar's landing and the ring handshake, so a reviewer who had no part
in them read the requirements, the Specification, the Bank pipeline and the Interface, without
the RTL, and worked cases through them (X3 to X8). Each finding was then read against the RTL.
X3 and X4 were gaps of the documents that the RTL already handled.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - X1
     - The workload's ports carry four frames of one bank, then four of the next, in step, one
       port late. Each port offered only its oldest descriptor, so all four waited on one bank
       and the round-robin arbiter kept them in step. The block took 0.94 descriptors a cycle
       against 1.19, and after a refusal of 1,000 cycles the backlog grew without end.
     - high
     - A landing slot per bank and port, with one skid entry a port. It still held the ports in
       step on runs of 16 frames of one bank (Q1), and the per-bank queues replace it.
     - ``skewed_spray`` (recovery, 200 Gb/s with one port 700 cycles late, 336 Gb/s back to
       back)
   * - X2
     - A core reset of 4 to 16 cycles just after a ring node's core side answered cleared the
       acknowledge while the request was still high. The core side ran the access again after
       the clear, and its acknowledge answered the host's next word, whose write was lost.
     - high
     - The request carries a phase bit that the acknowledge returns, and the ring side takes
       only an acknowledge of its own phase (Specification, Clocks).
     - ``core_reset`` (300 cases at port 0's node and the top node)
   * - X3
     - After a ring reset, an acknowledge of an access that the core side started before it
       could answer the host's first word, since the ring side's phase restarts at 0.
     - medium
     - None needed in the RTL. The acknowledge falls with the request, and the core side's busy
       flag keeps ``ring_out_ready`` low until a started access has finished. The Specification
       now says so (Clocks).
     - ``ring_reset``, ``core_reset`` (ring reset pulse right after the core side took a write)
   * - X4
     - A rerun after a core reset could carry out the host's next word if the core side read
       the ring side's holding register when the access completes.
     - medium
     - None needed in the RTL. The core side copies the word into its request register when it
       starts and never reads the holding register again. The Specification now says so.
     - ``core_reset`` (next word a write or a read of another register)
   * - X5
     - Near the end of a core reset, whether an answered access runs again depends on the
       synchronizers' timing, so the Interface's promise that its write is found after the
       clear does not always hold.
     - low
     - The Interface now leaves it free whether such a write is found after the clear.
     - ``core_reset`` accepts either value for that write
   * - X6
     - The Specification's count of crossbar wires across a cut between banks, about 520,
       assumed one landing register per partition. With slots kept near their partition the
       middle cut carries about 990.
     - medium
     - The Floorplan section gives 520 as the least and cites the global route of the present
       RTL.
     - global route of the build of 4413172, no overflow
   * - X7
     - The Crossbar budget said a port goes on to the next bank while its descriptor waits in
       the slot. A port is held while its slot and skid entry both hold descriptors of one
       bank, so it goes on only after three of a run of four were taken.
     - low
     - The budget was restated for runs of four. It now counts runs of 16 and 32 (Q1).
     - ``skewed_spray``
   * - X8
     - The ports' own limit is 3.36 / 2 = 1.68 times the required rate, not 1.67.
     - low
     - Corrected.
     -

Review of the per-bank queues
-----------------------------

The landing slots of X1 still held the ports below 200 Gb/s when every port carried 16 frames of
one bank in a row (Q1). The fix moves the queueing into the partition. The RTL and the documents
of the change were then read against each other, the FIFO and the crossbar were simulated alone
with random traffic, runs of one bank and core resets that reach the two levels one cycle apart
(100,000 cycles for each of six seeds, no loss, repeat or reorder), and both were timed after a
synthesis of their own (Q2 to Q10).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - Every port carries 16 frames of bank 0, then 16 of bank 1, of bank 2 and of bank 3, in
       step, with one port late. A port was held while its slot and skid entry held descriptors
       of one bank, so it went on only after 15 of a run were taken, and the ports moved through
       their runs together. The block took about 1.15 descriptors a cycle against 1.19, and the
       backlog after a refusal never drained.
     - high
     - Four queues of 32 entries a bank in the partition's FIFO, two credits a bank, and two
       landing entries per port and bank at the top (Bank pipeline, Crossbar). The budget counts
       runs of 16 and 32 (Specification, Throughput, Crossbar).
     - ``skewed_spray``, runs of 16 (no refusal from reset, then recovery from a refusal)
   * - Q2
     - The space check for ``rx_tready`` added the next cycle's queue counts, so the bank choice
       lay on its path. After the partition's clock stage it was the worst path, at 0.5 ps.
     - high
     - The check reads the registered counts and holds them one entry lower, since the sum
       rises by at most one a cycle.
     - the partition's timing at sign-off
   * - Q3
     - The four-state reset check did not compile. Icarus refused two variable indices into a
       two-dimensional packed array, and its partition still named ``desc_ready``.
     - high
     - The credit flops are written in generate loops, and the check's partition takes
       ``desc_credit``.
     - ``make reset-xcheck``
   * - Q4
     - The requirements give a 128-deep descriptor FIFO. A port whose packets all go to one bank
       now holds at most 23 descriptors before ``rx_tready`` falls, where one FIFO held 120.
     - medium
     - Kept, because a busy bank must not hold back the others. The Specification states it
       (Memories).
     - ``skewed_spray``, ``backpressure``
   * - Q5
     - The timeout limit was argued from a full 128-entry FIFO. A gap filler now waits behind
       its bank's queue of 34 entries, and before that at the port while another bank's full
       queue holds ``rx_tready`` low.
     - medium
     - Restated: about 1,090 cycles, inside the smallest limit by a factor of 3.7 (Interface,
       Contexts and timeout; Bank pipeline).
     - ``timeout``
   * - Q6
     - The crossbar grows from 2,468 to 3,960 flops and from 20 to 32 clock gates in a synthesis
       of its own, and each ``desc_data`` bit drives 8 registers instead of 5.
     - medium
     - The top is synthesized, placed and routed again, and the run record gives its figures.
     - the top's global route and sign-off
   * - Q7
     - A reset pulse that reached the partitions' synchronizers and not the top's would leave
       credits and counts out of step, and descriptors would be lost or repeated.
     - low
     - None in the RTL. ``rst_n`` must be low for longer than three cycles (Integration notes,
       Resets), and the Bank pipeline repeats the rule.
     - ``core_reset`` (resets of 4 to 16 cycles)
   * - Q8
     - A descriptor that arrives while another bank's read returns goes into its queue and
       leaves two cycles later than by the bypass.
     - low
     - Counted as contention for the latency bound (Bank pipeline, Crossbar).
     - ``latency``
   * - Q9
     - The Interface gave no rule for the partition's credits, which a verifier of the
       hardened partition needs.
     - low
     - Added to the pins of ``rss_port``.
     -
   * - Q10
     - The partition's SDC comment gave ``desc_credit`` 600 ps inside the partition, the
       Specification 570.
     - low
     - Corrected to 570.
     -

Findings of the model checking
------------------------------

The Murphi models (Model checking) found two outcomes of the Interface rules that are still
open. Both come from a flow that loses its way to a replacement and later misses in its set.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - Flow 0's number 0 is delivered, two other flows replace it in its set, and a resent
       copy of its 0 then misses, starts a new entry at E = 0 and is delivered in order a
       second time.
     - medium
     - None yet. A miss cannot tell a new flow from a replaced one in a two-way table without
       more state per set, such as a short history of evicted tags. The outcome stands as the
       Interface states it, and the item is open.
     - message model, trio configuration; ``replaced``
   * - M2
     - After such a replacement, flow 0's number 1 misses, starts at E = 0 and is staged to
       wait for number 0, which left long before. It leaves only through the timeout with
       false gap and timeout bits, once for every replacement within a flow's first 17 numbers.
     - medium
     - None yet, for the same reason. A set shared by three active flows costs one timeout
       each time. The workload keeps at most two flows a set, so it does not meet it.
     - message model, trio configuration; ``replaced``
