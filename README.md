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

The routed block (run route-3), cells coloured by unit: the codeword-0
macros stand in the north row and the codeword-1 macros in the south
row, with the input stage and pass 1 to the west, the syndrome unit,
record and update in the corridor between the rows, and pass 2 and the
east port flops to the east.

## Targets and results

Figures come from the recorded full sign-off run on run route-3
(`runs/route.rst`, `runs/excerpts/signoff_route3.txt`, `runs/signoff.csv`),
the flow of commit aacf01a taken on from its global route with the
fill step of commit 65ceb8f, read with the sign-off configuration of
commit 65ceb8f, and from the own scripts on that database. The SRAM has
a typical-only timing view, so paths through it, and the SRAM share of
power and IR drop, are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat of all 12 runs | met |
| Bit-exact against the model | every east output in every cycle | 12 of 12 runs pass on the RTL, the synthesized and the final netlist, from random and all-ones starts | met |
| Equivalence | final netlist equal to synthesis and RTL | proved, 16 of 44,236 points by 20,000 random cycles | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 96.7% and 90% | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +50.2 ps | met |
| Hold | 8 ps uncertainty, SS and FF | worst hold slack +0.55 ps | met |
| Ring clock, scan shift | 10 ns | met in both modes | met |
| Utilization, outline | 52% to start, height to width 2:3 | 53.1% at the floorplan, 58% placed; core 222.264 x 148.230 um | near |
| Cells | about 50,000 placed | 46,113 synthesized, 58,962 logic instances after the tree and repair | over plan by the hold cells |
| SLVT share | at most 28% of logic instances | 5.1% (2,998 of 58,962) | met |
| Skew | 80 ps; port registers within 44.45 ps at sign-off, 30 ps planned | 58.6 ps at SS (own script); port registers pass at SS, TT and FF | met |
| Clock slew | 60 ps at TT | up to 167 ps on 49 of 14,102 clock pins | missed |
| Slew, port buffers | Liberty's limits; a buffer at each port | 10 pins up to 339 ps (limit 320); 15 scan outputs unbuffered | missed |
| SRAM clock advance | at least 45 ps at FF | 130 to 173 ps at SS; no hold cell on SRAM inputs | met |
| Routing | no overflow, no violation | overflow 0; 0 router violations, no open or short | met |
| DRC, LVS | no class beyond a stock block's | clean in the sampled windows (74 of 368); LVS connectivity clean | met |
| Scan shift simulation | every chain shifts | 16 clk chains and the ring chain of 208 shift on the final netlist | met |
| Four-state simulation | no control output unknown after reset | none unknown over 320 cycles | met |
| IR drop | 3% a rail, 3 mW a macro | 2.23% VDD, 2.97% VSS, with 6.3 mW a macro | met |
| Power | none set | 99.5 mW on the workload at TT | measured |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF OPEN: clocks and electrical open, every other check passes | open |

The design is **not signed off**. The full run passes every check but
two: clock pin slew at TT on the leaves of the LLR buffer's staging
groups, whose flops spread along the macro rows beside the SRAM pins
they drive, and slew on a few long scan links with the missing scan
output buffers. Both stand in `signoff/pending` with their figures. A
timing ECO stage that added the port and slew buffers was tried on the
routed database and taken out, because its incremental route started
over on the whole block (`runs/route.rst`). The route-3 database was
carried from its global route to the end by hand after the flow changed
only in later stages, so `make signoff` from a clean checkout rebuilds
it with the same files but has not yet been run end to end in one go.
Each SRAM draws its Liberty power (3.3 mW) plus the 3 mW that the limits
add, so the IR drop is taken at 6.3 mW a macro against the
specification's 3 mW. Of the drawn mutants, three survive while both
bars pass: an S0 partial-sum inversion that cancels over the 68 beats of
a frame, and two removals of a crossing's re-request that the
specification's minimum reset length and the threshold's resend make
unobservable at the ports. Hand-off views are written by `make handoff`
and were built from route-3.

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
