# Raspberry-RMU

Raspberry-RMU is the requester memory-operation unit of a socket-link port in a multi-socket AI
training accelerator. It takes single-beat AXI5 reads, writes and atomics from the compute fabric,
merges partial writes to a line, sends each request as a 640-bit word on the socket link with a tag,
and returns the link's responses as AXI read data and write responses in same-ID order, at one line per
cycle each way with 1,024 tags outstanding. It is built for ASAP7 at 1.0 GHz as eight hardened slice
partitions (`rmu_slice`, each with four 256x64 and two 128x64 SRAMs) and a top (`rmu`).

![The top routed: eight slices between the north and south strips (run P24d)](runs/rmu_routed.png)

The design is **not signed off**. Both levels were laid out again on the RTL as mended after freeze
(see the table below), last for the stale B copies of cf0f750, with both clock trees in SLVT. The
slice is routed to GDS and signed off whole: SIGNOFF PASS at commit 29d72e8 and again in `make
signoff` started at ebfa2e1 (run P24), as before at 3a66ecf and f2a679d (P23). The top (run P24d, the
ECO of commit 2a01f28 on P24b's routed database) is routed to GDS and hand-off views with no router
violations and zero yield-rule violations, and meets the clock targets across the levels: insertion
510.1 ps at SS and 355.4 ps at FF, skew 81.1 ps at SS and 59.2 ps at FF (P22b: 593.0 and 142.4 ps).

Sign-off's extraction reads the two long tree branches under the south trunk's end 26 to 30 ps later
than the flow's does, which hid a hold miss at FF from the flow on P24b (16.0 ps at 1,596 endpoints,
the slices' read data into the R output's skid registers). The ECO now times those branches as
sign-off does, and its hold repair met that miss (`runs/p24e_branch_timing.rst`). The top's whole
sign-off run on P24d (at 2a01f28, with `--record`) gives: hold at FF -8.0 ps at 11 endpoints (slice 1's
credit outputs into the steering, under the north-west tap, where the two extractions differ by less),
setup -267.3 ps at SS (5,806 endpoints; P24b -236.7 ps, P22b -185.1 ps), -97.3 ps at TT (95 endpoints;
P24b -58.4 ps) and -2.0 ps at FF at one endpoint, all on the response broadcast from the distributor
into slice 0, and five pins up to 362.4 ps against the 320 ps slew limit (P24b: six, up to 363.1 ps).
The 1,339 hold buffers that the repair put in the south strip crowd the lines that cross it: the flow's
setup went from -226.7 ps (P24b) to -254.8 ps. So P24d is behind P24b on setup and ahead of it on hold.
Its verdict is SIGNOFF OPEN (slack and electrical open under their rows in `signoff/pending`): the
other 27 checks pass, among them `equiv`, `bench`, `coverage`, `mutants` (28 of 30, 20 of 20 in
control), `gatesim`, `crossings`, `power` (426.8 mW), `ir` (1.34% static drop on VDD), `drc`, `lvs`,
`routing`, `levels`, `sdc`, `constrained`, `exceptions` and `clocks`, whose clock slew at TT now passes
(56.6 ps against 60; P24b 64.45 ps) with the read fence's gate nets routed anew on M4 to M7, and whose
port skew passes (44.6 ps at SS against 50). The run wrote the top's figures to `runs/signoff.csv`.
The own checks on the same build pass but for flat timing: setup -254.7 ps at SS (6,208 endpoints) and
hold -1.4 ps at SS at three AXI inputs into the ingress slots in both modes, setup and hold at FF
passing (`make targets`); the planted faults of the target checks, the four-state and reset-path
checks and their faults, the scan shift simulations of both levels and their broken chains, the
models, their faults and their counterexamples on the design pass. `make signoff` as a whole last ran
on P24b (started at ebfa2e1, 3 h 40 min). On P24d the top's whole sign-off run and the own checks ran
step by step on one build, with the slice's sign-off of that `make signoff` run, whose slice layout
and views make finds unchanged; a whole `make signoff` on P24d was not run.
Open items stand in `signoff/pending`.

**RTL freeze** is declared at commit c4d497d (the atomic path, merged in c55c4da). From here an RTL
change needs a reason from a report, a review or a failing test, recorded with the change. The slice
outline is 83.7 x 304.02 um (25,446 um2). The die was 788.4 x 394.2 um at freeze and is now 788.4 x
414.18 um (326,540 um2, 1.90:1, west to east), with taller strips for the wires across the die (doc/plan.rst).

RTL changes since freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 43d3f49 | the reset synchronizer's test bypass is built from two kept arms and an OR | the top's sign-off crossing check of run P11: synthesis had mapped `test_mode ? rst_n : stage[1]` to an AOI222 with the consensus term of `rst_n` and `stage[1]`, so `rst_n` reached 120 registers past the synchronizer in func mode |
| e66e33c | the slice's R and B choice takes, among equally near tags, the first after the last granted one, and the turn moves only with a grant | the bench's late reads and late writes beside three streaming IDs at full rate (`make late-reads`, `make late-writes`): a slice's grants fell in step with a rotation that moved at every pick, and a late answer waited for as long as the others streamed |
| 4856bca | `rst_n` reaches the register port's `cfg_clk` logic through one more register after its synchronizer | `make reset-paths`: the synchronizer's output, which falls asynchronously, was data to `reg_ack`, `transfer_done` and `reg_rdata`, which `rst_n` does not reset, and could split them |
| 5ecbecf | the register block's `clk` side makes no access while it is in reset | the bench's `cfg_reset` run after 4856bca: a read acknowledged in the cycle in which `rst_n` fell took the value read again after the reset |
| cf0f750 | a slice's R or B candidate that was on show as its tag's grant came back is not shown again from the registers that keep what was on show, and its tag is chosen afresh | the bench's merged writes with B taken in every cycle (`make merged-writes`, and the end of the `merging` run): after e66e33c a merged write's later B was shown with its number from before its own grant, the return arbiter's `write_window` assertion failed, or the ID got no further B |

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz, SS corner | slice signed off: setup +16.8 ps (SS), hold +7.6 ps (P24); top routed: setup -254.8 ps (SS) in the flow's final report; flat timing setup -254.7 ps (SS, 6,208 endpoints) and +13.6 ps (FF), hold -1.4 ps (SS, 3 endpoints at AXI inputs) and +0.7 ps (FF) in both modes; top sign-off: setup -267.3 ps (SS), -97.3 ps (TT) and -2.0 ps (FF, one endpoint), hold -8.0 ps (FF, 11 endpoints) | P24, P24d |
| Link request words | 98 per 100 cycles or more | 99.4 | bench `workload`, P24 |
| AXI R beats and B responses | 98 per 100 cycles or more | 99.8 | bench `workload`, P24 |
| Tags outstanding | 1,000 or more | 1,016 | bench `workload`, P24 |
| One ID alone | same rates | 98.9 and 98.7, 1,022 tags | bench `single_id`, P24 |
| Read or full write to link | 8 cycles or fewer | 8 | bench `latency`, P24 |
| Link response to AXI R | 10 cycles or fewer | 10 | bench `latency`, P24 |
| Freed tag reissued | next cycle | on the link 3 cycles after the freeing R beat | bench `latency`, P24 |
| Cells | about 26,000 per slice, 16,000 top | 58,181 per slice (synthesis), top 44,190 (synthesis), 82,887 standard cells routed | P24, P24d |
| Slice start utilization | 52% | 51.0% at global placement (`make utilization`) | P24 |
| Outline | about 2:1, channels 12 um or less | 788.4 x 414.18 um (1.90:1), channels 8.03 um (`make outline`, routed top) | P24d |
| SLVT share | 35% of cells or less | slice 21.3%; top 26.5% routed | P24, P24d |
| DRC and LVS | clean | slice: sign-off DRC and LVS pass (P24); top: sign-off DRC and LVS pass (P24d) | P24, P24d |
| Coverage | 90% of lines and branches | slice 100% and 100% (522 lines, 179 branches), top 99.8% and 99.8% (1,076 of 1,078 lines, 409 of 410 branches) | P24, P24d |
| Bench mutants (sign-off bar) | 85% of 30, 70% of 20 in control | slice 28 of 30, 19 of 20 (two more proved equivalent); top 28 of 30, 20 of 20 | P24, P24d |
| Clock skew and insertion | 100 ps, 595 ps | across levels on the routed top: 81.1 ps skew at SS and 59.2 ps at FF, 510.1 ps insertion at SS (all pass; P22b: 142.4 and 593.0); slice alone 28.0 ps and 276.9 ps at SS | P24, P24d |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.39%; top 1.34% on VDD and 1.33% on VSS (sign-off, ideal supplies at the M9 pins) | P24, P24d |
| Yield rules | zero violations on every routed database | slice: zero; top: zero | P24, P24d |

The cell counts are about twice the estimates; the plan (doc/plan.rst, Size) explains why and gives
the corrected planned sizes. Figures that rest on the SRAM models are estimates, since those models are
typical-only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking testbench with its reference model and link model |
| `model/` | Murphi models of the messages and of the slice return pipeline (`make model`) |
| `constraints/` | SDC of each level for the `func` and `shift` modes and for the layout flow |
| `flow/` | layout scripts, one per stage, in OpenROAD's commands |
| `scripts/` | the floorplan and scan check, the target checks, the yield-rule report, picture shrinking |
| `signoff/` | sign-off configurations; `*.limits.toml` hold the specification's limits |
| `doc/` | the plan, the interface specification, the design review, the models |
| `runs/` | the run table, a record of each deciding run, layout pictures |
| `tools/` | which tool runs each step, and everything that names one (see `tools/README.rst`) |

## Building and testing

The project needs the ASAP7 kit and OpenROAD's flow platform files ($FLOW_HOME), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, Yosys and OpenROAD,
and the machine's `signoff` command, which is the project's sign-off. `make model` also needs Debian's
`rumur`.

    bash .ci/run                       # the test command: what CI runs on every landing
    make LEVEL=rmu_slice handoff       # the slice to GDS and its timing views
    make LEVEL=rmu global_route        # the top on the routed slice's views, up to global routing
    make LEVEL=rmu ROUTE_UNMET=1 handoff   # a first pass of the top to GDS past a timing miss
    make targets targets-fault         # the own checks of the targets that sign-off does not measure
    make THREADS=8 ROUTE_UNMET=1 signoff   # every level, its sign-off run and the project's own checks
    make THREADS=8 ROUTE_UNMET=1 SIGNOFF_RECORD=--record signoff   # the same, recording the figures
    make xcheck                        # four-state run: no control output unknown after reset
    make reset-paths                   # no asynchronously asserted reset used as data by a register it does not clear
    make LEVEL=rmu_slice scan-sim      # shift simulation through every scan chain of a placed level
    make model                         # both Murphi models, outside CI
    make model-cases                   # the models' counterexamples on the design
    make late-reads late-writes        # late answers beside three streaming IDs, on their own
    make merged-writes                 # merged writes with B taken in every cycle, on their own

The project's own checks (`xcheck`, `reset-paths`, `scan-sim`, the target checks, the floorplan check,
the yield-rule report) are each run once on a planted fault by a `-fault` target or a case under
`tests/cases/`. `make signoff` runs every step even where one fails, and fails unless both levels print
SIGNOFF PASS and every own check passes; the sign-off command itself exits 0 on SIGNOFF OPEN. While the
top misses setup at global routing, `make signoff` needs the settings that the top was routed with
(`THREADS=8 ROUTE_UNMET=1`), or it routes the top again. The protocol models' counterexamples with
atomics that return data run apart from the sign-off bench (`make model-cases`), since they test
managers that the interface specification excludes; the design passes them. Open items stand in
`signoff/pending`.

The `backpressure` run ends with late answers beside streaming IDs. In every slice a read or a
full-line write of a fourth ID arrives behind three IDs that keep twelve requests outstanding each, and
R or B is then taken in random cycles and in every cycle; late reads are also placed across the tag
ring. Each late answer must come within a bound taken from the requests ahead of it in its slice (422
cycles at full rate); the RTL before commit e66e33c failed it. `make late-reads` and `make late-writes`
run the full-rate cases on their own.

The `merging` run ends with merged writes whose B is taken in every cycle. In slice 1, three to six IDs
at a time each write two or three disjoint parts of a line of their own, so that each ID's run merges
into one link word, and the link answers in 4 to 24 cycles in random order. The same merged runs then go
beside reads and full-line writes in every slice. The return arbiter's `write_window` assertion and the
final drain check both cases, and the RTL at commit aa38cbb fails both. `make merged-writes` runs them
on their own.

The top's mutant draw in CI at commit 93d7a6a and in its sign-off on P24d catches 28 of 30 and 20 of 20 in control. Its two
survivors change no output. One inverts line bit 2 at the ORT info macro's write port, a field that
the slice never reads back (the ORT reads only the merge count and number bits). The other clears one
bit of the test for a shown R candidate strictly nearer than the choice, and for R that test is
implied by the test for the first in turn. The slice's draw (P24) catches 28 of 30 and 19 of 20 in
control. Two survivors stick a bit of tag 9's distance in the step of a merged write's B grant, and
take the reset off the combine buffer's `busy` flag, kinds named after run P9. The third inverts
`rcand_valid` in the mark of a stale R copy: a granted R loses its ready flag in the cycle of its grant,
so its copy can never be shown again and the R half of the mark changes nothing that the bench sees.
They stand as listed weaknesses of the bench.

`build/` holds every output and is not committed; it may be a link to a larger disk.
Sign-off runs take the build folder by a path under the project's root (`-D build=build/NAME`), even
where `build` is such a link: a run records the digests of the files under the root only, and the top's
`levels` check finds the slice's GDS among the slice report's records.
