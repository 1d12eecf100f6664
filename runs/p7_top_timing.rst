P6, P7: top timing closed at placement
======================================

P5 was timed against an older slice abstract. P6 reruns the same top on the abstract of the closed
slice (P4): -447 ps, TNS -176.7 ns, 1,282 endpoints. P7 is the top after this round: -32.1 ps, TNS
-0.22 ns, 12 endpoints, within the -50 ps set for placement.

=============================================  ==========  ==========
Group                                          P6          P7
=============================================  ==========  ==========
Link word OR bus into ``lreq_data``            -447 ps     +219 ps
``scan_en`` to slices 4 to 7                   -414 ps     met
Return arbiter                                 -258 ps     -3.9 ps
Fence live counts                              -202 ps     +77 ps
``rsp_data`` to slice 0                        -148 ps     +44 ps
Distributor send choice                        -118 ps     +81 ps
R OR bus into the R output                     -55 ps      -32.1 ps
=============================================  ==========  ==========

Fixes:

- A 640-bit register at the middle of the north strip after the OR of the slices' words. It takes the
  request path's spare cycle, so ``lreq_valid`` now comes at edge 8, the specification's limit.
- The return arbiter forms the low bits of every next number, with the advance in flight, from registers
  alone and compares two bits; its tables step by one, and its room counters and the egress credit
  counter choose between precomputed values. The round-robin pick is written in parallel form.
- Live counts take the registered advance, one cycle after the grant.
- The distributor's send choice has four copies, one per quarter of the lanes; status events for the
  register block pass a second register.
- The flow SDC times ``scan_en`` and ``test_mode`` over the shift period (multicycle 10 for setup, 9 for
  hold), which is how the sign-off modes time them: a constant in ``func`` and a 10 ns clock in ``shift``.
  Their hold checks stay at the launch edge, so the shift paths still get hold repair.
- Registers placed away from their unit (the middle register, the distributor's status registers)
  follow a list in the floorplan, with the inverter after each and the clock gate before them.
- Repair at the top runs with more effort: the strips have about six times the cells' area free, and
  without it repair stopped early on long wires with weak buffers.

The last misses are on the R OR bus from slice 7's ``rdat`` pins to the west edge, about 700 um with no
spare cycle, and ``advance_read_valid`` from slice 7's candidate. A chain of ORs along the slices is the
next fix if routing makes them worse. The bench passed all runs before and after; the request latency
is now 8 cycles and a freed tag leaves 3 cycles after its R beat, both at their limits.

Synthesis: 41,241 cells before and 43,137 after, most of the added 688 registers in the middle register.
Hold with ideal clocks: -8.3 ps at ``u_registers.hold_address``, a register of the register port's
crossing, left for the clock tree stage.
