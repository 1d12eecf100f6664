P5: the top placed by unit
==========================

In P2 the top's cells spread thinly along all four strips, and the fence-tracker loop crossed the die
(-1,564 ps). P5 places each unit in a region of its strip, found by instance name: ingress in the west
strip, fence trackers and steering in one box at the west end of the north strip, the register block
beside its pins, the egress arbiter at the middle of the north strip, link request and distributor in the
east strip, return arbiter and error responder at the middle of the south strip, and the R and B outputs
at the south-west corner. Synthesis keeps the unit borders so that every cell carries its unit's name.
The OR buses are found by their connections to the slices' pins. Cells that repair adds join the nearest
region before detailed placement.

RTL changes in the same round: the AXI head ID in a register of its own, the distributor's free slot
written every cycle so that ``lrsp_valid`` no longer drives wide enables, registered status events, and
error answers counted by credits in steering instead of a same-cycle round trip to the error responder.

Worst groups after P5 (from build/top_timing/final_endpoints.rpt)::

    u_link_request.lreq_data[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  941.83 1498.71 -556.88 (VIOLATED)
    u_slice7/scan_en (rmu_slice)          143.94  661.91 -517.97 (VIOLATED)

==========================================  ==========
Group                                       Worst
==========================================  ==========
Link word OR bus into ``lreq_data``         -557 ps
``scan_en`` to slices 4 to 7 (flow SDC)     -518 ps
Return arbiter                              -359 ps
Grants to the outer slices                  -346 ps
Read fence tracker                          -309 ps
``rsp_data`` broadcast to slice 0           -305 ps
R OR bus                                    -265 ps
==========================================  ==========

====================  ==========  ==========
Figure                P2          P5
====================  ==========  ==========
WNS                   -1,564 ps   -557 ps
TNS                   -1,440 ns   -337 ns
Violating endpoints   6,498       2,670
====================  ==========  ==========

The link word OR trees that synthesis balanced pull wires from all eight slices into a few gates, which
leaves over a nanosecond of repeaters; the request path's spare cycle is the next fix for it.
``scan_en`` is timed at 1 GHz in the flow SDC so that shift paths get hold repair, which overstates it.
Not run: hold, global route, equivalence of the top.
