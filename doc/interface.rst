Kielce-IC interface specification
=================================

``kielce_ic`` sits between the branch predictor and prefetcher on its west edge,
the fetch queue on its north edge, the L2 on its south edge, and the settings
ring and scan on its east edge. Every port but the ring, scan and reset pins is
synchronous to ``clk``, and every output comes straight from a flop. This
document gives what is seen at the ports, fully enough to verify the block
from. The design behind it is in the Kielce-IC specification.

The parameters seen at the ports are ``MISS_ENTRIES`` (24, from 12 to 24) and
``FQ_CREDITS`` (8). Entries 0 to 3 are demand entries and the rest prefetch
entries, 20 of them by default.

Ports
-----

Edges are written W, N, S and E. The reset column gives an output's value while
its domain is in reset, and "none" for an output that is not reset.

===================  =====  ===  ====  ========  =====  ============================================
Port                 Width  Dir  Edge  Clock     Reset  Meaning
===================  =====  ===  ====  ========  =====  ============================================
``clk``              1      in   W                      Core clock, 1.176 ns.
``rst_n``            1      in   W     async            Core reset, active low.
``bp_req_valid``     1      in   W     clk              Fetch request.
``bp_req_ready``     1      out  W     clk       0      The block takes a fetch request this cycle.
``bp_req_set``       8      in   W     clk              Set index, VA[13:6].
``bp_req_tag``       33     in   W     clk              Physical tag, PA[44:12].
``bp_req_sector``    2      in   W     clk              Sector wanted first.
``bp_redirect``      1      in   W     clk              The request is the first of a new path.
``bp_flush``         1      in   W     clk              Drop prefetches.
``bp_inval``         1      in   W     clk              Invalidate the whole cache.
``bp_inval_busy``    1      out  W     clk       1      Invalidate, reset or settings wait in
                                                        progress.
``pf_req_valid``     1      in   W     clk              Prefetch request.
``pf_req_ready``     1      out  W     clk       0      The block takes a prefetch this cycle.
``pf_req_set``       8      in   W     clk              Set index.
``pf_req_tag``       33     in   W     clk              Physical tag.
``fq_valid``         1      out  N     clk       0      A transfer is on the pins.
``fq_data``          512    out  N     clk       none   Block, sector s in bits 128s+127:128s.
``fq_sector_valid``  4      out  N     clk       0      Sectors carried: 1111, 0011 or 1100.
``fq_last``          1      out  N     clk       0      Last transfer of its fetch.
``fq_corrupt``       1      out  N     clk       0      Line corrupt. The verdict is the one on
                                                        ``fq_last``.
``fq_credit``        1      in   N     clk              One credit returned.
``l2_a_valid``       1      out  S     clk       0      L2 request.
``l2_a_ready``       1      in   S     clk              The L2 takes the request.
``l2_a_address``     45     out  S     clk       none   ``{tag, set[5:0], sector, 4'b0}``.
``l2_a_source``      5      out  S     clk       none   Miss entry index.
``l2_d_valid``       1      in   S     clk              A beat.
``l2_d_ready``       1      out  S     clk       0      High whenever the core is out of reset.
``l2_d_data``        256    in   S     clk              One half line, byte j in bits 8j+7:8j.
``l2_d_ecc``         32     in   S     clk              Check byte w for bits 64w+63:64w.
``l2_d_source``      5      in   S     clk              Entry index of the request.
``l2_d_corrupt``     1      in   S     clk              The L2 marks the beat bad.
``ring_clk``         1      in   E                      Ring clock, 10 ns, asynchronous.
``ring_rst_n``       1      in   E     async            Ring reset, active low.
``ring_in_data``     8      in   E     ring_clk         Ring byte in.
``ring_in_frame``    1      in   E     ring_clk         First byte of a packet.
``ring_out_data``    8      out  E     ring_clk  0      Ring byte out, one ring cycle later.
``ring_out_frame``   1      out  E     ring_clk  0      Frame out, one ring cycle later.
``scan_en``          1      in   E                      1 in shift. Held at 0 in functional mode.
``scan_in``          8      in   E     shift            Scan chain inputs.
``scan_out``         8      out  E     shift     none   Scan chain outputs, inverted per element.
===================  =====  ===  ====  ========  =====  ============================================

A transfer is accepted at a rising edge of its clock when its valid and ready are
both high in that cycle, except where a rule below says otherwise.

Fetch requests
--------------

A fetch names a line by ``bp_req_set`` and ``bp_req_tag`` and the sector it
needs first by ``bp_req_sector``, and always returns the whole 64-byte line. A
line is identified by tag and all eight set bits.

A request is accepted at a rising edge at which ``bp_req_valid`` is high and
either ``bp_req_ready`` is high, or ``bp_redirect`` is high and
``bp_inval_busy`` is low. A redirect is therefore always accepted unless busy
is high, because it squashes every older fetch and so frees the room it needs.
``bp_redirect`` without ``bp_req_valid`` is ignored.

``bp_req_ready`` is low whenever ``bp_inval_busy`` is high. It may also fall
while older fetches wait, and the predictor must then hold its request, or
replace it with a redirect. While fetches hit and credits come back, it stays
high, so one request a cycle can be sent.

``bp_inval_busy`` is high during core reset, from a core reset until the first
settings transfer after it has arrived, and from the second cycle after
``bp_inval`` for at least one cycle and until no miss entry is live. It falls in
the same cycle as the readies rise.

``bp_redirect``, ``bp_flush`` and ``bp_inval`` act in the cycle after the pins.
With the pin high in cycle t:

- Redirect. Older fetches are squashed. A transfer of an older fetch may still
  appear in t+1, and the fetch queue drops it. None appears from t+2.
- Flush. Prefetches accepted in cycle t or earlier are dropped. Fetches are
  not touched.
- Invalidate. As a redirect, and the requests accepted in cycles t and t+1 are
  squashed too, as is every prefetch accepted up to t+1. Busy is high from t+2.
  The predictor sends the squashed requests again after busy falls.

An invalidate in the same cycle as a redirect or flush covers both.

=====  =======================================================================
Cycle  Invalidate, with ``bp_inval`` high in cycle t
=====  =======================================================================
t      Requests accepted in t and t+1 will be squashed.
t+1    A transfer of an older fetch may still show on the north pins.
t+2    ``bp_inval_busy`` high, ``bp_req_ready`` and ``pf_req_ready`` low.
later  When no entry is live, busy falls and the readies rise in one cycle.
=====  =======================================================================

A redirect runs as follows:

=====  ==============================================  ==========================
Cycle  West pins                                       North pins
=====  ==============================================  ==========================
t      ``bp_req_valid``, ``bp_redirect``, accepted
t+1                                                    An older transfer may show
t+2                                                    No older transfer
t+4                                                    The new block on a hit
t+5                                                    Latest cycle for that block
=====  ==============================================  ==========================

Prefetch requests
-----------------

A prefetch names a line by ``pf_req_set`` and ``pf_req_tag`` and is accepted
when ``pf_req_valid`` and ``pf_req_ready`` are high. It asks the L2 for the line
with sector 0 first. It gives nothing to the fetch queue and may be dropped
without a trace when it hits in the cache, matches a live miss entry, finds
prefetching disabled, finds no prefetch entry free within ``PF_LIMIT``, meets a
flush or invalidate, or reaches the merge stage while a demand waits there.
``pf_req_ready`` is low whenever ``bp_inval_busy`` is high.

Fetch queue
-----------

A transfer is a cycle with ``fq_valid`` high. Byte j of a line is
``fq_data[8j+7:8j]``, so sector s is ``fq_data[128s+127:128s]``.

===============  =====================  ===========  ===========================
Transfer         ``fq_sector_valid``    ``fq_last``  ``fq_corrupt``
===============  =====================  ===========  ===========================
Bank hit         1111                   1            0
First of two     0011 (half 0) or 1100  0            0 while no beat of the line
                 (half 1)                            is known bad, either value
                                                     once one is
Second of two    the other half         1            verdict for the whole line
===============  =====================  ===========  ===========================

A fetch that hits in the banks gets one transfer. A fetch served from the fill
buffer or from the L2 gets two.

The first of two transfers carries the half that holds the requested sector.
Bits of ``fq_data`` outside the valid sectors carry no meaning. The fetch queue
commits no half of a split block before ``fq_last``, and drops the whole block
when ``fq_corrupt`` is set with ``fq_last``.

Transfers come in request order. Every transfer needs a credit. The block holds
``FQ_CREDITS`` credits after reset and drives ``fq_valid`` only with a credit in
hand, so at most ``FQ_CREDITS`` transfers are unacknowledged. ``fq_credit`` high
for one cycle returns one credit, and the fetch queue returns one for every
transfer seen on its pins, kept or dropped. Throughput on hits is one block per
cycle when each credit comes back within three cycles after its transfer.

=====  =======================================================================
Cycle  A fetch that misses, waiting for beats on its entry
=====  =======================================================================
u      The beat of the requested half is on the south pins.
u+3    First transfer, ``fq_last`` low.
v      The second beat is on the south pins (v > u).
v+3    Second transfer, ``fq_last`` high, ``fq_corrupt`` the verdict, if a
       credit is free. Otherwise it follows when one is.
=====  =======================================================================

A fetch accepted in cycle t with ``bp_redirect`` that hits, with a credit free,
is on the north pins in t+4. Any other fetch that hits, with nothing older
waiting and a credit free, is on the pins in t+4 as well, unless a line write
goes first (below). A fetch that hits in the fill buffer sends its halves in t+4
and t+5 when a second credit is free, under the same condition. A line write
that goes first delays its second half only when the fetch was accepted with
``bp_redirect`` while that write was already waiting.

A line whose beats have both arrived, and which is not corrupt, is written to
the banks in two cycles that fetches leave free, one line at a time. A write
that has waited ``REFILL_WAIT`` (8) cycles goes ahead of every fetch except the
first after a redirect. Each line written then costs at most two cycles without
a transfer, in a stream of bank hits and in a loop over a line still in the fill
buffer alike.

Complete lines are written in turn by entry index (``l2_a_source``), starting
after the entry written last and wrapping from ``MISS_ENTRIES`` - 1 to 0, with
entry 0 first after a core reset. A line whose later beat is on the south pins
in cycle v is written by the end of cycle v + ``MISS_ENTRIES`` x
(``REFILL_WAIT`` + 4), v + 288 at 24 entries. A fetch of the line accepted from
that cycle on gets it in one transfer until the line is replaced. Each fetch
accepted with ``bp_redirect`` and each fetch that hits in the fill buffer within
that time can add one cycle. The bound holds while ``WAY_EN`` is not 0000 and
unchanged, and no flush or invalidate acts.

Two latency bounds hold:

- A fetch that hits, accepted in cycle t with ``bp_redirect`` and a credit free,
  is on the north pins by cycle t+5.
- The requested half of a line whose beat is on the south pins in cycle t, while
  a fetch waits for it and a credit is free, is on the north pins by t+5.

L2 A channel
------------

``l2_a_valid`` stays high with ``l2_a_address`` and ``l2_a_source`` stable until
``l2_a_ready`` is high at a rising edge, whatever happens inside the block
meanwhile. A new request may follow in the next cycle. The address is
``{tag, set[5:0], sector, 4'b0}``, and the source is the miss entry index.

Demand requests go before prefetch requests. Among demand requests the entry
that became demand first goes first, and prefetches go in arrival order. A
source is requested once until both its beats have arrived, so at most
``MISS_ENTRIES`` requests are outstanding.

L2 D channel
------------

The L2 answers every request with exactly two beats of 256 bits on the same
source, from the cycle after the request's handshake. The first beat is the half
that holds the address's sector (half ``sector[1]``), the second the other half.
Beats of different sources may interleave in any order, back to back.
``l2_d_data`` holds bytes 32h to 32h+31 of the line for half h, byte j of the
half in bits 8j+7:8j. Word w is bits 64w+63:64w and its check byte is
``l2_d_ecc[8w+7:8w]``.

``l2_d_ready`` is low in reset and high at all other times, so every beat is
accepted. A beat whose source names no live entry, an entry whose request has
not yet been loaded into the A output register, an entry that already has both
beats, or a source of ``MISS_ENTRIES`` or more, is accepted, discarded and
counted as stray. The L2 must not send a beat before the handshake of its
request. If it does, a beat on a source whose request is already in the A
output register is taken as that entry's beat.

A line is corrupt when ``l2_d_corrupt`` is set on either beat or a word of
either beat is uncorrectable. A corrupt line is delivered with ``fq_corrupt`` on
its ``fq_last`` transfer and is never written to the cache.

SEC-DED code
------------

Each 64-bit word d of a beat with its check byte c forms an extended Hamming
(72,64) code word with positions 1 to 71 and an overall parity bit.

- Check bit k (0 to 6) is at position 2^k, that is 1, 2, 4, 8, 16, 32 and 64.
- Data bit i (0 to 63) is at the i-th position in ascending order that is not a
  power of two, which is pos(i) = i + 3 + [i >= 1] + [i >= 4] + [i >= 11] +
  [i >= 26] + [i >= 57], where [x] is 1 when x holds. Data bit 0 is at position 3, bit 1 at
  5, bit 3 at 7, bit 4 at 9, bit 10 at 15, bit 11 at 17, bit 26 at 33, bit 57
  at 65 and bit 63 at 71.
- c[k] for k = 0 to 6 is the XOR of the data bits whose position has bit k set.
- c[7] makes the parity of all 72 bits even.

The decoder recomputes the seven check bits from the received data. The syndrome
s is the recomputed check bits XOR the received c[6:0], and p is the parity of
all 72 received bits.

=========  =====================  ==============================================
p          s                      Result
=========  =====================  ==============================================
0          0                      Clean.
1          0                      Single error in c[7], corrected.
1          a power of two         Single error in a check bit, corrected.
1          3 to 71, not a power   Single error in the data bit at position s,
           of two                 flipped back.
1          above 71               Uncorrectable.
0          not 0                  Double error, uncorrectable.
=========  =====================  ==============================================

Each corrected word counts once as corrected, and each uncorrectable word once
as uncorrectable. Words for testing the encoder:

====================  ==========
Data word             Check byte
====================  ==========
0x0000000000000000    0x00
0x0000000000000001    0x83
0x8000000000000000    0xC7
0xFFFFFFFFFFFFFFFF    0xFF
0x0123456789ABCDEF    0x9C
0xDEADBEEFCAFEF00D    0xB8
====================  ==========

Tag parity
----------

A tag macro word is ``{parity, tag[32:0]}`` with parity the XOR of the 33 tag
bits, so the 34 bits have even parity. With parity checking enabled, a valid,
enabled way whose word has odd parity misses, loses its valid bit and counts one
tag parity error. Nothing is counted for invalid or disabled ways.

Settings ring
-------------

The node forwards ``ring_in_data`` and ``ring_in_frame`` to ``ring_out_data``
and ``ring_out_frame`` one ``ring_clk`` cycle later. A packet is four bytes, the
first with ``ring_in_frame`` high:

====  =========  ===============================================================
Byte  Field      At the node
====  =========  ===============================================================
0     hop        Forwarded as hop - 1 (mod 256). The node executes the packet
                 when the arriving hop is 0.
1     operation  Bit 0 is 1 for a write and 0 for a read. The executing node
                 forwards it with bit 7 (done) set.
2     index      Register index, forwarded unchanged.
3     data       A read forwards the register's value in place of this byte. A
                 write stores the byte and forwards it unchanged.
====  =========  ===============================================================

A packet executes at exactly one node of a ring shorter than 256 nodes. A byte
with the frame high always starts a new packet, wherever the previous one was,
and a write is stored only when its data byte arrives. Bytes outside a packet
are forwarded unchanged.

=====  =============  ====  =====  ============  ==================================
Index  Register       Bits  Type   Reset         Meaning
=====  =============  ====  =====  ============  ==================================
0x00   ``CONTROL``    1:0   rw     0x03          Bit 0 prefetch enable, bit 1 tag
                                                 parity check enable.
0x01   ``PF_LIMIT``   4:0   rw     0x14          Prefetch entry limit. The reset is
                                                 ``MISS_ENTRIES`` - 4, and larger
                                                 values act as that but read back
                                                 as written.
0x02   ``WAY_EN``     3:0   rw     0x0F          Way enable mask.
0x10   corrected      7:0   r      0x00          Low byte, then 0x11 high byte.
0x12   uncorrectable  7:0   r      0x00          Low byte, then 0x13 high byte.
0x14   corrupt lines  7:0   r      0x00          Low byte, then 0x15 high byte.
0x16   tag parity     7:0   r      0x00          Low byte, then 0x17 high byte.
0x18   stray beats    7:0   r      0x00          Low byte, then 0x19 high byte.
=====  =============  ====  =====  ============  ==================================

Bits not listed read 0 and ignore writes. Writes to the counters and to any
other index are ignored, and any other index reads 0. A read of a setting
returns the ring's value. The core takes it about 13 ns after the node stores
it, or within 85 ns when a transfer is already under way, and writes that meet
a transfer go across together. Prefetch entry i (4 and up) may be allocated only when i - 4 is below the
limit, so a limit of 0 stops prefetching. A change of ``WAY_EN`` clears every
line of each way whose enable changes.

Status counters
---------------

Each counter is 16 bits, saturates at 0xFFFF and is cleared by either reset. A
read returns a snapshot at most 10 ring cycles old. The two bytes of one counter
are read by two packets, low byte first. A read of the low byte also keeps the
high byte of the same snapshot, and the next read of the high byte returns the
kept byte, so the pair is never torn. Each counter has its own kept byte, so
reads of other registers may come between. The kept byte is cleared by a ring
reset and kept through a core reset. Events from the fall of ``ring_rst_n``
until three core cycles after the ring logic leaves reset may or may not be
counted.

===============  ===============================================================
Counter          Counts
===============  ===============================================================
corrected        Words corrected, on every beat that is not stray.
uncorrectable    Uncorrectable words, on every beat that is not stray.
corrupt lines    Lines whose second beat arrived with either beat bad, one per
                 request, flushed or invalidated lines included.
tag parity       Ways with a parity error in a fetch or prefetch lookup.
stray beats      Beats that belong to no entry.
===============  ===============================================================

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes
through a two-flop synchronizer in its own domain. A change of the pin reaches
the logic at the third rising edge of its clock after it, or the fourth. Both
clocks must run during reset, and at power-up both resets must be applied. No
port accepts a transfer while the logic behind it is in reset.

A core reset alone empties the cache and every miss entry, returns the credits
to ``FQ_CREDITS`` and clears the status counters. ``bp_inval_busy`` stays high
and both readies low until the ring has sent its settings again, so the ring
must be out of reset for the core to start. The predictor, fetch queue and L2
agent share ``rst_n``. A beat that arrives after a core reset is stray.

A ring reset alone returns the three settings to their reset values, clears the
counters and sends the defaults to the core, which keeps its cache contents and
runs on its old settings until they land. ``ring_out_frame`` and
``ring_out_data`` are 0 during the reset. Bytes taken at the first two ring edges
that see the pin low are still handled, and after the pin rises the first byte
taken is the one at the second ring edge after the edge that first sees it
high.

Timing at the ports
-------------------

Delays count from the mean clock arrival at the block's registers. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. Hold
uncertainty is 5 ps (B0 10 ps) and setup uncertainty 35 ps.

==============================  ==========  ===========  =========  ===========
Ports                           Clock       Period (ns)  Max (ps)   Min (ps)
==============================  ==========  ===========  =========  ===========
``fq_*``, north                 ``clk``     1.176        765        0
``l2_*``, south                 ``clk``     1.176        640        0
``bp_*``, ``pf_*``, west        ``clk``     1.176        530        0
``ring_in_*``, ``ring_out_*``   ring_clk    10           4,000      0
``scan_in``, ``scan_out``       shift       10           4,000      0
==============================  ==========  ===========  =========  ===========

Max is the input delay and output delay alike. In shift both clocks are 10 ns
from one source and ``scan_en`` is 1. A setting or counter takes a
synchronizer of two flops in each direction between the clocks, and paths
between them are bounded to one core period.
