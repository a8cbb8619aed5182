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

The routed block (run final-10, drawn by `flow/image.tcl` from its final database), cells coloured by unit: the codeword-0
macros stand in the north row and the codeword-1 macros in the south
row, with the input stage and pass 1 to the west, the syndrome unit,
record and update in the corridor between the rows, and pass 2 and the
east port flops to the east.

## Targets and results

Figures come from run final-10: `make signoff SIGNOFF_FLAGS=--record` on
a clean checkout of commit 95d1855 with an empty build folder, on twelve
threads pinned to twelve cores, from synthesis through the ECO stage,
GDS, the hand-off views, the full sign-off run and the own checks. Its
`make` was stopped once by mistake in detailed routing and started again
in the same checkout, which kept the stages up to global route and redid
detailed routing onward (76 min before the stop, 137 min after it;
29.0 GB peak in detailed routing) (`runs/closure.rst`, section Run final-10). The
ECO stage found nothing to fix. Later commits change run records and
documents only; the flow, constraints, RTL and scripts are 95d1855's.
The SRAM has a typical-only timing view, so paths through it, and the
SRAM share of power and IR drop, are estimates.

| Target | Specification | Measured (final-10) | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`, RTL) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat | met |
| Bit-exact against the model | every east output in every cycle | 24 of 24 gate-level runs pass on the final netlist | met |
| Equivalence | final netlist equal to synthesis and RTL | equal | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 96.7% and 90% of mutants, survivors 8, 90 and 105 argued in the review table | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +15.1 ps | met |
| Hold | 8 ps uncertainty, SS and FF | +9.6 ps at FF, +16.9 ps at SS | met |
| Utilization, outline | 52% to start, 2:3, die 34,476 um2 | 52.0% at the floorplan; die 226.800 x 152.010 um | met |
| Cells | about 50,000 placed | 57,088 placed cells, 4,662 of them hold cells (final-7: 56,918 and 4,741) | over plan by the hold cells |
| Clock slew | 60 ps at TT | worst 29.0 ps (sign-off) | met |
| Port registers | within 44.45 ps of the mean (sign-off) | up to 17.1 ps at SS | met |
| Skew | 80 ps (own clock check) | 69.4 ps at SS, 41.2 ps at FF | met |
| Port registers, SRAM clock (plan) | 30 ps from the mean; SRAM 45 ps ahead | -16.0 to +17.1 ps at SS, -11.3 to +15.2 ps at FF; every SRAM at least 67.7 ps ahead at FF | met |
| Slew, port buffers | Liberty's limits; a buffer at each port | worst 268.4 ps at SS (limit 320); every output buffered | met |
| Routing, DRC, LVS | no violation; connectivity clean | router, DRC and LVS items pass | met |
| IR drop, power | 3% a rail | VDD 1.68%, VSS 1.86%; 99.9 mW at TT on the workload | met |
| Hand-off views | Liberty within the stated bound of flat timing | VIEWS PASS: worst 2.0 ps at SS, 0.9 ps at FF (bound 5 ps) | met |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF PASS (final-10, 28 classes with the lock) | passed |

Sign-off's verdict on final-10 is **SIGNOFF PASS**: every item of every
class passes at SS, TT and FF in both modes, with the targets and the
locked limits unchanged, the lock compared. The own checks of the same
run pass: the four-state simulation, the scan shift simulation (16
chains of 868 or 869 flops, ring chain 208), the threshold-voltage share
(SLVT 5.4%), the clock check at SS and FF, the floorplan check and
the view check (VIEWS PASS on the run's own views). The clock check's earlier misses (final-7: skew 84.0 ps,
west port registers up to 35.3 ps, SRAM bank 4 36.5 ps ahead at FF) were
fixed in the tree stage: the registers of the five widest clock gates and
the ungated registers go into clusters within 20 um, each on a buffer of
its own below the gate, so that the tree builder builds their leaves
locally; late branches move past the tree builder's delay buffers; SRAM
taps sit only on ungated tree nodes, 65 ps ahead at FF; and the reset
synchronizer's first stage stands beside the `rst_n` pin
(`runs/closure.rst`, section Register clusters). The release run
(`signoff run signoff/reuss_fec.toml --release`) was not run on
final-10; release 1.0 (tag v1.0, commit 8b84881, run final-7) is the last
release, and its own clock check missed.

Open and noted: no sign-off item and no own check is open
(`signoff/pending` is empty). Still to do or noted: the release run on
final-10's database; the Liberty views' reset arcs (`rst_n`,
`ring_rst_n`) are the writer's own and are not compared with flat timing;
the sign-off DRC samples 74 of 368 windows; the routed skew read 7.6 ps
more than its global-route estimate; and the tree stage's cluster
grouping repeats the long-leaf grouping's loop (`flow/cts_prepare.tcl`,
`flow/cts.tcl`), left as it is so that the flow stays final-10's.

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
| `make check-views` | the hand-off views as the top reads them: LEF outline, pins and obstructions, GDS top cell and size, and each port's Liberty timing against flat timing of the netlist and SPEF within 5 ps at SS and FF; seen to fail on a LEF with one pin moved, on the SS Liberty given as the FF one, and on early views replaced by late ones (`runs/README.rst`, section Own checks) |
| `make signoff` | the whole flow to GDS with the ECO stage, the hand-off views, the full sign-off run, then the own checks (four-state simulation, scan shift simulation, SLVT share, clock skew and port registers, floorplan, instance census, views) on the final database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make clock-skew`, `make check-vt`, `make check-floorplan`, `make census` | the own clock, Vt and floorplan checks, and the instance counts by kind, on a built database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

Everything runs on eight threads unless `NUM_CORES` says otherwise, and
results repeat at a fixed thread count. `build/` is a build folder and is
not committed; a clean checkout rebuilds every result from the committed
files.
