=========================
Reuss-FEC release notes
=========================

Release 1.1
===========

Status
------

Release 1.1 is commit 483bb09, with the RTL, constraints and flow of
commit 95d1855 (run final-10) and a new hand-off. Run final-11,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 483bb09
beside the lock, with an empty build folder on twelve threads pinned to
twelve cores and without a stop, took 3 h 24 min wall with a peak of
28.1 GB resident in its largest process. It gave **SIGNOFF PASS** at SS, TT and FF in
both modes with 28 classes, the lock among them, and every own check
passed. ``runs/signoff.csv`` is unchanged, and the own checks, the
census and the view check repeat final-10's figures, so the block is
final-10's: its final database is byte-identical. The release run, ``signoff run
signoff/reuss_fec.toml --release`` on final-11's database from the same
checkout, gave **SIGNOFF PASS** with 29 classes, the lock and the record
among them (23 min on twelve threads) (``runs/excerpts/signoff_final11.txt``).

Changes against 1.0
-------------------

* The tree stage puts the registers of the widest clock gates and the
  ungated registers into clusters within 20 um, each on a buffer of its
  own, moves late branches past the tree builder's delay buffers, and
  taps the SRAMs' clocks only from ungated tree nodes. The own clock
  check now passes (skew 69.4 ps at SS against 84.0 in 1.0, port
  registers within 17.1 ps of the mean, every SRAM at least 67.7 ps
  ahead at FF). Setup slack fell from +30.3 to +15.1 ps, and the mean
  clock arrival at SS with the BUFx2 driver rose from 403.5 to 437.2 ps.
* The ``rst_n`` and ``ring_rst_n`` setup arcs of the Liberty views are
  taken from the resets' own paths under their bound, and the view check
  compares them. 1.0's arcs were up to 385 ps optimistic at SS.
* The hand-off GDS holds the kit's layers only. The flow's placement
  blockages (31/0) are dropped and its outline moves from 235/0 to the
  kit's BOUNDARY layer, and the view check holds the layers to the list
  in the integration notes.
* ``make figures`` gives every figure of the integration notes from the
  release run's own build folder, power by group included.

Views
-----

The views are final-11's, written by ``make handoff`` from its final
database and checked by ``make check-views`` in the same run (VIEWS
PASS: worst 2.0 ps at SS, 0.9 ps at FF, both resets equal to flat
timing, the GDS on its 47 stated layers). The checksums are the output of ``sha256sum`` on
that folder, copied here.

::

    b1b1149956110d42762d4122ae4e0bed94d749c69dad8ec3939823e789aa74c8  reuss_fec.gds
    cebc63fe103e36cbefbcd53687af5b8b08e02aa9c3e6b122662ab613b3faef7b  reuss_fec.lef
    9834942f8bb9e4bb09f10e566a1157c69fe6dc356990d25d1d3ac16b8a98f88e  reuss_fec.v
    150e33db791c2a24ba5867f3f7f1c2b1e5f277644bafbde006039310d7cffcd2  reuss_fec_ff.lib
    042411ed2a97a59aa00c5129d279ea54d70673b056f59550fefef937cbae4fff  reuss_fec_ff.spef
    7edbc3bc72ca63c9197817be481a96ba2bfc6e722b31055ea4cbd11eded49af8  reuss_fec_ff_early.lib
    4d464dafeaf3e867abf675f5b971a0de2d19918e2fc8b26b7b0b3dac8f1bb06d  reuss_fec_func.sdc
    67258ae96460b891ae214531e0dd3a99fd9cb496e44e4661a45016ba03f80aae  reuss_fec_shift.sdc
    b68d656fcf39eb95e99a3b79591cf946334e7cf3fbd6117bcbbc3a1f8670f4f6  reuss_fec_ss.lib
    042411ed2a97a59aa00c5129d279ea54d70673b056f59550fefef937cbae4fff  reuss_fec_ss.spef
    77948026dac102b12b0ad2e797af4424c2f9927118c790ce65619596ee7d6a2e  reuss_fec_ss_early.lib

The SS and FF SPEF are one file, because the extraction rules give one
set of parasitics, which each corner reads with its own libraries. What
each view leaves out is listed in the Reuss-FEC integration notes,
section Views.

Pending rows
------------

``signoff/pending`` is empty. No sign-off class and no own check is
pending.

Known weaknesses
----------------

* The SRAM's timing view is typical only, and its power is what its
  Liberty and the locked macro power state (6.3 mW a macro against the
  specification's 3 mW).
* 4,662 of the 57,088 placed cells (8.2%) are hold cells, against a plan
  of about 50,000 cells.
* Setup slack at SS is +15.1 ps, half of 1.0's, because the tree's
  insertion delay grew and the 5% derate falls on more separate clock
  path.
* The ``rst_n`` budget leaves 27 ps at SS, since its input delay counts
  from the mean register arrival while its bound ignores clock latency.
* Outputs' flat timing does not change smoothly with load at small
  loads (``scan_out[10]``), so a top far from the 10 fF budget may see a
  few picoseconds more than the view check reads.
* The post-route ECO stage mends misses by threshold-voltage swaps only;
  its cell repair is not the default and has not been seen through.
* The DRC deck ran on 74 of the die's 368 windows, as the tool samples.
* Three mutant survivors (8, 90, 105) are argued in the design review
  table, not killed.

Release 1.0
===========


Status
------

Release 1.0 is commit 8b84881. Its tag, v1.0, was made in a working
copy and never reached the repository, so the commit names the release. Run final-7, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit beside the
lock, with an empty build folder on twelve threads (2 h 59 min, 28.6 GB),
gave **SIGNOFF PASS** at SS, TT and FF in both modes with 28 classes, the
lock among them, the targets and the locked limits unchanged, and
repeated final-6's and final-4e's figures exactly (``runs/signoff.csv``
unchanged). The release run, ``signoff run signoff/reuss_fec.toml
--release`` on final-7's database from the same checkout, gave
SIGNOFF PASS with 29 classes, the lock and the record among them (95 min on three threads) (``runs/excerpts/signoff_final7.txt``).

The project's own checks of final-7: four-state simulation, scan shift
simulation, threshold-voltage share, floorplan check and view check pass
(VIEWS PASS on the run's own views). The own clock check misses: skew
84.0 ps at SS against the specification's 80 ps, 8 west port registers
30.9 to 35.3 ps from the mean at SS against the plan's 30 ps, and SRAM
bank 4's clock 36.5 ps ahead of the mean at FF against the plan's 45 ps.
The block is signed off by sign-off, and not against every own target.

Views
-----

The views below are run final-7's, written by ``make handoff`` from its
final database and checked by ``make check-views`` in the same run (VIEWS
PASS: worst 2.0 ps at SS, 0.9 ps at FF). The checksums are the output of
``sha256sum`` on that folder (copied here, not generated by a script of
the project); the GDS's checksum equals the one that sign-off's report
lists for ``6_final.gds``.

::

    805abb653d80e99338687e3606bcff60ecaee5d0d86209d478f9ab4755d4f431  reuss_fec.gds
    cebc63fe103e36cbefbcd53687af5b8b08e02aa9c3e6b122662ab613b3faef7b  reuss_fec.lef
    9e28a39ed7d8b3e505abdd0116f6e2e3fa5d919378a073dfe69f6500abbbf931  reuss_fec.v
    4fc3c9536cbdb887ce0f9fea3bd833c8b96fa618bfb196a3cb3e8c3645e470dc  reuss_fec_ff.lib
    82f002115447d3e79a970cba19301eef91d76ced37f6b03fd1fa8b67db32df28  reuss_fec_ff.spef
    407df53f50abc11b6dff7ec8093100838d67c6acd2b8543b598593396b85c0e3  reuss_fec_ff_early.lib
    bf81773ffbf86c3d7b4ab853dc1408edab159cd31b6a122a38a664a0fcb60177  reuss_fec_func.sdc
    ee19cd74e025a165ebd545249120e0256d41f95dd66c6e6aeb9a571fa894d456  reuss_fec_shift.sdc
    e43050ff1b31ac62fb6d3758614302391f6c630e05ace99069bde062ffa4f4b4  reuss_fec_ss.lib
    82f002115447d3e79a970cba19301eef91d76ced37f6b03fd1fa8b67db32df28  reuss_fec_ss.spef
    f13f2d8e7885aae1270e80c07e4e4808eb80598a9742af75a985c0fbc52f3be6  reuss_fec_ss_early.lib

The SS and FF SPEF are one file: the extraction rules give one set of
parasitics, which each corner reads with its own libraries. The
netlist, LEF, Liberty and SDC views are byte-identical to those written
at cd919a2 from final-6's database; the SPEF differs only in its
``*DATE`` line, and the GDS has the same length with 1,068 bytes
different, which were not examined further (GDS records carry dates).

What each view leaves out is listed in the Reuss-FEC integration notes,
section "Views".

Pending rows
------------

No sign-off class is pending. ``signoff/pending`` holds one row, the
project's own clock check, with final-7's figures (above), its cause (LLR
staging group 11's promoted leaf buffers share one net of 187 ps routed
slew; the west port registers' leaves hang on a level-one net of 70 ps
slew) and the three tree-stage fixes tried (cts-9, cts-10, cts-11), none
adopted (``runs/closure.rst``).

Known weaknesses
----------------

* Outputs' flat timing does not change smoothly with load at small
  loads (scan_out[10]), so a top far from the 10 fF budget may see a
  few picoseconds more than the view check reads.
* The SRAM's timing view is typical only, and its power is what its
  Liberty and the locked macro power state.
* The post-route ECO stage mends misses by threshold-voltage swaps only;
  its cell repair, whose detailed route started over on the whole block
  when tried, is not the default and has not been seen through.
* 4,741 of the 56,918 placed cells (8.3%) are hold cells, against a
  plan of about 50,000 cells; the 15 ps hold margin added about 2,000 of
  them to cover the difference between routed and estimated hold.
* The DRC deck ran on 74 of the die's 368 windows, as the tool samples.
* Three mutant survivors (8, 90, 105) are argued in the design review
  table, not killed.
* The own clock check misses as listed above; three tree-stage fixes
  read worse at the tree or at global route and were not adopted.
* The Liberty views' ``rst_n`` and ``ring_rst_n`` arcs are the writer's
  own, 360 ps optimistic at SS, and the view check does not compare them.
* The GDS's layer 31/0 (the flow's placement blockages) was last read on
  final-1's GDS.
