# Reuss-FEC

Reuss-FEC terminates the inner code of one 200G host SerDes lane. Every
enabled cycle it takes two extended Hamming (128,120) codewords as 3-bit
soft values from the lane DSP, decodes them with a pair of Chase decoders,
checks the first four syndromes of the three interleaved RS(544,514)
codewords of each frame, raises every bit of a clean RS codeword to full
reliability, and decodes the frame a second time. It hands 24 RS symbols
with one low-reliability flag each to the KP4 decoder. It is one flat ASAP7
block at 1.125 GHz with six 64x256 SRAM macros.

![Design at global route](runs/global_route.png)

The design at global route (run grt-1), flops coloured by unit: the codeword-0
macros stand in the north row and the codeword-1 macros in the south row,
with the input stage and pass 1 to the west, the syndrome unit, record and
update in the corridor between the rows, and pass 2 and the east port
flops to the east.

## Targets and results

Function figures come from `signoff run signoff/reuss_fec.toml --only
lock,design,bench,coverage,mutants` at commit 0a18d4e. Global placement
figures come from `make ci` on a clean checkout of commit 0a18d4e. Clock
tree and global route figures come from runs cts-2 and grt-1
(`runs/clock_tree.rst`) on the flow files committed with that record, and
are estimates from global-route parasitics, with the SRAM on its
typical-only view. Nothing is detail-routed yet.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat of all 12 runs | met |
| Bit-exact against the model | every east output in every cycle | 12 of 12 runs pass | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; both mutant bars passed | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst slack +7.2 ps at global route (+38.9 ps inside clk) | met at global route |
| Hold | at FF, 8 ps uncertainty | +10.0 ps at global route, with 9,173 hold buffers | met at global route |
| Ring clock, scan shift | 10 ns | ring_clk worst slack +5.6 ns at global route | open until routed |
| Utilization, outline | 52% to start, height to width 2:3 | 53.1% at the floorplan after the scan swap; core 222.264 x 148.230 um | near |
| Cells | about 50,000 placed | 46,019 synthesized, 48,245 placed, 61,012 at global route | over plan by the hold buffers |
| SLVT share | at most 28% of logic instances | 4.9% at global route (`make check-vt`) | met |
| Skew | 80 ps; port registers 30 ps from the mean | 74.8 ps at SS, 65.3 ps at FF; port registers within 11.3 ps | met at global route |
| SRAM clock advance | at least 45 ps at FF | 46 to 78 ps; no hold cell on SRAM inputs | met at global route |
| Routing overflow | none | 0 on every layer | met |
| Scan shift simulation | every chain shifts | 16 clk chains of 868 or 869 flops and the ring chain of 206 shift, inverting at each flop | met at placement |
| Four-state simulation | no control output unknown after reset | none unknown over 320 cycles | met |
| IR drop | 3% a rail, 3 mW a macro | not run | open |
| Sign-off | SIGNOFF PASS at SS and FF | not run in full | open |

The design is **not signed off**. The specification, the model, the RTL
and the bench are complete and pass, and the flow runs through the clock
tree, timing repair and global route with its own floorplan, pin, macro,
grid, scan and clock hooks. Detailed routing, the GDS, IR drop, the full
sign-off run and the hand-off views are still open; `signoff/pending`
lists each check that a full run cannot pass yet. Hold repair adds about
9,200 buffers, mostly on scan inputs and on the input flops, which is the
next thing to cut. Of the drawn mutants, three survive while both bars
pass: one inverts a bit of an S0 partial sum, which cancels over the 68
beats of a frame and so changes no output, and two sit in the crossings'
recovery from a reset, which no bench run reaches yet.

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table, run records, report excerpts and the layout picture |

## Tools

The project needs Yosys with its built-in `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout,
Python 3.11, and the installed `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from that command counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the four-state Icarus check, the flow through global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on the placed database, and the scan shift simulation of the stitched netlist |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` | flow stages into `build/reuss_fec` |
| `make clock-skew`, `make check-vt` | the own clock and Vt checks on the built databases |
| `make signoff` | the flow as far as it reaches (now placement), the full sign-off run and the own checks |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`build/` is a build folder and is not committed; a clean checkout rebuilds
every result from the committed files.
