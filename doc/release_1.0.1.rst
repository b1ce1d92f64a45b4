Kielce-IC release 1.0.1
=======================

Release 1.0.1 delivers both revisions of ``kielce_ic`` again, A0 at the
specification's A0 limits and B0 at its section B0's, from one build from
empty that signs off both and that repeats. The RTL is release 1.0's (frozen
at abe3845); no limit or check was eased.

After this release, run r15 (`record <../runs/r15_database_differences.rst>`__)
found what the small database differences listed below hold: the access
point table, in the router's thread order for A0 (a 'tool:' row in
signoff/pending) and in the order the B0 stage freed it for B0 (taken out
at commit 95142d2). It also recorded runs/signoff.csv on this release's own
build, byte-equal to the committed file. Run r16 (`record
<../runs/r16_pin_access_cleared.rst>`__) then cleared A0's access points too;
B0 took another course on that database, and B0's timing models and csv rows
after this release are run r16's, not this release's. Release 1.0.2
(`notes <release_1.0.2.rst>`__) supersedes this one.

Release commit and run
----------------------

- Release commit: aa42b41.
- Build: run r14's release run (`record <../runs/r14_b0_and_release.rst>`_,
  section Release run). A fresh clone of aa42b41, placed beside the working
  checkout as it is, with build/ an empty folder, ran one ``make signoff
  SIGNOFF_FLAGS=--release`` at the thread counts pinned in flow/flow.mk, on a
  machine of 15 cores and 47 GB. It built every stage of A0 and B0 and both
  revisions' views, ran each revision's own checks and ``signoff run
  --release``, and exited 0 after about 3 h 10 min. No stage was carried over.
- The committed text views come from run r13's first build from empty (A0)
  and B0 built on it at commit fdc5ee7 (run r14); runs/signoff.csv holds that
  build's figures, recorded with ``--record`` in runs of their own.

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
``clock_wiring`` among them) and scan shift on B0's netlist. ``frozen`` is not
applicable to A0, which freezes nothing; ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block) and ``faults`` (no ``[[fault]]`` is
listed) are not applicable to either.

Repeatability
-------------

The release run is the third build of A0 and the second of B0 at these
scripts. Against the build whose views are committed (run r14's table): every
stage database of A0 through detailed routing, the final DEF and netlist and
every text view of both revisions are byte-equal; each SPEF differs only in
its date line and each GDS only in its dates; B0's final database is
byte-equal; A0's ECO database differs in 12 bytes, with every instance, wire,
guide and access point equal.

What is delivered
-----------------

The views that ``make views`` (A0, into build/views) and ``make views-b0`` (B0,
into build/b0/views) write; the integration notes say which to use. The small
text views are committed in views/a0 and views/b0. The others are built; their
SHA-256 from the release run (a SPEF or GDS built again differs in its dates):

``kielce_ic.gds`` (layout)

  - A0: ``c9587f36566dd2620f9faad45a86ec7b61a0fa077e6e8ee3966c6d7fc2570330``
  - B0: ``cf723e7c0f8c5b69f17caa2addd0a9c70ef8abea5b8f3876631e5ba8ac1e7ca8``

``kielce_ic.spef`` (parasitics)

  - A0: ``c9934721387891c02139293b96c9352bf870f5c8a2b696d09c8e1f70b634fdb1``
  - B0: ``6ec2d6ef66be5728036fec2ab823f8ac516bded2d81bb28c9dcee63712136e14``

``kielce_ic.v`` (netlist for simulation and timing)

  - A0: ``68dd37f0f507e38cae7a96687b2052e0420d7b56ffe563792ac2773fab855b90``
  - B0: ``5a76162dec19042dde4f20ecafa5eb404064e02dc5d79dd0ca3c5b8beaeb3404``

``kielce_ic.lvs.v`` (netlist for LVS)

  - A0: ``308ce0418deacc31f0becbc08831038ab41d56d8bb3466dd4c12fee8ce7d69a1``
  - B0: ``d4f10391c350507bc23bbeb220d70b09a5cfa3093376bf73630abfd2aa0e1ec3``

``final.odb`` (database, in build/flow and build/b0)

  - A0: ``a004a2b03c80675c42c398658e60925f046c60eb7daea1eeb2a004acba945b48``
  - B0: ``10df54914ed609776cf648e14ad6636c7f68934724c20332d0e4e95127894aa5``

Timing and sign-off figures
---------------------------

From the ``report.json`` of each release run.

====================================  =========================  =========================
Figure                                A0                         B0
====================================  =========================  =========================
Setup slack, func, SS / TT / FF (ps)  +20.4 / +180.2 / +226.2    +16.6 / +179.6 / +227.7
Hold slack, func, SS / TT / FF (ps)   +29.1 / +17.5 / +10.7      +24.4 / +12.7 / +5.3
Static IR drop, VDD (%)               2.12                       2.12
Power, workload at TT (mW)            134.6                      134.6
Cell area (um2)                       8235.6                     8357.1
Placed cells                          60783                      61733
Wire length (um)                      766067                     767646
Router violations                     0                          0
====================================  =========================  =========================

B0's hold slack is against its 10 ps uncertainty, A0's against 5 ps. B0
changes 1,209 of A0's 60,807 instances (1.99%: 950 added, 259 resized), and
every one of A0's 4,060 clock nets keeps A0's wires and vias.

What changed since release 1.0
------------------------------

- The clock tree's mirroring step runs in a session of its own, on the tree
  database written and read back, so A0 repeats (design review RB-1).
- A0's ECO and the B0 ECO repair setup to 20 ps and run a further round while
  setup at SS is under 10 ps (RB-2): A0 +20.4 ps after four rounds (1.0:
  +3.5), B0 +16.6 ps after three (1.0: +11.4).
- Every clock net is held as a special net with A0's shapes through each B0
  route and gets A0's wires back; ``make check-b0`` compares every clock net's
  wiring (RB-3). Release 1.0's B0 had new wires on 3 clock nets; 1.0.1's has
  none.
- ``make drc-draws`` (RB-4): nine draws on each revision, no marker, 314
  (A0) and 315 (B0) of the die's 620 windows covered together.
- Each B0 route attempt runs in a router session of its own, and each further
  round starts from the routed wires, not the extracted ones (RB-6, RB-7).
- The text views and runs/signoff.csv are from one build from empty, and the
  release is one invocation from empty (RB-5).

Misses and weaknesses
---------------------

Every target of the specification is met in both revisions. Not misses, but
weaknesses a user must know, or checks narrower than their names:

- Each revision's database holds bytes that differ between builds (A0's ECO
  database in 12 to about 375,000 bytes, the latter in the order of its pin
  access points; B0's in 42 bytes between run r14's two B0 builds, equal in
  the release run); what the smaller differences hold was not found. No view
  or check reads them.
- B0's hold slack at FF is 5.3 ps over its 10 ps uncertainty; the B0 survey
  counts 62 endpoints within 5 to 10 ps of it.
- B0's setup repair works on placement estimates, and routing took back up to
  38 ps of it in a round (run r14); three rounds ended at +16.6 ps.
- DRC draws cover about half the die's windows (the macros, black boxes in
  the GDS, take 41% of it); the rest is not read by any draw.
- runs/signoff.csv holds the committed build's figures, not a record of the
  release run itself, which cannot record in the same run; its ``record``
  check found all 18 figures of each revision within 2%, and B0's database is
  byte-equal.
- The RTL check is not a full proof (584 of 22,754 compare points rest on
  random cycles), two control mutants survive, the demand order queue's last
  slot is unreachable, and the SRAMs have typical-only timing and planning
  power, so SRAM paths, power and IR drop are estimates, as in release 1.0.
- The B0 stage's route script repeats A0's DRT-1231 handling rather than
  share it, since A0's ECO route is an input of the signed-off A0.
