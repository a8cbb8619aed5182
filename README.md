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

The routed block (run final-1), cells coloured by unit: the codeword-0
macros stand in the north row and the codeword-1 macros in the south
row, with the input stage and pass 1 to the west, the syndrome unit,
record and update in the corridor between the rows, and pass 2 and the
east port flops to the east.

## Targets and results

Figures come from run final-1: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit dcc6090 with an empty build folder, on eight
threads (`runs/closure.rst`, `runs/excerpts/signoff_final1.txt`,
`runs/signoff.csv`). It ran to detailed routing in one go (2 h 26 min,
26.8 GB peak). Its ECO stage ran with later versions of
`flow/route_eco.tcl` alone, pulled into the checkout one after another
(commits a96551f, stopped; 7c51aca and 33039b8, which failed; 5429aa3,
which passed the routed database on), and the run went on from there; every other input is that of dcc6090. The
SRAM has a typical-only timing view, so paths through it, and the SRAM
share of power and IR drop, are estimates.

| Target | Specification | Measured (final-1 unless named) | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`, RTL) | met on RTL |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat (RTL) | met on RTL |
| Bit-exact against the model | every east output in every cycle | 12 of 12 runs pass on the RTL and the synthesized netlist; 12 of 24 gate-level runs fail on the final netlist (east_flag bit 7) | missed |
| Equivalence | final netlist equal to synthesis and RTL | 2 of 14,102 registers differ (restitch naming fault, fixed in commit 6a708db, not yet rerun) | missed |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; both mutant bars pass, survivors 8, 90 and 105 argued in the review table | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +27.8 ps | met |
| Hold | 8 ps uncertainty, SS and FF | -5.9 ps at FF on 2 of 30,018 endpoints | missed |
| Utilization, outline | 52% to start, 2:3, die 34,476 um2 | 52.0% at the floorplan; die 226.800 x 152.010 um (34,476 um2) | met |
| Cells | about 50,000 placed | 54,482 placed cells, 2,411 of them hold cells (route-3: 58,962 and 7,047) | over plan by the hold cells |
| Clock slew | 60 ps at TT | worst 53.4 ps at TT (own probe on the final SPEF; sign-off's slew items pass) | met |
| Skew, port registers | 80 ps; port registers within 44.45 ps | skew 93.3 ps at SS (own script); port registers up to 51.1 ps at SS on 2 of 1,080 | missed |
| Slew, port buffers | Liberty's limits; a buffer at each port | 3 pins up to 335 ps (limit 320); every output buffered | missed |
| Routing, DRC | no violation, no class beyond a stock block's | flow's router 0 violations; sign-off finds corner-spacing on M2 to M4 and M2.S.6, M3.S.6 markers | missed |
| LVS | connectivity clean | 16 database shapes missing from the GDS | missed |
| IR drop, power | 3% a rail | not measured: the workload fails on the final netlist; edge-rail fix shown on the floorplan (`runs/closure.rst`) | open |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF FAIL | not signed off |

The design is **not signed off**. Run final-1 is the first `make signoff`
from a clean checkout with the frozen outline, the long-leaf clock
buffers, leaf-ordered chains, scan output buffers, the edge-rail grid fix
and the post-route ECO stage. It closed clock pin slew at TT (worst 53.4
ps, was 167 ps) and brought hold cells from 7,047 to 2,411 and placed
cells from 58,962 to 54,482. It also broke function: the chain restitch
after the tree left three scan output ports' old nets with the port's
name, and the written netlist joins their logic to the ports, so
equivalence, the gate-level bench, power and IR fail. The fault is fixed
in commit 6a708db but has not been run through the flow. The ECO stage
found the remaining hold (-5.9 ps) and slew misses, but neither of its
repairs has been seen through (its detailed route starts over on the
whole block, and the timer aborted on a threshold-voltage swap), so it
now reports and passes the routed database on unchanged. Sign-off's
router check and DRC find corner-spacing errors that the flow's router
did not report, and LVS finds 16 shapes missing from the GDS; their
causes are not yet found. Every miss stands in `signoff/pending`. Of the own
checks on final-1, the four-state simulation, the scan shift simulation
and the floorplan check pass; the clock check misses at SS (skew 93.3 ps
against 80, port registers up to 51.1 ps against the planned 30), and
the view check ends VIEWS FAIL (Liberty against flat timing beyond 5 ps;
GDS and abstract pass).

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
| `doc/` | the specification, the interface specification and the design review table |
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
| `make handoff` | hand-off views in `build/reuss_fec/handoff`: GDS, abstract LEF, netlist, SPEF, Liberty for SS and FF (each written in a session with one corner loaded, with the block's 5% derate), and stand-alone SDC for both modes |
| `make check-views` | the hand-off views as the top reads them: LEF outline, pins and obstructions, GDS top cell and size, and each port's Liberty timing against flat timing of the netlist and SPEF within 5 ps at SS and FF |
| `make signoff` | the whole flow to GDS with the ECO stage, the hand-off views, the full sign-off run, then the own checks (four-state simulation, scan shift simulation, SLVT share, clock skew and port registers, floorplan, instance census, views) on the final database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make clock-skew`, `make check-vt`, `make check-floorplan`, `make census` | the own clock, Vt and floorplan checks, and the instance counts by kind, on a built database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

Everything runs on eight threads unless `NUM_CORES` says otherwise, and
results repeat at a fixed thread count. `build/` is a build folder and is
not committed; a clean checkout rebuilds every result from the committed
files.
