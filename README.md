# Reuss-FEC

Reuss-FEC terminates the inner code of one 200G host SerDes lane. Every
enabled cycle it takes two extended Hamming (128,120) codewords as 3-bit
soft values from the lane DSP, decodes them with a pair of Chase decoders,
checks the first four syndromes of the three interleaved RS(544,514)
codewords of each frame, raises every bit of a clean RS codeword to full
reliability, and decodes the frame a second time. It hands 24 RS symbols
with one low-reliability flag each to the KP4 decoder. It is one flat ASAP7
block at 1.125 GHz with six 64x256 SRAM macros.

Release 1.1 is commit 483bb09. Its release run is final-11, and the
release notes (`doc/release_notes.rst`) list its views and checksums.
Since then the counters' hold registers have lost their reset, so that a
`rst_n` during a snapshot can no longer tear the copy, the six SRAM clock
pins count in the 80 ps skew, and the tree stage saves power
(`runs/power.rst`). Every figure below is from run final-12 of commit
358037c, and the integration notes (`doc/integration.rst`) give its pins,
clocks, budgets and power for the top. There is no release of it yet.

![Routed layout](runs/route.png)

Run final-12's final database, drawn by `flow/image.tcl`, with the cells
coloured by unit:

| Colour | Unit |
|---|---|
| bright green | input stage (`u_input`), along the west edge |
| yellow | pass-1 Chase decoders (`u_pass1_cw0`, `u_pass1_cw1`) |
| cyan | syndrome unit and frame record (`u_syndrome`, `u_record`) |
| magenta | LLR buffer (`u_llr_buffer`): the six SRAMs in two rows and their staging registers |
| red | reliability update (`u_update`) |
| dark green | pass-2 Chase decoders (`u_pass2_cw0`, `u_pass2_cw1`) |
| purple | output stage and counters (`u_output`, `u_counters`), along the east edge |
| blue | register ring and clock crossings (`u_ring_*`, `*_crossing*`) |

## Targets and results

Run final-12 is `make signoff SIGNOFF_FLAGS=--record` of commit 358037c
on eight threads pinned to eight cores, through the own checks, then
`make figures` on the same build folder. Its stages up to global route
were built first from the same content, also on eight threads, to judge
the tree (`runs/closure.rst`, section Snapshot mend and SRAM skew). The
SRAM has a typical-only timing view, so paths through it, and the SRAM
share of power and IR drop, are estimates.

| Target | Specification | Measured (final-12) | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`, RTL) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat | met |
| Bit-exact against the model | every east output in every cycle | 24 of 24 gate-level runs pass on the final netlist | met |
| Equivalence | final netlist equal to synthesis and RTL | equal | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 96.7% and 90% of mutants, survivors 8, 90 and 105 argued in the review table | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +10.5 ps | met |
| Hold | 8 ps uncertainty, SS and FF | +5.9 ps at FF (an SRAM input), +32.7 ps at SS | met |
| Utilization, outline | 52% to start, 2:3, die 34,476 um2 | 52.0% at the floorplan; die 226.800 x 152.010 um | met |
| Cells | about 50,000 placed | 55,841 placed cells, 5,350 of them hold cells | over plan by the hold cells |
| Clock slew | 60 ps at TT | worst 38.1 ps | met |
| Skew | 80 ps over every `clk` sink, SRAM clock pins included (own clock check) | 71.8 ps at SS, 47.3 ps at FF | met |
| Port registers | 30 ps from the mean (plan); 44.45 ps (sign-off) | -25.2 to +18.8 ps at SS, -14.8 to +11.5 ps at FF | met |
| SRAM clock | 15 to 40 ps ahead of the mean at SS on the flow's estimate; the plan's 45 ps at FF does not fit the skew target | 7.9 to 43.1 ps ahead at SS, 6.7 to 27.5 ps at FF; no hold cell on SRAM inputs | met |
| Slew, port buffers | Liberty's limits; a buffer at each port | worst 289 ps at SS (limit 320); every output buffered | met |
| Routing, DRC, LVS | no violation; connectivity clean | router, DRC and LVS items pass | met |
| IR drop, power | 3% a rail | VDD 1.62%, VSS 1.91%; 94.0 mW at TT on the workload | met |
| Hand-off views | Liberty within 5 ps of flat timing | VIEWS PASS: worst 2.0 ps at SS, 0.8 ps at FF, resets included; GDS on the kit's layers only | met |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF OPEN: 27 classes pass with the lock, and the project's own power goal is open | open |

## Signed off and open

Sign-off's verdict on final-12 is **SIGNOFF OPEN**. Every item of every
class passes at SS, TT and FF in both modes, with the targets and the
locked limits unchanged and the lock compared, except the project's own
goal of at most 89.9 mW at TT on the workload (10% under release 1.1's
99.88 mW, in `signoff/reuss_fec.toml`), which reads 93.985 mW and stands
in `signoff/pending`. So final-12 is not signed off. Release 1.1
(final-11) was signed off with SIGNOFF PASS before that goal existed.
The own checks of final-12 pass: the four-state simulation, the scan
shift simulation (16 chains of 868 or 869 flops, ring chain 208), the
threshold-voltage share (SLVT 4.8%), the clock check at SS and FF, the
floorplan check and the view check.

Open and noted:

- Power: 93.985 mW against the goal of 89.9 mW. The tree stage puts
  every gate's registers into clusters that the tree builder leaves
  alone and builds no dummy loads, which gave back 6.1 mW in the tree.
  Taking out the buffers below the gates read 3 mW more in a trial but
  missed the clock check (`runs/power.rst`).
- The worst hold path at FF ends on an SRAM input (+5.9 ps), since the
  SRAMs are now clocked only 6.7 to 27.5 ps ahead at FF to meet the
  skew target.
- The SRAM's power (3.3 mW from its Liberty view plus the 3 mW that the
  limits add) and its typical-only timing are estimates.
- 5,350 hold cells take the placed count 12% over the planned 50,000.
- The sign-off DRC samples 74 of the die's 368 windows.
- Three mutant survivors (8, 90, 105) are argued in the review table,
  not killed.
- The torn snapshot needs a hold-register path shorter than the
  acknowledge path, which zero-delay simulation cannot show. The test
  is an assertion in `rtl/event_counters.sv` that the hold registers
  change only at a snapshot strobe. It fails in two bench runs when the
  old reset is put back (`runs/excerpts/snapshot_hold_check.txt`).

## Tools

The project needs Yosys with its built-in `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout
with its Python module (`PYTHON_EXE`), Python 3.11, and the installed
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS
from that command counts as signed off. The block is one flat level, so
flat timing across a hierarchy does not apply.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on the placed database, and the scan shift simulation of the stitched netlist |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages into `build/reuss_fec`; `route` ends with the post-route ECO stage (`flow/route_eco.tcl`) |
| `make handoff` | the hand-off views in `build/reuss_fec/handoff` |
| `make check-views` | the views as the top reads them, against the database and flat timing |
| `make signoff` | the whole flow to GDS, the views, the full sign-off run and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make figures` | after `make signoff`, the figures of the integration notes from the same build folder |
| `make clock-skew`, `check-vt`, `check-floorplan`, `census` | the own clock, Vt and floorplan checks and the instance counts by kind |
| `make workload-power` | power at TT on the workload of a built database (`POWER_ODB`, on the flow's estimate or `POWER_SPEF`), with the activity of an earlier sign-off run (`POWER_SIGNOFF`) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

Everything runs on eight threads unless `NUM_CORES` says otherwise, and
results repeat at a fixed thread count. `build/` is not committed, and a
clean checkout rebuilds every result from the committed files. Run
records, trials and the runs table are in `runs/`.
