Kielce-IC release 1.0.2
=======================

Release 1.0.2 delivers both revisions of ``kielce_ic``, A0 at the
specification's A0 limits and B0 at its section B0's, from one build from
empty that repeats byte for byte. The RTL is release 1.0's (frozen at
abe3845), and no limit or check was eased. A0's layout and views are release
1.0.1's. B0's layout and timing models are new, because B0 is now built on an
A0 database without the router's access points.

Release commit and run
----------------------

- Release commit: d7bacfb.
- Build: run r17 (`record <../runs/r17_release_1_0_2.rst>`_, section Release
  run). A fresh clone of d7bacfb, placed beside the working checkout as it
  is, with build/ an empty folder, ran one ``make signoff
  SIGNOFF_FLAGS=--release`` at the thread counts pinned in flow/flow.mk, on
  a machine of 15 cores and 47 GB. It built every stage of A0 and B0 and both
  revisions' views, ran each revision's own checks and ``signoff run
  --release``, and exited 0 after 2 h 47 min. No stage was carried over.
- The committed text views come from run r16's first build from empty
  (commit 718519f, whose flow scripts are the release commit's), and
  runs/signoff.csv holds that build's figures. Every database and view of
  the release build is byte-equal to that build's.

Verdicts
--------

==========  ==================================  ======================================================
Revision    Configuration                       Verdict of ``signoff run --release``
==========  ==================================  ======================================================
A0          ``signoff/kielce_ic.toml``          ``SIGNOFF PASS kielce_ic: 30 passed; not applicable: frozen, antenna, levels, faults``
B0          ``signoff/kielce_ic_b0.toml``       ``SIGNOFF PASS kielce_ic_b0: 31 passed; not applicable: antenna, levels, faults``
==========  ==================================  ======================================================

``lock`` passed (2 of 2 for A0, 1 of 1 for B0), ``rebuilt`` passed 8 of 8 for
each revision against the committed views, and ``record`` passed 18 of 18 for
each against runs/signoff.csv. Own checks in the same run, all passed: for A0
the floorplan check, the four-state reset check, scan shift through all 8
chains and the targets script; for B0 ``make check-b0`` (12 checks against A0,
``clock_wiring`` 0 of 4,060 nets among them) and scan shift on B0's netlist.
``frozen`` is not applicable to A0, which freezes nothing; ``antenna`` (the
kit has no antenna rules), ``levels`` (no hardened block) and ``faults`` (no
``[[fault]]`` is listed) are not applicable to either.

Repeatability
-------------

The release build is the third build from empty of this flow, on another
machine than the first two (run r16, commit 718519f). Every stage database
of A0 and B0, every DEF, netlist and text view, every SPEF without its date
line and every GDS without its dates is byte-equal across the three builds.
Run r16's record holds the table of stage hashes.

What is delivered
-----------------

The views that ``make views`` (A0, into build/views) and ``make views-b0`` (B0,
into build/b0/views) write; the integration notes say which to use. The small
text views are committed in views/a0 and views/b0. The others are built; their
SHA-256 from the release run (a SPEF or GDS built again differs in its dates):

``kielce_ic.gds`` (layout)

  - A0: ``954f7ffa99004faf6e048174f404668cf5a47c1022a7619e245623b5acae838a``
  - B0: ``f5d7ecf6a7db2fda387992281670d7c4980a61222324251a4dedf1946bba51d7``

``kielce_ic.spef`` (parasitics)

  - A0: ``0844507becbc84e671673dc97704ea052bc0055a917944d8ca7c37f967c80ab2``
  - B0: ``2e02ee83576ef484075e3bf24ab8f201df17aba97327604e5c33fcaf2980aa38``

``kielce_ic.v`` (netlist for simulation and timing)

  - A0: ``68dd37f0f507e38cae7a96687b2052e0420d7b56ffe563792ac2773fab855b90``
  - B0: ``98c222ab3ccd48cebbfb4787534f53499ad5c7ff20241410b1e4da37189be3fb``

``kielce_ic.lvs.v`` (netlist for LVS)

  - A0: ``308ce0418deacc31f0becbc08831038ab41d56d8bb3466dd4c12fee8ce7d69a1``
  - B0: ``78ae33fb2cb35dab5c51c1debae7ad06aa6bc197b8fef9dd0401c963c1f6ebbb``

``final.odb`` (database, in build/flow and build/b0)

  - A0: ``5c0f48a95f033972d70d585c619e1bed959e6a35cfafde082c106782905f353e``
  - B0: ``23029d6b63c8005f253e9c1f3eaa8f3dd2ee52a4e561f287251f9fcfe98f2541``

Timing and sign-off figures
---------------------------

From the ``report.json`` of each release run.

====================================  =========================  =========================
Figure                                A0                         B0
====================================  =========================  =========================
Setup slack, func, SS / TT / FF (ps)  +20.4 / +180.2 / +226.2    +18.6 / +176.5 / +224.3
Hold slack, func, SS / TT / FF (ps)   +29.1 / +17.5 / +10.7      +23.6 / +12.5 / +5.3
Static IR drop, VDD (%)               2.12                       2.12
Power, workload at TT (mW)            134.6                      134.6
Cell area (um2)                       8235.6                     8354.6
Placed cells                          60783                      61715
Wire length (um)                      766067                     767449
Router violations                     0                          0
====================================  =========================  =========================

B0's hold slack is against its 10 ps uncertainty, A0's against 5 ps. B0
changes 1,179 of A0's 60,807 instances (1.94%: 932 added, 247 resized), with
SLVT at 7.49% of its cells and hold buffers at 6.76% of its cell area, and
every one of A0's 4,060 clock nets keeps A0's wires and vias.

What changed since release 1.0.1
--------------------------------

- The B0 stage frees the access point table in the table's order, so B0's
  database no longer holds 42 bytes that differ between builds (design
  review RB-8).
- A0's ECO database is written again without the router's access points, in
  a session of its own (``flow/scripts/eco_pin_access.tcl``), so A0's ECO and
  final databases repeat byte for byte (RB-9). No later stage, view or check
  reads the points.
- B0 built on that database took another course (RB-11): +18.6 ps at SS
  after three rounds, where 1.0.1's B0 had +16.6 ps, with 30 fewer changed
  instances. Its three timing models changed; its LEF, SDCs, pin and SRAM
  power files did not.
- ``scripts/stage_hashes.sh`` also hashes each database without its access
  points, each SPEF without its date and each GDS without its dates.

Misses and weaknesses
---------------------

Every target of the specification is met in both revisions. Not misses, but
weaknesses a user must know, or checks narrower than their names:

- B0's hold slack at FF is 5.3 ps over its 10 ps uncertainty.
- B0's setup repair works on placement estimates, and routing took back
  18.7 ps of round 1's (+20.4 ps estimated, +1.7 ps routed); three rounds
  ended at +18.6 ps.
- DRC draws cover part of the die. On this release's build, B0's nine draws
  cover 315 of the 620 windows and A0's eight cover 304, with no marker, of
  which 245 and 239 are among the 328 windows that are mostly standard-cell
  rows; 166 windows lie on the SRAMs alone, black boxes in the GDS (run r17,
  section DRC draws). Run r18 later read this build with further draws,
  18 of A0 and 19 of B0 in all, covering 359 and 363 windows, with no
  marker.
- The RTL check is not a full proof (584 of 22,754 compare points rest on
  random cycles), two control mutants survive and a formal check of them is
  undecided (doc/verification.rst), the demand order queue's last slot is
  unreachable, and the SRAMs have typical-only timing and planning power, so
  SRAM paths, power and IR drop are estimates, as in release 1.0.
- The B0 stage's route script repeats A0's DRT-1231 handling rather than
  share it, since A0's ECO route is an input of the signed-off A0.
