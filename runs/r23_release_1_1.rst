r23: release 1.1 from one invocation, a build from empty
========================================================

The release run of the RTL of both refill repairs: one ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder, compared stage by
stage with run r21's build from empty and run r22's ECO and B0 stages, whose
views and records are committed.

Release run
-----------

A fresh clone of commit abb71c1 at /work/r23, beside the working checkout,
with build/ an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release``
at the pinned thread counts from 17:31. At 20:44, during round 5 of A0's
ECO, the clone was fast-forwarded to commit c74e1b5, which adds run r22's
text views, runs/signoff.csv rows and documents and changes no input of any
stage; A0's sign-off run read c74e1b5's views and records. Beside it ran run
r22's sign-off (6 cores, and 14 threads for its B0 stage) until 20:29, so
the machine's 15 cores carried a load of 20 to 26 until then.

Stage wall times in seconds: synthesis 232 + 10, floorplan 13, power grid
127, taps 11, global placement 593, scan 25, placement 70, clock tree
1,631, mirroring 89, global routing 605, detailed routing 2,178, ECO 6,392
(five rounds), finishing 119, GDS 15, B0 stage 5,766 (three rounds), B0
GDS 16.

A0's ECO ran the five rounds of run r22 (setup at SS after each -15.6,
-18.7, +8.4, +16.2 and +15.2 ps), and B0's stage the three rounds of run
r22 (-26.1, -13.4 and +1.3 ps), with the same DRT-1231 at a scan enable pin
in round 1's first route attempt.

Stage hashes
------------

``scripts/stage_hashes.sh`` on this build folder, against run r22's. Every
A0 line is equal: the synthesized netlist, every stage database from
synthesis to ``final.odb``, the final DEF and netlist, every A0 view, and
each SPEF without its date line and GDS without its dates. Run r22's stages
up to detailed routing are run r21's build from empty of efa398e, so two
builds from empty of the current RTL give the same routed database.
B0's stage gave a database, DEF and netlist byte-equal to run r22's
(``b0/final.odb`` ``dc88a1de3d43a3dc``, ``b0/final.def``
``634eb65720cd01eb``, ``b0/final.v`` ``ec07f8d7ded4f7fb``, by sha256sum),
with 1,296 changed instances (2.06%) as in run r22. The four B0 survey
reports written before the stop (SS, both modes, before and after) equal run
r22's but for the clone's paths. B0's views were not written in this run, so
their lines were not compared.

A0 sign-off
-----------

A0's own checks passed (floorplan, four-state reset, scan shift, targets),
and::

    SIGNOFF PASS kielce_ic: 30 passed; not applicable: frozen, antenna, levels, faults (exit 0)

with ``lock`` 2 of 2, ``rebuilt`` 8 of 8 against the committed views, and
``record`` 18 of 18 against runs/signoff.csv. Its figures are run r22's
(run r22's record, section A0 sign-off).

B0
--

The B0 stage ended at 22:33 at +1.3 ps of setup at SS by its own
extraction, as in run r22. The run was then stopped at 22:45, during the B0
survey that ``make flow-b0`` runs after the stage, so B0's views, own checks
(``make check-b0``, scan shift on B0's netlist) and ``signoff run
--release`` did not run. B0 has no release verdict from this build.

Still to do for the release: ``make signoff SIGNOFF_FLAGS=--release`` in
this build folder, which redoes no stage whose inputs are unchanged, writes
B0's survey and views, and runs both revisions' own checks and sign-off; or
one invocation from empty, which took 5 h 2 min up to the end of B0's stage
here, beside run r22's sign-off until 20:29.
