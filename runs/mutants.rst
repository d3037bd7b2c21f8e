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

Survivors of the clock gates
----------------------------

After the clock gates were added to ``u_mbist`` and the SRAM wrappers, the
mutants check passed with two new survivors beside ``low_64`` and the window
writer start. Each was applied by hand to a copy of ``rtl/``, and the unit
and gating tests of the memory BIST were run on the copy (``RTL_DIR``) and on
the unchanged RTL.

Mutant 10 holds the next value of ``request_seen`` at 0 in ``IDLE``
(``ldt_mbist.sv`` line 156). The bench loads MBIST only through the TAP,
which raises the select no later than the request, so no request reaches the
controller while the select is low. On the mutant such a request is
acknowledged but stays pending, so its return is never acknowledged and a
later select alone starts a run. ``tb_mbist`` now drives a second controller
(``u_handshake``) at its ports. Three request toggles with the select low
must each be acknowledged within 8 ``clk`` cycles without ``mbist_active``,
the select alone must then start nothing, and a request with the select must
open a run that leaving the select closes. The gating test fails on this
mutant as well, because the always-clocked copy clears ``request_seen`` in
every idle cycle and the gated copy does not.

Mutant 104 removes the asynchronous reset of ``stage_bist_en`` (applied to
``ldt_sram_512x32``, so all ten 512x32 wrappers lose it). ``A_BIST_EN`` then
stays high from the fall of ``rst_n`` until the next ``clk`` edge, at which the
stage loads the low ``bist_en``, and the bench samples the pins at edges
only. ``tb_mbist`` now asserts ``rst_n`` in mid-run, with ``A_BIST_EN`` high at
all 11 macros, and checks every BIST input of every macro 1 ns later.
``tests/gating/mbist/run.sh`` first runs its bench with
``+verilator+rand+reset+2 +power_up``, in which ``rst_n`` falls at 1 ns,
before the first ``clk`` edge, and every stage output of both copies must be
low at 2 ns. That run fails if no ``A_BIST_EN`` started high, and the lockstep run
repeats the check 1 ns after each of its resets.

=================================  ======================  ==================================================  ========================
Mutant                             Test                    On the mutant                                       Unchanged RTL
=================================  ======================  ==================================================  ========================
10, ``request_seen`` at 0 in IDLE  ``tb_mbist``            FAIL 696000 falling request without select:         PASSED, 2,938,758 checks
                                                           acknowledge 1, request 0 (3 errors)
                                   ``tests/gating/mbist``  GATING FAIL 9477 mbist_acknowledge (seed 1)         GATING PASS
104, ``stage_bist_en`` not reset   ``tb_mbist``            FAIL 1013798000 BIST pins at rst_n before an edge:  PASSED, 2,938,758 checks
                                                           en 01111111111 (1 error)
                                   ``tests/gating/mbist``  GATING FAIL 0 A_BIST_EN 0 high in reset (power-up,  GATING PASS
                                                           seeds 1 to 6)
=================================  ======================  ==================================================  ========================

Seed 1 of the power-up run starts 14 of the 22 stages of the two copies with
``A_BIST_EN`` high. Without ``+verilator+rand+reset+2`` the same run reports
``GATING FAIL 0 no A_BIST_EN high before rst_n``. On mutant 104 the lockstep
run alone also fails, at its first reset inside a run (cycles 15,084, 36,755
and 15,110 for seeds 1 to 3). Both mutants still survive the mutants check of
``signoff``, whose bench runs neither test. The mutants check was not run
again.
