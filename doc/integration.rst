Integration notes
=================

These notes are for the chip team that places Raspberry-RMU, one per socket-link port. The interface
specification gives the behaviour at every port; here is what the surrounding logic and the chip's
floorplan must provide, and what the block gives in return.

Status
------

The block is not signed off. Both levels are routed to GDS, and ``make LEVEL=rmu_slice handoff`` and
``make LEVEL=rmu ROUTE_UNMET=1 handoff`` write each level's hand-off views under ``build/<level>/handoff``:
GDS, LEF abstract, Liberty for the slow, typical and fast corners (each written in a session of its
own), netlist, SPEF and SDC. The slice is signed off whole. The top still misses setup at the slow
corner by up to about 185 ps on paths that cross the die in one cycle, and its other open items stand
in ``signoff/pending`` and the README. Its views serve floorplanning and integration trials, not
tape-out. The figures below are the specification's budgets and the layout's outline, which routing
does not move.

Outline and pins
----------------

=====================  =================================================================================
Item                   Value
=====================  =================================================================================
Die                    788.4 x 414.18 um, long in the west-to-east direction of the data flow
AXI port               west edge: AR, AW and W in the upper half, R and B in the lower half
Link channels          east edge: request channel in the upper half, response channel in the lower half
Register port          north edge, 19% to 28% of its length from the west
Clocks and resets      north edge, 28% to 31%, and ``clk`` at the middle
Scan                   north edge, ``scan_in`` at 33% to 49% and ``scan_out`` at 51% to 70%
Routing layers         M1 to M7 inside the block; M8 and M9 carry power
Chip routing over it   one M7 track in four is left free over the whole block, for the chip's own wires
=====================  =================================================================================

The pin order of each edge is written in ``flow/rmu_pins.tcl`` and, for the slice, in
``flow/rmu_slice_pins.tcl``.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 100 MHz, with no phase relation. Both must run while either
reset is low, and each reset must stay low for at least 40 ns. Both resets may be asserted
asynchronously, in any cycle and from any state; the block synchronizes their release. During scan,
``test_mode`` bypasses the synchronizers, so the tester controls the resets directly. With both resets
high, either clock may stop cleanly: ``cfg_clk`` between register transfers, and ``clk`` while no
request is outstanding and every link request credit has come back. A register transfer started while
``clk`` is stopped completes once it runs again.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers.

===================  ================  ===============  =====================================
Ports                Input delay       Output delay     Clock
===================  ================  ===============  =====================================
``axi_*``            400 ps            450 ps           ``clk``
``lreq_*``           500 ps            550 ps           ``clk``
``lrsp_*``           500 ps            550 ps           ``clk``
``reg_*``            4 ns              4 ns             ``cfg_clk``
===================  ================  ===============  =====================================

Every input was timed with a BUFx2 driver and every output with a 4 fF load.

What the link controller must do
--------------------------------

- Return one ``lreq_credit`` pulse per word it frees, and hold at most 255 credits outstanding to the block.
- Send a response word only while it holds a response credit from the block.
- After ``rst_n``: leave reset no more than 16 cycles before or after the block, wait at least 32 cycles
  after its own release before its first credit pulse, and receive and discard every response to a
  request sent before the reset before it grants its first ``lreq_credit``. Without the last rule an old
  response would match a reissued tag.
- Answer every request exactly once, with the request's tag.

What the fabric must do
-----------------------

- Keep to the AXI subset of the interface specification; anything else is answered with SLVERR.
- While an atomic that returns data is outstanding, do not refuse every R until all writes have their B
  (or every B until all reads have their R). A manager that holds B until it has an R must not send
  such an atomic to a line while a write of another ID to that line still waits for its B. In both
  cases a slice's last tags can be held so that nothing completes.
- Issue no other transaction on an atomic's ID while the atomic is outstanding, as AXI5 requires.

Scan
----

There are 36 chains: chain ``4s + c`` is chain ``c`` of slice ``s``, chains 32 to 34 hold the top's
``clk`` flops and chain 35 its ``cfg_clk`` flops. Every flop is an SDFHx1 with only an inverted output,
so each stage inverts. In shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.
Clock gates take ``scan_en`` on their test enable.

Power
-----

The top's grid is fed from points along the M9 straps under each bump pad. The static drop limit of 3%
per rail is shared as 0.5% inside a slice and 2.5% at the top. The power figures for analysis take 1.5 mW
for each 256x64 SRAM and 1.2 mW for each 128x64 at full rate.
