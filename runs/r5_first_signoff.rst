r5: the frozen RTL through sign-off
===================================

Run r5 takes the frozen RTL (abe3845) from a clean copy of the repository
through every stage to the GDS, the hand-off views, the own scripts and the
whole sign-off run, with ``make signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record``. The stages up to global routing ran from commit
878271f, on eight threads. The copy was then brought to commit 5ddd22c, which
adds the ECO stage, and ``make signoff`` went on from there with routing on
fourteen threads. The first ECO run stopped (see below); the copy was brought
to commit 2fbdfed and ``make signoff`` went on from the ECO. None of these
commits changes an input of an earlier stage, so each stage was redone only
where its inputs changed, as the flow's hashes decide.

Run r5 differs from r4 only in the flow constraints on scan_en, which now has a
minimum input delay of one functional period in place of 0 (commit 878271f).

Placement and clock tree
------------------------

::

    global_place: setup WNS -46.9 ps, TNS -176.0 ps at SS with ideal clocks
    place: setup WNS -719.8 ps, TNS -828395.8 ps at SS with ideal clocks
    place: cell density in 10 um bins: worst 51% at (120, 60) um, 1 of 321 bins over 50%, 0 over 60%
    cts: slow setup WNS 9.5 ps, TNS 0.0 ps; hold WNS 29.1 ps, TNS 0.0 ps
    cts: fast setup WNS 217.5 ps, TNS 0.0 ps; hold WNS 13.7 ps, TNS 0.0 ps
    cts: clk slow latency mean 431.6 ps, 394.5 to 461.1 ps, skew 66.6 ps; port registers within 31.0 ps of the mean
    cts: 7449 hold buffers, 543.3 um2, 6.65% of 8175.7 um2 of cells
    cts: cell density in 10 um bins: worst 70% at (120, 140) um, 48 of 321 bins over 50%, 12 over 60%

The placement figure of -719.8 ps is the scan enable. Repair at placement buffers
the 6,700 loads of scan_en as a chain of BUFx16f, each driving about 30 loads
and the next, so the last scan enables see it 1.8 ns after the port, and the
flow constraints still give scan_en a maximum input delay of 0. Sign-off never
times these paths (scan_en is constant in both modes), so the figure is no
miss, but it hides the real worst path of the flow's own reports until the tree
is built, and setup repair spends effort on the chain. Cutting scan_en's setup
paths in the flow constraints is the next change.

The hold buffers are nearly twice those of run r3 (3,899). The flow constraints
leave scan_en free, so the scan inputs' hold checks now count in the flow, and
with the hold margin of 20 ps the chains take most of the new buffers. They
stay under a tenth of the cell area.

Global and detailed routing
---------------------------

::

    route_global: slow setup WNS -220.6 ps, TNS -75947.2 ps; hold WNS 30.7 ps, TNS 0.0 ps
    route_repair: slow setup WNS -19.7 ps, TNS -604.1 ps; hold WNS 33.7 ps, TNS 0.0 ps
    route_repair: fast setup WNS 226.4 ps, TNS 0.0 ps; hold WNS 13.8 ps, TNS 0.0 ps
    route_repair: 7712 hold buffers, 562.5 um2, 6.84% of 8218.1 um2 of cells

Global routing had no overflow. Detailed routing converged in eight passes and
35 minutes (with fill and extraction)::

    route: 0 routing violations
    route: slow setup WNS -11.4 ps, TNS -11.4 ps; hold WNS 30.0 ps, TNS 0.0 ps
    route: fast setup WNS 231.5 ps, TNS 0.0 ps; hold WNS 6.7 ps, TNS 0.0 ps
    route: clk slow latency mean 424.4 ps, 389.5 to 460.1 ps, skew 70.6 ps; port registers within 27.6 ps of the mean
    route: 91 slew and 0 capacitance violations

The worst setup path after routing runs from the tag macro u_tag_way2 to the
way-select register block_data[400].

ECO
---

::

    eco_before: 91 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 106 slew violations.
    [INFO RSZ-0039] Resized 20 instances.
    [INFO RSZ-0038] Inserted 139 buffers in 104 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 161 new, resized or moved cells, 310 nets routed again
    eco: 0 routing violations
    eco: slow setup WNS 6.9 ps, TNS 0.0 ps; hold WNS 28.1 ps, TNS 0.0 ps
    eco: fast setup WNS 231.5 ps, TNS 0.0 ps; hold WNS 7.9 ps, TNS 0.0 ps
    eco: clk slow latency mean 424.4 ps, 389.4 to 460.0 ps, skew 70.6 ps; port registers within 27.3 ps of the mean
    eco: 7714 hold buffers, 562.6 um2, 6.84% of 8229.3 um2 of cells
    eco: 0 slew and 0 capacitance violations

Repair from the extracted parasitics found 106 slew violations (91 in the
route stage's own report) and no setup miss, and added 2 hold buffers. The
router left the 310 nets' neighbours alone for three passes and then
converged in one more; the stage took 23 minutes. Its first run stopped at the
placement check after fill, on four resized cells that stood beside locked
neighbours, closer than the one site of padding; commit 2fbdfed clears the
padding before that check, since abutment is legal.

Finishing and views
-------------------

::

    finish: 220745 instances in final.odb
    finish: typical setup WNS 176.8 ps, TNS 0.0 ps; hold WNS 14.3 ps, TNS 0.0 ps
    finish: clk typical latency mean 312.7 ps, 287.4 to 338.1 ps, skew 50.7 ps; port registers within 17.8 ps of the mean; clock-pin slew up to 40.0 ps

The views (GDS, LEF, Liberty at SS, FF and TT each in its own session, both
netlists, SPEF, SDC by mode, pin order, SRAM power) were written from the final
database.

Own scripts
-----------

::

    PASS floorplan (make check-floorplan, exit 0, build/signoff/own/floorplan.log)
    PASS xprop (make check-xprop, exit 0, build/signoff/own/xprop.log)
    PASS scan_shift (make check-scan-shift, exit 0, build/signoff/own/scan_shift.log)
    PASS targets (make check-targets, exit 0, build/signoff/own/targets.log)
    slvt_share           8.15%      <= 35%                   PASS    4920 SLVT, 33940 RVT, 21496 LVT of 60356 standard cells
    hold_buffer_area     6.84%      < 10%                    PASS    7714 hold buffers (0 delay cells), 562.6 of 8229.3 um2 of cells
    clock_gated_flops    91.81%     every gate drives flops  PASS    5860 of 6383 flops behind 565 of 565 clock gates
    clk_port_skew        27.3 ps    <= 30 ps at SS and FF    PASS    955 port registers, SS 27.3 ps, FF 16.4 ps, SPEF eco.spef
    ring_clk_port_skew   9.7 ps     <= 30 ps at SS and FF    PASS    35 port registers, SS 8.0 ps, FF 9.7 ps, SPEF eco.spef
    clk_insertion_delay  424.4 ps   <= 500 ps at SS          PASS    mean of 6209 register clock pins, FF 256.8 ps, SPEF eco.spef

Sign-off
--------

The whole ``signoff run`` (signoff 1.6d, twelve cores, 24 minutes) gave::

    PASS  lock, size, placement, structure, grid, design, crossings, bench,
          parasitics, electrical, slack, corners, coverage, equiv, macros, lvs,
          power, constrained, exceptions, clocks, ir, sdc, gatesim, routing,
          rtl, mutants, drc, goals
    N/A   frozen, antenna, rebuilt, levels, faults
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kielce_ic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)

Its figures, from build/signoff/kielce_ic/report.json:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / FF
     - +13.6 ps / +230.5 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +28.1 ps / +15.3 ps / +9.1 ps
   * - Setup slack, shift, SS
     - +1,128.3 ps
   * - Clock latency at SS, skew, port-register skew, clock slew
     - 424.4 ps, 70.6 ps, 27.3 ps, 40.7 ps
   * - Static IR drop (worst rail)
     - 2.12% (14.8 mV)
   * - Power at TT over the workload
     - 134.4 mW, of which 123.2 mW in the SRAMs and 3.2 mW leakage
   * - Placed cells, cell area, utilization
     - 60,356, 8,229.3 um2, 57.2%
   * - Wire length, vias
     - 762,783 um, 648,944
   * - Router and DRC violations
     - 0 and 0
   * - Lines, branches, mutants, control mutants
     - 99.7%, 99.2%, 100%, 90%

What the command left out, in its own notes:

- drc ran the deck on 124 of the die's 620 windows; 78,432 markers lie in 18
  rules that the kit's stock blocks break too and are not judged. The SRAMs are
  black boxes taken as their LEF pins, in drc and in lvs, and asap7 has no LVS
  deck, so lvs traced the metal to the cells' pins without extracting devices.
- rtl compared with scan_en = 0 only, left out the 8 scan outputs, and rests
  584 of its 22,754 compare points (SRAM write-data inputs among them) on
  20,000 random cycles rather than a proof.
- The SRAM timing views are typical only, so paths through them are
  estimates, and their power is what Liberty and the specification's power
  figures state. The IR drop is static, with ideal supplies at the 18 M9 pin
  shapes of each rail.
- Two control mutants survive (93 and 101), as argued in the verification
  notes.

This is revision A0 signed off at the specification's targets. The setup
margin at SS is 13.6 ps. Hold at FF has 9.1 ps; the B0 limits' hold
uncertainty of 10 ps, 5 ps above A0's, would leave about 4 ps of it.
