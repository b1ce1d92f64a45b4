r21: the refill's shared read, and the layout of both refill repairs from empty
================================================================================

The RTL change of commit efa398e, the checks run on it, and the layout and
sign-off of both revisions of that RTL from an empty build folder. The layout
covers both refill repairs: run r19's (commits 3621e84, 0fbe017 and eecc10e)
and this one.

Fault and repair
----------------

In a loop of one fetch a cycle over a line still in the fill buffer, a fill
still stopped fetch for three cycles after run r19's repair, against the
requirements' two. The fill-buffer read port was taken in every cycle, by a
fill-buffer hit's first half, its second half or the waiting fetch, and the
refill was granted a read only in a cycle in which none of these read. It
therefore read row 2e only once it had waited ``REFILL_WAIT`` cycles, and that
read stopped fetch for one cycle beside Write 0 and Write 1. Seen at the
block's ports on a loop over a line that had just missed (five fill-buffer
hits, then no transfer for three cycles) and on a loop over a prefetched line
(four fill-buffer hits, then three cycles).

The rows such a loop reads are the refill's own, and the rows of a complete
entry no longer change. Since efa398e a fetch's read of the row that the
refill needs next (row 2e, or row 2e+1 at Write 0) counts as the refill's
read: ``read_go`` of ic_refill is the refill's own read or such a shared read,
and the refill keeps that half as it keeps a half it read itself. The read
port's address and enable are those of the fetch.

Checks on the RTL
-----------------

- New test fill_loop_cost in ``+test=refill_starvation`` (Kielce-IC
  verification, section Runs): six loops of 48 fetches over one line, three
  over a line that has just missed and three over a prefetched line whose
  second beat has just arrived. At seed 12 the RTL of eecc10e leaves 3 cycles
  without a transfer in every round and fails. The RTL of efa398e leaves 1, 0,
  0, 0, 0 and 0 and passes; over seeds 1 to 21 it leaves at most 1, and the
  run's other five tests pass at every seed, fill_cost at 2 and 40 cycles.
- The test's two premise checks, that the loop read the fill buffer and that
  it ended in bank hits, each failed once in a scratch copy of the bench (a
  round that waited 40 cycles before its loop, a round that asked for 48 bank
  hits).
- ``signoff run --only lock,design,bench,coverage,mutants`` on efa398e (the
  CI set): 16 of 16 bench runs, 1000 hit blocks per kcycle, coverage passes,
  mutants 30 of 30 over all modules and 18 of 20 in control logic, as on
  eecc10e.
- ``make model`` with the Murphi pipeline model brought to the shared read:
  no error in all three runs, both new covers hit (Kielce-IC protocol models,
  section Results). A copy that shares a read of the other half fails
  "refill wrote wrong data".
