# Raspberry-RMU

Raspberry-RMU is the requester memory-operation unit of a socket-link port in a multi-socket AI
training accelerator. It takes single-beat AXI5 reads, writes and atomics from the compute fabric,
merges partial writes to a line, sends each request as a 640-bit word on the socket link with a tag,
and returns the link's responses as AXI read data and write responses in same-ID order, at one line per
cycle each way with 1,024 tags outstanding. It is built for ASAP7 at 1.0 GHz as eight hardened slice
partitions (`rmu_slice`, each with four 256x64 and two 128x64 SRAMs) and a top (`rmu`).

![The top placed: eight slices between the north and south strips (run P7)](runs/rmu_placed.png)

The design is **not signed off**. The slice is routed to GDS with timing met at both corners, no router
marker and no yield-rule violation; its sign-off run fails only its static drop (0.531% against 0.5%),
and its function checks have not yet run inside a whole run. The top reaches detailed placement, where
it misses 1.0 GHz by 32 ps, within the margin set for placement. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz, SS corner | slice routed: setup +12.4 ps (SS), hold +7.3 ps (FF); top placed: -32.1 ps | P8 f7c13a6; P7 e06e59f |
| Link request words | 98 per 100 cycles or more | 99.4 | bench `workload`, 10aba22 |
| AXI R beats and B responses | 98 per 100 cycles or more | 99.8 | bench `workload`, 10aba22 |
| Tags outstanding | 1,000 or more | 1,016 | bench `workload`, 10aba22 |
| One ID alone | same rates | 98.9 and 98.7, 1,022 tags | bench `single_id`, 10aba22 |
| Read or full write to link | 8 cycles or fewer | 8 | bench `latency`, 10aba22 |
| Link response to AXI R | 10 cycles or fewer | 10 | bench `latency`, 10aba22 |
| Freed tag reissued | next cycle | on the link 3 cycles after the freeing R beat | bench `latency`, 10aba22 |
| Cells | about 26,000 per slice, 16,000 top | 54,091 per slice, 43,137 top (synthesis) | P4, P7 |
| Slice start utilization | 52% | 49.5% | P4 |
| Outline | about 2:1, channels 12 um or less | 788.4 x 394.2 um (2.0:1), channels 8.03 um | P5 |
| SLVT share | 35% of cells or less | slice 16.0%, top 28.7% | P1, P2 |
| DRC and LVS | clean | slice: no router marker, sign-off DRC and LVS pass | P8 |
| Bench mutants (sign-off bar) | 85% of 30, 70% of 20 in control | top draw: 26 of 30, 17 of 20 | bench, c34ca76 |
| Clock skew and insertion | 100 ps, 595 ps | slice alone: 28 ps skew, 227 to 309 ps insertion at SS; top tree not built | P8 |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.531% (misses); top not yet run | P8 |
| Yield rules | zero violations on every routed database | slice routed: zero; top not routed | P8 |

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
    make LEVEL=rmu place               # the top through detailed placement, against the slice's abstract
    make signoff                       # every level, its sign-off run and the project's own checks
    make xcheck                        # four-state run: no control output unknown after reset
    make LEVEL=rmu_slice scan-sim      # shift simulation through every scan chain of a placed level
    make model                         # both Murphi models, outside CI
    make model-cases                   # the models' counterexamples on the design

The project's own checks (`xcheck`, `scan-sim`, the floorplan check, the yield-rule report) are each
run once on a planted fault by a `-fault` target or a case under `tests/cases/`. The protocol models'
counterexamples with atomics that return data run apart from the sign-off bench. Open items stand in
`signoff/pending`.

`build/` holds every output and is not committed; it may be a link to a larger disk.
