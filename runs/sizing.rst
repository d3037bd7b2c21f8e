Sizing at first synthesis
=========================

The first synthesis of the whole RTL (commit c9e70a6, 32 scorer lanes) gave
71,921 cells and 1.047 mm² of logic, more than twice the planned 32,000
placed instances. Three units carried the excess, measured one by one with
the same mapping (Yosys, ABC, slow library):

============================  ============  ============  ==========
Unit                          First         Now           Planned
============================  ============  ============  ==========
Kalman engine, window writer  24,349        13,269        5,700
scorer array, 32 lanes        26,618        20,680        15,400
scorer array, 16 lanes        21,904        12,497        about 7,700
accumulator                   6,856         4,305         2,600
============================  ============  ============  ==========

Three reductions were made, each from the unit's own report of where its
cells were:

1. Kalman engine (c9e70a6): radix-4 Booth 32x16 multiplier in two passes,
   16 registers, the settings copied into the covariance macro instead of
   736 shadow flops, a narrower window writer sharing one adder set. 24,349
   to 13,269 cells. Flip-flops bound the rest: 1,505 of them, with no enable
   flop in the library.
2. Scorer and accumulator (2ef6b67): hardware that scales with the lane
   count, shared bar-width shifts, narrow rings for the folded sums. The
   scorer's lanes cost about 510 cells each and its fixed part about 4,300.
3. ``SCORER_LANES`` set to 16, the accepted width nearest the planned size.

The synthesized count at commit 2ef6b67 is 51,706 cells (0.790 mm²) and the
placed count 61,689, so the target of about 32,000 placed instances is missed
by 93%. It stays open in ``signoff/pending``. The row rate holds at every
width: ``tests/lanes/run.sh`` gave ``row_cycles`` 71.0, 70.5 and 70.0 at 16,
24 and 32 lanes.
