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

![Routed top (run 64, release 1.0, no router violation): eight slices in two rows, the centre between the middle columns, the top's logic in the 12 um channels](runs/images/top_64_routed.png)

**Release 1.0: kvb_top is not signed off.** Release 1.0 is the commit that
records one `make signoff` from a clean checkout (runs/release_1.rst, 91.6
minutes on 15 cores): the slice and the centre end SIGNOFF PASS, also with
`signoff run --release`; the top ends SIGNOFF FAIL. Its layout (top run 64,
runs/top_10_routing.rst) routes with no router violation, and its routing,
LVS, DRC, parasitics and constraint checks pass; its setup (-448 ps at SS),
hold (-89 ps at FF on stream inputs), port-register skew, clock-pin slew,
slew on the scan-enable tree and IR drop on VSS (2.02% against 2%) are open,
and drc, lvs and record failed in that run on stale pending rows and an
unrecorded run. Every open item is listed in `signoff/pending` and below.
The RTL is frozen (see "RTL freeze"); the changes after the freeze are
listed there with their reasons.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +4.6 ps and centre +26.9 ps routed, in sign-off (SIGNOFF PASS at both); top -447.9 ps in sign-off, -448.9 ps flat | runs/signoff.csv, runs/release_1.rst (top run 64) |
| hold, also at FF | slack >= 0 | slice +11.4 ps, centre +10.2 ps in sign-off; top -110.6 ps at SS and -88.7 ps at FF in sign-off, 3,740 hold cells | as above |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload`, sign-off bench check |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` |
| latency, last input beat to last output beat | <= 104 cycles | 102 query last, 102 descriptor last, 35 fill last | bench `latency_*` |
| SLVT share at each level | <= 32% of cells | see "The project's own checks" | `make check-vt` |
| slice utilization | 52% | 51.8% after placement, of a 139.4 x 148.4 um die (20,687 um2, limit 20,700 um2) | `scripts/check_floorplan.py` |
| top outline 2:1, slices within 1:2 | 2:1 | 665.0 x 332.5 um (2.000:1), slices 139.4 x 148.4 um, centre 36 x 308.7 um | `scripts/check_floorplan.py` |
| top channels | <= 12 um | 11.9 um | `scripts/check_floorplan.py` |
| static IR drop | 2% top, 1% slice and centre | slice and centre within 1% (sign-off ir); top 1.95% VDD, 2.02% VSS | sign-off ir, top run 64 |
| power, sustained workload | none | slice 62.5 mW, centre 6.2 mW, whole top 518.7 mW at TT (estimates: SRAMs typical-only) | runs/signoff.csv, top run 64 |
| coverage, mutants | 90%, 85% and 70% | coverage passes at every level; mutants pass at every level | sign-off coverage and mutants |
| no 64x256 macro, released shapes only | none | 32 `fakeram_256x64`, 24 `fakeregfile_64x64` | `make release-check` |
| cells | slice 22,000, top 16,000 (plan) | slice 48,420, centre 20,301, top about 19,700 at synthesis | `build/<level>/synth.stat`, doc/plan.rst (Size) |

The figures come from the runs named in the last column, at the commit that
carries this README; runs/runs.rst gives each layout run with its record, and
`runs/signoff.csv` holds the figures of each level's last whole sign-off run
with `--record`.

![Routed slice: K and V banks on the west and east edges, query buffers at the outer edge, accumulator buffer near the inner edge](runs/images/slice_14_routed.png)

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at
every level, its mutation check at the top, the slice flow through
placement, the equivalence check of that netlist against the RTL, early
sign-off at every level, the released-macro check and the floorplan and scan
check. It took 12.9 minutes on 15 cores from a fresh clone with an empty HOME (commit 22e2056).

| command | what it does |
|---|---|
| `make bench` | all testbench runs in Verilator and in the four-state simulator |
| `make synth BLOCK=kvb_slice` | synthesis of one level (`kvb_slice`, `kvb_centre` or `kvb_top`), with cells per instance in `build/<level>/synth.stat` |
| `make BLOCK=kvb_slice place` | the layout flow through placement (flow/README.rst) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, the whole sign-off of each level beside the next level's layout, the hand-off views, then the project's own checks; 91.6 minutes from a clean checkout (runs/release_1.rst) |
| `make handoff` | the hand-off views of every level into `build/handoff/` (doc/integration.rst) |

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

In the release run (runs/release_1.rst): the scan shift simulation shifts
through all seven chains of the top (the longest 15,398 flops); no control
output is unknown after reset in the four-state simulation; the SLVT share,
released-macro and floorplan checks pass. Flat timing across the hierarchy
ran on the release run's layouts once its script was fixed after the run:
setup -448.9 ps at SS, hold -106.8 ps at SS and -73.9 ps at FF, so it fails.

## RTL freeze

The RTL was frozen with the outlines of the placed, scan-stitched layouts.
The outlines follow the locked die-area goal of the slice: the slice is
139.4 x 148.4 um (51.8% utilization after placement, against the
specification's 52%), the centre 36 x 308.7 um and the top 665.0 x 332.5 um,
with 11.9 um gaps (doc/plan.rst, Floorplan). CI runs coverage at every level,
and every RTL change names its reason from a report, a review finding or a
failing test in its commit message. Changes after the freeze:

- The slot and query events are registered as they enter the centre, and
  the ingress's K-complete and V-written delay lines are one stage shorter
  (design-review finding A-2): query-last latency goes from 101 to 102
  cycles.
- The top's RTL joins chain j of every partition from `scan_in[j]` to
  `scan_out[j]`, and the top's own flops take chains 5 and 6 (ports widened
  to 7 chains), so that insertion at the top rewires nothing inside a
  partition and sign-off's equivalence and RTL checks pass at the top.

## Open items

- The top routes with no router violation and sign-off reads its extraction
  (top runs 63 and 64, runs/top_10_routing.rst): the query stages stand in
  their gaps, the partition pins of one tie come in runs of 16, the top is
  placed without timing drive, and the extracted routes are repaired. Its
  timing is open in sign-off: setup -448 ps at SS on a net of about 300 um
  from the reset and run stages in the south strip to the ingress (715
  endpoints), where the flow's own timing of the same layout and either
  extraction finds no such path; hold -89 ps at FF on stream inputs
  (43 endpoints). The cause of the difference between the flow and
  sign-off on that path was not found.
- Clocks at the top: 30 of 1,203 port registers stand outside sign-off's
  55.5 ps window at SS (up to 144 ps, finding B-3), and clock-pin slew at TT
  reaches 117 ps against the kit's 60 ps (1,157 of 5,870 pins), behind
  clock gates that drive 32 registers with no buffer. Leaf buffers fixed the
  slew in run 54 but overflowed the routes of that time (run 55); ICGx8DC
  gates (run 66) were not routed or measured.
- Electrical at the top: the scan-enable tree reaches 4.9 ns of slew,
  because the flow times `scan_en` only as the functional mode's constant
  and no repair buffers its root net.
- IR drop at the top: 2.02% on VSS against 2% (run 64, with the power
  entry of `signoff/kvb_top.toml` corrected after the release run).
- Finding B-4 (the clock relation that the integrator is to keep) is open.
- The score-scale stage turns a score of -inf into a large finite negative
  number rather than -inf. The bench run `infinite_scores` (all -inf blocks
  before, between and after finite blocks, mixed blocks, and the least
  finite scaled score) passes against the interface's arithmetic with
  x = -inf, so this does not show at the ports; the RTL is left as it is.
  That run is in the testbench's own list (`make bench`) but not in
  sign-off's bench, which takes at most 12 runs.
- Mutants that survive keep a clock gate open, change a value that no legal
  input reaches or act in cycles whose results are never read; none of them
  is visible at the ports.
- The slice, centre and top are over their planned cell counts
  (doc/plan.rst, Size).
