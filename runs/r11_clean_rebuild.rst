r11: clean rebuild on a replacement machine, B0 route stopped
=============================================================

Run r11 is a fresh clone of commit ba3f440 on the machine that replaced run
r9's, with build/ as an empty folder, and ``make flow-finish views``, which
built every A0 stage and A0's views. Run r9's build had been lost with its
machine. The run's build folder and logs were lost when this machine was
replaced in turn, so this record holds only the figures that were copied out
while it ran; none of its files can be read again.

Stage wall times
----------------

================  ========
Stage             Time (s)
================  ========
Synthesis (ORFS)  224
Synthesis load    12
Floorplan         11
Power grid        130
Taps              13
Global placement  404
Scan              15
Placement         49
Clock tree        1,305
Global routing    702
Detailed routing  1,675
ECO               3,758
Finishing         128
GDS               16
================  ========

A0 against run r9
-----------------

The rebuild did not equal run r9's bit for bit:

- The timing models and the functional SDC of the views differ from views/a0,
  which run r9 wrote. The SS model's area is 32,627.254 um2 against 32,626.855,
  and the port budgets count from another register's clock pin
  (``u_output.fq_credit_seen$_SDFF_PN0_/CLK`` against run r9's
  ``u_output.fq_data[421]$_DFF_P_/CLK``).
- The final database holds 60,809 instances against 60,803.
- The LEF, the pin order, the shift SDC and the SRAM power table are equal.
- A0 timed under B0's constraints has +0.8 ps of setup slack at SS, against
  +7.5 ps in run r9.

The own scripts passed on this build (floorplan, four-state check, scan shift,
targets). A0's release run was refused with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own`` (exit 2),
because it was given ``--record`` and ``--release`` together.

Which stage departs from run r9 was not found in this run. Run r12 built the
stages up to the clock tree twice on one machine at the same thread counts
and compared each database (see its record).

B0 ECO
------

``make flow-b0`` on this A0 stopped in its first round, in detailed routing::

    eco_b0: round 1, 1858 nets reach changed cells
    eco_b0: 649 routing violations after 5 route attempts

Before routing, the round had found 149 data nets over 120 ps, mended 97 of
them by resizing, and added 873 and resized 210 instances (1.78% of 60,809),
with an estimated setup slack of +20.4 ps at SS. Two of the five route attempts
had stopped on DRT-1231 (a pin without an access point), and the stage then
counted them against its five attempts. The stage took 5,328 s. The marker
reports were not kept, so the kinds of the 649 violations are not known.

Commit 60ba16d gives B0 its own route script (``flow/scripts/eco_b0_route.tcl``):
DRT-1231 stops no longer count among the attempts, each attempt after markers
also routes again the nets of the cells within 2 um of a marker, each marker
report is kept with a count by type, and after three incremental attempts every
data net is routed again from its guides while the clock nets keep their
wires.
