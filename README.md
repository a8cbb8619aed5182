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

The routed block (run route-3): the codeword-0 macros stand in the north
row and the codeword-1 macros in the south row, with the input stage and
pass 1 to the west, the syndrome unit, record and update in the corridor
between the rows, and pass 2 and the east port flops to the east.

## Targets and results

Figures come from the full sign-off run on run route-1
(`runs/route.rst`, `runs/excerpts/signoff_route1.txt`), the flow at
commit d395836 with the sign-off configuration of commit 6cff797, and
from the own scripts on that database. The SRAM has a typical-only
timing view, so paths through it are estimates. Since route-1 the grid,
the settle registers, the scan stitching and a timing ECO stage have
changed; run route-3 carries them and is not yet measured.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat of all 12 runs | met |
| Bit-exact against the model | every east output in every cycle | 12 of 12 runs pass on the RTL, the synthesized and the final netlist | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 96.7% and 90% | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +4.1 ps | met |
| Hold | 8 ps uncertainty, SS and FF | -1.3 ps at SS on 4 SRAM read paths | missed, ECO stage added since |
| Ring clock, scan shift | 10 ns | met in both modes | met |
| Utilization, outline | 52% to start, height to width 2:3 | 53.1% at the floorplan, 57.8% placed; core 222.264 x 148.230 um | near |
| Cells | about 50,000 placed | 46,013 synthesized, 57,994 placed after the tree and repair | over plan by the hold cells |
| SLVT share | at most 28% of logic instances | 5.2% (2,993 of 57,994) | met |
| Skew | 80 ps; port registers within 44.45 ps at sign-off, 30 ps planned | 83.9 ps at SS (own script); 4 port registers 56 to 58 ps from the mean | missed |
| Clock slew | 60 ps at TT | up to 171 ps on 73 of 14,100 clock pins | missed |
| SRAM clock advance | at least 45 ps at FF | 116 to 141 ps at SS, no hold cell on SRAM inputs; FF not run on route-1 | met at SS |
| Routing | no overflow, no violation | overflow 0; 0 router violations, no open or short | met |
| DRC, LVS | no class beyond a stock block's | 123 M6.W.2 markers from the grid's via stacks; LVS connectivity clean | missed, grid changed since |
| Scan shift simulation | every chain shifts | 16 clk chains and the ring chain shift (stitched netlist) | met |
| Four-state simulation | no control output unknown after reset | none unknown over 320 cycles | met |
| IR drop | 3% a rail, 3 mW a macro | 3.45% VDD, 3.82% VSS, with 6.3 mW a macro | missed |
| Power | none set | 99.1 mW on the workload at TT | measured |
| Sign-off | SIGNOFF PASS at SS and FF | 23 checks pass; rtl, ir, drc, slack, clocks, electrical open | open |

The design is **not signed off**. The specification, the model, the RTL and the bench are
complete and pass; the flow runs to a routed GDS with its own floorplan,
pin, macro, grid, scan, clock, routing and ECO hooks; and the hand-off
views are built by `make handoff`. `signoff/pending` lists every check
that the last full run missed, with its figure. The misses that remain
after the changes since route-1 are expected in clock slew and port
skew on the LLR buffer's staging groups, whose flops spread along the
macro rows, and in IR drop, where each SRAM draws its Liberty power plus
the 3 mW that the limits add (6.3 mW against the specification's 3 mW).
Of the drawn mutants, three survive while both bars pass: an S0
partial-sum inversion that cancels over the 68 beats of a frame, and
two removals of a crossing's re-request that the specification's
minimum reset length and the threshold's resend make unobservable at
the ports.

## RTL freeze

The RTL is frozen at commit ea56665 (the RTL is unchanged since). After this point an RTL change
needs a reason from a report, a review or a failing test. The frozen
netlist has 17,493 um2 of cells and macros at the floorplan (scan flops
included), so 52% utilization at 2:3 gives a core of 224.640 x 149.850 um
(33,662 um2, 149.850 being the nearest row to 2:3) and, with four rows of
margin, a die of 226.800 x 152.010 um (die_area_um2 34,476). The routed
runs so far used the earlier outline, a core of 222.264 x 148.230 um at
53.1%, and the next full run takes the frozen one.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages into `build/reuss_fec`; `finish` writes the final database, netlist, SPEF and GDS |
| `make handoff` | hand-off views in `build/reuss_fec/handoff`: GDS, abstract LEF, netlist, SPEF, Liberty for SS and FF (each written in a session with one corner loaded), and stand-alone SDC for both modes |
| `make signoff` | the whole flow to GDS and the hand-off views, the full sign-off run, then the own checks (four-state simulation, scan shift simulation, SLVT share, clock skew and port registers, floorplan) on the final database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make clock-skew`, `make check-vt`, `make check-floorplan` | the own clock, Vt and floorplan checks on a built database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

Everything runs on eight threads unless `NUM_CORES` says otherwise, and
results repeat at a fixed thread count. `build/` is a build folder and is
not committed; a clean checkout rebuilds every result from the committed
files.
