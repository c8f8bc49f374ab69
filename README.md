# kvb

kvb is the prefix-shared KV attention buffer of one attention unit of an LLM
serving accelerator. It holds K and V for 16 resident blocks of 16 tokens of
one 128-dim head, computes attention for up to 8 beam or speculative branches
that share a trie of blocks, and streams one normalized BF16 result per branch.
It is built on ASAP7 at 900 MHz as a top, `kvb_top`, and eight instances of the
hardened slice partition `kvb_slice`, each with four `fakeram_256x64` and three
`fakeregfile_64x64` (56 macros in all) after the 64x256 SRAM left the memory
release.

![First routed top (run 20, unrepaired, with router violations): eight slices in two rows, the top's logic in the 12 um channels, M7 wires over the slices](runs/images/top_20_routed.png)

**Status: not signed off.** RTL, testbench, reference model, protocol
models, constraints and the flow to GDS exist at full size for both levels.
The slice's whole sign-off ends SIGNOFF PASS (runs/slice_6_inputs.rst,
figures in runs/signoff.csv). The top reaches GDS only as a first, unrepaired
layout: its clock tree, timing and routing are far from closed, and its
whole sign-off ends SIGNOFF FAIL (runs/top_5_query_bus.rst, top run 21). Every open item
is listed in `signoff/pending` and below. The RTL is not frozen.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +1.7 ps routed in sign-off (+76.3 TT, +112.2 FF); top -525.4 ps after placement and repair, -619.3 ps after the tree; the routed top cannot be extracted | runs/slice_6_inputs.rst (slice 14), runs/top_5_query_bus.rst (top 21) |
| hold, also at FF | slack >= 0 | slice +3.8 ps at FF routed in sign-off; top -187.4 ps after the tree (estimated) | as above |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload`, sign-off bench check |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` |
| latency, last input beat to last output beat | <= 104 cycles | 100 query last, 101 descriptor last, 35 fill last | bench `latency_*` |
| SLVT share at each level | <= 32% of cells | 0% (LVT and RVT only) | `make check-vt` |
| slice utilization | <= 52% | 50.4% routed, of 150 x 147 um | sign-off placement (slice 14) |
| top outline 2:1, slices within 1:2 | 2:1 | 659.5 x 329.7 um (2.0003:1), slices 150 x 147 um | `scripts/check_floorplan.py` |
| top channels | <= 12 um | 11.87 to 11.94 um | `scripts/check_floorplan.py` |
| static IR drop | 2% top, 1% slice | slice 0.63% (estimate, from the macros' stated power); top not measured | sign-off ir |
| coverage, mutants | 90%, 85% and 70% | lines 98.7%, branches 99.1%; mutants 26 of 30 (86.7%) and control 19 of 20 in the slice, 26 of 30 and 16 of 20 at the top | sign-off coverage and mutants |
| no 64x256 macro, released shapes only | none | 32 `fakeram_256x64`, 24 `fakeregfile_64x64` | `make release-check` |
| cells | slice 22,000, top 16,000 (plan) | slice 48,413, top 39,157 | `build/<level>/synth.stat`, doc/plan.rst (Size) |

The figures come from the runs named in the last column, at the commit that
carries this README; runs/runs.rst gives each layout run with its record, and
`runs/signoff.csv` holds the figures of the slice's whole sign-off.

![Routed slice: K and V banks on the west and east edges, query buffers at the outer edge, accumulator buffer near the inner edge](runs/images/slice_14_routed.png)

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
| `make signoff` | every level to GDS, the whole sign-off of each level, then the project's own checks |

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

- The top does not close. After placement and repair it misses setup by
  525.4 ps, its clock tree spreads the registers' clock over 378 to
  948 ps, and its global route overflows by about 190,000 tracks, now under the
  middle channel in the central gap and gap 1, where the softmax and arbiter
  cells land once the channel holds the score columns and query stages. The
  softmax (13,164 cells) and the arbiter (5,852) spread over half the die in
  12 um channels, so no tree from one root reaches all their registers with
  a usable skew, and their own paths cross the die. The first routed top has
  235,214 router violations and cannot be extracted, so its sign-off
  measures nothing after routing (runs/top_5_query_bus.rst). The remedy
  needs an architecture change: the softmax and arbiter as a hardened
  partition of their own in the centre, with 12 um gaps on both sides, and a
  top clock built as a trunk along the channels. It has not been reviewed or
  started.
- The RTL is not frozen, because the top's remedy changes it, so CI does not
  run coverage yet.
- The slice and top are over their planned cell counts (doc/plan.rst, Size).
