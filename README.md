# kvb

kvb is the prefix-shared KV attention buffer of one attention unit of an LLM
serving accelerator. It holds K and V for 16 resident blocks of 16 tokens of
one 128-dim head, computes attention for up to 8 beam or speculative branches
that share a trie of blocks, and streams one normalized BF16 result per branch.
It is built on ASAP7 at 900 MHz as a top, `kvb_top`, and eight instances of the
hardened slice partition `kvb_slice`, each with four `fakeram_256x64` and three
`fakeregfile_64x64` (56 macros in all) after the 64x256 SRAM left the memory
release.

![Placed top: eight slices in two rows, the top's logic in the 12 um channels](runs/images/readme_top.png)

**Status: not signed off.** RTL, testbench, reference model, protocol
models, constraints and the flow exist at full size. The slice has been taken
to GDS once and its whole sign-off ends SIGNOFF FAIL (runs/slice_5_signoff.rst,
on the RTL before commit da82c25). The top is placed but neither meets timing
nor routes. Every open item is listed in `signoff/pending` and below.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +43.0 ps after placement and repair at da82c25 (estimated parasitics, ideal clocks); slice -225 ps routed in sign-off before that fix; top -282.9 ps after placement and repair | CI run of da82c25, runs/slice_5_signoff.rst, runs/top_4_routing_budget.rst (top 13) |
| hold, also at FF | slack >= 0 | slice -6.1 ps routed; top not run | runs/slice_5_signoff.rst |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload`, sign-off bench check |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` |
| latency, last input beat to last output beat | <= 104 cycles | 100 query last, 100 descriptor last, 35 fill last | bench `latency_*` |
| SLVT share at each level | <= 32% of cells | 0% (LVT and RVT only) | `make check-vt` on the placed netlists |
| slice utilization | <= 52% | 47.0% placed, 49.6% routed, of 150 x 147 um | `scripts/check_floorplan.py`, sign-off placement |
| top outline 2:1, slices within 1:2 | 2:1 | 659.5 x 329.7 um (2.0003:1), slices 150 x 147 um | `scripts/check_floorplan.py` |
| top channels | <= 12 um | 11.87 to 11.94 um | `scripts/check_floorplan.py` |
| static IR drop | 2% top, 1% slice | not run | |
| coverage, mutants | 90%, 85% and 70% | lines 98.98%, branches 99.16%; mutants 28 of 30 and 16 of 20 at the top | sign-off coverage and mutants |
| no 64x256 macro, released shapes only | none | 32 `fakeram_256x64`, 24 `fakeregfile_64x64` | `make release-check` |
| cells | slice 22,000, top 16,000 (plan) | slice 48,135, top 37,927 | `build/<level>/synth.stat`, doc/plan.rst (Size) |

The figures come from the runs named in the last column at the commit that
carries this README; runs/runs.rst gives each layout run with its record.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
its mutation check at the top, the slice flow through placement, the
equivalence check of that netlist against the RTL, early sign-off at both
levels, the released-macro check and the floorplan and scan check. It takes
about 12 minutes on 15 cores.

| command | what it does |
|---|---|
| `make bench` | all testbench runs in Verilator and in the four-state simulator |
| `make synth BLOCK=kvb_slice` | synthesis of one level, with cells per instance in `build/<level>/synth.stat` |
| `make BLOCK=kvb_slice place` | the layout flow through placement (flow/README.rst) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS and the full sign-off; it fails until the flow reaches GDS |

`build/` is created by the flow; in a work tree it may be a link to a cache.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is
the only sign-off, and four installed tools for synthesis, place and route,
four-state simulation and equivalence checking. `tools/README.rst` names them
with their versions and the step each one runs. Open tools do the rest:
Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, and rumur for the
protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | ports, stream formats, arithmetic, registers, resets: the reference for verification |
| doc/plan.rst | the implementation: levels, data flow, memories, budgets, clocking, floorplan, power, slice port contract |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/model_checking.rst | the protocol models, what they cover and what they found |
| flow/README.rst | the layout flow, floorplans and their sizes |
| runs/runs.rst | the table of layout runs and their records |

## Open items

- The top's placed timing is -282.9 ps after repair (-1030 ps at placement)
  against a target of -56 ps, and its global route still overflows by about
  106,000 tracks, nearly all in the west strip, which must carry one row's
  fill and query traffic (531 wires) plus the ingress against 572 usable
  tracks in a 12 um channel (runs/top_4_routing_budget.rst). A narrower
  far-row query path is the candidate fix and needs an architecture review.
- The routed slice fails sign-off on setup, hold, port buffers, equivalence
  by register name, structure on scan_out and the power workload
  (signoff/pending); it has not been rerun since the slice_id fix.
- The top has no clock tree, routing or GDS, and no hand-off views exist.
- The slice and top are over their planned cell counts (doc/plan.rst, Size).
