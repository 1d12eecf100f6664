Design review
=============

The plan was reviewed twice before the RTL, by reading it against the requirements and working concrete
cases through it. Each row is a case that broke the plan as it then stood, the fix now in the plan and the
interface specification, and the bench run (``+test=NAME``) or flow run that covers it. R1 to R11 come
from the first review, S1 to S5 from the second, and M1 to M3 from the protocol models, which were
run after the RTL had been written. Moving the grant registers into the strip arbiters, after synthesis
showed that the one-cycle round trip could not fit, changed the architecture; the return-pipeline model
was rerun on the registered grants and covers that change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One ID keeps more than 1,024 requests live (slow reordering link, or byte writes merged into one
       tag). Number q + 1,024 equals q's, so the newer answer is returned in q's place.
     - serious
     - An ID and direction with 1,024 live requests waits at the input; each merged write counts. The live
       counts are 11 bits.
     - ``live_limit``
   * - R2
     - One ID streaming reads returns one line in three cycles, since each advance must reach the slices
       before the next candidate shows.
     - serious
     - Slices show candidates up to two numbers ahead of their lagging copy; the arbiter grants the exact
       next number.
     - ``single_id``; the return-pipeline model
   * - R3
     - Three responses for one slice within its credit loop stall an in-order distributor and every other
       slice's words behind it.
     - serious
     - The distributor sends the oldest word whose slice holds a credit; each slice buffers four lines.
     - ``workload`` (``rsp_rate_pct``), ``backpressure``
   * - R4
     - A partial write opens an entry without a tag, 128 full-line writes take every tag, and their B
       responses wait behind the entry, which waits for a tag.
     - serious
     - An entry takes its tag when it opens; its ORT row is written when it closes.
     - ``merging``
   * - R5
     - An AtomicSwap on an ID whose read and write counts differ takes one number, so its R or its B
       never matches.
     - serious
     - The atomic's B takes a write number; its R is returned unordered and takes none.
     - ``atomics``
   * - R6
     - Twenty byte writes to one flag merge; the merge count overflows and B responses are lost.
     - serious
     - An entry closes at 32 writes, the limit of its 5-bit field.
     - ``merging``
   * - R7
     - ``rst_n`` pulsed with 500 reads outstanding: words sent on old credits are dropped, old credit
       pulses overfill the fresh count.
     - serious
     - ``rst_n`` resets the fabric port and the link controller's channels too; both credit counts start
       at zero and are granted by pulses after reset.
     - ``reset_traffic``
   * - R8
     - Scan flops leave too little of the slice's cell budget; the slice would start near 58%.
     - serious
     - The outline is derived from SDFHx1 area and the padding.
     - Synthesis cell count; placed utilization by the floorplan check
   * - R9
     - A fenced request waiting at the input blocks every ID's writes for about 2,000 cycles.
     - minor
     - Waiting fenced requests park beside the input, four per direction, and other IDs pass.
     - ``atomics``
   * - R10
     - ``rst_n`` asserts while a register read is in the crossing; the read completes with data from logic
       in reset.
     - minor
     - ``rst_n`` is synchronized into ``cfg_clk``; ``reg_ack`` stays low while it is asserted and the
       transfer restarts afterwards.
     - ``cfg_reset``, ``min_resets``
   * - R11
     - One feed point per bump on M9 gives about 2.4% drop at the top, over a 2% share.
     - minor
     - The 3% is shared 0.5% in the slice and 2.5% at the top, fed along the straps under each pad.
     - IR check of each level (not yet run)
   * - S1
     - A response to a read sent before ``rst_n`` arrives after it and matches a reissued tag, so old
       data is returned for a new read.
     - serious
     - The link controller receives and discards every response to a pre-reset request before its first
       ``lreq_credit``. The bench's remote side keeps running through reset.
     - ``reset_traffic``
   * - S2
     - Two slices each hold a candidate one ahead, while the next numbers sit behind them in the other
       slice; nothing is granted and both IDs hang.
     - serious
     - Candidates are reloaded every cycle, nearest number first, and among equals the first after the
       last granted tag.
     - Return-pipeline model (two slices, two IDs); ``workload``
   * - S3
     - AtomicCompare on the upper half of its window needs a WRAP burst and cannot be told apart on the
       link from the lower half.
     - serious
     - WRAP is accepted for AtomicCompare, and header bit 60 says that the compare value is in the upper
       half.
     - ``atomics``
   * - S4
     - Reads held by a low ``axi_rready`` take every tag and queue entry, so the write that the manager
       waits for never gets in.
     - serious
     - Separate read and write queues and credits, and one tag of each slice kept for each direction.
     - ``backpressure``
   * - S5
     - The link controller leaves reset before the block and pulses its credits into a counter still in
       reset; they are lost for good.
     - serious
     - Each side may leave reset up to 16 cycles after the other and waits 32 cycles before its first
       credit pulse.
     - ``reset_traffic``
   * - M1
     - A manager holds ``axi_bready`` low until it has an R, with an AtomicLoad outstanding. The atomic
       travels as a write, finds the slice's last tag kept for reads while the other tag holds a write
       whose B cannot be granted, and neither completes.
     - serious
     - An atomic that returns data waits in an atomic register and credit of its own in each slice,
       may take any free tag and counts as a read tag. Its B moves to a register of its ID beside the
       return arbiter when its response arrives, so its tag holds only the R.
     - Message model (earlier revision); bench run ``model_cases`` (``make model-cases``)
   * - M2
     - The same manager, with the AtomicLoad waiting behind a plain write at the head of the slice's
       write queue, which waits for a tag.
     - serious
     - Fixed as M1: the atomic no longer waits in the write queue.
     - Message model (earlier revision); bench run ``model_cases`` (``make model-cases``)
   * - M3
     - A manager that takes no R while any write is outstanding, with a read and an AtomicLoad holding
       a slice's tags: a write waits for ever.
     - serious
     - Excluded by the interface specification's rule for atomics that return data; the model run
       ``messages_strict_atomic`` keeps showing it.
     - Message model ``messages_strict_atomic``; bench run ``model_cases`` (passes, since its atomic
       takes its tag before the reads)
