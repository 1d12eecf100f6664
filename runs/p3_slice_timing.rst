P3, P4: slice timing closed in the RTL
======================================

P3 is the slice as first written, with clock gates inferred, through the same flow. Its worst paths
started at the grant pins. Since the strip arbiters now register their grants and the slice uses them
without a pin register, each grant had about 570 ps inside the slice, and the candidate choice over 128
tags sat behind it.

Worst paths in P3:

=============================================  =========  ============================================
Path                                           Slack      Logic on the way
=============================================  =========  ============================================
``bcand_grant`` to ``b_cand_merge``/``bcand_seq``  -361 ps    pin buffers, exclusion, 128-way choice
``rcand_grant`` to ``u_return.rcand_id``       -355 ps    the same for R
``bcand_grant`` to ``u_tags.two_free``         -335 ps    the B free into the lowest-free choice
``advance_write_number_id`` to ``tag_near``    -132 ps    shared increment of the local copies
=============================================  =========  ============================================

Fixes, all in the slice RTL: the candidate choice leaves out the tag shown in the last cycle and a
small pick after it brings that tag back only when its grant is low and it is nearer than the rest, so
the grant meets two gates instead of the whole choice. Each of the 64 local next-return copies has its
own increment. The ID is kept in flops from issue and the local copy is read with the ORT, so the late
ORT data meet three 10-bit compares. A B-grant free is registered before the lowest-free choice, which
offers a freed write tag one cycle later than a read tag.

A first version left out both of the last two shown tags with no pick after the choice. It met timing
(+23 ps) but dropped the single-ID response rate to 85.7% against 98%, so it was not kept.

Result (P4, from build/rmu_slice/pnr/5_place_endpoints.rpt)::

    worst slack max 16.30
    tns max 0.00
    u_tags.tag[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  944.20  927.90   16.30 (MET)
    u_return.r_last[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.70  925.33   20.37 (MET)
    u_return.rcand_id[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  944.00  920.10   23.89 (MET)

=========================  ==========  ==========
Figure                     P3          P4
=========================  ==========  ==========
WNS / TNS                  -361 ps /   +16.3 ps /
                           -42.1 ns    0
Synthesis cells            53,019      54,091
Scan flops and clock gates 14,653      14,693
Utilization                49.1%       49.7%
=========================  ==========  ==========

The floorplan check passed all seven items on P4, and the equivalence job proved its globally placed
netlist equal to the RTL. The bench gave the same results before and after. Hold (-8.3 ps on the
``request_data`` pin registers with ideal clocks) is left for the clock tree stage.
