r6: clean rebuild stopped in the ECO route
==========================================

Run r6 was the first clean rebuild with the scan-enable tree: a fresh clone of
commit 869d2ac, with build/ linked to an empty folder, and ``make signoff
SIGNOFF_CORES=12``. Every stage up to detailed routing passed. The ECO stage
stopped in the router after 17 minutes, and nothing after it ran. Two faults
came out of it, and the rebuild was started again as run r7.

Figures up to routing
---------------------

::

    place: setup WNS -83.4 ps, TNS -324.6 ps at SS with ideal clocks
    place: scan_en settles in 563.0 ps at u_output.fq_data[316]$_DFF_P_/SE, slack 1380.9 ps against its budget
    cts: slow setup WNS 1.1 ps, TNS 0.0 ps; hold WNS 28.7 ps, TNS 0.0 ps
    cts: 7444 hold buffers, 542.7 um2, 6.66% of 8148.8 um2 of cells
    route_repair: slow setup WNS 4.4 ps, TNS 0.0 ps; hold WNS 32.8 ps, TNS 0.0 ps
    route: 0 routing violations
    route: slow setup WNS -18.7 ps, TNS -74.2 ps; hold WNS 28.5 ps, TNS 0.0 ps
    route: fast setup WNS 230.0 ps, TNS 0.0 ps; hold WNS 2.0 ps, TNS 0.0 ps
    route: clk slow latency mean 440.3 ps, 409.6 to 479.4 ps, skew 69.8 ps; port registers within 30.7 ps of the mean (u_output.fq_data[173]$_DFF_P_/CLK); clock-pin slew up to 35.6 ps

The port registers' 30.7 ps after routing is over the specification's 30 ps,
measured with the flow's own extraction. The ECO does not touch the clock
tree, so this figure is carried to the final database unless extraction there
differs.

Access point fault in the ECO route
-----------------------------------

::

    eco: 182 new, resized or moved cells, 358 nets routed again
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 80% with 81 violations.
    [ERROR DRT-1231] Pin u_line_state.g_set\[31\].valid_bits\[3\]$_SDFF_PP0_/SE does not have access point
    Error: eco.tcl, 80 DRT-1231

The ECO's own repair was as in run r5 (112 slew violations, 23 cells resized,
146 buffers on 109 nets, 5 hold buffers). The router routed the 358 changed
nets and then, in its second repair pass, ripped up the scan-enable leaf net
``scan_enable_tree_183``, which the ECO had not touched, and found no access
point on the SE pin of one of its flops.

The ECO route became a script of its own, ``eco_route.tcl``, which on DRT-1231
destroys the wires of the net on the named pin and routes again (commits
c3fecb6 and 2c0b2b8; the first version stripped the escapes from the pin's name
and found no cell). A replay of the ECO on run r6's routed database, on the
same fourteen threads, then got past the fault and stalled::

    eco: pin u_line_state.g_set\[31\].valid_bits\[3\]$_SDFF_PP0_/SE without access point in attempt 1, net scan_enable_tree_183 routed again
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 81.
    eco: 81 routing violations after 2 route attempts

The 81 violations (28 shorts, 27 metal spacing, 18 cut spacing, 8 end-of-line)
stayed from the fifth pass to the sixty-fourth, scattered over the die and
mostly on nets of the ECO's new buffers. The whole route of the same block had
converged to none in eight passes, so A0's ECO now destroys every signal wire
and routes the block again from the guides that the database keeps (commit
5584fbf). The incremental mode stays in the script for other callers.

Partly annotated scan-enable nets
---------------------------------

::

    [WARNING STA-1652] /var/cache/kielce_ic/r6/build/flow/route.spef line 284545, pin scan_enable_tree_123:53 not found.
    [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

Each scan-enable buffer and the net it drove had one name, so the SPEF reader
took the net's inner nodes for pins of the buffer and dropped them, and 292
drivers were only partly annotated. The flow's timing went on without a word,
while the targets check stops on such a SPEF. The nets now end in ``_net``, and
the routing and ECO stages fail when their own SPEF leaves a driver
unannotated or partly annotated (commit c56ec4f).

Run r7 is a fresh clone of commit 5584fbf, which holds all three changes, with
an empty build folder. Two earlier starts of it, from c3fecb6 and c56ec4f,
were stopped before routing once these faults were found.
