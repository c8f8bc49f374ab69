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

![Routed top (run 82, no router violation): eight slices in two rows, the centre between the middle columns, the top's logic in the 12 um channels](runs/images/top_82_routed.png)

**kvb_top is not signed off.** The slice and the centre end SIGNOFF PASS.
The top's layout of top run 82 (runs/top_12_extraction.rst), rebuilt from
a clean checkout by `make signoff` at commit 372da1f (runs/signoff_run_2.rst),
routes with no router violation and, in that run's whole sign-off with
`--record`, meets setup and hold at every corner in both modes (setup
+3.9 ps at SS, hold +11.3 ps at FF) and passes 27 checks, `clocks` among
them. Flat timing across the hierarchy fails in that run by 9.3 ps of
setup at SS on one endpoint (a listed miss, runs/signoff_run_2.rst).
One check stays open in `signoff/pending`: `electrical`, slew over the
limit at 4 pins at SS (none at TT and FF), up to 0.41 ns against 0.32 ns,
on repaired nets in the west strip that the router takes round (see "Open
items"). The `clocks` check closed in run 82. The routed top is now
extracted in the flow by OpenROAD, as sign-off extracts it: the layout
tool's own extraction read setup 28 ps better than sign-off on the same
routes (top run 75). The RTL is frozen (see "RTL freeze"); the changes
after the freeze are listed there with their reasons.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +4.6 ps (run 18) and centre +28.1 ps (run 12) routed, in sign-off (SIGNOFF PASS at both); top +3.9 ps in sign-off (top run 82, clean `make signoff` at 372da1f) | runs/signoff.csv, runs/signoff_run_2.rst |
| hold, also at FF | slack >= 0 | slice +11.4 ps, centre +8.8 ps in sign-off; top +18.3 ps at SS and +11.3 ps at FF in sign-off (top run 82) | as above |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload`, sign-off bench check |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` |
| latency, last input beat to last output beat | <= 104 cycles | 102 query last, 102 descriptor last, 35 fill last | bench `latency_*` |
| SLVT share at each level | <= 32% of cells | see "The project's own checks" | `make check-vt` |
| slice utilization | 52% | 51.8% after placement, of a 139.4 x 148.4 um die (20,687 um2, limit 20,700 um2) | `scripts/check_floorplan.py` |
| top outline 2:1, slices within 1:2 | 2:1 | 665.0 x 332.5 um (2.000:1), slices 139.4 x 148.4 um, centre 36 x 308.7 um | `scripts/check_floorplan.py` |
| top channels | <= 12 um | 11.9 um | `scripts/check_floorplan.py` |
| static IR drop | 2% top, 1% slice and centre | slice and centre within 1% (sign-off ir); top 1.77% (sign-off ir, clean run at 372da1f) | sign-off ir |
| power, sustained workload | none | slice 62.5 mW, centre 6.2 mW, whole top 519.1 mW at TT (estimates: SRAMs typical-only) | runs/signoff.csv, top run 82 |
| coverage, mutants | 90%, 85% and 70% | coverage passes at every level; mutants pass at every level | sign-off coverage and mutants |
| no 64x256 macro, released shapes only | none | 32 `fakeram_256x64`, 24 `fakeregfile_64x64` | `make release-check` |
| cells | slice 22,000, top 16,000 (plan) | slice 48,413, centre 20,301, top 19,620 at synthesis (sign-off's count) | `build/<level>/synth.stat`, doc/plan.rst (Size) |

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
check. It took 14.2 minutes on 15 cores from a fresh clone with an empty HOME (commit e966b9e, 12 sign-off jobs), and 21.0 minutes with 4 sign-off jobs beside a layout run (commit 372da1f).

| command | what it does |
|---|---|
| `make bench` | all testbench runs in Verilator and in the four-state simulator |
| `make synth BLOCK=kvb_slice` | synthesis of one level (`kvb_slice`, `kvb_centre` or `kvb_top`), with cells per instance in `build/<level>/synth.stat` |
| `make BLOCK=kvb_slice place` | the layout flow through placement (flow/README.rst) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, the whole sign-off of each level beside the next level's layout, the hand-off views, then the project's own checks; 104.4 minutes from a clean checkout at commit 372da1f (runs/signoff_run_2.rst; 91.6 minutes for release 1.0) |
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

On the layouts of top run 69 and the slice and centre of this commit (the
clean run at 372da1f on top run 82 repeated these checks with the same
verdicts, except flat timing: setup -9.3 ps at SS, runs/signoff_run_2.rst): the
scan shift simulation shifts through all seven chains of the top (the
longest 15,398 flops); no control output is unknown after reset in the
four-state simulation (0 of 2,600 samples); the SLVT share is 8.92% of the
top's 38,152 cells and 0% in the centre; the released-macro check finds
only `fakeram_256x64` (32) and `fakeregfile_64x64` (24); the floorplan
check passes 49 items. Flat timing across the hierarchy, with each level's
netlist and sign-off's extraction, passes: setup +2.9 ps at SS and hold
+0.4 ps at FF in both modes (`make flat-timing`, 1.3 minutes). In release
1.0 (runs/release_1.rst), on top run 64, flat timing read setup -448.9 ps.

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
- Each unit of the top takes its core reset and run flag from copies of
  their last stage of its own, and the egress its ready gate from a copy of
  the result port's reset entry (design-review finding C-1, top run 67:
  the shared registers' paths across the die missed setup by 232 ps). Every
  copy holds the value of the register it replaces in every cycle; no
  latency changes.

## Open items

- Electrical at the top (top run 82): 4 pins over their slew limit at SS
  (none at TT and FF), up to 0.41 ns against 0.32 ns. All lie in the west
  strip, on 2-pin nets of the ingress's datapath and of the scan-enable
  tree that run some 100 um along it and that the router takes round on up
  to 210 um of M7. Each repair of them is routed again, and the new routes
  come out slower than the repair's estimates. Runs 70 to 74
  (runs/top_11_closure.rst) and 75 to 82 (runs/top_12_extraction.rst) took
  this on: repeaters every 60 or 80 um on the enable tree, a slew margin of
  30% on its nets, a second round of the ECO stage for the limits (which
  either did not converge in the router, run 73, or strung hold buffers as
  repeaters and missed setup by 496 ps, run 78), hold buffers barred from
  the repair (run 80, setup -224 ps: the larger buffers were pushed far in
  the crowded strip) and a second, smaller round (run 82: 8 pins down to 4).
  Room for repeaters in the west strip, or these nets on a layer of their
  own, are what is left to try.
- Clocks at the top closed in run 82: the clock stage's trim chains stand
  ahead of the gate whose registers they all delay (clock-pin slew 89.6 ps
  at TT in run 69, 54.3 ps in run 82), and the ECO stage brings the port
  registers into sign-off's window on the extracted routes at SS and FF
  (finding B-3).
- The partitions keep the layout tool's own extraction (they sign off with
  it, and their timing views are written from it); on the top it read one
  wire 32 ps faster than sign-off's extraction (top run 75).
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
