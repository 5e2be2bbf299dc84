Read assembly and kinetic packer: models
========================================

Two Murphi models check the page ownership protocol and one lane's well pipeline before their RTL
is written, and a Python reference model gives the expected packets of the directed cases. The
Murphi models are checked with Rumur. ``make model`` generates each verifier, compiles it with
``-O2 -mcx16``, runs it on two threads and fails on any error, deadlock, crash or time-out (five
minutes a run). It runs outside CI and takes about seven minutes in all (6 min 48 s in the run
below). ``make cases`` writes the directed cases of ``tests/cases`` again.

Each model has planted faults, selected by its constant ``BUG``. ``make model`` runs every
variant and fails unless the design (``BUG = 0``) passes and every planted fault is caught, so
each property is seen to fail at least once. The tables below give one such run. With two
threads, the number of states explored before a fault is found differs from run to run.

Page ownership model
--------------------

``model/rap_pages.m`` holds two lanes, the allocator, the link table with its two ports, the
completion queues and the drainer. The units exchange pages through their own registers and
queues, and each step of one unit is a separate rule, so the checker tries every order in which
the steps of different units can meet. A unit that receives something its state does not expect
(a record written over a live page, a walk that reads an entry never written or finds the wrong
page, a page read before its record was written) stops the check with an assertion.

=============================  ========================  ======================================
part                           model                     design
=============================  ========================  ======================================
lanes, wells per lane          2, 2                      4, 256
pages                          4                         512
records per page               1                         8
pages per segment              2                         8
spare queue per lane           2                         4
prefetch queue                 1                         8
close buffer, queue per lane   one entry for both        2 and ``CQ_DEPTH``
drainer page lists             1                         4
=============================  ========================  ======================================

The allocator refills its prefetch queue from a freed chain, then from the pages never used since
reset, then by a pop from the free list. A freed chain goes into the prefetch queue as far as
there is room, and the rest is threaded onto the free list with one free write. That write has
priority on link port 0, and no pop starts until it has been captured and two edges have passed.
The model takes any unused page where the counter takes the next one, which includes the
counter's order and leaves the pages symmetric, so Rumur can reduce them as a scalarset.

The checks:

* Every page has exactly one owner among the nine: the counter range, the free list (followed
  through the link table), the prefetch queue, a spare queue, an open segment, a close waiting
  for its writes, a completion-queue entry, the drainer, and a chain waiting for its free write.
* Records leave once. The checker marks one record of lane 0, well 0, at a moment of its own
  choosing. The mark must leave exactly once and only in a packet of its own well. Because any
  record can be the marked one, this covers every record.
* No deadlock. Every state must have an enabled rule unless the block is drained (no event
  waiting, nothing closing, draining or returning to the allocator) and the lane that may go
  quiet has gone quiet. A page-exhaustion sweep that starts must be able to free a page, which
  is the one cycle of rules that would otherwise run forever without draining.

Lane 1 may go quiet for good, while it holds pages, and lane 0 then has to get its pages back
through the sweep. The page-exhaustion sweep starts whenever a lane waits for a page with a
free-page count of zero, since the model has no clock to count ``SWEEP_WAIT``.

=====  ==================================================  ============================================
BUG    planted fault                                       result
=====  ==================================================  ============================================
0      none                                                passes, 6,987,828 states, 174 s
1      a pop ignores the two-edge rule                     two owners of one page, 1,510,898 states, 26 s
2      the sweep runs in the waiting lane only             sweep can free no page, 14,122 states
3      the sweep queues behind the waiting event           deadlock, 79,139 states, 1 s
4      a close enters its queue before its link write      walk reads an unwritten entry, 2,805 states
5      a free write is issued while a pop is in flight     two owners of one page, 113,722 states, 2 s
=====  ==================================================  ============================================

Fault 1 needs two one-page chains freed while the prefetch queue is full and the counter is used
up. The second chain's page becomes the free-list head, the pop reads its link before the free
write lands, and a page in use is threaded into the free list. Fault 2 is reached when lane 1
holds two spares and two open segments and lane 0, holding nothing, waits. Its own sweep closes
nothing, so the wait never ends. Fault 3 ends in a state with no rule enabled: lane 0's event
waits for a page, and the sweep that would free one waits behind it. Fault 4 lets the drainer
walk a chain whose link entry is still in the lane's write queue.

What it leaves out. Records carry only the mark, not their values. The order of records is left to
the pipeline model, since with one close entry per lane and one page list the segments of a well
cannot overtake one another here. A page holds one record, so every event takes a page and the
pair and half-word writes are not modelled. The bank writes complete with the update, and only the
link write travels behind it. Grants are not round robin, so there are runs in which one lane
takes every returned page, and the checks do not ask for fairness. Lane 1 sends no end of read,
which halves the states, so its segments close at two records or by a sweep. The host flush is not
modelled, though its sweep works as the page-exhaustion sweep does. Rumur's liveness check
("every state can reach drained") did not finish at this size: it needed about five minutes for
the states and had proved few of them after two more, so the deadlock checks above stand in for
it.

Well pipeline model
-------------------

``model/rap_pipeline.m`` is one lane's pipeline, one rule firing per clock edge. It holds the lane
SRAM words, the read stage, the read data register, the update stage, the two bypass registers,
the three-entry replay buffer and the sweep counter. The choices of each cycle are the lane's
inputs: a new event (well, end of read, and the mark), a stall cause for the update (no spare,
a full pair queue, a full link-write queue or a full close buffer, each only in a cycle where the
update needs that resource), a sweep start, and a replay held back while its cause has not
cleared. When a read is captured at the same edge as a write of its well, the checker also
chooses which of the two words the read returns.

The model has two wells, two records a page and two pages a segment, so the pair, pending,
new-page and full-segment close paths all occur with segments of up to four records. Tail pages
and the link table belong to the ownership model and are left out.

The checks:

* Every update must merge the same word that the sequential rules of the specification give for
  its well at that point (the word of a reference copy updated in the order updates complete).
  This is the bypass check.
* Records are written in order and once. The checker marks two records of well 0 at moments of
  its own choosing, and they must reach the pair and half-word writes in that order, once each,
  and never for the other well. Every close must count exactly the records written to its segment.
* At most three events are in flight in the pipeline and the replay buffer together.
* Every state can reach an idle lane (Rumur's liveness check).

=====  ==================================================  ============================================
BUG    planted fault                                       result
=====  ==================================================  ============================================
0      none                                                passes, 558,185 states, 163 s
1      a stalled update holds the pipeline                 stale word merged, 47,789 states, 1 s
=====  ==================================================  ============================================

Fault 1 is the held update stage. Two events of well 0 enter two cycles apart. The first writes
well 0 at the edge that captures the second one's read, which returns the old word. The second
event then finds the pair queue full and holds the update stage for one cycle, the first event's
write leaves the bypass window, and the held event merges the old word.

At four records a page the model has 2,314,009 states and passes its safety checks in 194 s,
but with the liveness check it runs past five minutes, so ``make model`` uses two records a page.

What it leaves out. The resources are free inputs in every cycle rather than queues, so the
model allows more stall patterns than the design has. The host flush, the skid register and the
post-reset clear are not modelled, and only one lane is.

Reference model and directed cases
----------------------------------

``model/rap_model.py`` is the executable form of the specification: the quantizer, the record,
the closing rules of segments, pages per segment, packets (header, records, CRC-32 and beats)
and the order of each lane's packets. It has no timing. Given each lane's events with flush
markers it gives each lane's packets in order. A case may also place a sweep marker in a lane's
list where it knows that a page-exhaustion sweep will run, since the model never predicts one.
``python3 model/rap_model.py --self-test`` checks the quantizer table and the CRC check value of
the specification, and fails when the quantizer is changed for one duration (tried once by hand).
``model/gen_cases.py`` writes the directed cases described in Directed cases (in ``tests/cases``), one for
each counterexample above and four that cover the specification's formats.

Decisions and findings
----------------------

These are the points that the models had to settle and that the specification does not yet say.

* A freed chain must not be threaded while a pop is in flight. The pop owns the free-list head,
  so a free write that links the chain to that head threads a page that the pop is handing to the
  prefetch queue (fault 5). The allocator holds the chain until the pop's data has returned.
* A sweep step that is cancelled is replayed by setting the sweep counter back to its well. The
  replay buffer cannot take it, because it holds the withdrawn events for the whole sweep, and
  three withdrawn events fill it.
* In the cycle of ``sweep_start`` the event in the update stage is cancelled with the two younger
  ones, as for a stall, so that at most three events are withdrawn.
* The withdrawn events are replayed only after the last sweep step has left the update stage, so
  a replayed event never follows a sweep step that could still be cancelled.
* A page-exhaustion sweep ends a wait only if some page is in an open segment or already on its
  way back to the allocator. The design meets this because the spare queues hold at most 16 pages,
  far fewer than 512. The model needs two spares a lane before one lane can hold the whole pool.
* When the event that fills the eighth page also ends the read, the close cause is 0 (end of
  read). The reference model and the directed cases take the end of read first, as the
  specification lists it first, but the specification does not say which cause wins.
* The link of a head page is written with whatever tail the well word last held. It is never
  read by a correct design, and the model treats any read of it as a fault.
