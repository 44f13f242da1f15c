Compare stage of the banks
==========================

The first placement of ``rss_top`` missed timing by 329 ps, with 1,330 failing endpoints. The
worst paths all ended in the flow banks:

.. code-block:: text

   g_bank[2].u_bank.wr_word[51]/D (SDFHx1_ASAP7_75t_L)  942.6 1271.3 -328.7 (VIOLATED)
   g_bank[3].u_bank.drain_left[13]/D (SDFHx1_ASAP7_75t_L)  936.9 1255.6 -318.7 (VIOLATED)
   context_active[62]/D (SDFHx1_ASAP7_75t_L)  942.2 1259.1 -316.9 (VIOLATED)

The worst path started at the timeout scan's ``scan_bank`` flop in a context store and ran
through the bank's freeze logic, the tag match, a 16-bit subtraction and the new-entry
multiplexer into the flow-table write register, about 40 levels. The compare-and-update was one
stage, and the freeze that held the front of the pipeline was computed in the same cycle.

The fix was in the RTL. The compare became two stages, CA (tag match, both ways' range flags,
E + 1 and S + 1 from flops) and CB (classify, allocate, write). A follower of the same set waits a
cycle instead of freezing the whole front, the context read is issued from CA, and the context
stage decides from flops. The Bank pipeline document gives the details. Latency went from 15 to
16 of the 18 cycles, and one bank's capacity with half its descriptors staged stayed at 0.66
a cycle.

.. list-table::
   :header-rows: 1

   * - endpoint group (flat synthesis of flow_bank, ideal clocks, ps)
     - before
     - after
   * - flow macro write data
     - 1,102
     - 665
   * - set word register
     - 1,078
     - 636
   * - active mask and releases
     - 1,128
     - 618
   * - drain engine
     - 895
     - 531

Placed again (flow of eeb248b, RTL of 2f3a46a), the top's worst slack in ``func`` is +60.6 ps,
on ``qm1_ready`` into an output FIFO count, and no path through the banks is within 115 ps of
failing. The top's own logic grew from 33,227 to 37,757 cells.

The compare-and-update path of the design review's R13 now ends at the flow macro's write data
pins, since CB writes the macro directly. Its worst instance after placement (a session on the
placed database of the second placement, SS, ``func``, placement parasitics):

.. code-block:: text

   Startpoint: g_bank[3].u_bank.rotated[5] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[3].u_bank.u_flow_low.u_macro (rising edge-triggered flip-flop clocked by clk)
                 803.8 ^ g_bank[3].u_bank.u_flow_low.u_macro/wdata_in[43] (fakeregfile_128x64)
          -30.0  970.0   clock uncertainty
          -50.0  920.0   library setup time
                 116.2   slack (MET)

The macro's read data is registered at the start of CA, 365 ps after the clock with the 1.14
derate on its 218 ps clock-to-output, and that path has 586 ps to spare. The macro's 50 ps setup
is the typical view's and carries no derate, so both figures are estimates.
