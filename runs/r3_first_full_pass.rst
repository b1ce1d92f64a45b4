r3: the MF-1 RTL through routing
================================

Run r3 takes the RTL with the held refill half (design review MF-1, commit
686fac7) from synthesis through detailed routing, with the placement settings
of run r2 and the clock groups split by span. It ran on eight threads, with
detailed routing on fourteen.

Synthesis and floorplan::

    synth: 41269 cells, cell area 5477.3 um2, 6383 flops, 345 clock gates
    floorplan: core 191.052 x 305.640 um, die 195.372 x 309.960 um
    floorplan: utilization 52.04%, aspect 1.600

The held half adds 257 flops and one clock gate. Placement::

    global_place: setup WNS 33.7 ps, TNS 0.0 ps at SS with ideal clocks
    place: setup WNS 10.2 ps, TNS 0.0 ps at SS with ideal clocks
    place: cell density in 10 um bins: worst 50% at (120, 90) um, 1 of 321 bins over 50%, 0 over 60%

Clock tree
----------

Run r2 showed the cost of spreading the logic: register groups and clock-gate
copies formed by count alone spanned half the die, and single-register leaves
ended 60 to 72 um from their buffers. Here a group is halved at its median
until it holds at most 64 registers (24 on the bare clock) and fits in 40 um
both ways. That gave 742 clock-gate copies and 66 register groups, against 25
and 21 in r2::

    cts: clk slow latency mean 478.5 ps, 459.3 to 507.6 ps, skew 48.3 ps; port registers within 28.7 ps of the mean; clock-pin slew up to 39.9 ps
    cts: clk fast latency mean 280.5 ps, 267.2 to 302.8 ps, skew 35.5 ps; port registers within 12.1 ps of the mean
    cts: slow setup WNS 0.6 ps, TNS 0.0 ps; hold WNS 14.2 ps, TNS 0.0 ps
    cts: fast setup WNS 191.8 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
    cts: 3899 hold buffers, 285.2 um2, 3.36% of 8491.2 um2 of cells

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement estimate)
     - r2
     - r3
   * - Mean insertion delay
     - 528.7 ps
     - 478.5 ps
   * - Skew over all registers
     - 72.7 ps
     - 48.3 ps
   * - Worst port register from the mean
     - 18.2 ps
     - 28.7 ps
   * - Worst clock-pin slew
     - 90.8 ps
     - 39.9 ps
   * - Delay buffers for balance
     - 1,566
     - 2,814

The cost is in the balancing. The many short gated branches near the root
each take several delay buffers, 2,814 in all, and with the hold buffers of the
west inputs they crowd the middle band at the west edge to 72% in one 10 um
bin. The port registers now lie within 28.7 ps of the mean, close to the 30 ps
of the specification.

Global routing
--------------

Global routing had no overflow (21.6% of the resources used). Repair at
global route left::

    route_repair: slow setup WNS -7.3 ps, TNS -14.8 ps; hold WNS 12.8 ps, TNS 0.0 ps
    route_repair: fast setup WNS 218.5 ps, TNS 0.0 ps; hold WNS 4.5 ps, TNS 0.0 ps
    route_repair: 4424 hold buffers, 323.5 um2, 3.79% of 8538.6 um2 of cells

Detailed routing
----------------

The first pass took 66 minutes (twelve CPU hours) and ended with 20,125
violations, about as many as run r1 (23,919), so the lower density did not
change the first pass much. Most are on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1087      0    155      0    147      0     36      0      4      0      0
    Metal Spacing       24    404      0   1423      0    491      0    437      0     31      0     37
    Recheck              5   1803      0   1190      0    710      0    254      0     30      0      2
    Short                0   1103     46    374     11    298     68    632     15     90      1     28
    eolKeepOut           0   6690      0    529      0    663      0    225      0     15      0      0

The router reads ``-droute_end_iter N`` as the last pass to run, so a run
with ``ROUTE_PASSES=1`` went on into the second pass. That pass ran at about
14 minutes per 10% of the die on fourteen threads, while CI shared the machine,
and was stopped at 10% with the 20,125 violations still standing, since it
could not finish in the time left. A run with the first pass only
(``ROUTE_PASSES=0``) was then started from the same global-routed database, to
reach a routed database, however dirty, for a first whole sign-off run. Its
result is not part of this record.

The first-pass-only run gave the same 20,125 violations, so the router
repeats exactly at fourteen threads. Its report places them wherever cells
and pins are, not in a few crowded bins: 100 to 230 in each 10 um bin along
the channels, where the data macros' read pins leave (1,202 violations on
``rdata`` nets), and 50 to 180 in the north and south bands. Clock nets stand
out among the rest: the line-state clock gates' split nets and their leaves
carry about 1,500 violations, and the balance buffers' nets 341. The clock
tree gave 1,485 of its 6,704 clock nets a non-default rule (double spacing).

Next: route one pass without the clock nets' non-default rule and with fewer
balance buffers, and look at M2 end-of-line keep-out where pins are reached
at the channel mouths.

Sign-off checks on the netlist
------------------------------

With the global-routed database standing in for the final one
(``signoff run ... -D stage=groute --only size,equiv,rtl,structure,crossings,gatesim``)::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  gatesim      0 of 24 items passed
    FAIL  rtl          3 of 6 items passed

Every gatesim run failed from the all-ones start with ``ERROR [start_up] cycle
1: a request ready is high with bp_inval_busy``. The testbench judged the
outputs one edge after the reset pin fell, before the reset reaches the logic
(the specification places that at the third or fourth edge). With the reset
values judged from the fourth edge, gatesim passed 24 of 24 on the same
netlists.

The rtl check reported 2 of 583 outputs (``fq_sector_valid[0]`` and ``[3]``)
and 649 of 6,203 registers' next states as different, and 183 registers of the
RTL without a partner in the netlist, all in the order queues' ``slot_index``
arrays. Clocks and resets of every paired register were proved equal.
Synthesis had inferred the two slot arrays as memories (4 x 40 and 8 x 20 bits)
and mapped them back to flops under other bit names. The outputs
``fq_sector_valid[0]`` and ``[3]`` were no real difference: synthesis merged
them with bits 1 and 2, which always carry the same value, and the check
proved them equal once the queues paired.

Commit abe3845 writes each slot as its own register. On its synthesized
netlist (41,449 cells, 6,383 flops, no memory inferred) the rtl check proved
583 of 583 outputs, all 2,980 macro inputs and 6,097 of 6,426 registers equal,
and found no difference in 64 random runs of 20,000 cycles for the other 329
registers, which are the SEC-DED and parity logic.

Sign-off on the one-pass route
------------------------------

``make signoff ROUTE_PASSES=0`` on a copy of commit 936f084 (the RTL of this
run) went on from the first routing pass through fill, extraction, the final
database, the GDS and the hand-off views. The flow's own report after
extraction::

    route: 20125 routing violations
    route: slow setup WNS -23.2 ps, TNS -216.4 ps; hold WNS 12.9 ps, TNS 0.0 ps
    route: fast setup WNS 200.9 ps, TNS 0.0 ps; hold WNS -4.0 ps, TNS -17.8 ps
    route: clk slow latency mean 457.8 ps, 434.2 to 489.2 ps, skew 55.1 ps; port registers within 28.2 ps of the mean
    route: 4424 hold buffers, 323.5 um2, 3.79% of 8538.6 um2 of cells
    route: 138 slew and 0 capacitance violations

The four own checks passed. The sign-off command was stopped during its DRC
check, so this run has no verdict. The checks that had ended by then::

    PASS  lock, placement, size, structure, design, grid, equiv, parasitics,
          corners, bench, crossings, coverage
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 138 pins over; worst place27228/A 0.2028 ns (at most 0.16)
            fail slew/func/TT: 20 pins over; worst u_miss_unit.g_entry[19].u_payload_gate.u_cell_split2/SE 0.1827 ns
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.023162 ns, u_request.prefetch_stored[0]$_SDFF_PN0_/QN to u_line_state.lookup_row[1]$_DFF_P_/D; 22 of 16542 endpoints miss
            fail hold/func/FF: -0.003381 ns, u_line_state.g_set[14].plru_code[0]$_SDFF_PN0_/QN to u_output.fq_data[87]$_DFF_P_/SI; 11 endpoints miss
            fail hold/shift/SS: -0.042306 ns, scan_in[3] to u_refill.held_data[250]$_DFF_P_/SI; 3 endpoints miss
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1227 shorts: VDD to VSS to _00004_ to _00097_, ...

The shorts are the routing violations left by the single pass. The other two
failures have causes in the flow, not in the layout's state:

- Most of the pins over the slew limit are the scan enables of clock-gate
  copies and the nets that buffer scan_en. The functional constraints hold
  scan_en and scan_in at 0, and repair skips a constant net, so after global
  routing nothing repaired them.
- The chain inputs got no hold repair for the same reason: scan_in[3] reaches
  its first flop 42 ps too early at SS in shift mode.

Both lead to the flow constraints of run r4, which leave the scan ports free.
Setup at SS fell 16 ps and hold at FF 8.5 ps from global to detailed routing;
r4 widens the repair margins by as much.
