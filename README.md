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

![Routed top of release 1.3 (the functional ECO on the clock window ECO on top run 83, no router violation): eight slices in two rows, the centre between the middle columns, the top's logic in the 12 um channels](runs/images/top_functional_eco_routed.png)

**Release 1.3: three RTL faults mended by a functional ECO of every
level.** Three faults showed at the ports with input that the interface and
AXI4 allow: a pair whose token-0 score came two cycles after its branch's
previous pair compared against the running max from before that pair
(centre, `kvb_softmax`), a P x V clock stop inside a pair exchanged the
accumulators of dims 0-7 and 8-15 (slice, `kvb_pv_control`), and a register
reset made the register block perform a write that had no handshake (top,
`kvb_regs`). The mends are one RTL patch, `eco/functional/rtl.patch`, that
make applies to a copy of `rtl/` (`build/functional/rtl`), so that `rtl/`
and every released layout rebuild as they were. Each level takes the mends
as a functional ECO on its released database: the slice gains one flop and
six gates and loses one gate, the centre gains 50 gates, and the top, which
starts from release 1.2's clock window ECO, gains four gates
(`eco/functional/`, runs/functional_eco_1.rst). Each level is judged by its
own configuration (`signoff/kvb_slice_functional.toml`,
`signoff/kvb_centre_functional.toml`, `signoff/kvb_top_functional.toml`),
under the locked limits and, at the top, with the 60 ps clk/reg_clk window
in the functional SDC; each has a `frozen` table against its release
database, the testbench's runs for the three faults as an extra bench, and
its own fault put back under `[[fault]]`. In one `make signoff` from a clean checkout of commit
e3190f5 (runs/signoff_run_6.rst, 122.5 minutes), the three configurations
end SIGNOFF PASS (the top with DRC on 456 of its 2,278 windows), the
layouts of releases 1.1 and 1.2 are rebuilt to the byte, and every project
check passes but flat timing, which read -9.6 ps on `q_tready` from its own
reading of the port reference; it reads the budgets as sign-off does since
commit d65ad58, and at commit 61ff5ec all eight project checks pass on the
same build (flat timing setup +4.3 ps at SS, hold +5.2 ps at FF). Release 1.3 was not run under `--release` (see "Open
items").

Release 1.2 (commit 7d3126b, runs/signoff_run_5.rst) added the clock window
ECO to release 1.1's routed top: 46 hold cells on the crossings between
`core_clk` and `reg_clk`, so that `reg_clk` may reach its pin up to 60 ps
before or after `clk` (design-review finding B-4; the plan derives the
window, and doc/integration.rst gives it as the integrator's requirement).
Its own configuration, `signoff/kvb_top_clock_window.toml`, passed every
sign-off check but DRC, which did not run, so release 1.2 was never signed
off on its own; release 1.3's top carries the ECO and is signed off with it.
`make BLOCK=kvb_top clock-window` still builds it, as `make signoff` does
on the way to release 1.3's top; its configuration is no longer run by
`make signoff`, and CI validates it.

Release 1.1 (commit 7149ab4, runs/signoff_run_4.rst) signed off
`kvb_slice`, `kvb_centre` and the released top `kvb_top` under `make
signoff` and `signoff run --release`. Release 1.0 (runs/release_1.rst, top
run 64) did not sign off the top. What stays open is listed under "Open
items". The RTL is frozen (see "RTL freeze"); the changes after the freeze
are listed there with their reasons.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | release 1.3 in sign-off: slice +4.6 ps, centre +27.3 ps, top +4.7 ps; flat across the hierarchy +4.3 ps | runs/signoff.csv, runs/signoff_run_6.rst (e3190f5; flat timing at d65ad58) |
| hold, also at FF | slack >= 0 | slice +11.4 ps, centre +8.8 ps in sign-off; top +18.3 ps at SS and +6.3 ps at FF in sign-off, a crossing at the window's edge; flat +6.3 ps at FF (+5.2 ps in shift mode) | runs/signoff.csv, runs/signoff_run_6.rst (e3190f5) |
| clk/reg_clk window at the pins | 39 ps before to 52 ps after (plan) | 60 ps either way in the functional SDC, met at SS and FF in sign-off and by `make clock-relation` (worst hold +6.3 ps at FF); release 1.2's top failed at 70 ps (release 1.1: -39 to +15 ps, not bound) | runs/signoff_run_6.rst (e3190f5), runs/top_15_clock_window_eco.rst |
| sign-off verdict | SIGNOFF PASS | release 1.3: PASS at `kvb_slice_functional`, `kvb_centre_functional` and `kvb_top_functional` in one `make signoff` from a clean checkout; not run under `--release`. Release 1.1: PASS at every level, also under `--release` (runs/signoff_run_4.rst, 1e89d7d) | runs/signoff_run_6.rst (e3190f5) |
| port-register skew, clock-pin slew at the top | 5% of the period (55.5 ps), 60 ps | 50.3 ps, 54.3 ps (top, sign-off) | runs/signoff_run_6.rst (e3190f5) |
| throughput: `pair_cycles` x `lanes` | <= 256 | 32 x 8 = 256 | bench `workload` in sign-off's bench check at every level, runs/signoff.csv (e3190f5) |
| block fill at full rate | <= 64 cycles | 64 | bench `workload` in sign-off's bench check, runs/signoff.csv (e3190f5) |
| latency, last input beat to last output beat | <= 104 cycles | 102 query last, 102 descriptor last, 35 fill last with the fill paused 60 cycles after beat 40; 95 fill last at full rate, derived and not run | bench `latency_*` in sign-off's bench check (e3190f5; 102 in runs/signoff.csv), doc/integration.rst; doc/plan.rst (Latency) for 95 |
| SLVT share at each level | <= 32% of cells | top 8.18% of 39,017 cells, slice and centre 0% | `make check-vt` in the release 1.3 run, runs/signoff_run_6.rst (e3190f5) |
| slice utilization | 52% | 51.8% after placement, of a 139.4 x 148.4 um die (20,687 um2, limit 20,700 um2) | `scripts/check_floorplan.py` in the release 1.3 run (e3190f5) |
| top outline 2:1, slices within 1:2 | 2:1 | 665.0 x 332.5 um (2.000:1), slices 139.4 x 148.4 um, centre 36 x 308.7 um | `scripts/check_floorplan.py` in the release 1.3 run (e3190f5) |
| top channels | <= 12 um | 11.9 um | `scripts/check_floorplan.py` in the release 1.3 run (e3190f5) |
| static IR drop | 2% top, 1% slice and centre | slice 0.80%, centre 0.26%, top 1.78% | sign-off ir, runs/signoff_run_6.rst (e3190f5) |
| power, sustained workload | none | slice 62.5 mW, centre 6.2 mW, whole top 519.2 mW at TT (estimates: SRAMs typical-only) | sign-off power, runs/signoff.csv (e3190f5) |
| coverage, mutants | 90%, 85% and 70% | coverage passes at every level; mutants pass at every level with the extra bench; by the design's twelve runs alone the slice catches 83.3% of all drawn mutants, under the bar | sign-off coverage and mutants in the release 1.3 run (e3190f5) |
| no 64x256 macro, released shapes only | none | 32 `fakeram_256x64`, 24 `fakeregfile_64x64` | `make release-check` in the release 1.3 run (e3190f5), doc/integration.rst |
| cells | slice 22,000, top 16,000 (plan) | slice 48,304, centre 20,454, top 19,784 at synthesis of the patched RTL (sign-off's count) | runs/signoff.csv (e3190f5), doc/plan.rst (Size) |
The figures come from the runs named in the last column, at the commit named
there; runs/runs.rst gives each layout run with its record, and
`runs/signoff.csv` holds the figures of each level's last whole sign-off run
with `--record`.

![Routed slice: K and V banks on the west and east edges, query buffers at the outer edge, accumulator buffer near the inner edge](runs/images/slice_14_routed.png)

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It applies the functional ECO's RTL patch to a copy of `rtl/`, runs the
sign-off command's lock, design, bench and coverage checks at every level
on that copy (the functional ECO's configurations), validates the other
sign-off configurations, runs the mutation check at the top, the slice flow through
placement, the equivalence check of that netlist against the RTL, early
sign-off at every level, the released-macro check and the floorplan and scan
check. It took 14.2 minutes on 15 cores from a fresh clone with an empty HOME (commit e966b9e, 12 sign-off jobs), 21.0 minutes with 4 sign-off jobs beside a layout run (commit 372da1f), 30.5 minutes with 3 sign-off jobs beside two sign-off runs of the top (commit f4a0ff5), 38.1 minutes with 3 sign-off jobs beside the top's sign-off and two partitions' `--release` runs (commit 1e89d7d), 34.0 minutes with 6 sign-off jobs beside a sign-off run of the top (commit 44d1b92, release 1.2), 42.4 minutes with 4 sign-off jobs beside the release 1.3 `make signoff` and a sign-off run of the top (commit e2b79b3), and 24.0 minutes with 8 sign-off jobs beside the project's checks (commit 61ff5ec).

| command | what it does |
|---|---|
| `make bench` | all testbench runs in Verilator and in the four-state simulator |
| `make synth BLOCK=kvb_slice` | synthesis of one level (`kvb_slice`, `kvb_centre` or `kvb_top`), with cells per instance in `build/<level>/synth.stat` |
| `make BLOCK=kvb_slice place` | the layout flow through placement (flow/README.rst) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, the released top's clock window ECO, the functional ECO of every level, the whole sign-off of the three functional ECO configurations, the hand-off views, then the project's own checks; 122.5 minutes from a clean checkout at commit e3190f5 beside a CI trial, with every step but flat timing passing (runs/signoff_run_6.rst); 104.6 minutes to the end of its checks at commit 7d3126b, with the ECO's sign-off killed for want of memory (runs/signoff_run_5.rst); 234.0 minutes from a clean checkout at commit 1e89d7d with the three `--release` runs and a CI trial beside it (runs/signoff_run_4.rst), 126.6 minutes at b7a7f76 with less beside it (runs/signoff_run_3.rst), 104.4 minutes alone at 372da1f (runs/signoff_run_2.rst); the top's sign-off holds about 12 GB, so leave it room |
| `make BLOCK=kvb_top clock-window` | the clock window ECO on the routed top (`11_clock_window` beside `10_final`), then its timing at sign-off's port references |
| `make BLOCK=kvb_slice functional` | a level's functional ECO (`kvb_slice`, `kvb_centre`, then `kvb_top`) under `build/functional/<level>/`: the patched RTL's netlist, the ECO's layout and GDS, a partition's views, the top's timing at sign-off's port references; `functional-equiv` proves a partition's ECO netlist equal to the patched RTL, `functional-image` draws the layout |
| `make BLOCK=kvb_top reference-timing TIMING_STAGE=10_final` | a routed top's timing one corner a session, as sign-off reads its port budgets; fails on any miss |
| `make clock-relation` | the functional ECO top's crossings between `clk` and `reg_clk` with `reg_clk`'s source latency moved, at SS and FF; fails if any misses at either edge of the window (`CLOCK_WINDOW`; `CLOCK_BUILD_DIR=build/kvb_top CLOCK_STAGE=10_final` for the released top) |
| `make released-top` | checks that `build/kvb_top/10_final.def` is release 1.1's routed top |
| `make handoff` | the hand-off views of every level into `build/handoff/`, each from its functional ECO, with a manifest of every file (doc/integration.rst) |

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

In the release 1.3 run (runs/signoff_run_6.rst), on the functional ECO of
every level: flat timing across the hierarchy, with each level's netlist
and sign-off's extraction, the window in the functional mode and that
mode's port budgets moved as sign-off moves them, passes with setup +4.3 ps
at SS and hold +6.3 ps at FF (+5.2 ps in shift mode; `make flat-timing`,
re-run on the same build at commit d65ad58 after it failed in the run);
`make clock-relation` passes with `reg_clk` at -60 and +60 ps at SS and FF
(worst hold +6.3 ps at FF); the scan shift simulation shifts through all
seven chains of the released, the clock window ECO's and the functional
ECO's top and through every chain of the partitions' ECO netlists (the
longest 15,398 flops); no control output is unknown after reset in the
four-state simulation, on the RTL, the patched RTL and the top's release
synthesis netlist (0 of 2,600 samples, all seven scan outputs; the patched
top's netlist, added to the check after the run, passes on the same build at 61ff5ec); the SLVT share is
8.18% of the top's 39,017 cells and 0% in the slice and the centre; the
released-macro check finds only `fakeram_256x64` (32) and
`fakeregfile_64x64` (24); `make released-top` finds release 1.1's routed
top, and each functional ECO starts from its release's database to the
byte; the floorplan check passes. The equivalence checker proves the
partitions' ECO netlists equal to the patched RTL (`make
functional-equiv`). In release 1.0 (runs/release_1.rst), on top run 64,
flat timing read setup -448.9 ps.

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
- Release 1.3's three mends are not in `rtl/`, which keeps rebuilding the
  released layouts: they stand in `eco/functional/rtl.patch`, which make
  applies to a copy (`build/functional/rtl`) for the functional ECO, the
  bench and sign-off. The slice counts its open pairs so that the P x V
  clock stays on until each pair's own capture, the centre's softmax takes
  the branch's running max from the pair buffer while its write is pending,
  and the register block acts on each access's handshake alone (failing
  runs `pv_clock_stop`, `stale_max` and `reg_reset_write`,
  runs/functional_eco_1.rst). Two assertions come with them: a pair's token
  0 scores two cycles or more after the previous pair's last score, and a
  third pair never opens while two are open.

## Open items

- Release 1.3 was not run under `signoff run --release`. There the extra
  bench does not count, and the design's own twelve runs alone catch 25 of
  the slice's 30 drawn mutants (83.3%, against 85%), so the slice's release
  run would fail its mutation check; the centre's runs alone reach 90% and
  95%. The survivors of the functional ECO's configurations in the release
  1.3 run were not given new tests: in the slice `kvb_fp32_mul`'s NaN and
  infinity detection in the end unit (0, 22), two score clock enable terms
  (15, 28) and the reset value of `rescale_count` (98); in the centre the
  query stage's clock gate (12), a bypass term of `reciprocal_ok` (29), an
  exponent bit of the `l` rescale multiplier (31) and the tail's term of the
  softmax clock enable (92); in the top `pair_open` stuck at 1 in slice 5 (112) and a K bank's
  `fill_valid` inverted as the condition of its entry address (107), beside
  release 1.2's survivors 18, 19, 91 and 101 (tb/README.rst). None of the
  new ones was analysed further.
- The slice's new flop `second_open` is a plain flop on no scan chain, so
  scan reaches neither it nor its next-state gates; it is set only between a
  pair's token 0 and the previous pair's capture. The partitions' ECO
  netlists are proved equal to the patched RTL by the equivalence checker
  (`make functional-equiv`) and by sign-off; the top's by sign-off alone.
- The fault runs reach the cases that the faults were seen in, not every
  form: `stale_max` relies on its sweep for the two-cycle spacing of the
  pairs, which only a probe inside the RTL confirmed, and neither the 30%
  random fill nor mixed traffic of the two data faults is run.
- Release 1.2's own configuration (`signoff/kvb_top_clock_window.toml`)
  never ran DRC, and `make signoff` no longer runs it; its layout lies under
  release 1.3's top, whose sign-off includes DRC.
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
- Finding B-4 is closed by the clock window ECO of release 1.2, which
  release 1.3's top carries. The window of 60 ps rests on the plan's
  assumption of a chip tree that balances the two pins at TT to about
  20 ps, and release 1.2's top kept hold at FF from 66 ps before to 67 ps
  after `clk` (`make clock-relation`), so hold at FF is the margin, +6.3 ps
  at the window's edge in release 1.3's sign-off.
- The score-scale stage turns a score of -inf into a large finite negative
  number rather than -inf. The bench run `infinite_scores` (all -inf blocks
  before, between and after finite blocks, mixed blocks, and the least
  finite scaled score) passes against the interface's arithmetic with
  x = -inf, so this does not show at the ports; the RTL is left as it is.
  That run is in the testbench's own list (`make bench`) and in the extra
  bench of the functional ECO's configurations, not in the design's list,
  which takes at most 12 runs.
- The directed run `interface_edges` (added after release 1.1) checks the
  interface's edge cases where requests meet on one slot, register or
  credit: a slot filled under a padded block is free only after the block's
  last beat, register reads at and after a COMMAND clear, transfers at the
  first edge of a core reset, credits and registers around it, and commands
  during the reset. It passes in both simulators (`make bench`) and, like
  `infinite_scores`, runs in sign-off only as an extra bench. It cannot see a command
  that acts within 8 cycles of the release (the counters stay 0 until the
  first transfer), and it does not drive a transfer at the first edge of
  `reg_rst_n` or a result beat at the first edge of `rst_n`.
- Mutants that survive on release 1.1's RTL keep a clock gate open, change
  a value that no legal input reaches or act in cycles whose results are
  never read; none of them is visible at the ports. tb/README.rst gives the
  reason for each of the top's six survivors, with the runs in which each
  was replayed.
- The slice, centre and top are over their planned cell counts
  (doc/plan.rst, Size).
