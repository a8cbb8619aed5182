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
Since then the counters' hold registers have lost their reset and the
ring side copies them at the handshake's check edge, several `clk`
cycles after their last possible load, so that a `rst_n` during a
snapshot gives either the counts from before the reset or those since
it, never a mix. The six SRAM clock pins count in the 80 ps skew, the
tree stage saves power (`runs/power.rst`) and moves any tree buffer
stranded far from its loads. Every figure below is from run final-14 of
commit 28a21ae, and the integration notes (`doc/integration.rst`) give
its pins, clocks, budgets and power for the top. There is no release of
it yet.

![Routed layout](runs/route.png)

Run final-14's final database, drawn by `flow/image.tcl`, with the cells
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

Run final-14 is `make signoff SIGNOFF_FLAGS=--record` of commit 28a21ae
on eight threads pinned to eight cores, through the own checks, then
`make figures` on the same build folder. Its synthesis and placement are
those of run final-13 (commit 8b13102, the same flow inputs up to
placement), and its tree stage and global route were run first from the
same content to judge the tree (`runs/closure.rst`, section Snapshot
copy at the check edge). Run final-15 built the flow again from an empty
build folder at commit dc0efc3, whose flow inputs are those of 28a21ae,
and ran `make signoff SIGNOFF_FLAGS=--record`
at commit 0634821, whose bench adds case `check_bits`. It repeated every
recorded figure and every own-check line of final-14
(`runs/excerpts/signoff_final15.txt`). The
SRAM has a typical-only timing view, so paths through it, and the SRAM
share of power and IR drop, are estimates.

| Target | Specification | Measured (final-14) | Status |
|---|---|---|---|
| Throughput | 2 Hamming codewords per enabled cycle | 2.0 (run `workload`, RTL) | met |
| Latency | fixed, at most 100 enabled cycles | 85 for every beat | met |
| Bit-exact against the model | every east output in every cycle | 24 of 24 gate-level runs pass on the final netlist (final-15, with case `check_bits`) | met |
| Equivalence | final netlist equal to synthesis and RTL | equal | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 96.7% and 90% of mutants, survivors 8, 90 and 105 argued in the review table | met |
| Compute clock | 0.889 ns at SS, 5% derate, 27 ps uncertainty | worst setup slack +18.3 ps | met |
| Hold | 8 ps uncertainty, SS and FF | +0.5 ps at FF (an input register to its staging register), +26.6 ps at SS | met |
| Utilization, outline | 52% to start, 2:3, die 34,476 um2 | 52.0% at the floorplan; die 226.800 x 152.010 um | met |
| Cells | about 50,000 placed | 55,451 placed cells, 5,048 of them hold cells | over plan by the hold cells |
| Clock slew | 60 ps at TT | worst 38.5 ps | met |
| Skew | 80 ps over every `clk` sink, SRAM clock pins included (own clock check) | 79.0 ps at SS, 56.2 ps at FF | met |
| Port registers | 30 ps from the mean (plan); 44.45 ps (sign-off) | -28.6 to +31.9 ps at SS, -16.7 to +18.6 ps at FF; sign-off reads +31.9 ps at SS | plan missed by two read-capture registers at SS (+30.1, +31.9 ps); sign-off met |
| SRAM clock | 15 to 40 ps ahead of the mean at SS on the flow's estimate; the plan's 45 ps at FF does not fit the skew target | 8.7 to 30.1 ps ahead at SS, 8.3 to 20.3 ps at FF; no hold cell on SRAM inputs | met |
| Slew, port buffers | Liberty's limits; a buffer at each port | worst 299 ps at SS (limit 320); every output buffered | met |
| Routing, DRC, LVS | no violation; connectivity clean | router, DRC and LVS items pass | met |
| IR drop, power | 3% a rail | VDD 1.56%, VSS 1.65%; 93.7 mW at TT on the workload | met |
| Hand-off views | Liberty within 5 ps of flat timing | VIEWS PASS: worst 1.9 ps at SS, 0.8 ps at FF, resets included; GDS on the kit's layers only | met |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF OPEN: 27 classes pass with the lock, and the project's own power goal is open | open |

## Signed off and open

Sign-off's verdict on final-14 is **SIGNOFF OPEN**. Every item of every
class passes at SS, TT and FF in both modes, with the targets and the
locked limits unchanged and the lock compared, except the project's own
goal of at most 89.9 mW at TT on the workload (10% under release 1.1's
99.88 mW, in `signoff/reuss_fec.toml`), which reads 93.726 mW and stands
in `signoff/pending`. So final-14 is not signed off. Release 1.1
(final-11) was signed off with SIGNOFF PASS before that goal existed.
Of the own checks of final-14, the four-state simulation, the scan
shift simulation (16 chains of 868 or 869 flops, ring chain 208), the
threshold-voltage share (SLVT 4.6%), the floorplan check and the view
check pass. The clock check meets every target at FF and the skew at SS,
and misses the plan's port-register target at SS (below).

Open and noted:

- Power: 93.726 mW against the goal of 89.9 mW. The tree stage puts
  every gate's registers into clusters that the tree builder leaves
  alone and builds no dummy loads, which gave back 6.1 mW in the tree.
  Taking out the buffers below the gates read 3 mW more in a trial but
  missed the clock check (`runs/power.rst`).
- Port registers at SS: two read-capture registers of the LLR buffer
  (`u_llr_buffer.u_captured`, groups 2 and 6) are clocked 30.1 and
  31.9 ps after the mean, against the plan's 30 ps. Sign-off's limit of
  44.45 ps passes. No fix has been tried yet.
- Hold at FF is +0.5 ps, on a path from an input register of LLR group 11
  to its staging register. The tree step that moves the group's stranded
  buffer clocks those registers earlier than before, and the post-route
  ECO stage leaves a database alone once hold is not negative. A top's
  flat timing may read a few ps worse.
- Skew at SS is 79.0 ps against the 80 ps target, with 1 ps to spare.
- The SRAM's power (3.3 mW from its Liberty view plus the 3 mW that the
  limits add) and its typical-only timing are estimates.
- 5,048 hold cells take the placed count 11% over the planned 50,000.
- The sign-off DRC samples 74 of the die's 368 windows.
- Three mutant survivors (8, 90, 105) are argued in the review table,
  not killed.
- A probe of the reliability update without the valid mask on its frame
  flags (`frame_flags` in place of `frame_flags & {3{valid_79}}`) passes
  every bench run. By reasoning it changes only beats with valid low,
  which the east port shows as zero and no counter counts, so no output
  can show it. No proof was run.
- A torn snapshot needs unequal path delays, which zero-delay simulation
  cannot show. The tests are two assertions: the counter copies never
  load within one `clk` cycle of a change of the hold registers
  (`rtl/reuss_fec.sv`), and the hold registers change only at a
  snapshot strobe in `func` (`rtl/event_counters.sv`). Run
  `cross_resets` puts `rst_n` in each `clk` cycle of a snapshot at four
  `clk` phases and run `ring` shifts scan in mid-traffic. Each fails on
  the design before the mend (`runs/excerpts/snapshot_copy_check.txt`).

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
| `python3 model/make_cases.py` | regenerates the seven cases in `tests/cases/` from fixed seeds; `check_bits`, which run `alternate` plays after its own case, has a frame under each partly clean plan with codewords whose pass-2 data changes if a single check or parity bit is raised |

Everything runs on eight threads unless `NUM_CORES` says otherwise, and
results repeat at a fixed thread count. `build/` is not committed, and a
clean checkout rebuilds every result from the committed files. Run
records, trials and the runs table are in `runs/`. The trial patches and
probes in `runs/trials/` are outside the build and CI. They apply at the
commits named with them in the run records: cts-9 and cts-10 to
`flow/cts.tcl` of 5381324, cts-11 is commit bf40fee's change against
8b84881, `gate_tree_bypass.tcl` stood ahead of "Clocks propagated" in
`flow/cts.tcl` of a3a9536, and each probe runs at the commit that added
it (d16de04, 2ce7e9d and 28a21ae).
