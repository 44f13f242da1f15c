Clock transition on every clock pin
===================================

The specification limits the transition on clock nets to 45 ps. The SDC sets that limit with
``set_max_transition -clock_path``, but the timer in the flow's sessions holds clock pins to the
90 ps data limit (design review, C19), and the sign-off command's electrical check reads the
clock limit at the sinks only, at TT. A buffer or clock gate inside the tree was therefore held
to 90 ps by both. The flat timing sessions now trace every clock network from its source through
buffers, inverters and clock gates and hold each pin met, sinks included, to 45 ps in both modes
at SS and FF on the extraction (``clock-transition-LEVEL``).

The partition was built alone in a clean clone at 7b7551b from an empty build folder, with the
thread counts of the make file. Its partition flow is that of a87e2a7, and it gave the same
figures as the build of a87e2a7 (flat setup +51.4 ps and hold +5.6 ps, ``clk`` 267.3 /
43.1 ps). A second clean clone took that build's stages up to the scan stitch, whose inputs are
unchanged, and ran the tree stage and every stage after it with the tree stage of ee39ca4.
That stage's last edit, which leaves the top's trunks and feeds out of the splits, ran it again
at ee39ca4, and its database came out byte-identical, so the later stages stood. ``make
own-checks LEVEL=rss_port`` then ran every own check of the partition, and ``signoff run
signoff/rss_port.toml --record -j 4`` read SIGNOFF PASS (28 passed) and wrote the partition's
rows of ``runs/signoff.csv``. The top was built only as far as its tree stage (below).

Before: the partition of 7b7551b
--------------------------------

.. code-block:: text

   FAIL func  SS clock_slew worst   50.8 ps at clkbuf_4_1_0_u_hash.g_multi_pass.u_window_gate.gclk/A (limit 45), 15 of 3319 clock network pins over
   PASS func  FF clock_slew worst   42.7 ps at clkbuf_4_1_0_u_hash.g_multi_pass.u_window_gate.gclk/A (limit 45), 0 of 3319 clock network pins over
   FAIL shift SS clock_slew worst   50.8 ps at clkbuf_4_1_0_u_hash.g_multi_pass.u_window_gate.gclk/A (limit 45), 15 of 3319 clock network pins over
   PASS shift FF clock_slew worst   42.7 ps at clkbuf_4_1_0_u_hash.g_multi_pass.u_window_gate.gclk/A (limit 45), 0 of 3319 clock network pins over
   clock-transition-rss_port: MISS ...

Fourteen of the 15 pins are the inputs of the level-4 buffers below the key window's clock gate
(``u_hash.g_multi_pass.u_window_gate``), 45.1 to 50.8 ps. The tree builder drove all 16 of them,
BUFx24 each and spread over 38 x 18 um, from one BUFx24 at the gate, so the root net's wire set
their transition (50.4 ps in the tree stage's estimate, 50.8 ps extracted). The fifteenth is the
input of the root buffer ``clkbuf_0_clk`` at 46.4 ps, which shares the port's net with the delay
chain to the register tree's root. The SDC drives the ``clk`` port with a BUFx4, and the tree
builder put that root at the centre of the partition, 51 um from the pin on the north edge.

Fix
---

The tree stage (ee39ca4) holds the clock nets above the leaves to 40 ps in its placement
estimate. While a load of a clock port's net is over 40 ps, the buffer on it farthest from the
pin moves a tenth of the way towards the pin. A buffer's clock net over 40 ps gets a clone of
its buffer beside it, which takes the loads on one side of the best cut, and a half still over
40 ps is halved again. From 3c324a4 a split is undone when it takes less than 1 ps off its
worst load or puts the net in front over 40 ps. That changes nothing in the partition, whose
tree stage database came out byte-identical at 3c324a4 and at c00f85d, so every figure below
holds for them too.

.. code-block:: text

   clock_port_net               clk, loads at up to 61.9 ps, 8 moves towards the pin, then 38.0 ps
   clock_port_net               ring_clk, loads at up to 43.6 ps, 4 moves towards the pin, then 39.6 ps
   clock_net_split              round 1, clkbuf_0_u_hash.g_multi_pass.u_window_gate.gclk, 16 loads at up to 50.4 ps, 9 moved to clkbuf_0_u_hash.g_multi_pass.u_window_gate.gclk_split1
   clock_load_transition        0 nets above 45 ps, worst 39.6 ps on ring_clk

A first version split such a net into groups of at most eight, like the tree stage's delay nets.
That gave the clock gate three BUFx24 loads, and its output rose from 18.9 to 47.2 ps in the
estimate. Halves leave the gate two loads (32.9 ps in a scratch session on the tree stage's
database) and kept the mean arrival of the gate's flops within 0.2 ps. Moving ``clkbuf_0_clk``
towards the pin also speeds the delay chain to the register tree's root, which shares the port's
net, so every ``clk`` sink arrives earlier.

After: the partition of ee39ca4
-------------------------------

.. code-block:: text

   PASS func  SS clock_slew worst   44.1 ps at clkbuf_macro_u_fifo_u_low_u_macro/Y (limit 45), 0 of 3321 clock network pins over
   PASS func  FF clock_slew worst   33.9 ps at ring_out_q[37]/CLK (limit 45), 0 of 3321 clock network pins over
   clock-transition-rss_port: PASS worst clock transition 44.1 ps (limit 45), both modes at SS and FF

.. list-table::
   :header-rows: 1

   * - figure
     - 7b7551b
     - ee39ca4
   * - clock pins over 45 ps at SS, worst
     - 15, 50.8 ps
     - 0, 44.1 ps
   * - worst clock transition at FF
     - 42.7 ps
     - 33.9 ps
   * - ``clk`` insertion / skew at SS, flat
     - 267.3 / 43.1 ps
     - 262.9 / 41.2 ps
   * - ``clk`` insertion / skew at SS, clock stage estimate
     - 284.9 / 43.6 ps
     - 271.8 / 40.9 ps
   * - setup / hold after global route's repair (estimate)
     - +30.5 / +9.8 ps (FF)
     - +35.0 / +9.8 ps (FF)
   * - flat setup / hold, both modes at SS and FF
     - +51.4 / +5.6 ps
     - +51.4 / +5.8 ps
   * - detailed route
     - 0 violations
     - 0 violations
   * - logic cells after routing, standard cell area
     - 25,384, 3,440.6 um2
     - 25,283, 3,433.3 um2

Every own check of the partition passes on ee39ca4 (scan shift, clock tree 262.9 / 41.2 ps,
trunk share 91.0% of 1,978.5 um, scan-in reach, SLVT 0.4%, flat timing, flat clock, clock
transition, floorplan, reset check). The worst pin left is the output of the FIFO macro's clock
buffer, 0.9 ps under the limit. It drives the two clock pins of one register file and is not
split, since the estimate reads its loads under 40 ps.

The top's tree stage
--------------------

To see that the stage runs at the top, the top was synthesized, placed and taken through its
tree stage on this partition's views, in the same clone, and no further. With the halving
repeated over three rounds and no check, the tree stage at ee39ca4 made 144 splits, and the
landing clock gates' outputs, which fed every clone, rose to 119.6 ps in the estimate
(``clock_load_transition 11 nets above 45 ps``), while on some nets the worst load did not
move at all when its net was halved, since the wire to that one load sets it. With the check of
3c324a4 two such splits were undone for taking nothing off (a landing root and bank 2's
``cb_clock``, 50.4 and 49.3 ps before and after) and three for putting their clock gate's output
over 40 ps (banks 1 and 2's ``ca_clock`` and bank 2's ``rd_clock``, 46.1 to 46.4 ps there):

.. code-block:: text

   clock_port_net               clk, loads at up to 18.3 ps, 0 moves towards the pin, then 18.3 ps
   clock_net_splits             71 kept, 5 undone
   clock_net_split_undone       clkbuf_0_u_xbar.g_landing\[1\].g_entry\[3\].head_clock, worst load 50.4 ps, then 50.4 ps, net in front 18.9 ps, then 30.3 ps
   clock_sink_transition        0 of 12807 above 45 ps
   clock_load_transition        3 nets above 45 ps, worst 50.5 ps on clknet_0_u_xbar.g_landing\[1\].g_entry\[3\].head_clock

The root net of ``u_xbar.g_landing[0].g_entry[1].head_clock``, whose six pins failed the top's
sign-off at 98.3 ps in the build of 5e7d806, went from 49.3 ps to 32.1 ps in the estimate with
one split. The three nets still over 45 ps in the estimate, and every figure after the tree
stage, wait for a build of the top.

Still open
----------

The top has not been built past its tree stage with these steps or on this partition, so its
clock transition check has not run.
