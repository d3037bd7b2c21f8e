Mutation run
============

``signoff run signoff/ldt.toml --only mutants,coverage`` at commit 285f472
passed both checks. Six mutants survived, within the bars:

=====================================================  =========================================
Mutant                                                 Outcome
=====================================================  =========================================
``ldt.sv``: the test-mode AXI4-Lite reset stuck        now fails the ``axil`` run (commit dcebf74)
``ldt_kalman_engine``: a write-pipeline valid never    survives; after reset its only effect is
reset                                                  a write to R0, which reads as zero
``ldt_mbist``: the 64x64 macro's address mask stuck    survives the bench, whose memory models
                                                       have no faults, but fails the memory BIST
                                                       check on the netlist (below)
``ldt_pixel_ingress``: a queue's free flag             survives; only the ``s_pix_tready`` timing
                                                       of beats that are dropped anyway changes,
                                                       which the specification does not fix
``ldt_kalman_engine``: window writer start without     survives; the writer is always idle when
issue                                                  the start instruction is decoded
``ldt_column_summer``: the empty flag during a BIST    survives; the flag is read only behind
clear                                                  ``col_valid``, which is low then
=====================================================  =========================================

A second draw at commit 1dd925a, after the scorer was rewritten, passed
again with the four survivors below and one new one in the scorer: a bit
of the wide bar-width shift (``ldt_scorer_array.sv``, ``wide_shift2[36]``
inverted). Only some bar widths route through that bit, and the bench's
cases use widths 6 and 7; it is an open gap of the bench.

The bench gained a reset in mid-loop, BIST in mid-row and test-mode resets
for these (commit dcebf74). The four that remain change nothing at the ports
as far as these runs can show; they are listed here as known weaknesses of
the bench, not proved equivalent. One of them, ``low_64`` stuck at 0, is
now caught by the memory BIST check on the netlist, which plants faults in
the macros.

The bench then gained the ``odd_width`` run (``BAR_WIDTH`` 9) and a check in
``framing`` that ``s_pix_tready`` is never low for a dropped beat (commit
ea46881). Copies of the RTL with the ``wide_shift2`` bit flipped in lanes 2
and 12 fail ``odd_width``, and the ingress survivor fails ``framing``. The
cases of ``tests/cases`` all use a bar width of 6. The four other survivors
were applied by hand to copies of the RTL and every run still passed:

=====================================================  =========================================
Mutant                                                 Why no port shows it
=====================================================  =========================================
``ldt_kalman_engine``: ``write1_valid`` never reset    its only effect after reset is one write
                                                       to R0, which always reads as zero
``ldt_mbist``: ``low_64`` stuck at 0                   no bench run, because the kit's memory
                                                       models have no faults and the
                                                       initialization rewrites every word that
                                                       the tracker reads later; ``jtag_tdo``
                                                       shows it with a planted fault (below)
``ldt_kalman_engine``: window writer start without     shows only if a BIST run starts in the
issue                                                  cycle in which WGO is decoded, and then
                                                       only lengthens the next initialization
``ldt_column_summer``: the empty flag during BIST      the flag changes only while ``col_valid``
                                                       is low, and every chunk reloads it
=====================================================  =========================================

The mutants check passed again on 90b9592 in the CI run.

Memory BIST check on the netlist
--------------------------------

``tests/mbist_gate/run.sh`` holds bit 13 of the top word at 0 in one
512x32 macro (word 511 of ``u_band_bank5`` by default) and in
``u_kalman_cov`` (word 63), in two runs of ``test=mbist``, and each run must
read exactly that macro's fail bit. A run that skips a macro, or the end of
its address range, reads no fail bit for it. Bank 5 was kept as the default
of the earlier records, because the ten 512x32 macros share one address
sequence.

A copy of the RTL with ``low_64`` stuck at 0 was synthesized by
``flow/synth.tcl`` outside the repository, and the check was run on that
netlist, on the netlist synthesized in the same way from the unchanged RTL
(identical to the eighth run's ``build/synth/ldt.v``) and on the eighth
run's final netlist ``build/final/ldt.v`` of release 1.1. The register is
printed with bit 12 (``u_kalman_cov``) on the left.

==================  =====================  =====================  =====================
Run                 Final netlist          Synthesized            Synthesized, mutant
==================  =====================  =====================  =====================
``mbist``           ``0000000000010``      ``0000000000010``      ``0000000000010``
``mbist_stuck_5``   ``0000010000010``      ``0000010000010``      ``0000010000010``
``mbist_stuck_10``  ``1000000000010``      ``1000000000010``      ``0000000000010``
``mbist_abort``     ``0000000000010``      ``0000000000010``      ``0000000000010``
result              MBIST GATE PASS        MBIST GATE PASS        MBIST GATE FAIL
==================  =====================  =====================  =====================

On the mutant the covariance macro's ``A_BIST_MEN`` is tied low, and the
bench reports both runs of ``mbist_stuck_10``::

  first run: MBIST register 0000000000010 at done, expected 1000000000010
  second run: MBIST register 0000000000010 at done, expected 1000000000010

Each check took 333 to 342 s, of which about 300 s was the Verilator build
(``-j 4``) and 7 to 14 s each run. The mutant still survives the mutants
check of ``signoff``, whose bench compiles neither the probes nor the
planted faults.
