Raspberry-RMU interface specification
=====================================

Raspberry-RMU takes single-beat AXI5 reads, writes and atomics from the compute fabric, sends each as a
640-bit request word on the socket link, and turns the link's response words back into AXI read data and
write responses, in the order that AXI requires for each ID. This document gives everything that can be
seen at the ports and registers. The block is timed and tested against it, and the reference model in
the testbench follows it.

All times are in cycles of ``clk`` (1.0 GHz) unless a port is on ``cfg_clk`` (100 MHz). A cycle "after"
an event counts rising ``clk`` edges from the edge at which the event is sampled.

Ports
-----

=================  =====  =========  ==================================================================
Port               Dir    Width      Function
=================  =====  =========  ==================================================================
``clk``            in     1          Main clock, 1.0 GHz
``cfg_clk``        in     1          Register port clock, 100 MHz, asynchronous to ``clk``
``rst_n``          in     1          Reset of the ``clk`` domain, active low, asynchronous assertion
``cfg_rst_n``      in     1          Reset of the register port, active low, asynchronous assertion
``scan_en``        in     1          Scan shift enable; 0 in functional operation
``test_mode``      in     1          Scan test mode; 0 in functional operation
``scan_in``        in     36         Scan chain inputs
``scan_out``       out    36         Scan chain outputs
``axi_aw*``        in     AXI5       Write address channel (see below)
``axi_w*``         in     AXI5       Write data channel, 512-bit data, 64 strobes
``axi_b*``         out    AXI5       Write response channel
``axi_ar*``        in     AXI5       Read address channel
``axi_r*``         out    AXI5       Read data channel, 512-bit data
``lreq_valid``     out    1          A link request word is sent in this cycle
``lreq_data``      out    640        Link request word
``lreq_credit``    in     1          One link request credit returned by the link controller
``lrsp_valid``     in     1          A link response word is received in this cycle
``lrsp_data``      in     640        Link response word
``lrsp_credit``    out    1          One response credit granted to the link controller
``reg_*``          both   see below  Register port on ``cfg_clk``
=================  =====  =========  ==================================================================

The AXI signals present are ``axi_awvalid``, ``axi_awready``, ``axi_awid[4:0]``, ``axi_awaddr[47:0]``,
``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awcache[3:0]``,
``axi_awatomic[5:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[511:0]``, ``axi_wstrb[63:0]``,
``axi_wlast``, ``axi_bvalid``, ``axi_bready``, ``axi_bid[4:0]``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_arid[4:0]``, ``axi_araddr[47:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``,
``axi_arburst[1:0]``, ``axi_arcache[3:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rid[4:0]``,
``axi_rdata[511:0]``, ``axi_rresp[1:0]`` and ``axi_rlast``. The block has no AxLOCK, AxPROT, AxQOS,
AxREGION or user signals. Exclusive accesses are not supported: the fabric's AxLOCK is not connected, so
an exclusive access is carried out as a normal one and answered OKAY.

AXI port
--------

Supported transactions
~~~~~~~~~~~~~~~~~~~~~~

A line is 64 bytes, the width of the data bus. The line address is ``AxADDR[47:6]``. Every supported
transaction is a single beat (``AxLEN`` = 0).

==================  ===================================================  ==================================
Transaction         Accepted when                                        Answer
==================  ===================================================  ==================================
Read                ``ARLEN`` = 0, ``ARBURST`` FIXED or INCR              one R beat, ``RLAST`` = 1
Write               ``AWLEN`` = 0, ``AWBURST`` FIXED or INCR,             one B
                    ``AWATOMIC`` = 0
AtomicStore         ``AWATOMIC[5:4]`` = 01, ``AWLEN`` = 0, INCR           one B
AtomicLoad          ``AWATOMIC[5:4]`` = 10, ``AWLEN`` = 0, INCR           one R beat and one B
AtomicSwap          ``AWATOMIC`` = 110000, ``AWLEN`` = 0, INCR            one R beat and one B
AtomicCompare       ``AWATOMIC`` = 110001, ``AWLEN`` = 0, INCR or WRAP    one R beat and one B
==================  ===================================================  ==================================

Anything else is answered by the block itself with SLVERR and sends nothing on the link: a burst
(``AxLEN`` > 0), a WRAP burst other than an AtomicCompare's, an atomic with a FIXED burst, a reserved
burst type (11), or a reserved atomic encoding (``AWATOMIC[5:4]`` = 11 with ``AWATOMIC[3:0]`` other than 0000 or 0001). The block takes
``AWLEN`` + 1 beats on W for such a write, counting beats and ignoring ``WLAST``, and returns one B. A
read burst gets ``ARLEN`` + 1 R beats with SLVERR, zero data, and ``RLAST`` on the last. These answers take
their place in the ID's order like any other.

``AxSIZE`` is read only for reads. ``AxCACHE[1]`` (modifiable) is read for both channels. ``WLAST`` is
not checked.

Read data
~~~~~~~~~

A read asks for the bytes from ``ARADDR`` to the end of its ``ARSIZE`` container, that is bytes
``ARADDR[5:0]`` to ``(ARADDR[5:0] | (2**ARSIZE - 1))`` of the line. The link request carries these bytes
as its mask. The R beat carries the response's payload on those byte lanes and zero on every other lane.
For an atomic that returns data, the R beat carries the response payload on the lanes whose ``WSTRB`` bit
was set, and zero elsewhere. ``RRESP`` and ``BRESP`` are the status of the link response (OKAY, SLVERR
or DECERR), except for the block's own SLVERR answers above.

Writes and merging
~~~~~~~~~~~~~~~~~~

A write's link word carries ``WDATA`` on the lanes whose ``WSTRB`` bit is set, zero on the others, and
``WSTRB`` as the mask. A write with every strobe set is a full-line write.

Partial writes can be merged into one link word. A write is mergeable when it is not atomic, it is
modifiable (``AWCACHE[1]`` = 1), at least one strobe is clear, and the combine window (register
``CONTROL``) is not zero. A write reads the window when it reaches its slice's combine buffer, not at
acceptance, and with 0 there it does not merge. Every AW handshake of an ID takes the ID's next write
number, unsupported writes and atomics included. A mergeable write opens an entry for its line. A later
mergeable write joins the entry when it has the same ID and line and its write number is exactly one
more than the last write in the entry, so an unsupported write between two partial writes keeps them
apart. Its set bytes replace the entry's, and the mask is the union of the strobes. The entry is sent
on the link when one of these happens first:

- ``CONTROL.window`` cycles have passed since the entry opened;
- every mask bit is set;
- it holds 32 writes (the merge count's limit);
- a new mergeable write to another line needs the entry, because all entries are open (the oldest is sent);
- a write-channel request to the same line arrives that does not join it (another ID, a number that is
  not the next one, a non-mergeable write or an atomic). The entry is sent first.

Without contention, a write accepted at most ``CONTROL.window`` cycles after the entry's first write
joins it, and an entry that runs out of window reaches the link ``window`` + 9 cycles after its first
write's acceptance. Contention in the slice can delay both.

Each merged write still gets its own B, in its own order, with the status of the one link response.

Atomics
~~~~~~~

An atomic goes to the link with opcode ATOMIC, ``AWATOMIC`` in its header, ``WSTRB`` as its mask and
``WDATA`` as its payload on the strobed lanes. For AtomicCompare the header's compare-upper bit is 1
when ``AWBURST`` is WRAP, which AXI5 uses when ``AWADDR`` points at the upper half of the operand window:
the compare value is then in the upper half and the swap value in the lower. An atomic takes a write
number for its B. Its R is returned when its response arrives, without waiting for a read number and
without taking one, since AXI5 allows the manager no other outstanding transaction on an atomic's ID.
The R and the B of an atomic that returns data are independent of each other. Both can be returned as
soon as the link response has arrived, and either can reach the manager first.

Order
~~~~~

R beats of one ID leave in the order of their AR handshakes, and B responses of one ID in the order of
their AW handshakes, merged writes included. Between IDs, and between the read and write channels of one
ID, the order is free. Write-channel requests (writes and atomics) of one ID to one line reach the link
in the order of their AW handshakes, or merged into one word. Those of different IDs to one line do too,
except that a request waiting beside the AXI input (fenced, or behind a fenced request of its ID) can be
passed. A manager that needs that order waits for the first write's B, as AXI requires. The order in
which reads and writes of one line reach the link is free, and a manager that needs a read to see a
write waits for the write's B.

Fences
~~~~~~

Atomics and non-modifiable requests (``AxCACHE[1]`` = 0) are fenced. A fenced request is sent on the link
only when its ID and direction have no live request, and later requests of that ID and direction wait
until it has been answered. A request is live from its acceptance until its R beat (reads) or its B
(writes and atomics) has been handed to the AXI output, and a request is accepted when its AR, or its AW
and W, handshakes are done. The fence of an atomic covers the write direction only. Up to four waiting
requests of one direction wait beside the AXI input, so that other IDs pass. Only one ID per direction
waits there at a time: a further fenced request of another ID that must wait, or a fifth, holds its
channel (ready low) until room is made.

Live limit
~~~~~~~~~~

An ID and direction holds at most 1,024 live requests, counting each merged write. A request is numbered
and becomes live when it leaves the AXI input register, which holds two requests of each channel. A
request that would be the 1,025th live one waits there unnumbered, so at most two more requests of that
channel are accepted, and the channel's ready stays low until one of the live requests is answered.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With requests spread over the slices, the block accepts one request per cycle across AR and AW (when
both wait they take turns) and sends one link request word per cycle while it holds link credits. It
returns one R beat and one B per cycle. With link credits and ready handshakes that never stall, this
rate holds with 1,024 tags outstanding.

One slice reads one line every four cycles through its single-port reorder buffer and sends one link
request word every two cycles. A request for a slice that cannot take it holds its channel (ready low),
so a stream to one slice runs at about 0.25 reads, 0.5 full-line writes or 0.33 partial writes to new
lines per cycle. Partial writes of one ID that merge on one line run faster, at about 0.75 per cycle.

Without contention, a read or a full-line write reaches ``lreq_valid`` at most 8 cycles after its AR or
AW and W handshake, and a read response reaches ``axi_rvalid`` at most 10 cycles after its ``lrsp_valid``.
A read's tag is free once its line has left its slice's reorder buffer, which can be before its R shows
at the port, and a write's tag is free at the grant of its last B. Link tags stay unique among requests
whose response has not arrived. With every tag of a slice taken, a read waiting for that slice leaves on
the link with the freed tag at most 3 cycles after the ``axi_rvalid`` of the line that freed it.

Backpressure
~~~~~~~~~~~~

``axi_rready`` and ``axi_bready`` may stay low for any time. While R is held, writes are still accepted
and completed, and while B is held, reads are, because each slice keeps one tag and one request-queue
entry for each direction. A manager may therefore hold ``axi_rready`` low until it sees a B, or the
reverse. Answers wait inside the block until taken, and no data is dropped.

An atomic that returns data is answered on both channels, and neither answer waits for the other, so
the rule above holds for it too. Each slice keeps a request entry of its own for one such atomic, and
the atomic may take the last free tag of its slice. Two kinds of manager must still not send an atomic
that returns data, the first found by the protocol model and the second a result of the order of one
line's write-channel requests:

- A manager that takes no R at all while any write of its own is outstanding (or no B while any read
  is outstanding) must not have such an atomic outstanding. Reads and the atomic can then hold every
  tag of a slice while a write to that slice waits for a tag, and the R that would free one waits for
  the write's B.
- A manager that holds ``axi_bready`` low until it has an R must not send such an atomic to a line
  while a write of another ID to that line is still waiting for its B. The atomic reaches the link
  after that write, and the write may be waiting for a tag that only a B frees.

Link channels
-------------

Request words
~~~~~~~~~~~~~

A link word is ``{mask[63:0], payload[511:0], header[63:0]}``, header in bits 63:0.

==========  ======================  ==============================================================
Bits        Field                   Value
==========  ======================  ==============================================================
9:0         tag                     ``{slice[2:0], tag[6:0]}``, unique among outstanding requests
51:10       line address            ``AxADDR[47:6]``
53:52       opcode                  0 read, 1 write, 2 atomic, 3 not used
59:54       atomic operation        ``AWATOMIC[5:0]`` for an atomic, else 0
60          compare upper           1 for an AtomicCompare with WRAP burst, else 0
63:61       reserved                0
==========  ======================  ==============================================================

A read carries zero payload and its requested bytes as mask. The slice is line-address bits 2:0.

Response words
~~~~~~~~~~~~~~

==========  ======================  ==============================================================
Bits        Field                   Value
==========  ======================  ==============================================================
9:0         tag                     the tag of the request answered
11:10       status                  00 OKAY, 10 SLVERR, 11 DECERR (01 is taken as OKAY)
63:12       reserved                ignored
==========  ======================  ==============================================================

The payload of a response to a read or to an atomic that returns data holds the line's data at its byte
lanes. The mask of a response word is ignored. Each request gets exactly one response, in any order.

Credits
~~~~~~~

Both channels use valid and credit. The sender sends a word (valid high for one cycle) only while it
holds a credit, and each credit pulse (high for one cycle) gives one credit. The block holds up to 255
link request credits. Its response receive buffer holds 8 words, so it grants the link controller 8
response credits after reset, one pulse per cycle, and then one pulse for each word it has passed on.

Credits after reset
~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the whole ``clk`` domain, including the fabric's AXI port and the link controller's
channel state, but not the remote socket or words already on the lanes. Both credit counts start at zero
after reset, and each receiver grants its credits by pulses once it is out of reset, with two rules:

- The two sides may leave reset up to 16 cycles apart. Each receiver sends its first credit pulse no
  earlier than 32 cycles after ``rst_n`` rises, so that the other side's counter is already counting.
  The block sends its first ``lrsp_credit`` pulse between 32 and 48 cycles after ``rst_n`` rises.
- Responses to requests sent before the reset may still be on their way. The link controller receives and
  discards every one of them before it grants its first ``lreq_credit`` after reset. Without this, an old
  response would match a reissued tag.

Register port
-------------

The register port runs on ``cfg_clk``.

=================  =====  =====  ==================================================================
Port               Dir    Width  Function
=================  =====  =====  ==================================================================
``reg_req``        in     1      Request; held high until ``reg_ack``
``reg_we``         in     1      1 write, 0 read; held with the request
``reg_addr``       in     16     Byte address; held with the request; bits 1:0 are ignored
``reg_wdata``      in     32     Write data; held with the request
``reg_ack``        out    1      High for one cycle when the transfer completes
``reg_rdata``      out    32     Read data, valid in the cycle in which ``reg_ack`` is high
=================  =====  =====  ==================================================================

A transfer starts when ``reg_req`` rises and ends in the cycle in which ``reg_ack`` is high. The
requester keeps the request and its fields stable until then, drops ``reg_req`` in the next cycle, and
keeps it low for at least one cycle before the next transfer. A transfer takes about 12 ``cfg_clk``
cycles, since it crosses into ``clk`` and back.

Registers
~~~~~~~~~

=========  ==================  ======  ======================================================================
Address    Name                Access  Contents
=========  ==================  ======  ======================================================================
0x0000     ``ID``              RO      0x524D5501
0x0004     ``CONTROL``         RW      bits 7:0 combine window in cycles (reset 16; 0 turns merging off)
0x0008     ``LINK_STATUS``     RO      bits 7:0 link request credits held; bits 19:16 response words buffered
0x000C     ``REQUEST_COUNT``   RO      link request words sent since reset, wrapping
0x0010     ``RESPONSE_COUNT``  RO      link response words received since reset, wrapping
0x0014     ``ERROR_COUNT``     RO      requests answered with the block's own SLVERR since reset, wrapping
0x0018     ``LIVE_COUNT``      RO      bits 15:0 live reads, bits 31:16 live writes (merged writes each count)
=========  ==================  ======  ======================================================================

Other addresses read 0. Writes to read-only or unmapped addresses are acknowledged and have no effect.
Unused bits read 0. A new ``CONTROL.window`` applies to entries that open after the write.

``LINK_STATUS`` counts the credits received on ``lreq_credit`` less the request words granted inside the
block, and the words received on ``lrsp_valid`` that have not yet been passed on to their slice. A word
is granted some cycles before its ``lreq_valid``, and both fields pass through registers, so a read
shows up to 6 credits, and some words, fewer than counts taken at the ports.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own clock domain.
Both clocks must run while either reset is low. Either clock may stop while both resets are high:
``cfg_clk`` between register transfers, and ``clk`` while no request is outstanding and every link
request credit has come back. A register transfer started while ``clk`` is stopped completes once
``clk`` runs again.

==============  ===========  =================================================================================
Reset           Minimum low  What it does
==============  ===========  =================================================================================
``rst_n``       40 ns        Resets every ``clk``-domain register: tags, tables, credits, counters and the
                             registers. A register transfer that is in progress is held and carried out once
                             the ``clk`` side has left reset, so a read returns the value after reset and a
                             write lands after reset.
``cfg_rst_n``   40 ns        Resets the register port and its crossing into ``clk``. A transfer in progress
                             is abandoned without ``reg_ack``; its write takes effect once or not at all. The
                             ``clk`` domain and the registers' contents are not touched.
==============  ===========  =================================================================================

After release, edges are counted from the one that samples the reset high (edge 0).

==========================================  =====================================================================
Port                                        In and after reset
==========================================  =====================================================================
``axi_awready``, ``axi_wready``,            Still show their state from before at the first ``clk`` edge at which
``axi_arready``, ``axi_bvalid``,            ``rst_n`` is low, and a transfer at that edge is dropped by both
``axi_rvalid``, ``lreq_valid``,             sides. 0 from the next edge. After release the ready outputs are
``lrsp_credit``                             first high at edge 9, or at edge 7 with ``test_mode`` high
``lrsp_valid``, ``lreq_credit``             Ignored from the first ``clk`` edge at which ``rst_n`` is low.
                                            Read again from edge 8 after release, or from edge 6 with
                                            ``test_mode`` high
``reg_ack``                                 For a transfer acknowledged before the reset, can still be high at
                                            the first and second ``cfg_clk`` edges at which ``rst_n`` is low, and
                                            at the first at which ``cfg_rst_n`` is low. A write acknowledged so
                                            has landed, and ``rst_n`` then undoes it. Low from then on while
                                            the reset is low
==========================================  =====================================================================

The 40 ns cover four ``cfg_clk`` cycles, enough for the two-stage synchronizers on both sides of the
register crossing and for the ``clk`` domain's reset pipeline. Either reset may be asserted alone or with
the other, in any cycle. A request presented in the first cycle after a reset ends waits until the port
accepts it, and then completes normally.

Scan and test
-------------

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift both clocks run at 100 MHz,
``scan_en`` is 1 and ``test_mode`` is 1. Chains 0 to 31 run through the slices (chain ``4s + c`` is chain
``c`` of slice ``s``) and chains 32 to 35 through the top. With ``test_mode`` high the reset synchronizers
are bypassed, so ``rst_n`` and ``cfg_rst_n`` act directly.

Where requests meet
-------------------

=======================================================  ================================================================
Case                                                     Outcome
=======================================================  ================================================================
Two writes to one line                                   Reach the link in AW order, or merged into one word when they
                                                         qualify, and bytes written by both hold the later write's
                                                         data. A write of another ID can pass one that waits beside
                                                         the input (fenced, or behind a fenced request of its ID)
Partial write of one ID while an entry of another ID     The entry is sent first; the new write opens its own entry
is open on the line
Read of a line with an open entry or a write in flight   Order on the link is free (AXI leaves it to the manager)
Two reads of one line                                    Independent; each gets its own response
Read and write of one ID                                 No order between the channels; each channel keeps its own
Fenced request while its ID and direction are live       Waits beside the input; later requests of that ID and
                                                         direction wait behind it; other IDs pass
Atomic to a line with an open entry                      The entry is sent first, then the atomic
Atomic that returns data while a write of another ID     The atomic waits for the write on the link, and later
to its line waits for a tag                              writes to that line wait behind the atomic
Every tag of a slice taken                               Further requests to that slice wait in its request queues,
                                                         four reads, four writes and one atomic that returns
                                                         data; once its entry is full, the channel waits until
                                                         the slice frees one
A slice with all tags holding finished reads while R     The slice's reserved write tag lets writes complete
is held
1,025th live request of one ID and direction             Waits at the input, holding its channel
Responses of several slices arriving together            Buffered; the block passes each on when its slice can take it;
                                                         the order between them is free
Write to ``CONTROL`` while entries are open              Open entries keep the window they opened with
=======================================================  ================================================================
