P8: slice clock tree, routing and first sign-off
================================================

The slice went from detailed placement through the clock tree, global and detailed routing, an ECO stage
with no edits, and the final reports, views and GDS (``make LEVEL=rmu_slice THREADS=8
BUILD_ROOT=build/rmu_slice_route handoff``). Figures are the router's own extraction; setup is at the
slow corner and hold at the fast one, TNS is 0 at every stage after repair.

=====================  ==========  ==========  ==========  ========  =====  ========
Stage                  Setup WNS   Hold WNS    Area um2    Overflow  DRC    Run time
=====================  ==========  ==========  ==========  ========  =====  ========
Detailed placement     +19.8 ps    --          12,505      --        --     7 s
Clock tree, repaired   +14.4 ps    +4.7 ps     13,073      --        --     20 s
Global route           +0.8 ps     +4.9 ps     13,050      0         --     12 s
Detailed route         +12.4 ps    +7.3 ps     13,127      --        0      24 s
ECO (no edits)         +12.4 ps    +7.3 ps     13,127      --        0      7 s
Final                  +12.4 ps    +7.3 ps     13,127      --        0      7 s
=====================  ==========  ==========  ==========  ========  =====  ========

The tree has 210 buffers in 6 to 7 levels. The tree builder gives 265 to 292 ps of insertion and 28 ps of
skew at the slow corner; the routed design, with the 5% derates, shows 227 to 309 ps at the slow corner
and 134 to 199 ps at the fast one. Hold repair added about 5,700 cells over the three stages, most on
scan shift paths. The yield rule script reports zero violations on the routed database (34,648 padded
cells, 112 trunk nets on M5 and M6).

Faults found and mended on the way:

- The SRAM clock pins first hung on leaf nets, and their 25 fF per pin put the macros about 100 ps after
  the registers. Each macro now has its own buffer on the net that feeds the nearest leaf buffer.
- The routed trunk check failed: ``VIOLATED clock_trunks 125 trunk nets on M5 M6`` with 450 segments off
  those layers. The router takes a clock gate's pin for a register's, so nets that feed clock gates went
  on the signal layers. The flow now names every trunk net and holds it to M5 and M6.
- Detailed routing left 240 markers at the east register file and 7 where stacked macros abut. The
  register file's M4 obstruction stops 0.1 um inside its pin edge, and the router laid min-area patches
  inwards onto the supply stripes; an M5 blockage over the pin column cured those (240 to 7). The lowest
  pin of an upper macro sits 48 nm above the lower macro's obstruction; stacked macros now stand 0.192 um
  apart, and routing ends with no marker (7 to 0).
- Sign-off's electrical check failed on ``advance_read_valid``, ``rcand_grant`` and ``scan_out[0]``,
  which met a gate or a register with no buffer. Before the tree, every port that meets anything other
  than a buffer or inverter now gets one (1,177 ports), and setup at the end went from +12.0 to +12.4 ps.
  The first version left the port's name on the inner net, which gave sign-off's structure check 1,174
  nets with two drivers and 11 loops; the port now keeps a net of its own name.
- A fresh session first read setup +38 ps and hold -34 ps on a routed database: extract_parasitics
  without -for_timing leaves the timer without wires. The stages now extract for timing, and the final
  stage times the SPEF that it writes.

Sign-off
--------

A whole ``signoff run signoff/rmu_slice.toml`` was started and stopped after about 25 minutes in the
function group, whose gate-level bench of the netlist was still compiling. The logic, timing, layout,
decks and project groups then ran on the final database (lock was not applicable in that copy of the
project, which had no locked folder beside it)::

    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  crossings    2 of 2 items passed, 83 s
    PASS  lvs          7 of 7 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 785 s
    PASS  rtl          6 of 6 items passed, 918 s
    PASS  electrical   13 of 13 items passed, 1095 s
    PASS  slack        36 of 36 items passed, 1098 s
    FAIL  ir           0 of 2 items passed, 1122 s
    PASS  routing      6 of 6 items passed, 1133 s
    PASS  drc          3 of 3 items passed, 1555 s

The static drop is 0.531% on VDD and 0.529% on VSS against the slice's 0.5%, at the east register file
of the ORT (``u_ort.u_mask``, near x = 79.3, y = 125.6 um). More M5 straps over that macro are the next
fix. The clocks, sdc, constrained, exceptions, goals, levels and record checks had not finished when the
run was read, and the function group (bench on the netlists, coverage, mutants) did not run here.
