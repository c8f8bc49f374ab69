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

![Routed top (run 69, no router violation): eight slices in two rows, the centre between the middle columns, the top's logic in the 12 um channels](runs/images/top_69_routed.png)

**kvb_top is not signed off.** The slice and the centre end SIGNOFF PASS
(slice run 18, centre run 12, on this commit's RTL). The top's layout of
top run 69 (runs/top_11_closure.rst) routes with no router violation and,
in its whole sign-off run with `--record`, meets setup and hold at SS, TT
and FF in both modes (setup +2.3 ps at SS, hold +0.4 ps at FF) and passes
every check but two, which stay open in `signoff/pending`: `electrical`
(slew over the limit at 8 scan-enable pins at SS, up to 0.45 ns against
0.32 ns) and `clocks` (one port register 61.4 ps before the port
registers' mean at SS against a 55.5 ps window, three at FF; clock-pin slew
up to 89.6 ps at TT against 60 ps at 64 of 5,885 pins). Flat timing across
the hierarchy is given under "The project's own checks". The cause of the
top's earlier setup miss (-448 ps in release 1.0) was the flow's, not the
design's: its sessions with two corners loaded had no Liberty for the
top's SLVT cells, so no path through one was timed or repaired from the
clock tree onwards. Release 1.0 (runs/release_1.rst) is the last
`make signoff` from a clean checkout; it predates these runs. The RTL is
frozen (see "RTL freeze"); the changes after the freeze are listed there
with their reasons.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +4.6 ps (run 18) and centre +28.1 ps (run 12) routed, in sign-off (SIGNOFF PASS at both); top +2.3 ps in sign-off (top run 69) | runs/signoff.csv (top run 69, centre run 12), runs/top_11_closure.rst |
| hold, also at FF | slack >= 0 | slice +11.4 ps, centre +8.8 ps in sign-off; top +19.2 ps at SS and +0.4 ps at FF in sign-off (top run 69) | as above |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload`, sign-off bench check |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` |
| latency, last input beat to last output beat | <= 104 cycles | 102 query last, 102 descriptor last, 35 fill last | bench `latency_*` |
| SLVT share at each level | <= 32% of cells | see "The project's own checks" | `make check-vt` |
| slice utilization | 52% | 51.8% after placement, of a 139.4 x 148.4 um die (20,687 um2, limit 20,700 um2) | `scripts/check_floorplan.py` |
| top outline 2:1, slices within 1:2 | 2:1 | 665.0 x 332.5 um (2.000:1), slices 139.4 x 148.4 um, centre 36 x 308.7 um | `scripts/check_floorplan.py` |
| top channels | <= 12 um | 11.9 um | `scripts/check_floorplan.py` |
| static IR drop | 2% top, 1% slice and centre | slice and centre within 1% (sign-off ir); top 1.38% VDD, 1.75% VSS | sign-off ir, top run 69 |
| power, sustained workload | none | slice 62.5 mW, centre 6.2 mW, whole top 519.1 mW at TT (estimates: SRAMs typical-only) | runs/signoff.csv, top run 69 |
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
check. It took 14.2 minutes on 15 cores from a fresh clone with an empty HOME (commit e966b9e).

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

On the layouts of top run 69 and the slice and centre of this commit: the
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

- Clocks at the top (top run 69): one port register, `u_core_reset_entry`,
  stands 61.4 ps before the port registers' mean at SS and TT against
  sign-off's 55.5 ps window, and three at FF (finding B-3); the flow's
  estimate put it within its 35 ps trim limit. Clock-pin slew at TT reaches
  89.6 ps against 60 ps at 64 of 5,885 pins, behind one port-trim chain
  whose last `BUFx4` drives a gate's 32 registers.
- Electrical at the top (top run 69): 8 pins of the scan-enable tree over
  their slew limit at SS (1 at TT and FF), up to 0.45 ns against 0.32 ns,
  on nets that the ECO stage routed again after its repair of the limits.
- Runs 70 to 74 (runs/top_11_closure.rst) took these on: a tighter trim
  limit, a second round of the ECO stage for the limits that the new routes
  break, routing again the nets of any violation the router leaves, and a
  tap buffer at the end of wide trim chains. The tighter limit cost 20.8 ps
  of setup, and the second round's routes did not converge in the west
  strip (6 router violations left in run 73), so none of these is in the
  flow; they are recorded there with what each reached. A tap buffer at the
  end of wide trim chains took clock-pin slew to 65.0 ps (run 74), but that
  run missed setup by 30.3 ps, and it is not in the flow either.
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
