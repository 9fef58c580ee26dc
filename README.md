# tae: trigger and acquisition engine

`tae` is the trigger and acquisition engine of a four-channel oscilloscope
ASIC. Every core cycle it takes eight 8-bit samples per channel (640 MS/s per
channel at 80 MHz), qualifies edges, glitches, runts and pulse widths at
sample resolution, combines the channels in a sequencer, interpolates the
trigger time to 1/16 sample, and records each channel into two 512 x 32 SRAM
banks that a display controller reads out over a valid/ready port. Control is
AXI4-Lite. It is one flat block on sky130hd with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, built with our own Yosys and
OpenROAD Tcl flow.

![placed cell density of run 18, two macro columns and two logic strips](runs/08_placement_density.png)

**Status: not signed off.** The RTL passes its testbench, coverage and
mutant bars. The block has been taken through every stage to GDS, the
hand-off views and a whole sign-off run in both modes (run 18,
runs/08_column_r.rst), and the sign-off fails. The floorplan has a column of
three rotated macros and a column of five flat ones, with two full-height
strips of logic at the 46% starting utilization. It does not route on met1
to met4: global routing overflows (83,343 before repair), and detailed
routing, bounded at two iterations, leaves 25,534 router markers and 87,658
DRC markers. Of the sign-off's checks, 21 pass, among them power, IR drop,
the grid, macros, placement, equivalence, gate-level simulation, crossings and
constraints, and eight stay open: rtl, routing, antenna, drc, lvs, slack,
clocks and electrical. Their figures are in `signoff/pending`, and the run's
figures in `runs/signoff.csv`, which the sign-off command writes.

## Targets and results

Figures from run 18 are on the extracted final block unless noted. Its
detailed route is unfinished, so its slack and electrical figures include
detoured and shorted nets.

| target | limit | measured | run |
|---|---|---|---|
| sample rate per channel | 640 MS/s, every cycle | 640 | bench `test=workload` |
| trigger latency, west pins to `trig_flag` | 10 cycles | 8 | bench `test=workload` |
| interpolated time after `trig_flag` (16 lanes) | 12 cycles | 10 | bench `test=workload` |
| core clock | 80 MHz at ss 1.60 V 100 C, OCV 5%, 0.35 ns uncertainty | placed -0.86 ns; after the tree -1.78 ns (placement estimate); final -8.26 ns | run 18 |
| hold | 0.05 ns uncertainty, ss and ff | final +0.031 ns (ss), -0.088 ns (ff) | run 18 |
| core clock insertion, skew | 3.5 ns, 0.6 ns | final 3.830 ns, 0.473 ns over 5,426 registers and 8 macros; 3.344 ns, 0.439 ns on the placement estimate | run 18, `scripts/clock_tree.tcl` |
| starting utilization, aspect ratio | 46%, 1.6 | 46.0%; core 1,362.1 x 2,178.7 um and die 1,412.7 x 2,260.3 um, both 1.600 | run 18 |
| placed cells | about 38,000 | 33,121 with taps (16 lanes, 317,874 um2 synthesized) | run 18, sign-off |
| global route overflow | none | 83,343 before repair (met2 at 95%), 106,809 after | run 18 |
| detailed route | no violations | 25,534 router markers, 87,658 DRC markers, 482 shorts, 853 antenna nets | run 18, sign-off |
| static IR drop | 3% per rail | 0.04% (0.77 mV) | run 18, sign-off |
| correlation, per-layer R and C | 10% | R within 6.1%; C met3 -17.2%, met4 -17.9% | run 18, `scripts/correlation.tcl` |
| stage margins, 200 worst endpoints | within each stage's margin | 193 to 197 outside | run 18, `scripts/stage_margins.tcl` |
| coverage, lines and branches | 90% | 99.8%, 98.8% | signoff `coverage` |
| mutants caught | at least 85% of all, 70% of control | 30 of 30, 19 of 20 (the survivor cannot reach a port under the minimum reset lengths) | signoff `mutants` |
| no control output unknown after each reset | all | 64 of 64 checks | `scripts/four_state.sh` |
| scan shift through every chain | 18 chains | 18 of 18 on the final netlist | run 18, `scripts/scan_shift.sh` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tae.sv` is the top |
| `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC, one file per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, floorplan budget |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | generators and the project's own checks |

## Tools

The project needs the installed tools and nothing else: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the
sky130A PDK in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Use

    make test          # the checks that CI runs
    make trial_route   # synthesis to placement and trial global route
    make budget        # cell area and crossings of the floorplan
    make signoff       # the full flow and the whole sign-off run (hours)

The test command is `make test`. It runs `signoff run signoff/tae.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement with its constraint checks, `signoff run --early` on the placed
database, the floorplan and scan check, the four-state reset simulation and
the scan shift simulation on a netlist written from the global placement.
On a fresh clone with an empty HOME, `.ci/run` took 35 minutes, 33 of them
in global placement, whose timing-driven passes with the unit regions take
more than twice as long as before (run 16). That is over the 20 minutes that
CI aims at.
CI judges the global placement, so the keep-out is judged by the rows and the
power grid by its own shapes.

The project's own checks stand in where the sign-off does not measure a
target: `scripts/check_floorplan.tcl` (utilization, outline, macro
orientation, keep-outs, pin sides, layers, scan chains) and
`scripts/check_flow.tcl` (constraints that match nothing, unconstrained
endpoints, macro legality, supply pins). Each is seen to fail on the bad
inputs in `tests/cases` (`scripts/check_cases.sh`). So are
`scripts/four_state.sh` (Icarus, every flop unknown at the start, each reset
alone and all together at its minimum length, every control output checked)
and `scripts/scan_shift.sh` (patterns through every chain traced from the
netlist, all three clocks at 25 MHz). `scripts/clock_tree.tcl` (core_clk insertion and skew over every sink, the
eight `clk0` pins included), `scripts/correlation.tcl` (per-layer wire R and
C against OpenRCX) and `scripts/stage_margins.tcl` (routed slack of the 200
worst endpoints against each stage's estimate and margin) run in
`make signoff`, with their bad inputs in `scripts/check_backend_cases.sh`.
The clock-tree check judges the registers' and macros' clock pins and reports
the clock gates' CLK pins apart, since a gate is a node inside the tree. On run 18's final block the clock-tree
check, the correlation and stage-margin checks and their bad inputs ran: three
of the five bad inputs were caught, and the other two cannot be told apart
while the plain block already fails the same checks.

## Verification

The self-checking testbench (`tb/tae_tb.sv`, with the reference model
`tb/tae_model.sv`) was written from the interface page. Its ten runs take
about 17 s together in Verilator (`scripts/run_bench.sh` runs them outside
the sign-off).

| run | what it checks |
|---|---|
| `test=workload` | all four channels busy every cycle, several records and modes; every trigger, time and word; the figures |
| `test=qualifiers` | edge, glitch, width and runt, both polarities, width limits 0, 1, 7, 8, 9, 300 and 2^24-1, gaps |
| `test=trigger_time` | ramps reaching every phase rising and falling, pattern triggers completed by each channel at each position rising and falling, ties, A-then-B, DELAY of 100 |
| `test=records` | P of 0, 1, 100, 256, 511 and D of 2, 3, 4, 5, 7, 8, 10, 1000, the pre-trigger bound |
| `test=back_to_back` | triggers 1 to 20 cycles apart, flush and re-arm, holdoff |
| `test=flush` | flush in every state, with `rd_ready` low and high, abort beats |
| `test=reset_core`, `test=reset_readout`, `test=reset_axi` | each reset alone mid-traffic, at its minimum length, from a random state, swept over the cycles of a transfer and of the hand-over, all three together |
| `test=axi` | every register, byte strobes, ordering, back-to-back `CMD` and `EVENTS` accesses |

Not simulated: a run count saturating above 2^24 samples (2.1 million
cycles, covered by an assertion and by construction), decimation by 65,536
(16.7 million cycles), and scan and `test_mode`.
