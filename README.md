# Reuss-FEC

Reuss-FEC terminates the inner code of one 200G host SerDes lane. Every
enabled cycle it takes two extended Hamming (128,120) codewords as 3-bit
soft values from the lane DSP, decodes them with a pair of Chase decoders,
checks the first four syndromes of the three interleaved RS(544,514)
codewords of each frame, raises every bit of a clean RS codeword to full
reliability, and decodes the frame a second time. It hands 24 RS symbols
with one low-reliability flag each to the KP4 decoder. It is one flat ASAP7
block at 1.125 GHz with six 64x256 SRAM macros.

![Placed design](runs/placed.png)

The picture shows the placed design of the run named in the table below:
the codeword-0 macros in the north row, the codeword-1 macros in the south
row, and the logic around them.

## Targets and results

Figures come from commit FIGURES_COMMIT. Placement figures are from the
flow run recorded in `runs/` as FLOW_RUN; function figures from
`signoff run signoff/reuss_fec.toml --only lock,design,bench`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (bench, run `workload`) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat of every run | met |
| Bit-exact against the model | all runs | 12 of 12 runs pass | met |
| Compute clock | 0.889 ns at SS, 5% OCV, 27 ps uncertainty | PLACED_WNS | open |
| Hold | at FF, 8 ps uncertainty | not yet measured after the tree | open |
| Ring clock, scan shift | 10 ns | PLACED_RING | open until routed |
| Utilization, outline | 52%, height to width 2:3 | UTIL | met at the floorplan |
| Cells | about 50,000 placed | CELLS | see below |
| SLVT share | at most 28% of logic instances | not yet measured | open |
| Skew | 80 ps; port registers 30 ps from the mean | no clock tree yet | open |
| IR drop | 3% a rail, 3 mW a macro | no routed design yet | open |
| Sign-off | SIGNOFF PASS at SS and FF | not run in full | open |

The design is **not signed off**. The RTL, the model and the bench are
complete and pass, and the flow runs through global placement. Clock tree,
routing, the full sign-off run, the own sign-off scripts (scan shift
simulation, four-state simulation, SLVT share, skew) and the hand-off views
are still open; `signoff/pending` lists each miss with its figure.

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
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/reuss_fec` |
| `make signoff` | the whole flow and the full sign-off run |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`build/` is a build folder and is not committed; a clean checkout rebuilds
every result from the committed files.
