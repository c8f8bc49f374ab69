# kvb

kvb is the prefix-shared KV attention buffer of one attention unit of an LLM
serving accelerator. It holds K and V for 16 resident blocks of 16 tokens of
one 128-dim head, computes attention for up to 8 beam or speculative branches
that share a trie of blocks, and streams one normalized BF16 result per branch.
It is built on ASAP7 at 900 MHz as a top, `kvb_top`, with eight instances of
the hardened slice partition `kvb_slice`, each with four `fakeram_256x64` and
three `fakeregfile_64x64` (56 macros in all) after the 64x256 SRAM left the
memory release, and one instance of the hardened centre partition
`kvb_centre`, which holds the table and arbiter, the softmax and the other
logic that talks to every slice at once.

![Routed top (run 41, with router violations): eight slices in two rows, the centre between the middle columns, the top's logic in the 12 um channels](runs/images/top_41_routed.png)

**Status: not signed off.** RTL, testbench, reference model, protocol
models, constraints and the flow to GDS exist at full size for all three
levels. The slice's whole sign-off ends SIGNOFF PASS, and so does the
centre's, against limits that are the project's own proposal for a level
that the plan did not have (runs/centre_1_partition.rst, figures in
runs/signoff.csv). The top reaches GDS with its placement timing met, but its
global route still overflows and its detailed route leaves 23,718
violations; its whole sign-off ends SIGNOFF FAIL (runs/top_6_centre.rst,
top run 41). Every open item is listed in `signoff/pending` and below. The
RTL is frozen at the commit that declares it in this README (see "RTL
freeze").

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +1.6 ps routed in sign-off; centre +27.3 ps routed in sign-off; top -29.4 ps after placement and repair (+62.4 ps in top run 29), -223.4 ps at global route before repair, not timed after routing | runs/signoff.csv (slice 15, centre 7), runs/top_6_centre.rst (top 29, 41) |
| hold, also at FF | slack >= 0 | slice +4.3 ps, centre +7.1 ps in sign-off; top -97.3 ps at FF at global route before repair | as above |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload`, sign-off bench check |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` |
| latency, last input beat to last output beat | <= 104 cycles | 101 query last, 102 descriptor last, 35 fill last | bench `latency_*` |
| SLVT share at each level | <= 32% of cells | slice and centre 0%; top 8.88% of 31,658 cells in its routed netlist (top run 41) | `make check-vt`, `scripts/check_vt.py` |
| slice utilization | <= 52% | 48.8% after placement, of 144 x 153 um | `scripts/check_floorplan.py` |
| top outline 2:1, slices within 1:2 | 2:1 | 683.4 x 341.7 um (2.000:1), slices 144 x 153 um, centre 36 x 317.9 um | `scripts/check_floorplan.py` |
| top channels | <= 12 um | 11.9 um | `scripts/check_floorplan.py` |
| static IR drop | 2% top, 1% slice | slice and centre within 1% (sign-off ir); top not measured | sign-off ir |
| coverage, mutants | 90%, 85% and 70% | top lines 99.2%, branches 99.4%, and coverage passes at every level; mutants 26 of 30 and control 19 of 20 in the slice, 28 of 30 and 19 of 20 in the centre, 28 of 30 and 16 of 20 at the top | sign-off coverage and mutants |
| no 64x256 macro, released shapes only | none | 32 `fakeram_256x64`, 24 `fakeregfile_64x64` | `make release-check` |
| cells | slice 22,000, top 16,000 (plan) | slice 48,413, centre 20,054, top 19,737 | `build/<level>/synth.stat`, doc/plan.rst (Size) |

The figures come from the runs named in the last column, at the commit that
carries this README; runs/runs.rst gives each layout run with its record, and
`runs/signoff.csv` holds the figures of the slice's and the centre's whole
sign-off.

![Routed slice: K and V banks on the west and east edges, query buffers at the outer edge, accumulator buffer near the inner edge](runs/images/slice_14_routed.png)

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at
every level, its mutation check at the top, the slice flow through
placement, the equivalence check of that netlist against the RTL, early
sign-off at every level, the released-macro check and the floorplan and scan
check. It took 12.5 minutes on 15 cores from a fresh clone with an empty HOME.

| command | what it does |
|---|---|
| `make bench` | all testbench runs in Verilator and in the four-state simulator |
| `make synth BLOCK=kvb_slice` | synthesis of one level (`kvb_slice`, `kvb_centre` or `kvb_top`), with cells per instance in `build/<level>/synth.stat` |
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

## The project's own checks

On the layouts of this commit (slice 15, centre 7, top 41): the scan shift
simulation shifts through all four chains of the slice and of the centre and
all five of the top (the longest 16,846 flops); no control output of the top
is unknown after reset in the four-state simulation of its netlist; the SLVT
shares and the released-macro check pass; the floorplan check passes all 46
items on the three placed levels. Flat timing across the hierarchy has not
run, because sign-off writes no readable parasitics of the top (its row in
`signoff/pending`).

## RTL freeze

The RTL is frozen from this commit on. The outlines are those of the placed,
scan-stitched layouts: the slice is 144 x 153 um (48.8% utilization, under the
52% limit, with its height set so that the top stays at 2:1 with the centre
in its middle row), the centre 36 x 317.9 um and the top 683.4 x 341.7 um,
with 11.9 um gaps. CI runs coverage at every level from here on, and every
RTL change names its reason from a report, a review finding or a failing
test in its commit message.

## Open items

- The top does not close after routing. Its placement came within timing
  (+62.4 ps after repair in top run 29, -29.4 ps in run 41, whose repair may
  use the kit's hold buffers) and its congestion after placement fell from
  68,009 to 9,633 tracks, but the clock tree is some 780 ps deep because it
  is balanced to the partitions' own insertion delays, so the 5% derates
  leave thousands of hold misses, among them every stream input. The hold
  cells take the channels again: global route overflows by 27,647 tracks,
  mostly in the west strip, around gap 1 and east of the centre, and the
  detailed route rests at 23,718 violations. Sign-off cannot read the
  extracted top (STA-1670), so no timing, power or drop is measured after
  routing; LVS finds 352 shorts and 2 opens (runs/top_6_centre.rst).
  Repairing the global routes added some 8,000 more hold cells and
  overflowed the second route by 147,317 tracks, so the routes are left
  unrepaired.
- Mutants that survive at every level keep a clock gate open, change a
  value that no legal input reaches (an infinite accumulator in the end
  unit, an infinite block max) or act in cycles whose results are never
  read; none of them is visible at the ports. The score-scale stage turns a
  score of -inf into a large finite negative number rather than -inf, which
  the ports cannot show (its probability is 0) but which departs from the
  interface's arithmetic; the RTL is left as frozen and the point is open.
- The centre is a level that the plan did not have. Its limits
  (`signoff/kvb_centre.limits.toml`: 40,000 cells, 1% drop, M6, the core
  clock) are the project's proposal and not in the locked set; its
  SIGNOFF PASS is judged against them alone.
- Equivalence at the top: the sign-off command's `[[inserted]]` names top
  ports only, so the partitions' scan inputs that the top's stitching
  rewires count as 36 changed macro inputs (a `tool:` row in
  `signoff/pending`); `make scan-shift` stands in and shifts through every
  chain of all three levels.
- The slice, centre and top are over their planned cell counts
  (doc/plan.rst, Size).
