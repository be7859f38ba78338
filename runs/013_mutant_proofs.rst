013 Mutant proofs: time-out event, squash flag and write stall
==============================================================

Run 17 settles the three control mutants that record 008 left open. The time-out event's
missing reset and the receive queue's squash flag are proved to change no output. The host
ingress write stall (survivor 13) is observable, since it halves the rate at which host ingress
reads its crossing, and its miter fails from reset with a short trace, but it loses no word.
The router's match slot, whose proof in record 008 used a miter that compared one way, is
proved again with a two-way miter (run 18). All proofs ran on the RTL of 196aa0e, which is unchanged since, with ``make proof-NAME`` and
``make proof-bad-NAME`` at commit ae461b6 (txn_timeout and router_match_slot at fad3772, the
squash flag at abc67fb), one sby job per thread and at most three at once, each under
``timeout``. The results are in build/formal.

A miter that compared one way
-----------------------------

The miters made by ``miter -equiv`` carried ``-ignore_gold_x``. After ``setundef -zero`` the
option's comparison with x becomes a comparison with zero, so such a miter fails only where the
design output is 1 and the mutant output is 0. We found this because the time-out event's bad
patch (reset value 1) gave no counterexample: bmc3 found none in 20 frames, and pdr ran for
about 30 minutes with scorr ahead of it. Without the option the same bad patch fails at step 3.
Every input is driven and every register starts at zero, so no output is ever unknown and the
option is not needed. It is gone from txn_timeout and router_match_slot. The proof of the
transmit FIFO flag uses its own miter and was not affected, but router_match_slot was proved in
record 008 with the one-way miter, and its bad patch was not run then.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - formulation
     - engine
     - result
     - time
   * - txn_timeout, first run
     - table and register file pair, one-way miter
     - abc pdr
     - undecided, stopped by hand (anytime passes up to frame 150)
     - 2677 s
   * - txn_timeout
     - same pair, two-way miter
     - abc scorr; pdr
     - proved (scorr merges all 2120 latches)
     - 36 s
   * - txn_timeout, bad patch
     - same pair, two-way miter
     - abc scorr; pdr
     - fails at step 3, as it must
     - 39 s
   * - link_rx_squashed, earlier miter
     - output-only one-way miter of record 008
     - abc scorr; pdr
     - undecided, stopped by hand at frame 8 (scorr merges 56 of 641 latches)
     - about 300 s
   * - link_rx_squashed, task invariant
     - queue invariant on the unchanged copy
     - abc pdr
     - proved, frame 5
     - 1 s
   * - link_rx_squashed, task miter
     - invariant assumed, every register compared
     - abc pdr
     - proved, frame 16
     - 21 s
   * - link_rx_squashed, bad patch
     - both tasks
     - abc pdr
     - invariant proved, miter fails at step 11, as it must
     - 16 s
   * - host_ingress_stall, task miter
     - ingress and staging pair, from reset
     - abc pdr
     - fails at step 5: the mutant is observable
     - 6 s
   * - host_ingress_stall, tasks loss and reads
     - mutated pair alone, and the copy engine
     - abc pdr
     - both proved
     - 1 s
   * - host_ingress_stall, bad patch
     - all three tasks
     - abc pdr
     - miter fails at step 6 and loss at step 5, as they must; reads proved
     - 8 s
   * - router_match_slot, bad patch
     - two-way miter
     - abc scorr; pdr
     - fails at step 9, as it must
     - 2 s
   * - router_match_slot
     - two-way miter
     - abc scorr; pdr
     - undecided, stopped by hand at frame 41 (scorr merges 113 of 1059 latches)
     - 1842 s
   * - router_match_slot, run 18
     - two-way miter, at 20b9bff
     - abc scorr; pdr
     - proved, converged in frame 2 after anytime passes to frame 47
     - 1680 s
   * - fifo_ready, bad patch, run 18
     - its own miter, at 20b9bff
     - abc pdr
     - fails, as it must
     - 5 s

Time-out event
--------------

The mutant differs only while the core is in reset. In reset the mutant's flag keeps its old
value until a clock edge, and counter 12 of the register file, the only reader of the flag, is
held in reset meanwhile. At the first edge in reset the flag takes the table's decision, which
is 0 because the engine's stage counter is reset. The proofs model an asynchronous reset as held
for whole cycles, and this holds in the chip, because core_rst_n is released only by its
synchronizer's second flop, so at least one core_clk edge sees it low in functional mode.

Plain pdr could not decide the miter, which holds the 256-entry free map and accepted flags and
sixteen 16-bit counters on each side. Since the two copies share every register, signal
correspondence (ABC's scorr, which proves register pairs equal by induction from the start state
and merges them) removes the whole miter before pdr starts. The merge is sound, because scorr
keeps the sequential behaviour of the miter's output.

Squash flag
-----------

The mutant writes the pushed squash flag into every entry, not only into ``fill``. This is
harmless because of a queue invariant of the unchanged design: an occupied entry is squashed
only while the receiver is stopped (retry or input) outside a packet, so no packet can close and
push behind it. The only push while entries are squashed is the squashed rest of a streamed
packet in the cycle after the squash, and then both copies squash every entry. A queue that
takes a push therefore holds no squashed entry, and the flags that the mutant overwrites are
either zero already or in entries that are not occupied, which nothing reads.

The proof has two tasks on the same model. The first proves the invariant as assertions on the
unchanged copy (link_rx_squashed_check). The second is a miter written out in
link_rx_squashed_miter.sv. It takes the invariant as an assumption and compares every output,
every register other than the squash flags, and the squash flags of the occupied entries. The
assumption removes no trace, since it holds in every state that the unchanged copy reaches from
the same start. The extra comparisons make the relation between the copies inductive, and pdr
closes in 21 s. With only the outputs and the queue length compared it had not closed after a
minute. The own assertions of link_rx are no longer taken as assumptions. To see that the
invariant task can fail, we replaced its first claim by one that no squashed entry waits while
retry_stopped is set, and it failed at step 14.

Write stall
-----------

In the mutant, host ingress stalls while the staging pair is ready (``os_wr_valid &&
os_wr_ready``) instead of while the pair holds a word. The task miter joins host ingress and its
staging pair (AW = 10) as in the core, starts both copies in reset and compares every output.
The counterexample:

.. list-table::
   :header-rows: 1

   * - step
     - crossing word offered (fifo_rd_data)
     - design and mutant
   * - 0
     - none, rst_n low
     - reset
   * - 1
     - eof only (0x1_0000_0000)
     - read
   * - 2
     - header, sof and length 16 (0x2_0000_0010)
     - read; the stray word of step 1 is a frame error
   * - 3
     - word 0, SWRITE at priority 3 (0x00C6_0000)
     - read; the header is taken
   * - 4
     - word 1 (0), desc_avail 0xF
     - read; word 0 is admitted and written to staging
   * - 5
     - word 2 (0)
     - the design writes word 1 and reads word 2 (fifo_rd_en high); the mutant stalls
       with fifo_rd_en low

fifo_rd_ready is high from step 1, fifo_rd_empty and fifo_rd_abort are low throughout. The trace
also returns staging blocks that were never taken (block_free in steps 1 and 2), which the copy
engine would not do, and reads staging in every step, but the stall depends on neither. This is
the trace of build/formal/host_ingress_stall/run_miter. An earlier run of the same miter, before
the tasks loss and reads were added, found the same stall with word 0 at priority 1.

In general the mutant takes a word from the crossing only every second cycle, since each
staging write is followed by a stall. That is exactly the word rate of the host at HI_CLK, so
we expect frames to pass unchanged, a few cycles later where words bunch up in the crossing;
this was not checked. A word is never lost, which the other two tasks of the proof show. The
task loss proves on the mutated pair alone that no word waiting in the staging write register
is replaced before the pair takes it, as long as staging is never read on one bank in two
consecutive cycles. The task reads proves that of the copy engine, the only reader of staging.
Both pass in about a second. In a trial without the read assumption, loss failed at step 7, and
with the bad patch (no stall at all) it fails at step 5. A bench test would have to watch the crossing
read rate or the time from a frame's last word to its post.

Not run
-------

The router's match slot proof with the two-way miter was first stopped undecided after 1842 s.
Run again at commit 20b9bff under a two-hour limit, the same proof passed in 1680 s, so the
match slot mutant is proved to change no output with a miter that compares both ways. The
router's own assertions are taken as assumptions on the unchanged copy, as in record 008; they
hold in every bench run but are not proved. No bench test was written for the write stall. The mutant check of the sign-off command
was not run, so the survivor counts after these proofs are not known. The transmit FIFO proof,
whose miter is its own, was rerun only to try the new way formal.mk calls sby, and passed in
256 s; its bad patch was rerun at 20b9bff and fails as it must.
