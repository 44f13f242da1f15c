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
