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

The routed block (run final-4e, whose figures final-6 repeats), cells coloured by unit: the codeword-0
macros stand in the north row and the codeword-1 macros in the south
row, with the input stage and pass 1 to the west, the syndrome unit,
record and update in the corridor between the rows, and pass 2 and the
east port flops to the east.

## Targets and results

Figures come from run final-6: `make signoff SIGNOFF_FLAGS=--record` on
a clean checkout of commit 23022a6 with an empty build folder, on twelve
threads pinned to twelve cores, from synthesis through the ECO stage,
GDS, the hand-off views, the full sign-off run and the own checks
(3 h 13 min wall time, slowed by other jobs on the spare cores; peak
28.5 GB in detailed routing). Every stage repeated final-4e's results:
the ECO stage made the same two threshold-voltage swaps, and
`runs/signoff.csv` came out unchanged (`runs/closure.rst`,
`runs/excerpts/signoff_final6.txt`). Later commits change the view
writer, the own clock check's make target, documents and run records.
The SRAM has a typical-only timing view, so paths through it, and the
SRAM share of power and IR drop, are estimates.

| Target | Specification | Measured (final-6) | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`, RTL) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat | met |
| Bit-exact against the model | every east output in every cycle | 24 of 24 gate-level runs pass on the final netlist | met |
| Equivalence | final netlist equal to synthesis and RTL | equal | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 96.7% and 90% of mutants, survivors 8, 90 and 105 argued in the review table | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +30.3 ps | met |
| Hold | 8 ps uncertainty, SS and FF | +5.7 ps at FF, +18.1 ps at SS | met |
| Utilization, outline | 52% to start, 2:3, die 34,476 um2 | 52.0% at the floorplan; die 226.800 x 152.010 um | met |
| Cells | about 50,000 placed | 56,918 placed cells, 4,741 of them hold cells (final-2: 54,910 and 2,701) | over plan by the hold cells |
| Clock slew | 60 ps at TT | worst 37.6 ps (sign-off) | met |
| Port registers | within 44.45 ps of the mean (sign-off) | up to 35.3 ps at SS, 0 of 1,080 over | met |
| Skew | 80 ps (own clock check) | 84.0 ps at SS | missed (own check) |
| Slew, port buffers | Liberty's limits; a buffer at each port | worst 282.1 ps at SS (limit 320); every output buffered | met |
| Routing, DRC, LVS | no violation; connectivity clean | router, DRC and LVS items pass | met |
| IR drop, power | 3% a rail | VDD 1.71%, VSS 1.98%; 99.3 mW at TT on the workload | met |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF PASS (final-6; release run too) | passed |

Sign-off's verdict on final-6 is **SIGNOFF PASS**: every item of every
class passes at SS, TT and FF in both modes, with the targets and the
locked limits unchanged. That clone lay outside the project folder, where
sign-off finds no lock; the release run (`signoff run signoff/reuss_fec.toml --release`)
on the same database, from a checkout of 23022a6 beside the lock, gave
SIGNOFF PASS with 29 classes, the lock and the record among them
(`doc/release_notes.rst`). The block is signed off by sign-off; it is
**not closed**: the own clock check misses at SS (skew 84.0 ps against
the specification's 80 ps, 8 west port registers 30.9 to 35.3 ps from
the mean against the planned 30), and the own view check of final-6
ended VIEWS FAIL on views written at 23022a6. The view writer was
corrected at 65dabee (outputs loaded by the table's capacitance less the
pin's own); `make handoff check-views` at cd919a2 on final-6's database
then gave VIEWS PASS (worst 2.0 ps at SS, 0.9 ps at FF). The clock
check at FF, run for the first time, meets skew (76.5 ps) but finds SRAM
bank 4's clock only 36.5 ps ahead of the mean against the planned 45. The
four-state simulation, the scan shift simulation, the floorplan check
and the threshold-voltage share pass. No v1.0 tag: the release commit
must first pass `make signoff` from a clean checkout with the corrected
view writer. Open items stand in `signoff/pending`.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages into `build/reuss_fec`; `route` ends with the post-route ECO stage (`flow/route_eco.tcl`), which times the routed database on extracted parasitics and mends misses by threshold-voltage swaps that leave every wire in place (`ECO_MODE=report` only reports; `ECO_MODE=cells` also adds and resizes cells and reroutes, not yet seen through), and `finish` writes the final database, netlist, SPEF and GDS |
| `make handoff` | hand-off views in `build/reuss_fec/handoff`: GDS, abstract LEF, netlist, SPEF, Liberty for SS and FF (each written in a session with one corner loaded; the block's 5% derate is set there, and the writer keeps it in the delay arcs only, not in the input checks), and stand-alone SDC for both modes |
| `make check-views` | the hand-off views as the top reads them: LEF outline, pins and obstructions, GDS top cell and size, and each port's Liberty timing against flat timing of the netlist and SPEF within 5 ps at SS and FF |
| `make signoff` | the whole flow to GDS with the ECO stage, the hand-off views, the full sign-off run, then the own checks (four-state simulation, scan shift simulation, SLVT share, clock skew and port registers, floorplan, instance census, views) on the final database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make clock-skew`, `make check-vt`, `make check-floorplan`, `make census` | the own clock, Vt and floorplan checks, and the instance counts by kind, on a built database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

Everything runs on eight threads unless `NUM_CORES` says otherwise, and
results repeat at a fixed thread count. `build/` is a build folder and is
not committed; a clean checkout rebuilds every result from the committed
files.
