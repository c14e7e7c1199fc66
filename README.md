# Omsk-KVG

Omsk-KVG is the paged KV-cache gather and attention-score engine of one
attention core of an LLM serving accelerator. For each command it walks a
sequence's block table, fetches the K and V tiles of every 16-token block over
a 512-bit AXI4 read master, scores each token on an exact FP8 E4M3 dot-product
array, runs an online softmax, and streams BF16 probabilities and rescale
factors south with the V vectors. The macro is one flat ASAP7 block at
1.06 GHz (943 ps) with ten SRAM macros.

![routed layout](runs/images/r16_routed.png)

## Status

Release 1.2 (commit 90dfcaf) signs off both macros: `omsk_kvg` at 16 lanes
and its 32-lane derivative `omsk_kvg_x32`. Each was signed off by one `make`
invocation on a fresh clone of 90dfcaf with an empty build folder, at the
thread count that `flow/config.mk` pins, and by a sign-off run with
`--release` on the same build (record `runs/r16_x06_release_1_2.rst`):

- run r16, `make signoff`, 14 threads, 2 h 05 min, peak 42.1 GB: `SIGNOFF
  PASS omsk_kvg: 28 passed; not applicable: lock, frozen, antenna, levels,
  faults, record`, `own checks: status 0`; `--release`: `SIGNOFF PASS
  omsk_kvg: 30 passed; not applicable: frozen, antenna, levels, faults`,
  `release: true`. The lock was not applicable in the first run only because
  the clone had no specification folder beside it; the `--release` run
  compared it and passed it.
- run x06, `make signoff-x32`, 12 threads, 3 h 54 min of which about 1 h 38 min
  paused while r16 routed, peak 45.1 GB: `SIGNOFF PASS omsk_kvg_x32: 29
  passed; not applicable: frozen, antenna, levels, faults, record`, `own
  checks: status 0`; `--release`: `SIGNOFF PASS omsk_kvg_x32: 30 passed; not
  applicable: frozen, antenna, levels, faults`, `release: true`.

Both runs rebuilt the committed views byte for byte (`rebuilt` 4 of 4) and
built the databases of r15 and x05 again (equal SHA-1 up to the global route,
the last that those runs kept) and read every sign-off figure of theirs.
The flow of both macros builds the clock tree by one rule: the leaf branches
move to the centre of their leaves with their dummy loads, the tree is
legalized before it is measured, late long branches take `BUFx16f`, and the
port registers lead the mean by 26 ps with a floor of 34 ps (records
`runs/x04_clock_tree_rule.rst` and `runs/x05_port_reference_at_global_route.rst`).
Against release 1.1 (r14) the 16-lane macro has a register spread of 68.6 ps
on the tree (80.6), a port skew of 31.7 ps (46.1), 4,666 hold buffers (5,226),
setup +24.6 ps at SS (+14.1) and 117.5 mW (118.5). Two aims set for release 1.1
stay unmet: at most 4,658 hold buffers (4,666) and less power than r12's
116.3 mW at TT (117.5 mW, of which 17.4 mW in the clock).

Since release 1.2 the hand-off SDC views load both corners and read the SDC
after the final SPEF (commit 050905e), so their port delays count from the
register that the final stage chooses on the extracted layout. Runs r17 and
x07 (record `runs/r17_x07_handoff_sdc_reference.rst`) built release 1.2's
databases again on fresh clones (`make gds`, equal SHA-1 from synthesis to
`6_final.odb`) and wrote the views with the corrected scripts. The functional
view's register now arrives within 0.15 ps of sign-off's at SS and FF (0.03
ps at 16 lanes), against 23.6 ps at SS and 22.3 ps at FF at 32 lanes before.
The 16-lane Liberty views did not change; the derivative's list the two setup
groups of `core_rst_n` in the other order, with equal values, and are
committed. `signoff run ... --release` on both builds with the files of main:
`SIGNOFF PASS omsk_kvg: 30 passed; not applicable: frozen, antenna, levels,
faults` and `SIGNOFF PASS omsk_kvg_x32: 30 passed; not applicable: frozen,
antenna, levels, faults`, both `release: true`. Open: the shift views count
from a register up to 3.0 ps later at FF than sign-off's, because with
`scan_en` held at 1 the kit's clock-gate model passes no clock edge in
OpenSTA and the gated registers leave the writer's mean; and one SDC serves
both corners while sign-off takes another register at each corner.

Releases 1.1 (commit 0f62e10, run r14) and 1.0 (commit b1485f2, runs r12 and
r13) stay listed below; r10 and r11 are in their records.

| target (specification) | measured | source |
|---|---|---|
| core clock 943 ps at SS, setup and hold in both modes at every corner | setup +24.6 ps at SS (+149.8 TT, +212.9 FF); hold +2.0 ps at FF, +5.2 at SS, +6.3 at TT; shift setup +4,530.7 ps | sign-off run of r16 |
| routing on M2 to M7, DRC and LVS | detailed route clean after 5 iterations, ECO route after 4; routing, drc and lvs pass | run r16, sign-off run |
| slew, capacitance and fanout | 0 pins over; worst slew 280.0 ps at SS (limit 320), capacitance 12.3 fF at FF (limit 23.0); every pass-through pin at most 224.6 ps (aim 256) in r14, not measured since | sign-off run of r16; `make pass-slew-report` on r14 |
| static IR drop within 3% | VDD 0.66%, VSS 0.54% at 117.5 mW (TT, workload), 17.4 mW of it in the clock | sign-off run of r16 |
| sustained 4,096 tokens within 4096 x 128/LANES + 1,800 = 34,568 cycles | 32,833 cycles (overhead 65) | bench `workload`, sign-off goal, run r16 |
| the same at the memory-latency bound | 32,871 cycles at L = 850 | bench `bound` |
| the same with beats interleaved over 8 IDs | 32,873 cycles; over the default order and 16 seeds at most 33,009 (overhead 241, spread 136) | bench `interleave`, run r16; seeds: record b03 |
| the same with runs of one bank half over 16 outstanding bursts (review case C5) | 33,489 cycles | bench `skew` |
| latency at most 20 cycles from the last K read | 18 cycles for every one of 4,096 tokens | `make check-latency` on the workload run |
| one token every max(4, 128/LANES) cycles | 8 cycles at 16 lanes | bench `workload` output-gap check |
| about 50,000 cells | not met: 87,699 at synthesis, 95,384 routed without fill and taps (96,021 in r14, 99,881 in r12), 4,666 of them hold buffers. The 50,000 is an estimate. Most of the count is flip-flop storage that the function needs (AXI holding queues, query buffers, output skid, descriptors and the 2 x 560 pass-through stages), and nothing is padded or cut to move it | run r16 |
| outline 1.6:1 at 48% (die area at most 49,250 um2) | 280.37 x 175.50 um (49,205 um2), 48.0% | run r16, `make check-utilization`, sign-off goal |
| SLVT at most 35% of cells | 11.1% of the routed cells | run r16, `make check-vt` |
| eight scan chains within 5% | 2,008 to 2,009 flops; every chain shifted in simulation of the stitched netlist and, in the tree stage's order, of the final netlist | run r16, `make check-scan`, `make check-scan-final` |
| clock skew and insertion | core_clk registers 352.0 to 420.6 ps at SS on the tree, a spread of 68.6 ps against our limit of 94 ps; on the extracted layout 317.3 to 383.1 ps (65.8 ps) at SS and 58.4 ps at FF; port skew 31.7 ps at SS (limit 47.15), the port registers being clocked ahead of the mean | run r16, `make check-clock`, `make check-clock-final`, sign-off clocks |
| crossbar nets | 3,104 nets, 168,708 um, no overflow | run r16, `make check-crossbar` |
| bench, coverage, mutants, gate-level simulation | 11 of 11 runs pass; lines 98.9%, branches 98.5%; mutants 29 of 30 and 18 of 20; gatesim 22 of 22 | sign-off run of r16 |

r09's misses were fixed in r10 at their causes. Hold at FF had failed by
2.9 ps on SRAM write-data inputs after routing: the SRAM clock pins now hang
one level above their nearest register leaf, and the tree's hold buffers fell
from 9,756 to 8,629 (on SRAM inputs from 1,277 to 123); the routed layout met
hold at FF by 0.4 ps. r09's four slew pins did not recur (worst 308.4 ps). The
ECO route of r09 had kept about 1,500 M1 and M2 spacing faults between the
supply rails and the clock trunks, whose double-spacing rule the router held
again on the routed wires: the ECO now takes that rule off before its route
(7c7413e). In a trial on r09's routed database that left 7 faults after two
iterations, against 1,529; r10 needed no ECO, and r11's ECO route converged
in 18 minutes.

RTL freeze: the 16-lane RTL is frozen at commit 76f767b, and its logic has
not changed since 32d2b7e. The derivative's work changed two RTL files
(f895056, f640eef): `LANES` now comes from the define `KVG_LANES`, 16 by
default, and the output skid's depth follows the token period. At 16 lanes
both give the release's netlist: with every 16-lane stage from synthesis to
the tree rebuilt at fe17d35 (3 threads), `1_synth.odb`, `3_3_stitch.odb` and
`4_1_cts.odb` have r14's SHA-1 (74d09aa, 99d1d5d, 466f206), as have the five
databases between them. On this machine `1_synth.odb` and `3_3_stitch.odb`
came out with r14's SHA-1 again at dc54ca7. The tree stage changed after that
(2a7bdd3, d0e4b99), and its 16-lane `4_1_cts.odb` is now de476de.

The three mutants that survive (the error-event flops of `kvg_axi_rx` without
reset, a query-buffer write enable and the V tile address update) change
nothing that any input allowed by the specification can show at the ports.
The reasons are in `runs/b01_bench_and_mutants.rst`.

## Derivative omsk_kvg_x32

`omsk_kvg_x32` is the same RTL built at 32 lanes, a token every 4 cycles, as
a macro of its own beside the 16-lane one; both are released in 1.2. Any
target takes `LANES=32`: it reads `designs/omsk_kvg_x32.json` and
`signoff/omsk_kvg_x32.toml` and builds in `build/x32`. The macro keeps the
name `omsk_kvg` in every view, and its views are in `handoff/omsk_kvg_x32`.

Its RTL is frozen at commit f640eef, the last commit that changed the RTL.
No full pass has called for an RTL change. Later RTL changes need a reason
from a report, a review or a failing test.

It is signed off in release 1.2 by run x06: `make signoff-x32` on a fresh
clone of 90dfcaf, 12 threads, one invocation, ended `SIGNOFF PASS
omsk_kvg_x32: 29 passed; not applicable: frozen, antenna, levels, faults,
record` with every own check passing, and repeated x05 (the same databases up
to the global route, the same sign-off figures)
(record `runs/r16_x06_release_1_2.rst`). x05, the third full pass on bf404dd,
built the layout of the committed views, whose Liberty views x07 wrote again
with the SDC read after the final SPEF; x04 had missed hold from input ports by 12.9 ps at
FF because the global route, the ECO and the final report read the SDC before
their parasitics, and so counted the port budgets from another register than
sign-off chooses; since bf404dd they read it after them (record
`runs/x05_port_reference_at_global_route.rst`). The first pass (x02) and its
repeat (x03) missed the clock limits, which the tree rule of x04 meets.

| target (specification) | measured at 32 lanes | source |
|---|---|---|
| setup and hold at SS and FF | setup +0.094 ps at SS (+144.1 TT, +206.2 FF), inside the dot product's adder tree; hold +2.4 ps at FF, +4.7 at SS, +6.7 at TT, both modes | sign-off run of x06 |
| port skew at most 47.15 ps | 46.6 ps at SS | sign-off run of x06 |
| routing, DRC, LVS | no overflow, 0 router violations, drc and lvs pass | run x06 |
| static IR drop within 3% | VDD 0.71%, VSS 0.65% at 123.3 mW (TT, workload), 18.5 mW of it in the clock | sign-off run of x06 |
| 4,096 tokens within 4,096 x 4 + 1,800 = 18,184 cycles | 16,644 cycles (overhead 260), 16,548 at the bound of 400 cycles | bench `workload`, `bound` |
| the same with beats interleaved over 8 IDs (recorded) | 17,024 cycles (overhead 640); over seeds 1 to 16 at most 640, over 1 to 256 at most 792 | bench `interleave`, record b03 |
| latency at most 20 cycles | 20 cycles for every one of 4,096 tokens, no margin | `make check-latency LANES=32` |
| bench, coverage, mutants | 11 of 11 runs at 32 lanes; lines 98.9%, branches 98.6%; mutants 30 of 30 and 18 of 20 | sign-off runs of x04, x05 and x06, record b02 |
| SLVT at most 35% | 19.5% at synthesis, 12.5% routed | runs x01, x06, `make check-vt` |
| cells (estimate) | 99,054 at synthesis, 107,354 routed without fill and taps (5,806 of them hold buffers) | runs x01, x06 |
| outline 1.6:1 at 48% (die area at most 52,450 um2) | 289.33 x 181.17 um (52,418 um2), 48.0% of the synthesized cells and macros | runs x01, x06, `make check-utilization`, sign-off goal |
| clock spread, our limit 94 ps | 89.5 ps on the tree, 89.6 ps at SS and 72.2 ps at FF on the final layout; latest register 447.3 ps on the tree (our 471) | run x06, `make check-clock`, `check-clock-final` |
| crossbar nets | 3,104 nets, 177,183 um, no overflow | run x06, `make check-crossbar` |

Open: thin margins, with their causes in the records of x05 and of the
release runs: setup +0.094 ps at SS
and port skew 0.55 ps inside its limit; the
latency at its limit; the two surviving mutants at 32 lanes (the query-buffer
write enable and the V tile address update, as at 16 lanes). The interleaved
rate was measured over 256 random orders at both lane counts (record b03),
which proves no order that was not run.

## Release 1.2

Release 1.2 is commit 90dfcaf. It releases two macros, each with its views
and its targets table above: `omsk_kvg` (16 lanes, views in `handoff/`, run
r16) and `omsk_kvg_x32` (32 lanes, views in `handoff/omsk_kvg_x32`, run x06).
Its flow is that of commit bf404dd; its views are those of runs r15 and x05,
which r16 and x06 rebuilt byte for byte; nothing is pending.

- `make signoff` on a fresh clone of 90dfcaf with an empty build folder, one
  invocation at 14 threads (run r16), 2 h 05 min 27 s, peak 42.1 GB: `SIGNOFF
  PASS omsk_kvg: 28 passed; not applicable: lock, frozen, antenna, levels,
  faults, record` and `own checks: status 0, sign-off run: status 0`.
- `signoff run signoff/omsk_kvg.toml --release --out
  build/signoff/omsk_kvg_release` on r16's build: `SIGNOFF PASS omsk_kvg: 30
  passed; not applicable: frozen, antenna, levels, faults`, `release: true`
  (lock 3 of 3, rebuilt 4 of 4, slack 42 of 42, record 23 of 23), 25 min.
- `make signoff-x32` on a second fresh clone of 90dfcaf with an empty build
  folder, one invocation at 12 threads (run x06), 3 h 54 min 14 s of which
  about 1 h 38 min paused by `SIGSTOP` while r16 routed, peak 45.1 GB:
  `SIGNOFF PASS omsk_kvg_x32: 29 passed; not applicable: frozen, antenna,
  levels, faults, record` and `own checks: status 0, sign-off run: status 0`.
- `signoff run signoff/omsk_kvg_x32.toml --release --out
  build/signoff/omsk_kvg_x32_release` on x06's build: `SIGNOFF PASS
  omsk_kvg_x32: 30 passed; not applicable: frozen, antenna, levels, faults`,
  `release: true` (lock 3 of 3, rebuilt 4 of 4, slack 42 of 42, clocks 16 of
  16, record 25 of 25), 25 min.

The release changes no port, pin, budget or RTL of release 1.1. The 16-lane
Liberty views differ from 1.1's: the tree is shorter (latest insertion
363.8 ps at SS in the model against 378.4) and the least input margin of
`check-handoff` rose from 73.2 to 90.2 ps (`out_ready`), while the least
output margin fell from 63.4 to 58.6 ps (`axi_arid[4]`). The scan chains
keep their lengths; their order is the tree stage's (`4_1_scan_chains.txt`),
which the tester's patterns must follow.

## Release 1.1

Release 1.1 is commit 0f62e10: the flow of commit 312c324, with run r14's
hand-off views and `runs/signoff.csv`. Between the two commits only
documents, the views, a report script (`scripts/port_arrival.tcl`) and the
list of reports that `make signoff` starts differ; no stage reads any of
them.

- `make signoff` on a fresh clone of 312c324 with an empty build folder, one
  invocation (run r14), built every stage from synthesis to the GDS, the
  views, the own checks, the hold reports and the sign-off run with
  `--record`. It ended `SIGNOFF FAIL omsk_kvg (not signed off): 28 passed;
  failed: rebuilt; not applicable: frozen, antenna, levels, faults, record`,
  and `own checks: status 0`. `rebuilt` failed on the two Liberty views only,
  since the committed ones were r12's.
- `signoff run signoff/omsk_kvg.toml --release` on r14's build, with the
  files of 0f62e10, ended `SIGNOFF PASS omsk_kvg: 30 passed; not applicable:
  frozen, antenna, levels, faults`, with `release: true` in its report
  (rebuilt 4 of 4, slack 42 of 42, electrical 13 of 13, record 23 of 23), in
  21 min. A first such run had also passed, but while it ran a mistaken
  command rebuilt r14's databases up to the global route in the same folder
  (record of r14), so it was repeated once that had been stopped.
- The flow repeats from a clean clone database for database (r13 repeated
  r12's sixteen databases; r14's stitched database equals r12's and its tree
  database that of a trial from r12's stitched database), and 0f62e10 changes
  nothing that a stage reads, so a second whole run of 0f62e10 would rebuild
  r14's views. It was not run.

The release keeps the interfaces, the pins, the budgets and the RTL of
release 1.0. The Liberty views differ: the input registers are clocked ahead
of the mean, which moves the inputs' setup and hold arcs, and the least input
margin of `check-handoff` fell from 83.3 to 73.2 ps (`out_ready`) while the
least output margin rose from 31.0 to 63.4 ps (`axi_arid[4]`). The scan
order is the tree stage's (`4_1_scan_chains.txt`), which the tester's
patterns must follow.

## Release 1.0

Release 1.0 is commit b1485f2: the design and hand-off views of commit
ffeb3b0, with run r12's figures (`runs/signoff.csv`) and records. Between the
two commits only files in `runs/` differ, none of which a stage reads.

It was signed off with r12's figures (sign-off run of r12, repeated by r13):
setup +24.3 ps at SS, hold +3.0 ps at FF and +14.5 ps at SS, port skew
22.9 ps, worst slew 284.7 ps, IR drop 0.57% and 0.47%, 116.3 mW at TT,
13,703.9 um2 of cells (99,881 cells), 838,115 um of wire and 9,317 hold
buffers in the final layout.

- `make signoff` on a fresh clone of ffeb3b0 with an empty build folder, one
  invocation (run r13), ended `SIGNOFF PASS omsk_kvg: 29 passed; not applicable: frozen, antenna, levels, faults, record`: every stage from synthesis to
  the GDS, the hand-off views, the whole sign-off run with `--record`, the
  own checks and the hold report. `rebuilt` found the four views that it
  built equal to the committed ones.
- `signoff run signoff/omsk_kvg.toml --release` on r12's build, with the files
  of b1485f2, ended `SIGNOFF PASS omsk_kvg: 30 passed; not applicable:
  frozen, antenna, levels, faults`, with `release: true` in its report
  (rebuilt 4 of 4, slack 42 of 42, electrical 13 of 13, record 23 of 23).
  r12's final database is bit-identical to r13's (record of r13). A first
  attempt was stopped on purpose, to keep memory for r13's detailed route.
- The committed LEF, Liberty views and pin order are the ones that `make
  handoff` built in r12; `make handoff` in r13 rebuilt them byte-for-byte
  equal, and `check-handoff` passed in both (least margins 83.3 ps on
  inputs, 31.0 ps on outputs).

The earlier release (33861bd, r10's layout) was signed off only by a sign-off
run repeated on r10's build after its views were committed; r10's own `make
signoff` had ended SIGNOFF FAIL on committed files, and r11 showed that the
flow did not then repeat. Release 1.0 replaces it.

The attention-core top takes the GDS, the abstract LEF, both Liberty views,
the pin order, the gate-level netlist, the SPEF and the SDC of each mode.
`make handoff` builds them all in `build/flow/handoff/` from the final routed
database and runs `check-handoff` on them; `make handoff-commit` copies the
four committed views to `handoff/`, which the sign-off run's `rebuilt` check
compares with the ones just built. `doc/integration.rst` has the outline, the
pins, the budgets, the clocks, the supplies, the IR drop, the power, scan and
the SRAM views that are abstract or typical-only. GDS, netlist and SPEF are
built, never committed; the kit's SRAM masters have no layout, and the GDS
holds them as empty cells for the chip's merge to fill.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, top module `omsk_kvg` |
| `designs/` | the design file of the derivative `omsk_kvg_x32` (`design.json` is the 16-lane one) |
| `model/` | Python reference model and its tests |
| `murphi/` | Murphi models of the tile protocol and the staging pipeline |
| `tb/` | self-checking testbench and the project's simulation models of the SRAMs and the clock gate |
| `tests/` | vector generator, and the test inputs it writes in `tests/cases/` |
| `flow/` | constraints, ORFS synthesis settings and the Tcl stages of the flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `handoff/` | abstract LEF, Liberty at SS and FF and the pin order for the attention-core top, written by `make handoff` and `make floorplan` from run r15 and rebuilt byte for byte by r16 (release 1.2) and r17 (release 1.1's, from r14, are at 0f62e10); `handoff/omsk_kvg_x32/` the derivative's, written by run x07 from the layout of x05 and x06 |

## Tools

The project needs the `signoff` command, which judges the design against the
specification's limits, and the installed OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with
NumPy and pytest. `make model` needs Debian's `rumur`.

## Test command

    make test

It runs side by side the reference model's tests, every bench run in
Verilator and the project's own checks (`make checks`: a four-state start-up
simulation in Icarus, the latency probe and the hand-off view checks, each
also run once on a bad input), and, for `omsk_kvg` and for the derivative
`omsk_kvg_x32` each (parts named `*_x32`, `LANES=32`), `signoff run --only
lock,design,bench,coverage,mutants` on the level's configuration, and
synthesis with the flow through global placement. Once a level's database is
written, `signoff run --early` on it, the physical check of the floorplan and
scan targets (also on a deliberately wrong settings file) and `signoff run
--only bench,placement,goals` on it, which gives the die area for its goal, run
side by side as well. Every part has its own log in `build/ci` and a pinned
share of the 15 cores (tests 2, each sign-off bench part 3, each flow part 4,
each early run 2). CI (`.ci/run`) installs what these use and calls it. On a
clean clone of the release commit 90dfcaf (release 1.2), with nothing else
running on the machine, it took 15 minutes 53 seconds (953 s; the parts side
by side 951 s): at 16 lanes placement 676 s, the early run 153 s, the
physical check 10 s and the goals 43 s, with the bench part 211 s beside it;
at 32 lanes placement 785 s, the early run 166 s, the physical check 12 s and
the goals 44 s, with the bench part 224 s; the tests 73 s. On a
clean clone of commit 3981d97, with nothing else running on the machine, it
took 16 minutes 16 seconds (977 s; the parts side by side 974 s). At 16 lanes:
placement 665 s, then the early run 162 s, the physical check 10 s and the
goals 45 s, with the bench part 210 s beside it. At 32 lanes: placement
799 s, the early run 175 s, the physical check 11 s and the goals 45 s, with
the bench part 228 s. The tests took 67 s. On a clean clone of the release
commit 0f62e10, before the derivative's parts, it took 12 minutes 33 seconds
(753 s; the parts 751 s: placement 656 s, then the early run 95 s, the
physical check 10 s and the goals 49 s, with the tests 53 s and the bench and
sign-off parts 131 s beside the placement). On a clean clone of
commit 1804b6b it took 18 minutes 41 seconds, of which the parts took 1,119 s (an ECO trial of 8
threads ran beside it). On a clean clone of 39b6013 it took 23 minutes 10
seconds (parts 1,388 s), with a whole `make signoff` of 14 threads and a
sign-off run beside it on the same 15 cores. On a clean clone of a04f220 it passed in 24 minutes 43 seconds (parts
1,481 s), beside the sign-off run of r15. On a clean clone of 8a6905c it
passed, but its time (6,672 s) measures nothing: it ran at the lowest
priority beside run r12, and was stopped for about 52 minutes so that r12's
detailed route kept the memory.

`make signoff` builds every stage from synthesis to the GDS and the hand-off
views, then runs the whole sign-off run with `--record` beside the project's
own checks (`make own-checks`), the hold-buffer reports of the tree and of the
final layout and the port arrival report. The own checks
cover what the sign-off command does not measure, and each also runs once on a
bad input that must fail it:

| check | what it measures |
|---|---|
| `check-startup` | four-state Icarus simulation: no control output unknown after reset |
| `check-latency` | the 20-cycle latency on the workload run |
| `check-vt` | SLVT share of the cells, at most 35% |
| `check-utilization` | outline, aspect ratio, 48% sizing and the final utilization |
| `check-clock` | insertion delay and spread of register clock arrival after the tree |
| `check-clock-final` | the same on the final layout with its extracted parasitics, SS and FF each in a session of its own |
| `check-crossbar` | global-route overflow and wire length of the crossbar nets |
| `check-physical-stitched` | floorplan, pins and the eight chains on the stitched database |
| `check-scan` | scan shift simulation of the stitched netlist through every chain |
| `check-scan-final` | the same on the final netlist, with the tree and the hold buffers in the chains |
| `check-scan-order-fault` | the tree stage's scan order check, which must pass chain 0 in its reported order and fail it with two neighbouring flops swapped |
| `check-handoff` | the LEF, Liberty, netlist and pin order agree on every pin, the LEF is obstructed on M1 to M7, and every port's SS arcs fit its budget |

`make hold-report` is a report, not a check: hold buffers by endpoint class and
clock gate, with their area and leakage. So is `make pass-slew-report`: the
slew at SS where each pass-through segment ends, on the final extracted
layout. `make tree-picture` draws the tree stage's tree by depth, with its
arrival chart. `make interleave-seeds` runs the bench's `interleave` run in
its default order and for seeds 1 to 16 (`INTERLEAVE_SEEDS`) and tables the
overhead, failing on a run without a verdict or a figure
(`interleave-seeds-fault` shows that on a log without its figure).

Other targets: `make sim`, `make vectors`, `make model`, `make checks`, and
each stage: `make synth`, `floorplan`, `global-place`, `place`, `stitch`, `cts`, `grt`,
`route`, `eco`, `fill`, `final`, `gds`, `early`, `check-physical`, `picture`, and
`handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC by mode, see
`doc/integration.rst`).
