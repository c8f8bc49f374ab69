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

![Routed top (run 83, no router violation): eight slices in two rows, the centre between the middle columns, the top's logic in the 12 um channels](runs/images/top_83_routed.png)

**Every level is signed off: release 1.1.** One `make signoff` from a
clean checkout of commit 1e89d7d (runs/signoff_run_4.rst) ends SIGNOFF PASS
at `kvb_slice`, `kvb_centre` and `kvb_top`, and every one of the project's
own checks passes in it, flat timing across the hierarchy among them
(setup +4.4 ps at SS, hold +7.9 ps at FF). The top's layout is top run 83
(runs/top_13_limit_rounds.rst): setup +4.7 ps at SS and hold +7.9 ps at FF
in sign-off, no pin over a slew limit, port registers within 50.2 ps of
their mean (window 55.5), static drop 1.78%. `signoff run --release` on the
same build: SIGNOFF PASS at `kvb_slice` (28 passed), `kvb_centre` (26)
and `kvb_top` (29). `signoff/pending` is empty. Release 1.1 is commit
7149ab4, the first commit that carries these figures. The commits after it
change documents and run records, widen the reset check's bench to all
seven scan outputs and add the directed bench run `interface_edges`; none
changes the RTL, constraints, flow or sign-off configuration. Release 1.0 (runs/release_1.rst, top run
64) did not sign off the top. What stays open is listed under "Open items":
design-review finding B-4 is measured but its bound is not yet in the
constraints. The RTL is frozen (see "RTL freeze"); the changes after the
freeze are listed there with their reasons.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +4.6 ps (run 18) and centre +28.1 ps (run 12) routed, in sign-off; top +4.7 ps in sign-off (top run 83); flat across the hierarchy +4.4 ps (release 1.1 run at 1e89d7d) | runs/signoff.csv, runs/signoff_run_4.rst (1e89d7d) |
| hold, also at FF | slack >= 0 | slice +11.4 ps, centre +8.8 ps in sign-off; top +18.3 ps at SS and +7.9 ps at FF in sign-off (top run 83); flat +7.9 ps at FF | runs/signoff.csv, runs/signoff_run_4.rst (1e89d7d) |
| sign-off verdict | SIGNOFF PASS | PASS at `kvb_slice`, `kvb_centre` and `kvb_top` in one `make signoff` (release 1.1); and under `signoff run --release` at every level | runs/signoff_run_4.rst (1e89d7d) |
| port-register skew, clock-pin slew at the top | 5% of the period (55.5 ps), 60 ps | 50.2 ps, 54.3 ps (top run 83, sign-off) | runs/signoff_run_4.rst (1e89d7d) |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload` in sign-off's bench check at every level, runs/signoff.csv (1e89d7d) |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` in sign-off's bench check, runs/signoff.csv (1e89d7d) |
| latency, last input beat to last output beat | <= 104 cycles | 102 query last, 102 descriptor last, 35 fill last | bench `latency_*` in sign-off's bench check (1e89d7d; 102 in runs/signoff.csv), doc/integration.rst |
| SLVT share at each level | <= 32% of cells | top 8.19% of 38,967 cells, slice and centre 0% | `make check-vt` in the release 1.1 run, runs/signoff_run_4.rst (1e89d7d) |
| slice utilization | 52% | 51.8% after placement, of a 139.4 x 148.4 um die (20,687 um2, limit 20,700 um2) | `scripts/check_floorplan.py` in the release 1.1 run (1e89d7d) |
| top outline 2:1, slices within 1:2 | 2:1 | 665.0 x 332.5 um (2.000:1), slices 139.4 x 148.4 um, centre 36 x 308.7 um | `scripts/check_floorplan.py` in the release 1.1 run (1e89d7d) |
| top channels | <= 12 um | 11.9 um | `scripts/check_floorplan.py` in the release 1.1 run (1e89d7d) |
| static IR drop | 2% top, 1% slice and centre | slice and centre within 1% (sign-off ir); top 1.78% (sign-off ir, top run 83 in the release 1.1 run) | sign-off ir, runs/signoff_run_4.rst (1e89d7d) |
| power, sustained workload | none | slice 62.5 mW, centre 6.2 mW, whole top 519.1 mW at TT (estimates: SRAMs typical-only) | sign-off power, runs/signoff.csv (1e89d7d) |
| coverage, mutants | 90%, 85% and 70% | coverage passes at every level; mutants pass at every level | sign-off coverage and mutants in the release 1.1 run (1e89d7d) |
| no 64x256 macro, released shapes only | none | 32 `fakeram_256x64`, 24 `fakeregfile_64x64` | `make release-check` in the release 1.1 run (1e89d7d), doc/integration.rst |
| cells | slice 22,000, top 16,000 (plan) | slice 48,413, centre 20,301, top 19,620 at synthesis (sign-off's count) | runs/signoff.csv (1e89d7d), doc/plan.rst (Size) |

The figures come from the runs named in the last column, at the commit named
there; runs/runs.rst gives each layout run with its record, and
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
check. It took 14.2 minutes on 15 cores from a fresh clone with an empty HOME (commit e966b9e, 12 sign-off jobs), 21.0 minutes with 4 sign-off jobs beside a layout run (commit 372da1f), 30.5 minutes with 3 sign-off jobs beside two sign-off runs of the top (commit f4a0ff5), and 38.1 minutes with 3 sign-off jobs beside the top's sign-off and two partitions' `--release` runs (commit 1e89d7d).

| command | what it does |
|---|---|
| `make bench` | all testbench runs in Verilator and in the four-state simulator |
| `make synth BLOCK=kvb_slice` | synthesis of one level (`kvb_slice`, `kvb_centre` or `kvb_top`), with cells per instance in `build/<level>/synth.stat` |
| `make BLOCK=kvb_slice place` | the layout flow through placement (flow/README.rst) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, the whole sign-off of each level beside the next level's layout, the hand-off views, then the project's own checks; 234.0 minutes from a clean checkout at commit 1e89d7d with the three `--release` runs and a CI trial beside it (runs/signoff_run_4.rst), 126.6 minutes at b7a7f76 with less beside it (runs/signoff_run_3.rst), 104.4 minutes alone at 372da1f (runs/signoff_run_2.rst); the top's sign-off holds about 12 GB, so leave it room |
| `make clock-relation` | the top's crossings between `clk` and `reg_clk` against `reg_clk`'s source latency, at SS and FF (a measurement, design review B-4) |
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

In the release 1.1 run (runs/signoff_run_4.rst), on the layouts of top run
83, slice run 18 and centre run 12: flat timing across the hierarchy, with
each level's netlist and sign-off's extraction, passes with setup +4.4 ps at
SS and hold +7.9 ps at FF in both modes (`make flat-timing`, 1.3 minutes);
the scan shift simulation shifts through all seven chains of the top (the
longest 15,398 flops); no control output is unknown after reset in the
four-state simulation (0 of 2,600 samples; that run's reset bench looked at
`scan_out[4:0]` only, and after the release it takes all seven bits and
passes again on the RTL and the release's synthesis netlist, commit
f443869); the SLVT share is 8.19% of the
routed top's 38,967 cells and 0% in the slice and the centre; the
released-macro check finds only `fakeram_256x64` (32) and
`fakeregfile_64x64` (24); the floorplan check passes 49 items. In release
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

- Electrical at the top closed in top run 83 (runs/top_13_limit_rounds.rst):
  the ECO stage repeats its repair of the limits on the routes of the round
  before, with the first round's longest wire and no hold buffer or `BUFx2`
  as repeater, until no net is over (4 nets, then 2, then none). Run 82's
  last four slew pins lay on 92 um nets in the west strip that the router
  took round on M7 over slice 7 (up to 228 um of wire, 406 ps against
  320 ps).
- Clocks at the top closed in run 82: the clock stage's trim chains stand
  ahead of the gate whose registers they all delay (clock-pin slew 89.6 ps
  at TT in run 69, 54.3 ps in run 82), and the ECO stage brings the port
  registers into sign-off's window on the extracted routes at SS and FF
  (finding B-3).
- The flow's own final report times port budgets with the slow and the fast
  corner in one session, against another reference register than sign-off
  picks, one corner a session; on top run 83 it reads -11.9 ps at SS on
  `q_tready`, where sign-off passes every path at +4.7 ps or more. Its
  port-path figures are estimates (flow/README.rst, ECO stage).
- The partitions keep the layout tool's own extraction (they sign off with
  it, and their timing views are written from it); on the top it read one
  wire 32 ps faster than sign-off's extraction (top run 75).
- Finding B-4 (the clock relation that the integrator is to keep) is
  measured but not closed: `make clock-relation` on top run 83 allows
  `reg_clk` from 39 ps before to 15 ps after `clk` at the pins (hold at
  FF), and doc/integration.rst gives that window; the constraints do not
  yet bound the skew between the two clocks, which changes the top's layout:
  top run 84 put a skew of 20 ps either way on the crossings into the
  functional SDC, its synthesis gave another netlist and the layout did not
  converge (-506 ps at SS, 1,700 router violations), so it was not kept
  (runs/top_14_clock_window.rst, with the next step to try).
- The score-scale stage turns a score of -inf into a large finite negative
  number rather than -inf. The bench run `infinite_scores` (all -inf blocks
  before, between and after finite blocks, mixed blocks, and the least
  finite scaled score) passes against the interface's arithmetic with
  x = -inf, so this does not show at the ports; the RTL is left as it is.
  That run is in the testbench's own list (`make bench`) but not in
  sign-off's bench, which takes at most 12 runs.
- The directed run `interface_edges` (added after release 1.1) checks the
  interface's edge cases where requests meet on one slot, register or
  credit: a slot filled under a padded block is free only after the block's
  last beat, register reads at and after a COMMAND clear, transfers at the
  first edge of a core reset, credits and registers around it, and commands
  during the reset. It passes in both simulators (`make bench`) and, like
  `infinite_scores`, is not in sign-off's bench. It cannot see a command
  that acts within 8 cycles of the release (the counters stay 0 until the
  first transfer), and it does not drive a transfer at the first edge of
  `reg_rst_n` or a result beat at the first edge of `rst_n`.
- Mutants that survive keep a clock gate open, change a value that no legal
  input reaches or act in cycles whose results are never read; none of them
  is visible at the ports.
- The slice, centre and top are over their planned cell counts
  (doc/plan.rst, Size).
