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

![Routed top of release 1.2 (the clock window ECO on top run 83, no router violation): eight slices in two rows, the centre between the middle columns, the top's logic in the 12 um channels](runs/images/top_eco_clock_window_routed.png)

**Release 1.2 (in progress): the top closes the clk/reg_clk window; its
sign-off lacks DRC.** Release 1.2 adds one timing ECO to release 1.1's
routed top: 46 hold cells on the crossings between `core_clk` and
`reg_clk`, so that `reg_clk` may reach its pin up to 60 ps before or after
`clk` (design-review finding B-4; the plan derives the window, and
doc/integration.rst gives it as the integrator's requirement). Nothing is
synthesized again: the RTL, constraints, flow and partition layouts are
those of release 1.1, `make signoff` rebuilds release 1.1's routed top to
the byte (`make released-top` checks its DEF) and runs the ECO on it
(`eco/clock_window/`, runs/top_15_clock_window_eco.rst). The ECO's top is
judged by its own configuration, `signoff/kvb_top_clock_window.toml`, with
the released top as the start of its `frozen` check (46 cells added, none
moved, removed or resized, 79 nets routed again). In one `make signoff`
from a clean checkout of commit 7d3126b (runs/signoff_run_5.rst),
`kvb_slice` and `kvb_centre` end SIGNOFF PASS, every project check passes
on the ECO's top (flat timing setup +4.4 ps at SS and hold +6.2 ps at FF,
`make clock-relation` at both edges of the window), and the ECO's
configuration passes every sign-off check but DRC (setup +4.7 ps at SS,
hold +6.1 ps at FF). Its whole run, with DRC, and its `--release` run did
not finish: the first was killed for want of memory beside a second run of
the top, and DRC alone takes some two hours of 12 jobs. Release 1.2 is
therefore not signed off yet (see "Open items").

Release 1.1 (commit 7149ab4, runs/signoff_run_4.rst) signed off
`kvb_slice`, `kvb_centre` and the released top `kvb_top` under `make
signoff` and `signoff run --release`. Release 1.0 (runs/release_1.rst, top
run 64) did not sign off the top. What stays open is listed under "Open
items". The RTL is frozen (see "RTL freeze"); the changes after the freeze
are listed there with their reasons.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | slice +4.6 ps (run 18) and centre +28.1 ps (run 12) routed, in sign-off; ECO top +4.7 ps in sign-off (as top run 83); flat across the hierarchy +4.4 ps | runs/signoff.csv, runs/signoff_run_5.rst (7d3126b) |
| hold, also at FF | slack >= 0 | slice +11.4 ps, centre +8.8 ps in sign-off; ECO top +18.3 ps at SS and +6.1 ps at FF in sign-off, a crossing at the window's edge (top run 83: +7.9 ps with no window); flat +6.2 ps at FF | runs/signoff.csv, runs/signoff_run_5.rst (7d3126b) |
| clk/reg_clk window at the pins | 39 ps before to 52 ps after (plan) | 60 ps either way in the functional SDC, met at SS and FF in sign-off and by `make clock-relation`, which fails at 70 ps (release 1.1: -39 to +15 ps, not bound) | runs/top_15_clock_window_eco.rst, runs/signoff_run_5.rst (7d3126b) |
| sign-off verdict | SIGNOFF PASS | release 1.2: PASS at `kvb_slice` and `kvb_centre` in one `make signoff`; the ECO's top passes every check but DRC (SIGNOFF PARTIAL), its DRC and `--release` not finished. Release 1.1: PASS at every level, also under `--release` (runs/signoff_run_4.rst, 1e89d7d) | runs/signoff_run_5.rst (7d3126b) |
| port-register skew, clock-pin slew at the top | 5% of the period (55.5 ps), 60 ps | 50.2 ps, 54.3 ps (ECO top, sign-off; as top run 83) | runs/signoff_run_5.rst (7d3126b) |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload` in sign-off's bench check at every level, runs/signoff.csv (1e89d7d) |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` in sign-off's bench check, runs/signoff.csv (1e89d7d) |
| latency, last input beat to last output beat | <= 104 cycles | 102 query last, 102 descriptor last, 35 fill last with the fill paused 60 cycles after beat 40; 95 fill last at full rate, derived and not run | bench `latency_*` in sign-off's bench check (1e89d7d; 102 in runs/signoff.csv), doc/integration.rst; doc/plan.rst (Latency) for 95 |
| SLVT share at each level | <= 32% of cells | ECO top 8.18% of 39,013 cells, slice and centre 0% | `make check-vt` in the release 1.2 run, runs/signoff_run_5.rst (7d3126b) |
| slice utilization | 52% | 51.8% after placement, of a 139.4 x 148.4 um die (20,687 um2, limit 20,700 um2) | `scripts/check_floorplan.py` in the release 1.1 run (1e89d7d) |
| top outline 2:1, slices within 1:2 | 2:1 | 665.0 x 332.5 um (2.000:1), slices 139.4 x 148.4 um, centre 36 x 308.7 um | `scripts/check_floorplan.py` in the release 1.1 run (1e89d7d) |
| top channels | <= 12 um | 11.9 um | `scripts/check_floorplan.py` in the release 1.1 run (1e89d7d) |
| static IR drop | 2% top, 1% slice and centre | slice and centre within 1% (sign-off ir); ECO top 1.78% (sign-off ir, as top run 83) | sign-off ir, runs/signoff_run_5.rst (7d3126b) |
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
every level, validates the ECO's sign-off configuration, its mutation check at the top, the slice flow through
placement, the equivalence check of that netlist against the RTL, early
sign-off at every level, the released-macro check and the floorplan and scan
check. It took 14.2 minutes on 15 cores from a fresh clone with an empty HOME (commit e966b9e, 12 sign-off jobs), 21.0 minutes with 4 sign-off jobs beside a layout run (commit 372da1f), 30.5 minutes with 3 sign-off jobs beside two sign-off runs of the top (commit f4a0ff5), 38.1 minutes with 3 sign-off jobs beside the top's sign-off and two partitions' `--release` runs (commit 1e89d7d), and 34.0 minutes with 6 sign-off jobs beside a sign-off run of the top (commit 44d1b92, release 1.2).

| command | what it does |
|---|---|
| `make bench` | all testbench runs in Verilator and in the four-state simulator |
| `make synth BLOCK=kvb_slice` | synthesis of one level (`kvb_slice`, `kvb_centre` or `kvb_top`), with cells per instance in `build/<level>/synth.stat` |
| `make BLOCK=kvb_slice place` | the layout flow through placement (flow/README.rst) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, the released top's ECO, the whole sign-off of `kvb_slice`, `kvb_centre` and the ECO's configuration beside the next level's layout, the hand-off views, then the project's own checks; 104.6 minutes to the end of its checks at commit 7d3126b, with the ECO's sign-off killed for want of memory (runs/signoff_run_5.rst); 234.0 minutes from a clean checkout at commit 1e89d7d with the three `--release` runs and a CI trial beside it (runs/signoff_run_4.rst), 126.6 minutes at b7a7f76 with less beside it (runs/signoff_run_3.rst), 104.4 minutes alone at 372da1f (runs/signoff_run_2.rst); the top's sign-off holds about 12 GB, so leave it room |
| `make BLOCK=kvb_top clock-window` | the clock window ECO on the routed top (`11_clock_window` beside `10_final`), then its timing at sign-off's port references |
| `make BLOCK=kvb_top reference-timing TIMING_STAGE=10_final` | a routed top's timing one corner a session, as sign-off reads its port budgets; fails on any miss |
| `make clock-relation` | the ECO top's crossings between `clk` and `reg_clk` with `reg_clk`'s source latency moved, at SS and FF; fails if any misses at either edge of the window (`CLOCK_WINDOW`, `CLOCK_STAGE=10_final` for the released top) |
| `make released-top` | checks that `build/kvb_top/10_final.def` is release 1.1's routed top |
| `make handoff` | the hand-off views of every level into `build/handoff/`, the top's from the ECO, with a manifest of every file (doc/integration.rst) |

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

In the release 1.2 run (runs/signoff_run_5.rst), on the ECO's top and slice
run 18 and centre run 12: flat timing across the hierarchy, with each
level's netlist and sign-off's extraction and the window in the functional
mode, passes with setup +4.4 ps at SS and hold +6.2 ps at FF
(`make flat-timing`); `make clock-relation` passes with `reg_clk` at -60
and +60 ps at SS and FF (worst hold +6.2 ps at FF) and fails on the
released top at that window and on the ECO's top at 70 ps; the scan shift
simulation shifts through all seven chains of the released and the ECO's
top (the longest 15,398 flops); no control output is unknown after reset in
the four-state simulation (0 of 2,600 samples, all seven scan outputs); the
SLVT share is 8.18% of the ECO top's 39,013 cells and 0% in the slice and
the centre; the released-macro check finds only `fakeram_256x64` (32) and
`fakeregfile_64x64` (24); `make released-top` finds release 1.1's routed
top; the floorplan check passes. In release 1.0 (runs/release_1.rst), on
top run 64, flat timing read setup -448.9 ps.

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

- Release 1.2 is not signed off. On the ECO's top every sign-off check but
  DRC passes (runs/signoff_run_5.rst), and `make signoff`'s own run of the
  ECO's configuration was killed for want of memory, 16 minutes in, beside a
  second sign-off run of the top and a CI trial; the run was started again
  and stopped before DRC, whose 456 windows take about 3.5 minutes each, so
  some two hours at 12 jobs. The ECO's layout is release 1.1's routed top
  with 46 hold cells and 79 nets routed again, so its DRC is expected to
  match release 1.1's, but it was not run. Still to run: `make signoff` whole
  (about 3.5 hours on this machine, with nothing else beside the top's
  sign-off, which holds 16 GB) and `signoff run --release
  signoff/kvb_top_clock_window.toml` on its build.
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
- The flow's own stage reports time port budgets with the slow and the fast
  corner in one session, against another reference register than sign-off
  picks; on top run 83 the final stage reads -11.9 ps at SS on `q_tready`.
  `make reference-timing` times a routed top as sign-off does (one corner a
  session, sign-off's registers and their late and early arrivals) and
  agrees with sign-off on top run 83 within 0.4 ps (setup +4.3 ps against
  +4.7 ps, `q_tready` +88.9 ps against +89.1 ps); the ECO decides its
  repairs from that timing. The stages before the ECO keep their reports as
  they are, because release 1.1's flow is frozen.
- The partitions keep the layout tool's own extraction (they sign off with
  it, and their timing views are written from it); on the top it read one
  wire 32 ps faster than sign-off's extraction (top run 75).
- Finding B-4 is closed in release 1.2 by the clock window ECO. The window
  of 60 ps rests on the plan's assumption of a chip tree that balances the
  two pins at TT to about 20 ps, and the ECO's top keeps hold at FF from
  66 ps before to 67 ps after `clk` (`make clock-relation`), so hold at FF
  is the margin, +6.1 ps at the window's edge in sign-off.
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
  is visible at the ports. tb/README.rst gives the reason for each of the
  top's six survivors, with the runs in which each was replayed.
- The slice, centre and top are over their planned cell counts
  (doc/plan.rst, Size).
