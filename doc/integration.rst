Kielce-IC integration notes
===========================

``kielce_ic`` is the 64 KB four-way level-one instruction cache of one core. It
is a single flat ASAP7 block of 195.372 by 309.960 um with 24 SRAM macros and
about 42,600 cells at synthesis, clocked at 850 MHz. The ports and the rules seen at them are
in the Kielce-IC interface specification. These notes give what the chip needs
to place, connect, power and time the block.

Views
-----

``make views`` writes every view of A0 into ``build/views/`` from the routed
database ``build/flow/final.odb`` and its layout ``build/flow/final.gds``, and
``make views-b0`` writes the same views of B0 into ``build/b0/views/``. Each view
is written again only when the content of its inputs changes. ``make
views-text`` copies the small text views of each revision (LEF, Liberty, SDC,
pin order and SRAM power) into ``views/a0/`` and ``views/b0/``, which are
committed, and each sign-off run compares them with the ones it has just built.
The GDS, netlists and SPEF are built, not committed, and the release notes give
their checksums.

Builds from empty of one commit give byte-equal databases at every stage,
equal views, DEF and netlists, and a GDS and SPEF equal but for their dates
(runs r16 and r17, for release 1.0.2's RTL). The databases are not handed
off. A0's final database and B0's keep no
pin access point, so a tool that routes either again computes pin access
anew. ``scripts/stage_hashes.sh`` prints each file's hash, with a hash of each
SPEF without its date, each GDS without its dates and each database without
access points, for comparing two builds.

Against release 1.0.2, the timing models and SDCs of both revisions are
new, since the RTL and the layout changed; the LEF, pin order and SRAM power
files of both are unchanged byte for byte.

=============================  =================================================
File                           Contents
=============================  =================================================
``kielce_ic.gds``              Layout, a copy of the finishing stage's GDS.
``kielce_ic.lef``              Abstract with pins and supply straps. Every layer
                               that the block uses, M1 to M9, is obstructed over
                               the whole outline, so the chip routes nothing
                               across the block.
``kielce_ic_SS.lib``           Timing model at SS, 0.63 V, 100 C.
``kielce_ic_FF.lib``           Timing model at FF, 0.77 V, 0 C.
``kielce_ic_TT.lib``           Timing model at TT, 0.70 V, 25 C.
``kielce_ic.v``                Netlist for simulation and timing, without taps,
                               decaps and fill.
``kielce_ic.lvs.v``            Netlist with every cell and the VDD and VSS
                               connections, for LVS.
``kielce_ic.spef``             Parasitics extracted by OpenRCX with the
                               platform's rules.
``kielce_ic.func.sdc``         Functional constraints.
``kielce_ic.shift.sdc``        Scan shift constraints.
``kielce_ic.pins.csv``         Every signal pin by edge, in order, with its
                               layer and position.
``kielce_ic.sram_power.csv``   Each SRAM instance with its power figure and
                               outline.
=============================  =================================================

The views come from three scripts. ``flow/scripts/views.tcl`` writes the
abstract, both netlists, the parasitics, the pin order and the SRAM power table
in one session. ``flow/scripts/view_sdc.tcl`` runs once per mode and
``flow/scripts/view_liberty.tcl`` once per corner. The rules are in
``flow/views.mk``, which the top makefile includes.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session that has read only
that corner's libraries. With two corners loaded, the fast model takes the slow
corner's clock-to-output, and hold misses at the chip would then be hidden. The
clocks are propagated through the built tree and the parasitics are those of
``kielce_ic.spef``.

The models come from the functional constraints with ``set_driving_cell``
removed. The timing model counts the driver of the clock port into every arc, so
the chip's own clock driver would otherwise be counted twice. The chip must
supply its real drivers and loads.

Note that the arcs carry no OCV derate. On the placed database, the SS model
gave 163.7 ps rise and 167.6 ps fall from ``clk`` to ``fq_valid`` at 5 fF, and
the same path in the block's own timing read 177.2 ps with the 5% late derate.
The chip's derate therefore applies to the block as to any cell. Only the
functional mode is modelled.

Constraints
~~~~~~~~~~~

The SDC views are written by ``write_sdc`` in the finished database, and they
are not copies of the source constraints. The source files take their port
delays from the mean clock arrival at the registers, which a procedure of the
sign-off tool finds in the loaded layout and passes as ``-reference_pin``. The
written files name that register pin directly, and the derates, case analysis
and exceptions are written out, so any SDC reader can use them with the block's
netlist. They carry ``set_propagated_clock`` on both clocks. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.

Revisions
~~~~~~~~~

Both revisions are delivered. B0 is A0 with an ECO that meets a hold
uncertainty of 10 ps (A0: 5 ps) and a transition limit of 120 ps on data nets
(A0: 160 ps), while clock nets keep 100 ps. Its outline, pins, pin order,
macros, flops and clock trees are A0's, and its netlist is proved equivalent to
A0's. The Kielce-IC specification, section B0, gives the conditions and the
plan.

=======================  ====================  ====================  ===========================
View                     A0                    B0                    Same in both
=======================  ====================  ====================  ===========================
Abstract                 ``views/a0/``         ``views/b0/``         yes, byte for byte
Pin order                ``views/a0/``         ``views/b0/``         yes
SRAM power table         ``views/a0/``         ``views/b0/``         yes
SDC by mode              ``views/a0/``         ``views/b0/``         no: hold uncertainty and
                                                                     data transition limit
Timing models            ``views/a0/``         ``views/b0/``         no: B0's buffers and sizes
GDS, netlists, SPEF      ``build/views/``      ``build/b0/views/``   no
=======================  ====================  ====================  ===========================

Which build each committed view comes from: the text views of both
revisions are from run r22, whose A0 stages up to detailed routing are run
r21's build from empty of commit efa398e and whose ECO and B0 stages ran on
them at the flow of bb2dcd4. B0 keeps A0's wiring on all 4,243
clock nets.

The chip's floorplan and pin assignment serve both revisions. Every other
view must come from the revision that is built, because the ECO changed 1,296
instances (run r22) and B0's constraints carry B0's limits. The mean clk
insertion delay moved by 0.2 ps, the mean ring_clk insertion by 0.1 ps and
the port registers' spread by at most 0.9 ps at SS and FF (``make check-b0``
in run r22), so a chip clock tree balanced to one revision serves the
other.

Pins
----

``kielce_ic.pins.csv`` lists the 999 signal pins. North and south pins are
ordered from west to east, west and east pins from south to north. The
position is the pin centre, measured from the south-west corner of the die.

=====  =====  ==========  =============  ==================================================
Edge   Pins   Layers      Span (um)      Pins, in order
=====  =====  ==========  =============  ==================================================
North  520    M5, M7      2.3 to 192.8   ``fq_data`` sectors 0 and 2 interleaved bit by
                                         bit, the controls and ``fq_credit`` at the
                                         centre, then sectors 1 and 3 interleaved
South  348    M5, M7      2.4 to 192.7   Four groups, one under each column: grant word
                                         w (64 data and 8 check pins), then the D and A
                                         controls after word 0 and a third of
                                         ``l2_a_address`` after each of words 1 to 3
West   94     M4, M6      130.6 to       ``bp_`` and ``pf_`` pins, with ``clk`` and
                          179.1          ``rst_n`` at the centre of the middle band
East   37     M4, M6      131.0 to       Ring and scan pins, with ``ring_clk`` and
                          178.7          ``ring_rst_n`` at the centre
=====  =====  ==========  =============  ==================================================

Neighbouring pins alternate between the two layers of their edge. The pins are
placed by the floorplan stage and do not move after it.

Supplies
--------

The block has one supply pair, VDD and VSS, with no second domain. Its supply
pins are 18 VDD and 18 VSS straps on M9, each 1.6 um wide, running the height of
the core from y = 2.151 to 307.539 um. Straps of one net are 10.8 um apart, and
each VDD strap lies 0.4 um east of a VSS strap (VSS at x = 2.36 + 10.8k um, VDD
at x = 4.36 + 10.8k um, left edges, k = 0 to 17). The chip grid feeds them along
their length. Below them the block's own grid runs on M8, M7, M6 and M5 down to
the row rails and the SRAM supply bars. The Kielce-IC specification, section
Power grid and IR drop, gives its layers and drop budget.

Clocks and resets
-----------------

============  ===========  =====  ============================================
Pin           Period (ns)  Edge   Use
============  ===========  =====  ============================================
``clk``       1.176        West   Core, every port on the north, south and
                                  west edges.
``ring_clk``  10           East   Settings ring, asynchronous to ``clk``.
both          10           West,  Scan shift, both clocks from one source,
                           east   ``scan_en`` at 1.
============  ===========  =====  ============================================

Each clock pin drives the input of one ``BUFx6f`` placed beside it, and
nothing else. The block's constraints take a ``BUFx2`` as the chip's driver of
every input, clocks included.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
synchronized by two flops in its own domain. Both clocks must run during reset,
and at power-up both resets must be applied. While a domain is in reset, no
port behind it accepts a transfer.

A core reset alone (``rst_n``):

- ``bp_req_ready``, ``pf_req_ready``, ``l2_d_ready``, ``fq_valid`` and
  ``l2_a_valid`` are low and ``bp_inval_busy`` is high.
- The cache, every miss entry and the status counters are cleared, and the
  credits return to 8.
- After the reset ends, ``bp_inval_busy`` stays high and both readies low until
  the ring has sent its settings, so the ring must be out of reset for the core
  to start.
- The predictor, fetch queue and L2 agent share ``rst_n``. A beat that arrives
  after the reset is accepted and discarded as stray.

A ring reset alone (``ring_rst_n``):

- ``ring_out_data`` and ``ring_out_frame`` are 0.
- The settings return to their defaults and the counters are cleared. The core
  keeps its cache and serves fetches on its old settings until the defaults
  arrive. A change of the way mask then clears the lines of the changed ways.

The exact cycles are in the interface specification, section Resets.

Scan enable
-----------

``scan_en`` is constant in both timed modes and changes only between patterns.
It reaches the SE pin of every scan flop and clock gate through a buffer tree,
and its settle budget is 2 ns at SS from the pin, clock latency left out. In
run r22's A0 final database the last SE pin saw a change 1,160.8 ps after
the pin (``u_way_select.u_data_gate.u_cell_split6``), and 1,147.8 ps in B0's,
by the finishing stages' timing at SS. The tester must wait at least 2 ns
after it changes ``scan_en`` before the next shift or capture edge. The
block's sign-off holds ``scan_en`` by case analysis in each mode and does not
time it.

Port budgets
------------

The external delays count from the mean clock arrival at the block's registers.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 5 fF in the
block's own sign-off.

=============================  ==========  ==========================
Ports                          Clock       Input and output delay (ps)
=============================  ==========  ==========================
``fq_*``, north                ``clk``     765
``l2_*``, south                ``clk``     640
``bp_*``, ``pf_*``, west       ``clk``     530
``ring_in_*``, ``ring_out_*``  ring_clk    4,000
``scan_in``, ``scan_out``      shift       4,000
=============================  ==========  ==========================

The minimum delay is 0 ps on every port. The reset pins are bounded to one core
period and have no hold check. Paths between ``clk`` and ``ring_clk`` are bounded
to one core period.

SRAM power for IR analysis
--------------------------

The static IR analysis of the block takes these figures for each macro, from the
power table of the block's limits file. ``kielce_ic.sram_power.csv`` lists every
instance with its figure and outline.

=====================  =====  ============  =========================
Macro                  Count  Each (mW)     Instances
=====================  =====  ============  =========================
``fakeram_256x128``    16     3.0           ``u_data_way*_sector*``
``fakeram7_256x34``    4      1.0           ``u_tag_way*``
``fakeregfile_64x64``  4      1.0           ``u_fill_slice*``
=====================  =====  ============  =========================

The macros draw 56 mW in all, 88.9 mA at 0.63 V. The limit is 3% of the supply
on each rail from the M9 pins, and the drop in the chip grid above them comes on
top of it.

Estimates
---------

These figures rest on abstract or typical-only SRAM models and are estimates:

- The SRAM Liberty views are typical only, so every timing model uses the
  typical SRAM arcs at its own corner. The block's sign-off derates them by 10%.
  Port paths start and end at flops and clock gates, never at an SRAM.
- The SRAM power figures above are planning figures, not the macros' own data.
- The SRAMs have no layout in the PDK, so ``kielce_ic.gds`` holds them as
  empty cells under their names. DRC and LVS at the chip see only their
  abstracts.
