# Raspberry-RMU

Raspberry-RMU is the requester memory-operation unit of a socket-link port in a multi-socket AI
training accelerator. It takes single-beat AXI5 reads, writes and atomics from the compute fabric,
merges partial writes to a line, sends each request as a 640-bit word on the socket link with a tag,
and returns the link's responses as AXI read data and write responses in same-ID order, at one line per
cycle each way with 1,024 tags outstanding. It is built for ASAP7 at 1.0 GHz as eight hardened slice
partitions (`rmu_slice`, each with four 256x64 and two 128x64 SRAMs) and a top (`rmu`).

![The top routed: eight slices between the north and south strips (run P22b)](runs/rmu_routed.png)

The design is **not signed off**. The slice is routed to GDS and signed off whole: SIGNOFF PASS at
commit ee89d8d on a rebuild of both levels from an empty build folder (run P22), as before at 9cc438e
(run P14) and 206f85c (run P11). The rebuilt slice gives the final-report figures of P14, and the top's
clock stage wrote the same database, byte for byte, as P19b's. The top has had its sixth pass to GDS
and hand-off views on those slice views (run P22b, commit 1ddad92): P19b's placement, clock tree and
routing, and an ECO that routes line nets with wire on M1 to M3 on the worst paths anew on M4 to M7,
before and again after the hold buffers, balances the clock taps again on the extracted wires, and
repairs slew with 5% of the limit in hand. It has no router violations, zero yield-rule violations and
28.4% SLVT. Setup misses by 161.8 ps at SS in the flow's final report and by 161.6 ps in flat timing
(P19b: 217.3 ps); the worst path is now the reset synchronizer's path to the distributor's status
register, about 1,200 um across the die in one cycle, with the crossings of the die close behind.
Insertion across the levels passes (593.0 ps at SS), and skew across them is 142.4 ps at SS. Flat timing
misses hold at FF by 16.7 ps at the link response inputs. The top's sign-off of the timing, electrical,
level, placement and layout checks on P22b gives setup -185.1 ps at SS on that reset path (2,188
endpoints; P19b: -179 ps, 2,187), with TT, FF and hold passing, slew over 0.32 ns at one pin (0.331 ns;
P19b: 7 pins, up to 0.371 ns), and `levels`, `placement`, `routing`, `grid`, `ir` (1.41% static
drop on VDD), `power` (429 mW), `macros`, `parasitics`, `corners` and `crossings`
passing (`runs/p22_clean_rebuild.rst`). The clock, SDC, constraint and exception audits, run beside it,
had not ended after two hours and were stopped; they last ran on P18. P22b's whole sign-off has not been run (about five
hours, two of them DRC). DRC, LVS and the function checks last ran whole on P19b's database, which P22b
keeps through routing, and passed there before that run was cut off (`runs/p21_eco_long_nets.rst`).
Open items stand in `signoff/pending`.

**RTL freeze** is declared at commit c4d497d (the atomic path, merged in c55c4da). From here an RTL
change needs a reason from a report, a review or a failing test, recorded with the change. The slice
outline is 83.7 x 304.02 um (25,446 um2). The die was 788.4 x 394.2 um at freeze and is now 788.4 x
414.18 um (326,540 um2, 1.90:1, west to east), with taller strips for the wires across the die (doc/plan.rst).

RTL changes since freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 43d3f49 | the reset synchronizer's test bypass is built from two kept arms and an OR | the top's sign-off crossing check of run P11: synthesis had mapped `test_mode ? rst_n : stage[1]` to an AOI222 with the consensus term of `rst_n` and `stage[1]`, so `rst_n` reached 120 registers past the synchronizer in func mode |

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz, SS corner | slice signed off: setup +10.8 ps (SS), hold +6.7 ps (FF) (P22); top routed: setup -161.8 ps (SS) in the flow's final report; flat timing setup -161.6 ps (SS) and +118.3 ps (FF), hold -0.5 ps (SS, 1 endpoint) and -16.7 ps (FF, 656 endpoints at the link response inputs) in both modes; sign-off: setup -185.1 ps (SS), TT, FF and hold pass | P22b |
| Link request words | 98 per 100 cycles or more | 99.4 | bench `workload`, P9 |
| AXI R beats and B responses | 98 per 100 cycles or more | 99.8 | bench `workload`, P9 |
| Tags outstanding | 1,000 or more | 1,016 | bench `workload`, P9 |
| One ID alone | same rates | 98.9 and 98.7, 1,022 tags | bench `single_id`, P9 |
| Read or full write to link | 8 cycles or fewer | 8 | bench `latency`, P9 |
| Link response to AXI R | 10 cycles or fewer | 10 | bench `latency`, P9 |
| Freed tag reissued | next cycle | on the link 3 cycles after the freeing R beat | bench `latency`, P9 |
| Cells | about 26,000 per slice, 16,000 top | 57,027 per slice (synthesis), top 44,397 (synthesis), 83,872 standard cells routed | P22b |
| Slice start utilization | 52% | 50.4% at global placement (`make utilization`) | P9 |
| Outline | about 2:1, channels 12 um or less | 788.4 x 414.18 um (1.90:1), channels 8.03 um (`make outline`, routed top) | P22b |
| SLVT share | 35% of cells or less | slice 18.9%; top 28.4% routed | P22b |
| DRC and LVS | clean | slice: sign-off DRC and LVS pass (P22); top: sign-off DRC and LVS pass on P19b (in its whole run, cut off later) and on P15, not run on P22b | P22, P19b |
| Coverage | 90% of lines and branches | slice 100% and 100% (509 lines, 171 branches), top 99.8% and 99.8% (1,061 of 1,063 lines, 401 of 402 branches) | P22, CI at 310c659 |
| Bench mutants (sign-off bar) | 85% of 30, 70% of 20 in control | slice 27 of 30, 19 of 20 (two more proved equivalent); top 27 of 30, 20 of 20 | P22, CI at 310c659 |
| Clock skew and insertion | 100 ps, 595 ps | across levels on the routed top: 142.4 ps skew (misses; 115.4 ps at FF) and 593.0 ps insertion at SS (passes; P19b: 142.0 and 592.5); slice alone 15 ps, 275 ps | P22b |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.38%; top 1.41% on VDD and 1.30% on VSS (sign-off, ideal supplies at the M9 pins) | P22, P22b |
| Yield rules | zero violations on every routed database | slice: zero; top: zero | P22b |

The cell counts are about twice the estimates; the plan (doc/plan.rst, Size) explains why and gives
the corrected planned sizes. Figures that rest on the SRAM models are estimates, since those models are
typical-only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking testbench with its reference model and link model; `tb/pending` its open rows |
| `model/` | Murphi models of the messages and of the slice return pipeline (`make model`) |
| `constraints/` | SDC of each level for the `func` and `shift` modes and for the layout flow |
| `flow/` | layout scripts, one per stage, in OpenROAD's commands |
| `scripts/` | the floorplan and scan check, the yield-rule report, picture shrinking |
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
    make LEVEL=rmu_slice scan-sim      # shift simulation through every scan chain of a placed level
    make model                         # both Murphi models, outside CI
    make model-cases                   # the models' counterexamples on the design
    make late-reads                    # late reads beside streaming IDs at full R rate: a listed miss

The project's own checks (`xcheck`, `scan-sim`, the floorplan check, the yield-rule report) are each
run once on a planted fault by a `-fault` target or a case under `tests/cases/`. The protocol models'
counterexamples with atomics that return data run apart from the sign-off bench. Open items stand in
`signoff/pending`.

The bench has one listed miss. `make late-reads` sends a read of a fourth ID to every slice behind three
IDs that keep twelve reads outstanding each, and then takes R in every cycle. On the current RTL four of
the eight late reads are still waiting after 2,000 cycles, because a slice's R grants can fall in step
with its rotation among equally near candidates, so the late read waits for as long as the others
stream. With R taken in random cycles (the end of the `backpressure` run) every late read is answered
within 448 cycles. The specification bounds no wait under contention, but a manager would expect one; the
fix is an ageing rule in the slice's R choice, an RTL change with this run as its reason, which has not
been made. The run stays outside the sign-off bench, whose list of twelve runs is full.

Four mutants survived the top's draw in the whole sign-off of P19b, three of the draw of 30 and one
of the 20 in control. The sharper `registers` run catches the one in control (the register block's
access strobe held while `reg_req` is high): the top's draw in CI at commit 310c659 gives 27 of 30 and
20 of 20. The other three still survive. The first inverts a bit of the pointer compare in slice 7's R
candidate rotation; the end of the `backpressure` run catches that fault when it is put by hand into
the RTL of every slice, but not in slice 7 alone, as the draw puts it, since it only reorders equally
near candidates. The second inverts line bit 2 at the ORT info macro's write port, a field that the
slice never reads back (the ORT reads only the merge count and number bits), so no output can differ.
The third drops tag 35 of one slice from the R candidates for two cycles after it has lost the grant
twice, which delays its line by a few cycles under contention only. The first and third need a bench
that bounds the wait of each line under contention, which the specification does not give; they stand
as listed weaknesses of the bench.

`build/` holds every output and is not committed; it may be a link to a larger disk.
Sign-off runs take the build folder by a path under the project's root (`-D build=build/NAME`), even
where `build` is such a link: a run records the digests of the files under the root only, and the top's
`levels` check finds the slice's GDS among the slice report's records.
