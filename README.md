# Reuss-FEC

Reuss-FEC terminates the inner code of one 200G host SerDes lane. Every
enabled cycle it takes two extended Hamming (128,120) codewords as 3-bit
soft values from the lane DSP, decodes them with a pair of Chase decoders,
checks the first four syndromes of the three interleaved RS(544,514)
codewords of each frame, raises every bit of a clean RS codeword to full
reliability, and decodes the frame a second time. It hands 24 RS symbols
with one low-reliability flag each to the KP4 decoder. It is one flat ASAP7
block at 1.125 GHz with six 64x256 SRAM macros.

![Routed layout](runs/route.png)

The routed block (run final-2), cells coloured by unit: the codeword-0
macros stand in the north row and the codeword-1 macros in the south
row, with the input stage and pass 1 to the west, the syndrome unit,
record and update in the corridor between the rows, and pass 2 and the
east port flops to the east.

## Targets and results

Figures come from run final-2: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 5ec48cb with an empty build folder, on eight
threads, in one go from synthesis to the own checks (`runs/closure.rst`,
`runs/excerpts/signoff_final2.txt`, `runs/signoff.csv`). The flow took
4 h 17 min to the end of the sign-off run and the own checks, detailed
routing 1 h 57 min of it at a peak of 26.8 GB. Later commits change only
documents, the pending list, run records and the layout picture. The SRAM
has a typical-only timing view, so paths through it, and the SRAM share of
power and IR drop, are estimates.

| Target | Specification | Measured (final-2) | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`, RTL) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat | met |
| Bit-exact against the model | every east output in every cycle | 24 of 24 gate-level runs pass on the final netlist | met |
| Equivalence | final netlist equal to synthesis and RTL | equal (items pass; the class reads FAIL only for final-1's stale pending row) | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; both mutant bars pass, survivors 8, 90 and 105 argued in the review table | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +28.1 ps | met |
| Hold | 8 ps uncertainty, SS and FF | -1.6 ps at FF on 3 of 30,018 endpoints (+5.5 ps at SS) | missed |
| Utilization, outline | 52% to start, 2:3, die 34,476 um2 | 52.0% at the floorplan; die 226.800 x 152.010 um | met |
| Cells | about 50,000 placed | 54,910 placed cells, 2,701 of them hold cells (route-3: 58,962 and 7,047) | over plan by the hold cells |
| Clock slew | 60 ps at TT | worst 37.7 ps (sign-off) | met |
| Port registers | within 44.45 ps of the mean (sign-off) | up to 42.5 ps at SS, 0 of 1,080 over | met |
| Skew | 80 ps (own clock check) | 89.0 ps at SS | missed (own check) |
| Slew, port buffers | Liberty's limits; a buffer at each port | worst 281.9 ps at SS (limit 320); every output buffered | met |
| Routing, DRC, LVS | no violation; connectivity clean | router and DRC items pass, LVS items pass | met |
| IR drop, power | 3% a rail | VDD 1.69%, VSS 1.99%; 98.9 mW at TT on the workload | met |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF FAIL | not signed off |

The design is **not signed off**. Sign-off's verdict on final-2 is
SIGNOFF FAIL with one real miss: hold at FF, -1.6 ps on 3 endpoints in
both modes (two scan and port links whose routed hold came out below the
flow's 10 ps margin). Every other item of every class passes. Ten classes
(gatesim, equiv, rtl, routing, power, ir, drc, lvs, clocks, electrical)
still read FAIL in that run because the run's commit carried final-1's
pending rows for them, and sign-off fails a pending row under which
nothing fails; those rows are now removed, and `signoff/pending` holds
only the hold miss. No sign-off run has yet been made with the trimmed
list. Of the own checks on final-2, the four-state simulation, the scan
shift simulation and the floorplan check pass; the clock check misses at
SS (skew 89.0 ps against 80, port registers up to 42.5 ps against the
planned 30, 19 misses), and the view check ends VIEWS FAIL (the Liberty
views' single clock-to-output arc and their input checks without the 5% derate,
`doc/integration.rst`).

## RTL freeze

The RTL is frozen at commit ea56665 (the RTL is unchanged since). After
this point an RTL change needs a reason from a report, a review or a
failing test. The frozen netlist has 17,493 um2 of cells and macros at the
floorplan (scan flops included), so 52% utilization at 2:3 gives a core
of 224.640 x 149.850 um (33,662 um2, 149.850 being the nearest row to 2:3)
and, with four rows of margin, a die of 226.800 x 152.010 um
(die_area_um2 34,476). The flow uses this outline from commit f91cb10 on;
runs up to route-3 used the earlier core of 222.264 x 148.230 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, the design review table, the integration notes and the release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `tests/` | model self-checks; `tests/cases/` holds the generated bench cases |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks by stage |
| `scripts/` | the project's own checks and the hand-off view writer |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table, run records, report excerpts, the sign-off record and the layout picture |

## Tools

The project needs Yosys with its built-in `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout,
Python 3.11, and the installed `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from that command counts as signed off. The
block is one flat level, so flat timing across a hierarchy does not
apply.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the four-state Icarus check, the flow through global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on the placed database, and the scan shift simulation of the stitched netlist |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages into `build/reuss_fec`; `route` ends with the post-route ECO stage (`flow/route_eco.tcl`), and `finish` writes the final database, netlist, SPEF and GDS |
| `make handoff` | hand-off views in `build/reuss_fec/handoff`: GDS, abstract LEF, netlist, SPEF, Liberty for SS and FF (each written in a session with one corner loaded; the block's 5% derate is set there, and the writer keeps it in the delay arcs only, not in the input checks), and stand-alone SDC for both modes |
| `make check-views` | the hand-off views as the top reads them: LEF outline, pins and obstructions, GDS top cell and size, and each port's Liberty timing against flat timing of the netlist and SPEF within 5 ps at SS and FF |
| `make signoff` | the whole flow to GDS with the ECO stage, the hand-off views, the full sign-off run, then the own checks (four-state simulation, scan shift simulation, SLVT share, clock skew and port registers, floorplan, instance census, views) on the final database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make clock-skew`, `make check-vt`, `make check-floorplan`, `make census` | the own clock, Vt and floorplan checks, and the instance counts by kind, on a built database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

Everything runs on eight threads unless `NUM_CORES` says otherwise, and
results repeat at a fixed thread count. `build/` is a build folder and is
not committed; a clean checkout rebuilds every result from the committed
files.
