Integration notes
=================

``rss_top`` is the receive flow-steering and reorder unit of the four-port 200GbE data
processing unit. It is one hard block on ASAP7 of 405.888 x 202.944 um, with four copies of the
``rss_port`` partition along its south edge and the flow-tracker banks above them. It takes the
four receive streams from the MAC and hands two descriptor streams to the queue manager, in
sequence order within each flow. What is seen at the pins is defined in the Interface, and sizes
and timing are derived in the Specification.

Every figure below names the run that made it. Figures of both levels come from the release run
of 667b1cd (run record Release run of 667b1cd), in which the partition is signed off and the top
is not; the top's layout will change where it still misses. Figures of the partition are those
of its signed-off database, which every run since b5893f4 has rebuilt unchanged.

Pins
----

Every signal pin sits on the block's edge. Pins on M4 and M5 are 24 nm wide and 96 nm deep, and
pins on M7 are 32 nm wide and 128 nm deep. Bus bits run in bit order from west to east on the
south and north edges and from south to north on the west edge. Positions are the pin centres
along the edge, in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 7 17 15 15

   * - edge
     - pins
     - direction
     - layer
     - position (um)
     - budget in ``func``
     - budget in ``shift``
   * - south
     - ``rxN_tdata[255:0]``, ``rxN_tkeep[31:0]``, ``rxN_tuser[63:0]``, ``rxN_tvalid``,
       ``rxN_tlast``
     - input
     - M5
     - 10.332 to 94.092 for port 0, the same plus 100.416 for each further port
     - input delay 400 ps
     - input delay 4.5 ns
   * - south
     - ``rxN_tready``
     - output
     - M5
     - 94.332 for port 0, plus 100.416 for each further port
     - output delay 400 ps
     - output delay 4.5 ns
   * - north
     - ``qm0_desc[127:0]``, ``qm0_valid``
     - output
     - M7
     - 2.896 to 194.704
     - output delay 500 ps
     - output delay 4.5 ns
   * - north
     - ``qm0_ready``
     - input
     - M7
     - 196.176
     - input delay 500 ps
     - input delay 4.5 ns
   * - north
     - ``qm1_desc[127:0]``, ``qm1_valid``
     - output
     - M7
     - 209.680 to 401.488
     - output delay 500 ps
     - output delay 4.5 ns
   * - north
     - ``qm1_ready``
     - input
     - M7
     - 402.960
     - input delay 500 ps
     - input delay 4.5 ns
   * - west
     - ``ring_in[47:0]``
     - input
     - M4
     - 10.764 to 39.276
     - 4.5 ns against ``ring_clk``
     - 4.5 ns against ``ring_clk``
   * - west
     - ``scan_in[7:0]``
     - input
     - M4
     - 40.476 to 44.700
     - 400 ps, bit 7 4.5 ns against ``ring_clk``
     - 4.5 ns
   * - west
     - ``clk``
     - input
     - M4
     - 94.716
     - clock, 1.0 GHz
     - clock, 100 MHz
   * - west
     - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - input
     - M4
     - 97.692, 99.708, 101.724, 103.692
     - ``ring_clk`` at 100 MHz, ``scan_en`` held at 0
     - ``ring_clk`` at 100 MHz, ``scan_en`` held at 1
   * - west
     - ``ring_out[47:0]``, ``ring_out_ready``
     - output
     - M4
     - 107.532 to 185.052
     - 4.5 ns against ``ring_clk``
     - 4.5 ns against ``ring_clk``
   * - west
     - ``scan_out[7:0]``
     - output
     - M4
     - 186.684 to 197.964
     - 400 ps, bit 7 4.5 ns against ``ring_clk``
     - 4.5 ns

Each stream's pins sit straight below the matching pins of its partition, and ``qm0`` and
``qm1`` sit above their bank pairs. The ring and scan inputs line up with partition 0's own pins
across the end channel, and the core clock pin is at the height of the band's south edge.

Every budget is the delay outside the block, and it counts from the mean clock arrival at the
block's own registers, so the neighbour's launching or capturing flop should be clocked at that
mean arrival (527.2 ps after the ``clk`` pin at SS, 399.1 ps at TT and 325.1 ps at FF in the release run's sign-off; 406.1, 302.2 and 242.4 ps for ``ring_clk``).
Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. ``rst_n`` and
``ring_rst_n`` are asynchronous and have no budget. ``scan_en`` must stay at 0 in functional
operation, because its paths to the scan flops are timed only in ``shift``, at 100 MHz.

The top does not meet its own timing yet. In the release run, sign-off read a setup slack of
-13.2 ps at SS on three endpoints and a hold slack of -0.9 ps at FF on one, all inside the block.
The 287 port registers lie within 25.6 ps of their mean clock arrival at SS, which sign-off's
port skew check accepts (limit 50 ps).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core clock of the MAC side, the banks and the queue manager side
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - configuration ring, asynchronous to ``clk``

The MAC and the queue manager balance their clock trees to this block. The insertion delay
from the ``clk`` pin to any flop of the block must stay within 590 ps at SS, of which the top's
trunk takes up to 240 ps and a partition's own tree up to 350 ps, and skew across the block
within 100 ps. The table gives the arrival of a rising edge at every clock sink of the block,
flops, latches and SRAM clock pins of the top and of all four partitions, timed flat with the
extracted parasitics of both levels and the long-life derates. The edge starts at the pin with
no driver in front of it, so the neighbour adds its own driver. Earliest and latest are the
early and late arrivals, and the mean and the skew are taken over the sinks' mid arrivals.

.. list-table:: Clock arrival from the block's pins (release run of 667b1cd, ``make views-compare LEVEL=rss_top``)
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 393.8
     - 497.0
     - 596.7
     - 121.2
   * - ``clk``
     - TT
     - 297.3
     - 381.5
     - 464.3
     - 103.1
   * - ``clk``
     - FF
     - 242.1
     - 315.3
     - 388.7
     - 94.3
   * - ``ring_clk``
     - SS
     - 346.6
     - 420.9
     - 565.8
     - 147.4
   * - ``ring_clk``
     - TT
     - 260.3
     - 327.0
     - 426.4
     - 112.5
   * - ``ring_clk``
     - FF
     - 210.6
     - 273.3
     - 345.9
     - 92.4

The project's flat timing check of the same run, which drives the clock pin through a BUFx4 as
the SDC does, reads 615.1 ps of insertion and 121.2 ps of skew for ``clk`` at SS and 397.3 ps and
94.3 ps at FF, and 147.4 ps of skew for ``ring_clk`` at SS. Insertion and skew miss at SS, and
both stand on the pending list. The partition's own tree, from its ``clk`` pin, spans 168.1 to
254.9 ps at SS, 131.5 to 197.0 ps at TT and 110.7 to 164.4 ps at FF, with a skew of 50.2, 37.2
and 30.4 ps (``make views-compare LEVEL=rss_port`` on the signed-off partition).

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the configuration ring. Both are active low and
may be asserted at any time without regard to either clock. Each is released inside the block
through a two-stage synchronizer at each level. The block has no asynchronous flops, so a reset
acts only while its own clock runs, and it must be held low for longer than the three cycles
of that clock that it takes to act. The two resets are independent, and either may be applied
alone in mid-traffic. What each one alone does is given in the Interface, section Resets.

After ``rst_n`` is released, the block clears its flow table for 128 cycles. ``rx*_tready`` and
``qm*_valid`` stay 0 until the clear ends, so the MAC needs no reset sequencing of its own.
A typical start-up is as follows:

#. Hold both resets low while both clocks run, for more than three cycles of each.
#. Release ``ring_rst_n`` and ``rst_n`` in either order.
#. Wait for ``ring_out_ready`` before the first ring access, and for ``rxN_tready`` before the
   first beat on port N.

``ring_out_ready`` is the ring's ready bit. It is the AND of every node's synchronized ring
reset, and it rises only once no node still waits for the core side to finish an access from
before a reset. The host sends a word only while it is 1, so no node is handed a word while it
is in reset.

Configuration ring
------------------

The host reaches every register through a ring of five nodes (ports 0 to 3, then the top). A
ring word is {valid [47], write [46], node [45:43], address [42:32], data [31:0]}, and the
registers are listed in the Interface, section Configuration ring. The host works as follows:

#. Wait until ``ring_out_ready`` is 1.
#. Drive one word with the valid bit set for one ``ring_clk`` cycle, and zero words after it.
#. Wait for the word to come back on ``ring_out`` with the valid bit set. A read returns its
   data in the data field, and a write returns the data as written.
#. Send the next word.

A word addressed to no node (node number 5 to 7) comes back unchanged. When the host drives it
after rising edge n of ``ring_clk``, it is on ``ring_out`` after edge n + 5, so the host samples
it at edge n + 6. If ``ring_out_ready`` falls while a word is out, that access is lost, and the
host sends it again once ``ring_out_ready`` is 1. The RSS key should be written while the ports
are idle.

Scan
----

The block has full scan with eight chains. Chains 0 to 6 hold ``clk`` flops and chain 7 holds
the ``ring_clk`` flops, so no chain changes clock. Each chain runs from ``scan_in[k]`` through
the top's own segment, then through partitions 0, 1, 2 and 3, to ``scan_out[k]``. A lockup latch
(DLLx1) sits at each of the four crossings between levels, which makes 32 in the block.

.. list-table:: Chain lengths in flops (release run of 667b1cd, unchanged since the second top pass, and the signed-off partition)
   :header-rows: 1

   * - chain
     - clock
     - top segment
     - each partition
     - whole chain
   * - 0
     - ``clk``
     - 1,381
     - 365
     - 2,841
   * - 1
     - ``clk``
     - 1,380
     - 366
     - 2,844
   * - 2
     - ``clk``
     - 1,382
     - 365
     - 2,842
   * - 3
     - ``clk``
     - 1,380
     - 367
     - 2,848
   * - 4
     - ``clk``
     - 1,381
     - 365
     - 2,841
   * - 5
     - ``clk``
     - 1,380
     - 366
     - 2,844
   * - 6
     - ``clk``
     - 1,381
     - 367
     - 2,849
   * - 7
     - ``ring_clk``
     - 104
     - 104
     - 520

Shift mode holds ``scan_en`` at 1 with both clocks at 100 MHz, and chain 7 shifts on
``ring_clk``. The scan flops (SDFH) have an inverting output only, so a chain can invert, and
its polarity is taken from the netlist. ``scan_out`` is 0 in the RTL, since the chains are
stitched in the netlist. The project's scan shift simulation flushed a pattern through all eight
chains of the release run's netlists with no mismatch (34.6 minutes of Icarus at the top).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid ends in M8 and M9 straps of
1.6 um at a 5.4 um pitch across the whole die, and the chip grid joins them. In the top's LEF
both the M8 and the M9 straps are supply pins. The free tracks between the straps may carry the
chip's own wires, since nothing of the block's but its grid lies above M7. Inside the block, M7
straps over each partition join the partition's M6 supply straps, which are its supply pins, to
the M8 and M9 mesh.

.. list-table:: Power with the workload's activity, at TT (release run of 667b1cd)
   :header-rows: 1

   * - part
     - power (mW)
     - run
   * - whole block
     - 181.8
     - sign-off of the top
   * - four partitions
     - 87.7 (21.93 each)
     - sign-off of the partition
   * - the top's 14 SRAM macros
     - 66.6
     - sign-off of the top, less the partitions
   * - the top's own logic and clock tree
     - 27.5 (clock tree 11.6)
     - sign-off of the top

The SRAM figures come from the kit's typical-only views at the workload's activity and are
estimates. They are well above the 1.5 mW for each macro that the Specification assumes. The
top's own logic carries 9,657 hold buffers in the release run, inserted for about 4,200 hold
endpoints that failed before repair, 2,249 of them scan inputs.

Static IR drop adds across the levels, so each level keeps 1.5% of the supply and the block 3%
in all. The partition reads 0.70% in its sign-off run. The top reads 1.63% on ``VDD`` and 1.34%
on ``VSS`` in the release run, worst in the 6 um strip between partition 2 and the south edge,
so its ``VDD`` share is not met yet.

Hand-off views
--------------

``make views LEVEL=rss_top`` and ``make views LEVEL=rss_port`` write the views of each level
under ``build/LEVEL/views``, and ``make backend`` and ``make signoff`` build them too. Every view
is written from the level's final routed database. The Liberty models are written in one
session for each corner, from the functional constraints without their driving cells, since
the model would otherwise count the driver into every arc. The LEF abstract is then held to the
database by the project's check, which ``make views`` runs.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - view
     - contents
     - corner
     - mode
   * - ``LEVEL.gds``
     - full layout, at the top with the partitions' layout merged in
     - every corner
     - every mode
   * - ``LEVEL.lef``
     - abstract: signal pins as placed, supply pins, obstructions over the whole outline on the
       signal layers (M1 to M7 at the top, M1 to M6 in the partition)
     - every corner
     - every mode
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of the ports, one for each corner
     - SS, TT or FF
     - ``func``
   * - ``LEVEL.v``
     - final gate netlist with scan, which at the top instantiates ``rss_port`` four times
     - every corner
     - every mode
   * - ``LEVEL.spef``
     - extracted parasitics, one SPEF for every corner because the kit has one set of
       extraction rules. The top's SPEF leaves each partition to the partition's own.
     - every corner
     - every mode
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as the timer holds them on the routed level, with the long-life
       derates and limits resolved and each port budget referred to the register nearest the
       mean clock arrival
     - every corner
     - ``func`` or ``shift``

To time the block flat, read the top's netlist and the partition's netlist, link ``rss_top``,
read the top's SPEF and then the partition's SPEF once for each of ``u_port0`` to ``u_port3``
(``read_spef -path``), and read the top's SDC of the mode.

The LEF's supply pins on M8 are added to what OpenROAD's abstract writer gives. The writer
obstructs every layer that holds a shape over the bounding box of the level's shapes, which at
the top stopped 2.184 um short of the east edge, where no pin sits, and covered the supply pins
on M8 and M9. The views step therefore obstructs the whole outline on the signal layers and
nothing above them, and makes the M8 straps pins of their nets.

Timing models against the routed block
--------------------------------------

``make views-compare`` times a few ports of each kind in three ways at each corner: the
Liberty model alone, the model with the long-life cell derates applied as a parent level
applies them (late 1.09, early 0.95), and the routed netlists flat with their parasitics and
every long-life derate. Every port is timed against its clock's edge at the block's pin. For an
input the table gives the setup and hold requirement at the pin, as a Liberty constraint states
it, and for an output the latest and the earliest clock to output into 4 fF.

.. list-table:: rss_top, model with the parent's derates / routed block in ps (build of ab4defb)
   :header-rows: 1

   * - port, figure
     - SS
     - TT
     - FF
   * - ``rx0_tdata[0]`` setup
     - -162.8 / -162.4
     - -158.8 / -158.2
     - -153.2 / -152.5
   * - ``rx0_tdata[0]`` hold
     - 316.7 / 318.2
     - 263.7 / 264.5
     - 238.2 / 238.6
   * - ``qm0_ready`` setup
     - -68.4 / -68.4
     - -72.1 / -72.1
     - -73.9 / -73.9
   * - ``qm0_desc[0]`` latest
     - 733.9 / 734.6
     - 551.7 / 552.3
     - 449.9 / 450.4
   * - ``qm0_desc[0]`` earliest
     - 615.2 / 615.7
     - 463.9 / 464.5
     - 378.6 / 379.2
   * - ``ring_in[47]`` setup
     - 209.8 / 210.3
     - 113.0 / 113.5
     - 61.6 / 62.2
   * - ``ring_in[0]`` hold
     - 283.4 / 285.4
     - 229.1 / 230.2
     - 198.7 / 199.4
   * - ``rx0_tready`` latest
     - 692.6 / 697.8
     - 528.0 / 531.3
     - 435.1 / 437.3
   * - ``ring_out_ready`` earliest
     - 633.4 / 633.9
     - 471.6 / 472.1
     - 379.2 / 379.7

.. list-table:: rss_port, model with the parent's derates / routed partition in ps (build of a87e2a7)
   :header-rows: 1

   * - port, figure
     - SS
     - TT
     - FF
   * - ``rx_tdata[0]`` setup
     - -41.6 / -41.6
     - -47.1 / -47.1
     - -46.4 / -46.4
   * - ``desc_credit[2]`` setup
     - -19.4 / -19.4
     - -28.7 / -28.7
     - -32.4 / -32.4
   * - ``desc_credit[2]`` hold
     - 127.2 / 127.2
     - 105.0 / 105.0
     - 96.1 / 96.1
   * - ``desc_data[0]`` earliest
     - 282.1 / 282.5
     - 210.7 / 211.0
     - 169.4 / 169.9

OpenSTA sets the derates aside while it writes a model, so the views step puts them back. It
times every arc of the model on the routed level with the long-life derates and without them,
and shifts the arc's tables by the difference. A setup or hold constraint carries the whole
difference, because a parent's cell derates never reach a check. A clock-to-output arc is
written so that the parent's cell derates give the routed figure, and each output has a second
arc, marked ``sdf_cond : "early"``, for its earliest clock to output. The models must therefore
be timed with the long-life cell derates on the block instance, as the top's SDC does. With them
the partition's models match the routed partition within 0.6 ps on every compared port at SS,
TT and FF, and the top's models match the routed block within 5.2 ps. Read alone, an output's
latest clock to output is 9% low and its earliest 5% high. The largest difference at the top,
5.2 ps of latest clock to output at ``rx0_tready`` at SS, optimistic, is on a path out of a
partition, which the top's model sees through the partition's model. A chip should keep 6 ps of
margin at the top's ports for it or time the block flat with its netlists and SPEF. Through the
partition's models the top reads the same worst setup and hold as flat timing (0 ps at SS and
+0.2 ps at FF), and the project's flat timing stays the reference for paths across the
partition boundary.
The model's clock tree attributes are underated too, and they count the partitions' clock pins
among the sinks, so the clock figures above should be used instead of them. The full tables of
both levels are written to ``build/LEVEL/reports/views_compare.rpt``.

Long-life set-up
----------------

The long-life set-up is derived from the installed ASAP7 kit by ``flow/longlife.tcl``, which
needs only Tcl and ``FLOW_HOME``. A chip integrator runs it against the kit in use:

.. code-block:: text

   env -i PATH=$PATH FLOW_HOME=$FLOW_HOME tclsh flow/longlife.tcl OUTPUT_FOLDER

It checks that the kit has exactly one library of each cell family and flavour at SS, TT and
FF, that SS is characterized at 0.63 V and 100 C, that the macro views are typical only and
carry no OCV tables, and that the routing layers of the clock-layer rule exist. It fails with a
message and a non-zero exit on anything else. It writes two files into the folder:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - contents
   * - ``longlife.tcl``
     - variables in the namespace ``::longlife``: the kit's LEF, GDS and Liberty files by corner
       and flavour, the derates (cells late 1.09 and early 0.95, typical-only macros 1.14 and
       0.90, nets 1.05 and 0.95), the maximum transition (45 ps on clock paths, 90 ps on data),
       and each level's top signal layer and clock layers with the 90% share
   * - ``longlife.mk``
     - the same file lists and layers as make variables

The block's SDC sources ``longlife.tcl`` and sets its derates and limits from these variables.
A chip SDC applies them the same way:

.. code-block:: tcl

   source OUTPUT_FOLDER/longlife.tcl
   set_timing_derate -late -cell_delay $::longlife::derate(cell_late)
   set_timing_derate -early -cell_delay $::longlife::derate(cell_early)
   set_timing_derate -late -net_delay $::longlife::derate(net_late)
   set_timing_derate -early -net_delay $::longlife::derate(net_early)
   set_max_transition $::longlife::max_transition_data [current_design]
   set_max_transition -clock_path $::longlife::max_transition_clock [all_clocks]

Run from an empty folder with only ``PATH`` and ``FLOW_HOME`` set, the script wrote both files
identical to the project's own set-up, and without ``FLOW_HOME`` it stopped with an error (run
record Hand-off views of both levels).

What rests on estimates
-----------------------

- Every timing figure of a path through an SRAM, its arcs in the block's Liberty models
  included, because the SRAM views are typical only. They are derated by 10% at every corner
  (late 1.14 with the aging derate, early 0.90).
- The SRAMs' power and every IR drop that rests on it.
- Every figure of the top, which comes from the release run and will change where the top still
  misses.
