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
``ldt_mbist``: the 64x64 macro's address mask stuck    survives; the kit's memory model has no
                                                       fault, so no port shows it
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
the bench, not proved equivalent.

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
``ldt_mbist``: ``low_64`` stuck at 0                   the kit's memory models have no faults,
                                                       and the initialization rewrites every
                                                       word that the tracker reads later
``ldt_kalman_engine``: window writer start without     shows only if a BIST run starts in the
issue                                                  cycle in which WGO is decoded, and then
                                                       only lengthens the next initialization
``ldt_column_summer``: the empty flag during BIST      the flag changes only while ``col_valid``
                                                       is low, and every chunk reloads it
=====================================================  =========================================

The mutants check passed again on 90b9592 in the CI run.
