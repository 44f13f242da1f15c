Verification: coverage, mutants and the workload
================================================

This record covers the testbench's coverage and mutant runs at both levels, the figures that the
``workload`` run now checks itself, and the activity that the power and IR checks read. The
sections below were first run on the RTL of 10fc27e. The coverage and mutant figures were run
again on the RTL of af1e106 (the crossbar's landing slots and the ring handshake's phase) with the
bench of b66d2b5, which adds ``skewed_spray`` and a sweep in ``core_reset``. That run used
``--only lock,design,bench,coverage,mutants`` with ``-j 4`` at the top and ``-j 3`` in the
partition. They were run once more on 9d02f90 (the per-bank descriptor queues and credits, and
the bench whose ``skewed_spray`` run begins with runs of 16 frames of one bank), with ``-j 4``
at the top and ``-j 3`` in the partition. Every other run below used ``-j 3`` and its own
``--out`` folder.

Commands
--------

.. code-block:: text

   signoff run signoff/rss_top.toml  --only bench,coverage,mutants -j 3 -v --out OUT
   signoff run signoff/rss_port.toml --only bench,coverage,mutants -j 3 -v --out OUT
   signoff run signoff/rss_port.toml --only power,ir -j 3 -v --out OUT    (before and after the window)
   signoff run signoff/rss_top.toml  --only power -j 3 -v --out OUT       (on the second pass's database)
   signoff run signoff/NAME.toml --only gatesim -j 3 -v --out OUT          (both levels)
   signoff run signoff/NAME.toml --only lock,design -j 3 --out OUT         (both levels)

Coverage
--------

Both levels pass with margin. The figures are those of 9d02f90. The crossbar's and the FIFO's
new lines and branches are all covered, and the context store's arbitration is now covered too,
since the runs of one bank make both banks of a pair retry their context read in one cycle. On
af1e106 the top read 99.627% of lines (1,068 of 1,072) and 98.795% of branches (492 of 498).

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - bar
   * - rss_top
     - 99.811% (1,059 of 1,061)
     - 99.587% (482 of 484)
     - 90%
   * - rss_port
     - 100% (420 of 420)
     - 99.454% (182 of 183)
     - 90%

The uncovered points of the top are the carry out of the low four bits when a timeout command moves its base (``flow_bank.sv`` lines 796 and 797),
and the parser's tag count for a frame of one beat that ends inside its second VLAN tag
(``rx_parser.sv`` line 358), which is also the partition's one uncovered branch. No bar is
missed, so no case was added for them.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - rss_top
     - 27 of 30 (90%, bar 85%)
     - 18 of 20 (90%, bar 70%)
   * - rss_port
     - 28 of 30 (93.3%, bar 85%), one proved equivalent
     - 18 of 20 (90%, bar 70%), one proved equivalent

These are the figures of 9d02f90. On 10fc27e and af1e106 the partition caught 17 of 20 control
mutants, the other figures were the same, and the one more survivor was in the old FIFO's
output register, which the per-bank queues replaced. The mutants drawn on af1e106 and 9d02f90
carry other numbers and line numbers, given below where they differ. Each survivor was read
against the RTL. None of them can be caught at the pins by a test that keeps to the Interface.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no pin sees it
   * - top 0, ``ring_node.sv:113`` (af1e106 and 9d02f90: line 128)
     - the holding register of port 0's ring node loses its reset
     - the register is loaded on every capture before anything reads it
   * - top 27, ``flow_bank.sv:870``
     - ``aged`` no longer needs ``ctx_valid``
     - ``ctx_phase`` returns to the first phase whenever CTX empties, so the term is redundant
   * - top 30, ``flow_bank.sv:845``
     - a drain reads a slot at three FIFO entries only when two are left
     - it only lowers the bank FIFO's filling. The output register still finds a descriptor in
       every cycle in which the stream takes one, and a refused stream stops the timebase
       whether the FIFO is full or not
   * - top 99 (9d02f90: 98), port 30 (9d02f90: 31), port 93 (af1e106: 94, 9d02f90: 95)
     - clock gate enables of the key window and the descriptor register held open, and
       ``key_written`` inverted
     - each register then loads the value that it already holds, or the key window settles one
       cycle later after a key write, which the Interface leaves undefined for packets in
       flight
   * - top 107, ``port_registers.sv:67``
     - a key word is written in the cycles after its access instead of during it
     - it writes the same value, and the word is complete before the ring word returns
   * - port 11, ``sram_128x64.sv:14``
     - the descriptor FIFO's high register file reads in every cycle
     - the extra reads go to the read data register, which is taken only after an issued read
   * - port 97 (af1e106 and 9d02f90: 102), ``sync_bit.sv:12``
     - a ring node no longer waits for a core access that started before a ring reset
     - see below

Port mutant 97 is the one that guards a specified rule (Interface, Configuration ring). After a
ring reset a node must keep ``ring_out_ready`` low until a core access started before the reset
has finished. The only core access that waits long is one that waits out the 128-cycle flow
table clear after a core reset. We added a case to the ``core_reset`` run that sends such a
write, pulses ``ring_rst_n`` for a single ring cycle right after the core side has taken it, and
then writes the same register in the first cycle after ``ring_out_ready`` rises. Against a bench
built with the mutant it gave:

.. list-table::
   :header-rows: 1

   * - ring reset
     - ``ring_out_ready`` rose after the core reset's release, RTL
     - with mutant 97
   * - four ring cycles (the existing case)
     - 219.9 ns
     - 169.9 ns
   * - one ring cycle (the new case)
     - 219.9 ns
     - 139.9 ns

Even after the shortest ring reset, the nodes' synchronizers, the settling count and the ready
chain through five nodes take longer than the clear, so the waiting write has landed before a
new word can reach the node, and both writes land with the mutant too. The rule therefore
cannot be broken at 1.0 GHz against a 100 MHz ring, and the mutant survives. The case stays in
the bench as a test of the shortest ring reset with an access in its first cycle. The guard
would matter with a slower core clock or a longer clear.

A reset fault in the ring synchronizers
---------------------------------------

``sync_bit.sv`` line 15 clears each synchronizer's output during its domain's reset. With the
line removed, the output keeps its last value through the reset, and every bench run passed at
both levels. Only the core side's request synchronizer can show it. When ``rst_n`` falls in the
last two or three cycles before a node's word comes back, the request synchronizer still reads
1 when the reset reaches it, and keeps reading 1 through the reset, although the ring side has
already dropped the request. After the clear the node then runs the access again, so a write
lands in the freshly reset register. The existing ``core_reset`` cases put the reset at other
times, where the specification lets the write land either way.

The Interface (Resets) now states the outcome: an access whose word is back on ``ring_out`` by
the third ``clk`` edge after ``rst_n`` falls never runs again. ``core_reset`` ends with eight
TIMEOUT writes to the top node, the last on the ring, with ``rst_n`` falling from six cycles
before the word's undisturbed return to one cycle after it. Run directly in the bench built
by the sign-off command's Verilator line, with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1

   * - RTL
     - trials with the word back by the third edge, reset falling first
     - result
   * - as committed
     - 3 of 8
     - BENCH PASS, TIMEOUT reads 4,096 after every clear
   * - line 15 removed
     - 3 of 8
     - BENCH FAIL at edges 3 and 2, TIMEOUT reads the value written (225,767 and 564,726)

With the reset falling right after the edge before the return (edge 1) the fault is not seen,
since the synchronizer's first stage samples the low request before the reset reaches it. The trials at edges 4 to 6
and after the return pass with both RTLs. The other runs (``ring``, ``ring_reset``) pass on the
faulty RTL, as before.

Workload figures
----------------

The ``workload`` run printed ``port_gbps_min`` for the design goal, but it did not fail on a low
figure, and it said nothing of latency. It now states each figure that the exit criteria name,
and fails the run when one misses its bound:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - measured
   * - ``port_gbps_min``, slowest port over the 2,000-cycle window, 84 bytes a frame
     - at least 200
     - 334.992
   * - ``uncontended_latency_max_cycles``, one frame at a time after the sustained traffic
     - at most 18
     - 15
   * - ``flows_in_order``, flows whose descriptors left in sequence order, one per frame sent
     - 64 of 64
     - 64

The run sprays 64 flows over the four ports with a skew of 0, 6, 12 and 18 cycles. At 200 Gb/s
the ports took 609, 606, 603 and 600 frames with ``rx*_tready`` high throughout, which the run
already checks. 3,072 of the 8,448 sustained descriptors were staged. After the sustained
traffic, each flow sends one more frame alone, so that every port meets every bank four times,
and the latency bound is checked there. Under load the banks contend, and the run only reports
that latency: at 200 Gb/s, 1,611 of 1,617 descriptors that were not staged left within 18
cycles, the slowest after 21. The ``latency`` run still gives ``latency_max_cycles`` (16, with
IPv6 and VLAN frames) for the goal, under a name that the workload does not print.

To see that the checks fail, a copy of the bench with the bounds set to 400, 14 and 65 was built
and run. It printed ``BENCH FAIL workload: ... port_gbps_min is 334.992, below 400``, the same
for the other two, and ``BENCH FAIL workload: 3 failures``.

Activity for power and IR drop
------------------------------

Sign-off's power check already took its activity from the ``workload`` run, which it picks by
name, and annotated 100% of the pins at both levels (bar 95%). It averaged over the whole run,
though, in which the ports are idle for the first 12 us, while the ring programs the keys and
tables, and for most of the last 4.6 us. Both sign-off
configurations now name the run and limit the activity to the measurement window, from
``window_start_ns`` to ``window_end_ns``.

.. list-table::
   :header-rows: 1

   * - run
     - activity
     - annotated pins
     - power, TT
     - of which macros
     - IR drop VDD / VSS
   * - rss_port, whole run
     - 0 to 21,855 ns
     - 100% of 77,534
     - 16.11 mW
     - 13.85 mW
     - 0.448% / 0.691%
   * - rss_port, window
     - 15,213 to 17,213 ns
     - 100% of 77,534
     - 21.93 mW
     - 13.96 mW
     - 0.451% / 0.696%
   * - rss_top, second pass, whole run (earlier whole sign-off run)
     - whole run of the bench of that time
     - 100% of 222,498
     - 142.33 mW, partitions at 16.25 mW each
     - 131.44 mW
     - 3.75% / 2.71%
   * - rss_top, second pass, window
     - 15,213 to 17,213 ns
     - 100% of 222,498
     - 95.01 mW, partitions not counted
     - 66.55 mW
     - not run

The partition's logic takes 8.0 mW in the window against 2.3 mW over the whole run, but its
drop is set by the register files and moves by 0.005%. The top's own cells take 28.5 mW in the
window against 10.9 mW. In the top's power run the partitions counted only with what their
Liberty states, which is nothing, because this build held no whole sign-off run of the
partition. With the partition's window figure the top comes to about 183 mW (estimate). The
SRAM figures come from the kit's typical Liberty (2.8 to 5.5 mW a macro) and not from the 1.5 mW
that the requirements assume, because the configurations set no ``macro_mw``.

Not run, and what follows
-------------------------

- The top's ir check was not run on the windowed power, to keep off a machine shared with a
  route. Its drop will rise from 3.75%, which already misses.
- ``gatesim`` passed at both levels with the changed bench (22 of 22 items each, the top on the
  second pass's netlists), and so did ``lock`` and ``design``. No other check was run.
- The partition's ``record`` check will fail on ``power_mw`` (16.25 recorded, 21.93 now) until
  the next whole run of the partition is recorded with ``--record``.
