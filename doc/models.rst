Protocol models
===============

The ordering protocol of the block is checked by two small Murphi models in ``model/``, run by the
Rumur model checker. The first follows the messages of a request from the AXI input registers to
the return arbiter. The second runs the slice return pipeline one clock cycle per rule, with the
ROB port, the response buffer and the lagging copies of the next-return numbers. Both run with
``make model`` (``$(MAKE) -C model model``), outside CI. Every check is an assertion, an invariant,
Rumur's deadlock check (a state from which no rule changes the state) or a liveness property that
Rumur proves on every reachable state (from every state the system can still reach the state in
which nothing is outstanding). A message that a state does not expect stops the run with an
error. The C code that Rumur writes is compiled with ``-O2 -mcx16`` and run with four threads
under a time-out of five minutes, and a time-out fails the run.

``make -C model model-faults`` runs the variants that must fail. It passes only when each of them
ends, inside the time-out, with its expected error.

Message model
-------------

``model/rmu_messages.m`` holds a manager, the two AXI input registers, the numbering and fence
tracker, one parking queue per direction, the slices with their request queues and tags, a link
that answers in any order, the return arbiter and a one-entry R and B output. The manager checks
every R and B against its own count of requests, so a lost, duplicated or misordered response
stops the run. The model starts once with each of three managers:

- a manager that takes every response at once or later, at will;
- a manager that, while it has a write outstanding, takes one R after each B (RREADY is held low
  until a B has come);
- a manager that, while it has a read outstanding, takes one B after each R.

The run ``messages_strict_no_atomic`` adds the strict managers, which take no R at all while any
write is outstanding (or no B while any read is outstanding), without atomics.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - IDs
     - 2
     - 32
   * - slices, tags per slice
     - 2, 2
     - 8, 128
   * - sequence numbers, live limit
     - modulo 4, 2
     - modulo 1,024, 1,024
   * - merged writes per tag
     - 2
     - the merge limit
   * - parking queue per direction
     - 2
     - small queue
   * - request queue per slice and lane
     - 1
     - credit depth
   * - requests outstanding at the manager
     - 3 in total
     - unbounded

With three requests outstanding one ID and direction can hold two live requests and a third held
at its input register, so the live limit is reached and every number is reused. The numbers of
each ID and direction are kept relative to the oldest request that the manager still waits for,
because the protocol only ever compares numbers of one ID and direction for equality modulo the
number range. This merges states that differ only in where the counters stand, which cuts the
state count by about 250, and it changes no result.

The following are left out of the message model:

- the W channel and the pairing of AW with W;
- the egress arbiter and the link credits (the link takes every request at once), and the credits
  after reset;
- the response distributor, the response buffer and the ROB timing (all in the pipeline model);
- the combine window (an open entry may close at any time), one line per slice, and the closing of
  an open entry by a read or atomic to its line;
- AtomicStore, which travels as a fenced write, and error responses;
- more than three requests outstanding at once. A run with four did not finish in five minutes.

Return pipeline model
---------------------

``model/rmu_return_pipeline.m`` holds two slices and two IDs. Each slice has its response buffer
of four lines with credits to the distributor, the ORT read and the two-cycle ROB write, the
single ROB port with its two-cycle read of a granted line, the return state with the local copies
of the next-return numbers, and the R and B candidate registers. The arbiter grants one R and one
B per cycle against its exact next-return numbers and broadcasts each advance. Its grants are
registered, so a slice learns of a grant one cycle after the arbiter decides, and a granted line
can show once more as a candidate with its old number. The model checks that such a line is never
granted twice. Each start state places the requests of one scenario on the slices in one of 64
ways:

- reads #0 to #2 of ID0, reads #0 and #1 of ID1, and a write tag of ID0 that carries two merged
  writes (B #0 and #1);
- or the same reads and write of ID0, with one atomic with data on ID1.

In every cycle the distributor may send one outstanding response to a slice that holds a credit,
or none, so every arrival order and every spacing is covered. Each R beat is compared with the
line of its own request (both halves) and with the next number that its ID expects.

The following are left out of the pipeline model:

- reuse of tags (every request has its own tag, written before the first cycle);
- the R skid buffer and RREADY (the manager is always ready), and the B output register;
- number wrap-around (numbers stay below three);
- the arbiter's choice between two slices that both hold an exact candidate, which is a fixed
  priority in the model.

Decisions
---------

Writing the models forced the following choices. The specification must state each of them.

Message level:

#. A read or a write takes the last free tag of a slice only if a tag of the other kind is held.
   A tag of an atomic with data counts as a read tag. An atomic with data may take any free tag.
#. An atomic with data has a request queue of its own in each slice, with its own credit, beside
   the read and write queues.
#. When the response of an atomic with data arrives, its B moves to a pending B register of its
   ID beside the return arbiter (AXI5 allows one such atomic per ID). The tag then holds only the
   R and is freed when the R line leaves the ROB. The B is granted from that register when its
   number equals the next write number of the ID, and its grant releases the fence.
#. A request that only the live limit holds stays in its AXI input register, which holds AxREADY
   low for every ID. A request behind a live fence, or behind a parked request of its own ID and
   direction, parks. A fenced request parks while its ID and direction have anything live. A
   full parking queue holds the input register. Only the head of a parking queue issues.
#. A fence covers its own ID and direction. The fence of an atomic covers the write direction
   only.
#. A partial write merges into an open entry only with the same ID and the next write number.
   Each merged write is live until its own B is granted, and the B responses of a tag are granted
   in number order, one per grant.
#. The block makes progress for the alternating managers above. A strict manager that takes no R
   while any write is outstanding deadlocks once an atomic with data takes the last tag of a
   slice. Either the specification excludes such a manager while it has an atomic with data
   outstanding, or a tag of each slice is reserved for atomics with data, which the model has not
   checked. The specification excludes it. A reserved tag would leave one more tag of every slice
   idle in ordinary traffic and add to the allocator's last-tag logic, and its model would need three
   tags per slice, a size that has not been run.

The design builds decisions 1 to 3. Earlier revisions carried an atomic in the write queue under the
write reservation and showed its B only after its R had been granted, and the first two
counterexamples below apply to that form. The form in which the B waits for the R inside the tag was
not modelled. The design adds one rule that the model, with one line per slice, does not cover: an
atomic keeps its place among the write-channel requests to its line, so it waits for older writes to
that line. A manager that holds B until it has an R must therefore not send such an atomic to a line
with a write of another ID still waiting for its B, which the interface specification states.

Pipeline level:

#. A write response at the head of the response buffer takes one cycle (the ORT read) and no ROB
   cycle.
#. A line is written to the ROB half by half. A half that meets a granted read waits, and the line
   keeps its buffer line and credit until both halves are written. The line is ready for
   selection in the cycle in which its second half is written.
#. A granted R reads the ROB in the two cycles in which its grant register and the following cycle
   act, and the R beat leaves after the second. Because the arbiter never grants the same slice's
   R in two consecutive cycles, two reads never meet on one port, and the stale candidate of a
   granted atomic R (which needs no number) is never granted again.
#. The arbiter's number advances with its grant register, and every local copy one cycle later.
   A candidate is loaded from the copy of one cycle and compared in the next, so the copy is at
   most two advances behind the number that it is compared with. Between cycles it is at most one
   behind, which the model checks as an invariant.
#. Each slice reloads both candidate registers every cycle from its ready lines, including a line
   completed in that cycle and excluding every line whose grant it has seen. Lines more than two
   numbers ahead of the local copy are skipped, the nearest is taken, and a tie goes to the first
   line after a pointer that moves past each granted line. The R line of an atomic counts as
   distance 0.
#. The B candidate carries its number. A write tag of merge count n offers its B numbers one
   after another, and in the cycle after a grant it shows the old number once more, which no
   longer matches.
#. A slice returns a buffer credit as a pulse in the cycle after a line leaves its buffer, and the
   distributor counts it one cycle later.

Counterexamples
---------------

The first three rows were found while the message model was being written, on earlier revisions
that treated an atomic as a write, and the decisions named in them removed each one. The other
five are reproduced by ``make -C model model-faults``.

.. list-table:: Counterexamples and the bench tests that they call for
   :header-rows: 1

   * - run
     - failing case
     - fix or status
   * - earlier revision
     - A manager waits for an R before taking any B. Its AtomicLoad, treated as a write, waits for
       a tag in a slice whose other tag holds a write. The write's B cannot be granted while the
       B output holds a B that the manager will not take, and the last tag is kept for reads.
     - decision 1
   * - earlier revision
     - The same manager. A plain write waits for a tag at the head of the slice's write queue
       (the last tag is kept for reads), and the AtomicLoad that the manager waits for sits behind
       it.
     - decision 2
   * - earlier revisions (twice)
     - A manager waits for a B before taking an R. A read took the last tag because the
       AtomicLoad in the same slice counted as a write. Once the atomic's B was granted, both
       tags waited on the held R output and a new write found no tag.
     - decisions 1 and 3
   * - ``messages_no_tag_reserve``
     - Without the reservation, a manager that waits for a B before taking an R lets reads take
       both tags of a slice. Their R cannot be granted while the R output holds an R, and a write
       to that slice waits for a tag.
     - expected to fail
   * - ``messages_strict_atomic``
     - A strict manager (no R while any write is outstanding). A read and an AtomicLoad hold both
       tags of a slice, the R output is held, and a write to that slice waits for a tag.
     - excluded by the specification, decision 7
   * - ``return_pipeline_sticky``
     - With a candidate register that is never replaced, read #2 of ID0 arrives before read #0 in
       the same slice and holds the register.
     - expected to fail
   * - ``return_pipeline_sticky_cross``
     - The same register. Reads of ID0 #0 to slice 1 and #1 to slice 0, reads of ID1 #0 to slice
       0 and #1 to slice 1, and both #1 lines become candidates first.
     - expected to fail
   * - ``return_pipeline_back_to_back``
     - The arbiter may grant one slice's R in two consecutive cycles. An atomic's R is granted,
       shows again in the next cycle as a stale candidate, and is granted a second time.
     - expected to fail

The first three rows and ``messages_strict_atomic`` are the bench run ``model_cases`` (``make
model-cases``), with the manager and the placement given, and all four pass on the design. The strict
case passes because the bench's AtomicLoad takes its tag before the reads fill the slice, which leaves
the last tag to the write. The order of the model's counterexample, a read first and the atomic on the
last tag, is not played, and the specification keeps excluding the strict manager. The pipeline rows
are covered by the bench's ``backpressure`` and ``workload`` runs.

Runs
----

The figures below come from one ``make -C model model`` and one ``make -C model model-faults`` on
the project machine (15 cores, of which four threads were used), with Rumur 2025.02.02 and GCC 12.4.
A failing run stops at its first error, so its state count is what it had explored by then, and
it changes from run to run with the order in which the threads work.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - states
     - time (s)
     - result
   * - ``messages``
     - 577,056
     - 45
     - no error
   * - ``messages_strict_no_atomic``
     - 260,112
     - 23
     - no error
   * - ``return_pipeline``
     - 537,316
     - 34
     - no error
   * - ``messages_no_tag_reserve``
     - 452,498
     - 15
     - deadlock, as expected
   * - ``messages_strict_atomic``
     - 273,624
     - 9
     - deadlock, as expected
   * - ``return_pipeline_sticky``
     - 296,847
     - 2
     - deadlock, as expected
   * - ``return_pipeline_sticky_cross``
     - 241
     - 0
     - deadlock, as expected
   * - ``return_pipeline_back_to_back``
     - 28,313
     - 0
     - R granted twice, as expected

The run check was also seen to fail. ``messages`` with a time-out of five seconds ended at the
time-out and failed, and the failure target, pointed at the passing pipeline model, failed too.
