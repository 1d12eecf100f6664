# Raspberry-RMU

Raspberry-RMU is the requester memory-operation unit of a socket-link port in a multi-socket AI
training accelerator. It takes single-beat AXI5 reads, writes and atomics from the compute fabric,
merges partial writes to a line, sends each request as a 640-bit word on the socket link with a tag,
and returns the link's responses as AXI read data and write responses in same-ID order, at one line per
cycle each way with 1,024 tags outstanding. It is built for ASAP7 at 1.0 GHz as eight hardened slice
partitions (`rmu_slice`, each with four 256x64 and two 128x64 SRAMs) and a top (`rmu`).

![The top routed: eight slices between the north and south strips (run P23b)](runs/rmu_routed.png)

The design is **not signed off**. Both levels were laid out again on the RTL as mended after freeze
(the slice's R and B choice, the register port's view of `rst_n`, and its `clk` side in reset; see the
table below). The slice is routed to GDS and signed off whole: SIGNOFF PASS at commits 3a66ecf and
f2a679d (run P23), as before at ee89d8d (P22), 9cc438e (P14) and 206f85c (P11). The top was built anew on the new
slice views from synthesis (run P23) and, with the ECO of commit e44e905, to GDS and hand-off views
(run P23b). It has no router violations, zero yield-rule violations, no slew or capacitance miss in
the flow's own limits report and 32.6% SLVT. Setup misses by 196.1 ps at SS in the flow's final report
and in flat timing (P22b: 161.8 ps), on the response broadcast from the distributor into slice 0.
Insertion across the levels is 656.2 ps at SS against 595 ps, and skew across them 180.6 ps at SS
(P22b: 593.0 and 142.4 ps), at the steering's registers behind the north-west tap. Flat timing misses
hold at FF by 24.8 ps at the link response, R ready and register-port inputs. The top's sign-off of
the timing, electrical, level, placement and layout checks on P23b gives setup -193.1 ps at SS on that
broadcast (3,709 endpoints; P22b: -185.1 ps, 2,188), hold -0.5 ps at FF at three endpoints, TT passing,
no slew, capacitance or fanout miss (P22b: one slew pin), and `levels`, `placement`, `routing`, `grid`,
`ir` (1.35% static drop on VDD), `power` (427 mW), `macros`, `parasitics` and `corners` passing
(`runs/p23_rtl_mends.rst`), and DRC and LVS pass on P23b in a run of their own. The clock, SDC,
constraint and exception audits
last ran on P18, and gate-level simulation, equivalence and the RTL check of the top on P19b; CI runs
the top's bench, coverage and mutants on every landing. `make signoff` as a whole (about eight hours)
has not been run at the present commit: its steps were run one by one for P23 and P23b.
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

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz, SS corner | slice signed off: setup +10.6 ps (SS), hold +5.6 ps (FF) (P23); top routed: setup -196.1 ps (SS) in the flow's final report; flat timing setup -196.1 ps (SS, 4,429 endpoints) and +103.9 ps (FF), hold -2.4 ps (SS, 9 endpoints) and -24.8 ps (FF, 1,960 endpoints at the link response, R ready and register-port inputs) in both modes; sign-off: setup -193.1 ps (SS), hold -0.5 ps (FF, 3 endpoints), TT passes | P23, P23b |
| Link request words | 98 per 100 cycles or more | 99.4 | bench `workload`, P23 |
| AXI R beats and B responses | 98 per 100 cycles or more | 99.8 | bench `workload`, P23 |
| Tags outstanding | 1,000 or more | 1,016 | bench `workload`, P23 |
| One ID alone | same rates | 98.9 and 98.7, 1,022 tags | bench `single_id`, P23 |
| Read or full write to link | 8 cycles or fewer | 8 | bench `latency`, P23 |
| Link response to AXI R | 10 cycles or fewer | 10 | bench `latency`, P23 |
| Freed tag reissued | next cycle | on the link 3 cycles after the freeing R beat | bench `latency`, P23 |
| Cells | about 26,000 per slice, 16,000 top | 58,508 per slice (synthesis), top 44,966 (synthesis), 86,397 standard cells routed | P23, P23b |
| Slice start utilization | 52% | 51.1% at global placement (`make utilization`) | P23 |
| Outline | about 2:1, channels 12 um or less | 788.4 x 414.18 um (1.90:1), channels 8.03 um (`make outline`, routed top) | P23b |
| SLVT share | 35% of cells or less | slice 22.6%; top 32.6% routed | P23, P23b |
| DRC and LVS | clean | slice: sign-off DRC and LVS pass (P23); top: sign-off DRC and LVS pass | P23, P23b |
| Coverage | 90% of lines and branches | slice 100% and 100% (511 lines, 175 branches), top 99.8% and 99.8% (1,065 of 1,067 lines, 405 of 406 branches) | P23, CI at f2a679d |
| Bench mutants (sign-off bar) | 85% of 30, 70% of 20 in control | slice 28 of 30, 20 of 20 (two more proved equivalent); top 28 of 30, 20 of 20 | P23 at f2a679d, CI at f2a679d |
| Clock skew and insertion | 100 ps, 595 ps | across levels on the routed top: 180.6 ps skew (misses; 121.9 ps at FF) and 656.2 ps insertion at SS (misses; P22b: 142.4 and 593.0); slice alone 24.9 ps and 302.3 ps at SS | P23b |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.39%; top 1.35% on VDD and 1.32% on VSS (sign-off, ideal supplies at the M9 pins) | P23, P23b |
| Yield rules | zero violations on every routed database | slice: zero; top: zero | P23, P23b |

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
    make signoff                       # every level, its sign-off run and the project's own checks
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
SIGNOFF PASS and every own check passes; the sign-off command itself exits 0 on SIGNOFF OPEN. The
protocol models' counterexamples with atomics that return data run apart from the sign-off bench, and
fail, since they test managers that the interface specification excludes. Open items stand in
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

The top's mutant draw in CI at commit f2a679d catches 28 of 30 and 20 of 20 in control. Its two
survivors change no output. One inverts line bit 2 at the ORT info macro's write port, a field that
the slice never reads back (the ORT reads only the merge count and number bits). The other clears one
bit of the test for a shown R candidate strictly nearer than the choice, and for R that test is
implied by the test for the first in turn. The slice's draw catches 28 of 30 and 20 of 20; its
survivors stick a bit of tag 9's distance in the step of a merged write's B grant, and take the reset
off the combine buffer's `busy` flag, kinds named after run P9. They stand as listed weaknesses of the
bench.

`build/` holds every output and is not committed; it may be a link to a larger disk.
Sign-off runs take the build folder by a path under the project's root (`-D build=build/NAME`), even
where `build` is such a link: a run records the digests of the files under the root only, and the top's
`levels` check finds the slice's GDS among the slice report's records.
