008 Surviving mutants, SPI crossing checks and inbound line rate
================================================================

The last whole sign-off run left six mutants alive. We answered two with bench checks, two
with proofs, and left two open. We also backed the two SPI crossings of scheme "other" with
bench assertions and settled how back-to-back priority-0 requests into one host queue behave.
Each mutant was tried by hand on a copy of the RTL outside the repository.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - change
     - answer
     - result
   * - write_commit of the transaction table no longer waits for write_alloc
     - transactions run: a second request swept across the commit of a response that
       overtook its acceptance
     - caught (two time-out reports for answered tags, counter 12 reads 6 against 4);
       passes on the RTL
   * - wr_ready_q of the transmit FIFO without reset
     - make proof-fifo_ready, both sides' resets through their release synchronizers
     - proved (abc pdr, 218 s); the bad patch fails as it must
   * - match_slot of the router follows the candidate in every cycle
     - make proof-router_match_slot, the router's own assertions taken as assumptions
     - proved (abc pdr, 3646 s, frame 136); the bad patch was not run
   * - queue_squashed of link_rx written on every push
     - make proof-link_rx_squashed
     - undecided: abc pdr stopped by hand after about two hours, so open
   * - ev_txn_timeout of the transaction table without reset
     - make proof-txn_timeout, the table with the register file that counts the event
     - not run, so open
   * - write_stall of host ingress with the staging pair's hold flag inverted
     - none
     - open; it only costs a stall cycle unless a held write lasts two cycles, which the
       egress read pattern seems to exclude, but nothing shows it

Record 013 takes up the last four rows. The miters of this table compared outputs one way
only, so the match slot proof above no longer stands; the squash flag and the time-out event
are proved there with two-way miters, and the write stall is shown to be observable.

Both proofs start from zeros, as the sign-off command's own do, and compare every output in
every step. The single-clock proofs take the asynchronous resets as held for whole cycles.

SPI crossings
-------------

The bench now fails a run whose SPI request edge comes fewer than 16 SPI_SCLK edges after
RESET_N rose, and an assertion bound to the SPI target fails a run in which the read data
changes inside the read phase. The bound check runs in make bench only, because the sign-off
design check refuses a bind inside the design. make bench-bad shows both firing: a read
started while RESET_N is low (request 12 edges after the release), and SPI_SCLK at 250 MHz.

Inbound line rate
-----------------

The new run inbound_rate sends 40 back-to-back priority-0 SWRITE requests of 66 words into
host queue 0 with HO_READY high. In its window of 6495 core cycles the partner used 2029
RX_DATA slots and 1 clock compensation slot, with no idle slot.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core cycles per word on RX_DATA
     - 3.1995
   * - host output words per core cycle
     - 0.3095
   * - retries by the bridge
     - 0

Line rate into one queue holds, so the specification stands and the integration guide's
statement that such requests are retried was wrong. Both now give these figures.

Not run
-------

The closing sign-off run (lock, design, bench, coverage and mutants) was not run, so the
mutant figures after these changes are not known. A trial run of design and bench passed the
bench with all 12 runs.
