Raspberry-RMU design plan
=========================

Raspberry-RMU is the requester memory-operation unit of a socket-link port. It turns AXI5 reads, writes
and atomics from the compute fabric into link request words, tracks each by a tag, and turns the link's
responses back into AXI answers in same-ID order. It runs at 1.0 GHz on ASAP7 and is built as eight
identical slice partitions (``rmu_slice``, instances ``u_slice0`` to ``u_slice7``) and a top (``rmu``).
What is seen at the ports is specified in the interface specification; this document is the plan inside
them: units, pipeline, memories, clocks, the interface between the top and the slices, and the floorplan.

Units
-----

A request passes these units in order.

==================  ========  =================================================================================
Unit                Level     Job
==================  ========  =================================================================================
Ingress             top       AXI input registers, AW/W pairing, request checks, per-ID read and write numbers
Fence tracker       top       Live count per ID and direction (11 bits), fences, live limit, parking queues
Error responder     top       Answers unsupported requests with SLVERR in their ID's order, without the link
Steering            top       One request per cycle to the slice of its line, against per-slice queue credits
Request queues      slice     Four reads, four writes and one atomic that returns data, waiting for a tag
Combine buffer      slice     ``COMBINE_ENTRIES`` open lines that collect partial writes of one ID
Tag allocator       slice     128 tags, lowest free first; a tag freed in one cycle can be taken in the next
ORT                 slice     Two 128x64 1R1W macros indexed by tag, written at issue, read at response
Egress              slice     Link header, word register, request to the egress arbiter
Egress arbiter      top       One grant per cycle among slices with a word, while a link credit is held
Response distrib.   top       Eight-word receive buffer; sends the oldest word whose slice has a credit
Response buffer     slice     Four lines waiting for the ROB port
ROB                 slice     Four 256x64 single-port macros as one 256 x 256-bit array, row ``{tag, half}``
Return state        slice     Per tag: ID, number, direction, ready flags; local next-return copies; candidates
Return arbiter      top       Exact next-return number per ID and direction; grants one R and one B per cycle;
                              holds the B of each ID's atomic that returns data
R and B outputs     top       AXI R and B registers with skid buffers for the answers in flight
Register block      top       ``cfg_clk`` port, request/acknowledge crossing, registers in ``clk``
==================  ========  =================================================================================

Top to slice interface
----------------------

Every slice port is registered inside the slice next to its pin, and every top-to-slice wire runs from a
flop to a flop in one cycle. The three grants are the exception: ``egr_grant``, ``rcand_grant`` and
``bcand_grant`` leave registers in the strip arbiters and act inside the slice in the same cycle. The
arbiters then have a whole cycle less one wire for their decision, and the slice a whole cycle less one
wire to act on it. A round trip through the arbiter and back within one cycle, as first planned, left
the return arbiter no time once about 300 um of wire each way was counted.

Buses that several slices drive toward the top (``egr_data``, ``rdat_*``, ``atomic_b_*``)
are OR buses: a slice drives zero unless it is sending.

=============================  =====  ===============================================================================
Slice port                     Dir    Meaning
=============================  =====  ===============================================================================
``ctl_slice_id``               in     Slice index, tied at the top; the upper three bits of every link tag
``ctl_window``                 in     Combine window in cycles from ``CONTROL``; 0 turns merging off
``req_valid``                  in     A request for this slice (steering sends at most one per cycle in total)
``req_kind``                   in     Read, write or atomic; reads go to the read queue, atomics that return data
                                      (``req_atomic[5]`` set) to the atomic register, the rest to the write queue
``req_mergeable``              in     The write may merge (see the interface specification)
``req_line``                   in     Line address
``req_id``, ``req_seq``        in     AXI ID and its read number (reads) or write number (writes and AtomicStore);
                                      the slice does not use the number of an atomic that returns data
``req_atomic``                 in     ``AWATOMIC``; ``req_compare_upper`` the header's compare-upper bit
``req_data``, ``req_mask``     in     Write data on strobed lanes and strobes; for a read, mask of requested bytes
``req_read_credit``            out    One pulse each time a read-queue entry frees; likewise ``req_write_credit``
                                      and ``req_atomic_credit`` (the atomic register)
``egr_request``                out    The slice holds a link word that has not been granted
``egr_grant``                  in     The arbiter granted this slice; the word goes out in the next cycle
``egr_valid``, ``egr_data``    out    The granted word, for one cycle, the cycle after the grant
``rsp_valid`` ...              in     A response word for this slice: 7-bit tag, status and payload
``rsp_credit``                 out    One pulse each time a response-buffer line frees
``rcand_*``                    out    R candidate: ID, number, and ``rcand_unordered`` for an atomic's R
``rcand_grant``                in     Registered grant: the R candidate shown in the previous cycle won
``bcand_*``                    out    B candidate: ID, number and response status
``bcand_grant``                in     Registered grant: the B candidate shown in the previous cycle won
``atomic_b_*``                 out    B of an atomic that returns data (valid, ID, status), in the cycle after its
                                      response reaches the slice; zero unless sending
``advance_read_*``             in     The read number of this ID advanced (broadcast, at most two cycles late)
``advance_write_*``            in     The write number of this ID advanced
``rdat_*``                     out    R line of a granted candidate, three cycles after its grant register loads
=============================  =====  ===============================================================================

Rules on this interface:

- Steering holds a read-queue credit count and a write-queue credit count for each slice, both 4 after
  reset, and an atomic credit, 1 after reset. The distributor holds a response credit count for each
  slice, 4 after reset.
- The egress arbiter never grants one slice in two consecutive cycles, because the slice's request in the
  cycle after a grant does not yet know of that grant. The return arbiter likewise never grants one
  slice's R in two consecutive cycles, since a granted line holds the slice's ROB port for two cycles.
  A B candidate that was just granted may show again in the next cycle with its old number; its number
  no longer matches, so it is not granted twice.
- A slice reloads its R and B candidate registers every cycle from its ready lines whose number is at most
  two ahead of its local copy of the next-return number: distance 0 first, then 1, then 2, and among
  equals the first in tag order after the last granted tag. The turn moves only with a grant, so every
  ready line of the nearest distance is shown within as many grants of its slice as there are tags ahead
  of it. The choice leaves out the tag shown in the last cycle, so that the grant pin is not in front of
  it; a last pick brings that tag back if its grant is low and it is strictly nearer than the choice or
  first in turn. A nearer line always takes over, so two slices cannot block each other with candidates
  that are not next. A granted R may show once more in the next cycle, and the arbiter's rule against two
  R grants running to one slice is what keeps it from being granted twice, which matters for an atomic's
  unordered R.
- The B choice also leaves out the B on show, whose grant is not yet known, so that another B of the
  slice can be granted in the next cycle. The first in turn then shows only every other cycle, and the
  slice's grants could fall in step with it. Once a B that is not first in turn is granted, the turn
  stays and the B on show stays in the choice, so the first shows in every cycle until it is granted.
  Its second showing is then loaded before the grant of the first is known. When that grant comes,
  the copy on show holds the number and merge count from before it, and is marked: in the next cycle
  the last pick does not bring the copy back, and the tag is chosen afresh with its new number. A
  merged write with five Bs thus shows each of them with its own number. The same mark serves R.
- Each tag keeps its number and a two-bit distance (0, 1, 2 or further) from the local copy, computed once
  when its response arrives and moved by the advance broadcasts of its ID and direction; a further tag
  becomes distance 2 when its number equals the copy plus 3. A merged write's B grant adds one to its
  number and its distance. This replaces a compare of 128 tags against 32 copies every cycle.
- A tag freed by a read's second ROB read can be taken in the next cycle; a tag freed by a B grant one
  cycle later, because that free is registered ahead of the lowest-free choice.
- The return arbiter compares the two low bits of a slice candidate's number with the next number of its
  ID and direction. A candidate lies from one behind (a line granted in the previous cycle) to two ahead,
  four values that differ in those bits; an assertion in the arbiter checks the window. The error
  responder's candidate, which can be any distance ahead, is compared in full.
- Live counts fall one cycle after the grant that ends a request, which delays a fence or the live limit
  by one cycle and nothing else.
- Steering numbers a request and counts it live when it leaves the AXI input register (edge 2). The
  register holds two requests of each channel, so up to two requests wait there unnumbered at the live
  limit.
- Error answers queue beside the return arbiter, two per direction, and steering holds credits for them
  as it does for the slices' queues.
- An atomic that returns data waits in the slice's atomic register, not in the write queue, so that a
  write that waits for a tag never holds it up. It may take any free tag, and its tag counts as a read
  tag for the reservation of each direction. It keeps the order of its line's write-channel requests:
  when it arrives it marks the queued writes of its line, and it is issued only once those have left
  the write queue and no combine entry of its line is left (it closes an open one). From then until it
  is issued the write queue offers nothing, so no younger write passes it. The protocol model has one
  line per slice and does not cover this wait.
- When the response of an atomic that returns data reaches the slice, its B leaves on the ``atomic_b_*``
  pins. The distributor sends one response a cycle, so at most one slice drives these pins in a cycle.
  The return arbiter ORs them, registers the result and sets the B register of the ID. The registers
  are granted through the error responder's B source, taking turns with it, lowest ID first among the
  waiting ones. The atomic is fenced, so its number is always the ID's next write number, and the
  register holds no number. The grant advances the write number and ends the atomic's life for the
  fence tracker. The tag then holds only the R and is freed when the line leaves the ROB, as a read's
  is.
- A merged write returns its B responses one at a time with consecutive numbers; its tag is freed at the
  grant of the last one.

Pipeline
--------

Read or full-line write, from the AXI handshake edge (at most 8):

====  ==============================================================================
Edge  Stage
====  ==============================================================================
1     AXI input registers
2     Ingress and steering register (number, fence check, slice select)
3     Slice request register, after the north strip
4     Tag allocated, ORT written, link header built, ``egr_request`` raised
5     Egress grant registered in the north-strip arbiter
6     Slice egress register, loaded by the grant pin without a slice register, drives the OR bus
7     Middle register after the OR of the eight slices, beside the link request register
8     Link request register at the east edge, ``lreq_valid`` high
====  ==============================================================================

Read response, from the ``lrsp`` handshake edge (at most 10):

====  ==============================================================================
Edge  Stage
====  ==============================================================================
1     Response register of the distributor at the east edge
2     Slice response register, after the south strip
3     ORT read; ROB write of the first half
4     ROB write of the second half; per-tag distance from the ORT row and the local next-return copy
5     Candidate registers
6     Return grant registered in the south-strip arbiter
7, 8  ROB reads of the two halves, started by the grant pin without a slice register
9     Slice R register drives the south-strip OR bus
10    AXI R register at the west edge, ``axi_rvalid`` high
====  ==============================================================================

Neither path has a spare cycle left. On the request path the OR of eight slices' words and the wire
from the outer slices to the east edge could not fit in one cycle, so a middle register took the spare
cycle. It was planned at the middle of the north strip and now stands at its east end (see Floorplan),
where the OR path from the west slice still misses its cycle by about 390 ps (run P11). On the response path the candidate choice over 128 tags could not
follow the ORT read and the distance in one cycle, so it took the spare cycle there. Any further
register on either path breaks the specification's latency.

Memories
--------

===========================  ==========  =========  =====  ===============  ===================
Macro                        Wrapper     Per slice  Total  Size (um)        Pins
===========================  ==========  =========  =====  ===============  ===================
``fakeram_256x64``           ROB         4          32     16.72 x 42.00    left edge, M4
``fakeregfile_128x64``       ORT         2          16     8.36 x 33.60     left edge, M4
===========================  ==========  =========  =====  ===============  ===================

The wrappers are ``rmu_ram_sp_256x64`` and ``rmu_ram_1r1w_128x64``. Each macro has the project's own
simulation model, because the kit's register-file model has other ports than its views and its RAM
model ORs a write into the old contents. Both macros have typical-only Liberty views, so every figure that
rests on them is an estimate and carries the 10% derate. Read data appears 218 ps after the clock edge
in the typical view; setup and hold at the pins are 50 ps each.

ORT row of the first macro: ``{line[41:0], class[1:0], id[4:0], seq[9:0], merge[4:0]}``, where class
is read, write, atomic store or atomic with data, and ``merge`` holds the merge count less one (so at most
32 writes share a tag). The second macro holds the byte mask.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 100 MHz, asynchronous to each other. In scan shift both run at
100 MHz. ``rst_n`` and ``cfg_rst_n`` are synchronized into their own domains with asynchronous
assertion, and ``rst_n`` also into ``cfg_clk`` for the register port. Logic behind them uses synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. The ``clk`` reset leaves the
synchronizer and passes a pipeline of registers to the slices, which register it once more at their pin.
The test bypass of each reset synchronizer is two kept AND arms and an OR, so that no gate joins
``rst_n`` and the synchronizer's output when ``test_mode`` is low.

At the top, ``clk`` reaches the registers of the strips through a tap for each group of registers
along a strip (groups part at gaps of more than 40 um), fed from the port and, for the south strip, by
a trunk over the slices on M7; the slices' ``clk`` pins share a tap on the north strip. Taps whose
registers would see the clock more than 15 ps before the slices' registers get delay buffers ahead of
them, and taps that would see it more than 15 ps after them move one buffer up the tree a round. A tap
that then hangs more than 150 um from its driver gets tap buffers along the way in the ECO stage. This
aims at the 100 ps of skew across the levels. The routed top of run P14, which only delayed early taps,
missed it (157.6 ps at SS) at the return arbiter's group behind the south trunk; the skew of run P15 is
in its record.

Size
----

The requirements estimate 26,000 cells per slice and 16,000 for the top's own logic. The first
synthesis of the full RTL gave far more, with clock gates inferred from register enables:

=========  ============  ==========  ==============  ================================================
Level      Cells         Registers   Estimate        Largest units
=========  ============  ==========  ==============  ================================================
Slice      55,509        15,197      26,000          return state, write queue, egress, combine buffer
Top        40,057        15,782      16,000          write fence tracker, distributor, R queue
=========  ============  ==========  ==============  ================================================

(Synthesis at the SS corner, LVT and SLVT, ``COMBINE_ENTRIES`` = 4.) Most of the slice's excess is the
return state: per-tag numbers and distances and two 128-way candidate choices every cycle. Most of the
top's is buffering that the specification sets: the eight-word receive buffer, the four-line write
parking queue and the R skid lines, all 512 bits wide. Without clock gating both counts were about
16,000 higher, because every enabled register then needs a hold multiplexer.

``COMBINE_ENTRIES`` moves the slice by about 1,100 cells per entry. It is set to 2, the end of its
accepted range nearest the estimate, since peak throughput does not depend on it. The corrected planned
sizes are about 54,000 cells per slice and 40,000 for the top, about 472,000 in all.

Floorplan
---------

The slice outline follows from its cells at the 52% start utilization. Synthesis gives 9,023 um2 of
standard cells; the scan swap adds 15,197 x (0.3645 - 0.2916) = 1,108 um2; the six macros take
4 x 16.72 x 42.00 + 2 x 8.36 x 33.60 = 3,371 um2. At 52% that needs about 26,000 um2 of core. The
padding rule (one site on each side of every flop and every cell with five or more signal pins) covers
about 43,000 cells, 2 x 0.01458 um2 each, about 1,260 um2 or five more points of the core, which the
placed utilization carries.

The die is eight slices in a row between a north and a south strip, with a west and an east strip.
Its width is 8W + 7 channels + 2 side strips and its height H + 90 um. Setting that to 2:1 with
W x H near 25,300 um2 gives W = 83.7 um and H = 304 um. On the site grid the slice is 1,550 sites by
1,126 rows, 83.7 x 304.02 um, with a core of 83.268 x 303.48 um (25,270 um2). The die is then
788.4 x 394.2 um, 2.0 to 1: slices at x = 31.248 + 91.728 i um (channels of 8.03 um), y = 45.12 um,
strips of 45 um north and south and 31 um west and east.

These outlines were fixed at RTL freeze: the slice is 83.7 x 304.02 um (25,446 um2) and the die 788.4 x
394.2 um (310,787 um2), 2.0 to 1 with its long side west to east. With the atomic RTL the slice starts
at 50.4% utilization after global placement (run P9).

The slice outline stands. The die has since grown to 788.4 x 414.18 um (326,540 um2, 1.90 to 1), with
the slices at y = 55.104 um and strips of 54.8 um north and south, the tallest that the 2:1 target
allows within 5%. The reason is routing room along the strips: in the 45 um strips a cut across a strip
met 1,170 to 1,500 nets with 64 to 71% of its M4 and M6 tracks taken, and each 90 um segment of a line
across the die used 127 to 167 um of wire over every layer (run P15). With the taller strips, global
routing read setup -193 ps at SS against -279 ps (run P18).

Inside a slice the ROB macros stand in two columns flush with the west edge (mirrored) and the east edge,
from 24 um above the south edge up to 108 um, with their pins facing the middle. The two ORT macros
sit on top of the ROB columns (108 to 142 um), also flush. A 24 um band below the ROB holds the
response and R registers, and the request side takes the north 162 um. Macro origins lie on the M4
pitch so that their pins are on tracks, and each has a 2 um halo without rows. Stacked macros stand
0.192 um apart, because the lowest pin of the upper macro otherwise sits 48 nm from the lower macro's
obstruction and the router cannot reach it cleanly, and an M5 blockage over the register file's pin
column keeps the router's patches off its supply stripes.

The top's units stand in fenced regions of the strips that follow the data flow. The AXI input
registers, fence trackers and steering take the north-west corner, the egress arbiter the middle of the
north strip, the link request unit the east end of the north strip and the upper east strip, the
response distributor the lower east strip and the east end of the south strip, the return arbiter and
error responder the middle of the south strip, and the R and B outputs the south-west corner. The
north strip carries the request broadcast and the link word OR bus, built as one chain of two-input
gates per bit from the west slice eastward, and the south strip the response broadcast and the R OR
bus, one chain per bit westward.

The link word's middle register first stood at the middle of the north strip, with one chain from each
side. East of it the strip then carried the request broadcast, the east slices' chain and the middle
word, about 2,100 wires across one cut, and global routing (run P10) met its capacity only by detours
that cost 825 ps. The register now stands in the link region, so every cut of the strip carries about
1,300 wires. It keeps its name and its pipeline stage. Global routing then needs no detour, and the
longest paths are the plain crossings of the die (run P11).

The wires along the strips are driven by lines of repeaters that the placement stage plans before
repair: every net whose loads lie 150 um or more along one strip from its driver gets an SLVT BUFx16f
beside its driver, one where the line meets the loads' strip if the driver stands in another, and one
every 90 um of wire along the line's path, each load on the last repeater before it, at most 90 um away.
A rise of up to 60 um from the driver to the loads' strip counts as wire of the first segment. Loads in
the west or east strip at the slices' height are reached along the driver's strip and then down or up
the side strip, with a repeater at the corner, since no repeater can stand over a slice. Each line
segment is routed with a length limit of 1.2 times its span plus 5 um. In the ECO, a line net whose
driver misses setup by more than 150 ps, or whose load sees more than 300 ps of slew, and that still
carries more than 5 um of wire on M1 to M3 is routed anew on M4 to M7, once before the hold buffers and
once after their routes (runs P21 and P22b). A load that slew repair still leaves over 300 ps gets
buffers like its driver at even steps of at most 100 um (run P23b). The OR
chains' gates are OR2x6. Repeaters, chain gates and their output nets are kept from repair, which had
buffered the same wires with small buffers every 45 um (run P14); the short net from a driver to its
line's first repeater is left to repair.

Slice pins are on M3 and M5 in a written order. North, west to east: request (0 to 44% of the edge),
controls and scan, ``clk`` at the middle, egress (50.5 to 100%). South, west to east: R data (0 to
47%), candidates, grants, atomic B and advances (47 to 53%), responses (53 to 100%).

Power
-----

The slice has M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 5.4 um, which are its supply
pins; the macros join M5 from their M4 pins. The top carries M8 and M9 straps 1.6 um wide about every
21.5 um. Where an M7 strap ends on the edge of the last M8 strap that it joins (the north edge), it is
carried on by 50 nm, so that M7 encloses the via's cuts on both ends. The 3% static drop is shared as 0.5% in a slice and 2.5% at the top.

The register files draw about 1.2 mW each through M4 pins 8.3 um long. With two core straps across
each of them the east one dropped 0.531% (run P8), so the ORT macros have M5 straps of their own every
2.16 um, four a macro, which brought the slice's worst static drop to 0.45% (run P9).
