# Omsk-KVG

Omsk-KVG is the paged KV-cache gather and attention-score engine of one
attention core of an LLM serving accelerator. For each command it walks a
sequence's block table, fetches the K and V tiles of every 16-token block over
a 512-bit AXI4 read master, scores each token on an exact FP8 E4M3 dot-product
array, runs an online softmax, and streams BF16 probabilities and rescale
factors south with the V vectors. The macro is one flat ASAP7 block at
1.06 GHz (943 ps) with ten SRAM macros.

![routed layout](runs/images/r07_routed.png)

## Status

The design is not signed off. Run r07 (flow of commit e72f64f, RTL of
32d2b7e, frozen at 76f767b) took it to a routed layout and GDS, and the whole
sign-off run on that GDS ended SIGNOFF FAIL, with 26 checks passed and two
failed: electrical (slew on the pass-through nets) and sdc (the scan ports'
functional-mode budget, which the sign-off configuration now lists). Both stand
in `signoff/pending` with their figures. The bench runs at `LANES = 16`.

| target (specification) | measured | source |
|---|---|---|
| core clock 943 ps at SS, setup and hold in both modes at every corner | setup +12.0 ps at SS, hold +1.9 ps at FF, on extracted parasitics with 5% OCV | sign-off run of r07 |
| routing on M2 to M7, DRC and LVS | detailed route clean after 8 iterations; routing, drc and lvs pass | run r07, sign-off run |
| slew, capacitance and fanout | 560 pins over the 320 ps slew limit at SS, 522 of them on the unbuffered pass-through nets (worst 995 ps) | sign-off run of r07, pending |
| static IR drop within 3% | VDD 0.99%, VSS 0.93% at 115.7 mW (TT, workload) | sign-off run of r07 |
| sustained 4,096 tokens within 4096 x 128/LANES + 1,800 = 34,568 cycles | 32,833 cycles (overhead 65) | bench `workload`, sign-off goal |
| the same at the memory-latency bound | 32,871 cycles at L = 850 | bench `bound` |
| the same with beats interleaved over 8 IDs | 32,873 cycles | bench `interleave` |
| latency at most 20 cycles from the last K read | 18 cycles for every one of 4,096 tokens | `make check-latency` on the workload run |
| one token every max(4, 128/LANES) cycles | 8 cycles at 16 lanes | bench `workload` output-gap check |
| about 50,000 cells | 87,699 at synthesis, 102,692 routed without fill and taps (100,000 is the sign-off bar at synthesis) | run r07 |
| SLVT at most 35% of cells | 10.3% of the routed cells | run r07, `make check-vt` |
| outline 1.6:1 at 48% | 280.37 x 175.50 um, 48.0% | run r07, `make check-utilization` |
| eight scan chains within 5% | 2,008 to 2,009 flops, every chain shifted in simulation | run r07, `make check-scan` |
| clock skew and insertion | core_clk registers 372.7 to 444.6 ps at SS (spread 71.9 ps) after the tree | run r07, `make check-clock` |
| crossbar nets | 3,104 nets, 179,907 um, no overflow | run r07, `make check-crossbar` |
| bench, coverage, mutants, gate-level simulation | 10 of 10 runs pass; lines 98.9%, branches 98.5%; mutants 29 of 30 and 18 of 20; gatesim 20 of 20 | sign-off run of r07 |

The routed layout has one known fault class. Each of the 560 pass-through
bits crosses the die as one unbuffered net of about 275 um from an `INVx4`
beside the west flop, and the wire's resistance sets a slew of up to 995 ps at
the east flop, which meets setup with 380 ps to spare but breaks the library's
320 ps limit. A stronger driver does not cure it (an `INVx13` gives 894 ps).
The cure is a repeater halfway along each net, which needs room in the bank
row's channels or a route around the row, and is the next layout change. The
record `runs/r07_routed_layout_and_signoff.rst` has the figures.

RTL freeze: the RTL is frozen at commit 76f767b. It has not changed since
32d2b7e. Later changes go in as ECOs.

The three mutants that survive (the error-event flops of `kvg_axi_rx` without
reset, a query-buffer write enable and the V tile address update) change
nothing that any input allowed by the specification can show at the ports.
The reasons are in `runs/b01_bench_and_mutants.rst`.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, top module `omsk_kvg` |
| `model/` | Python reference model and its tests |
| `murphi/` | Murphi models of the tile protocol and the staging pipeline |
| `tb/` | self-checking testbench and the project's simulation models of the SRAMs and the clock gate |
| `tests/` | vector generator, and the test inputs it writes in `tests/cases/` |
| `flow/` | constraints, ORFS synthesis settings and the Tcl stages of the flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which judges the design against the
specification's limits, and the installed OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with
NumPy and pytest. `make model` needs Debian's `rumur`.

## Test command

    make test

It runs three parts side by side, each with its own log in `build/ci` and a
pinned share of the 15 cores: the reference model's tests, every bench run in
Verilator and the project's own checks (`make checks`: a four-state start-up
simulation in Icarus, the latency probe and the hand-off view checks, each also
run once on a bad input); `signoff run signoff/omsk_kvg.toml --only
lock,design,bench,coverage,mutants`; and synthesis with the flow through global
placement. Once that database is written, `signoff run --early` on it, the
physical check of the floorplan and scan targets (also on a deliberately wrong
settings file) and `signoff run --only bench,placement,goals` on it, which
gives the die area for its goal, run side by side as well. CI (`.ci/run`)
installs what these use and calls it. A clean clone took 1,305 s on a loaded
machine.

`make signoff` builds every stage from synthesis to the GDS, then runs the
whole sign-off run with `--record` beside the project's own checks (`make
own-checks`), the hand-off views and the hold-buffer report. The own checks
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
| `check-handoff` | the LEF, Liberty, netlist and pin order agree on every pin, the LEF is obstructed on M1 to M7, and every port's SS arcs fit its budget |

`make hold-report` is a report, not a check: hold buffers by endpoint class and
clock gate, with their area and leakage.

Other targets: `make sim`, `make vectors`, `make model`, `make checks`, and
each stage: `make synth`, `floorplan`, `global-place`, `place`, `stitch`, `cts`, `grt`,
`route`, `eco`, `fill`, `final`, `gds`, `early`, `check-physical`, `picture`, and
`handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC by mode, see
`doc/integration.rst`).
