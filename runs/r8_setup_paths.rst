r8: worst setup paths at SS
===========================

These are the 20 worst setup paths of run r8's final database in the
functional mode at SS, from the ECO stage's extracted parasitics, as
``make setup-paths`` (``scripts/setup_paths.tcl``) wrote them. The table below
is an excerpt of its report. In the shift mode every path has more than 1 ns
of slack.

::

    rank   slack  group      depth buffers fanout launch cell% net%   skew span  startpoint -> endpoint
       1    11.7  clk           11      11     55   67.3    89   11  -65.7  150  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice3.u_macro/raddr_in[5]
       2    12.4  clk           14       8     16   69.3    94    6  -81.4  187  u_miss_unit.merge_tag[11]$_DFF_P_/QN -> u_miss_unit.u_prefetch_queue.g_slot[8].index_value[3]$_DFF_P_/D
       3    12.8  clk           14       8     16   69.3    94    6  -81.5  187  u_miss_unit.merge_tag[11]$_DFF_P_/QN -> u_miss_unit.u_prefetch_queue.g_slot[8].index_value[0]$_DFF_P_/D
       4    15.4  clk           13       6     55   67.3    87   13  -65.7  150  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice3.u_macro/ren_in
       5    16.9  clk           12       7      7   65.6    94    6 -143.1  112  u_miss_unit.merge_tag[17]$_DFF_P_/QN -> u_miss_unit.g_entry[19].u_payload_gate.u_cell_split3/ENA
       6    17.1  clk           13       6     55   67.3    88   12  -61.3   75  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice1.u_macro/ren_in
       7    18.0  clk           12       7      7   65.6    94    6 -142.3  109  u_miss_unit.merge_tag[17]$_DFF_P_/QN -> u_miss_unit.g_entry[19].u_payload_gate.u_cell_split2/ENA
       8    19.3  clk           11      11     55   67.3    89   11  -61.3   75  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice1.u_macro/raddr_in[5]
       9    19.6  clk           11      11     55   67.3    89   11  -63.4  102  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice2.u_macro/raddr_in[5]
      10    20.6  clk           11      13     26   67.3    92    8  -59.4  132  u_request.issue[1]$_SDFF_PP0_/QN -> u_line_state.lookup_row[1]$_DFF_P_/D
      11    21.5  clk           13       6     55   67.3    88   12  -63.4  102  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice2.u_macro/ren_in
      12    22.1  clk           12       7      7   65.6    94    6 -138.7  115  u_miss_unit.merge_tag[17]$_DFF_P_/QN -> u_miss_unit.g_entry[19].u_payload_gate.u_cell_split1/ENA
      13    22.7  clk           15       7     16   69.3    94    6  -81.6  186  u_miss_unit.merge_tag[11]$_DFF_P_/QN -> u_miss_unit.u_prefetch_queue.g_slot[8].index_value[2]$_DFF_P_/D
      14    22.7  clk           15       7     16   69.3    94    6  -81.7  182  u_miss_unit.merge_tag[11]$_DFF_P_/QN -> u_miss_unit.u_prefetch_queue.g_slot[8].index_value[4]$_DFF_P_/D
      15    22.9  clk           12       7     46   67.3    87   13  -67.2  151  u_refill.set[0]$_DFF_P_/QN -> u_refill.victim[0]$_SDFF_PP1_/D
      16    23.5  clk           14       8     16   69.3    94    6  -81.5  185  u_miss_unit.merge_tag[11]$_DFF_P_/QN -> u_miss_unit.u_prefetch_queue.g_slot[13].index_value[3]$_DFF_P_/D
      17    24.0  clk           12      10     55   66.6    90   10  -65.7  150  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice3.u_macro/raddr_in[2]
      18    24.0  clk           12       7      7   65.6    94    6 -142.4  106  u_miss_unit.merge_tag[17]$_DFF_P_/QN -> u_miss_unit.g_entry[17].u_payload_gate.u_cell_split2/ENA
      19    24.0  clk           15       7     16   69.3    94    6  -81.3  181  u_miss_unit.merge_tag[11]$_DFF_P_/QN -> u_miss_unit.u_prefetch_queue.g_slot[8].index_value[1]$_DFF_P_/D
      20    24.2  clk            7       8     56  239.8    92    8  -58.0   65  u_tag_way2.u_macro/rd_out[33] -> u_way_select.block_data[427]$_DFF_P_/D

Skew is the capture clock minus the launch clock, so a negative skew takes time
from the path.

Groups
------

=====================================  =====  ===========  ===================================================
Start to end                           Paths  Slack (ps)   What limits it
=====================================  =====  ===========  ===================================================
Issue select to fill-buffer read       8      11.7 to 24   Fanout of 55 on ``u_request.issue[1]``, the compare
(F1, ``u_request`` to the four                             with 24 entries and its encode (11 to 13 levels), and
fill-slice macros and                                      four wire buffers on the 150 um to
``u_line_state.lookup_row``)                               ``u_fill_slice3``; the macro's clock arrives 66 ps
                                                           before the launch flop's
Merge tag to the prefetch order        6      12.4 to 24   Compare of the merge tag with 24 entries and the
queue (``u_miss_unit``)                                    queue's slot select, 14 to 15 levels across 187 um
Merge tag to the miss-entry payload    4      16.9 to 24   Clock-gate enable: the gate's clock arrives about
gates (``u_miss_unit``)                                    140 ps before the launch flop's
Refill set index to the victim         1      22.9         Fanout of 46 on the set index and the victim pick,
(``u_refill``)                                             the placement's worst path before the tree
Tag macro to way select (F2)           1      24.2         The tag macro's 240 ps clock-to-output from its
                                                           typical view with 10% added, then a fanout of 56
=====================================  =====  ===========  ===================================================

Grant to bypass and credit to macro enables, both named as risks in the
requirements, have more than 24.2 ps of slack and do not appear.

What would give margin
----------------------

None of these is changed while the RTL is frozen, because none fails.

- F1: duplicating the issue select per fill slice would take the two buffers
  of the fanout of 55 out (about 80 ps). The fill-slice macros' clock branch
  could also take one delay step (14 ps), since no path that starts at those
  macros is among the 20 worst.
- Prefetch order queue: the merge compare and the slot select lie 187 um apart
  in the miss unit's region. A placement region that keeps the queue beside the
  merge registers would shorten the wire share, which is 6% of the path delay.
- Payload gates: the enable could come from a register one cycle earlier, or
  the gate copies could hang one level lower in the tree. Either gives back
  part of the 140 ps that the gate's early clock costs.
- Victim pick and way select: the SRAM figure rests on the typical view and is
  an estimate; the slow corner's own SRAM data would decide.
