Clock gating and band reads
===========================

The sign-off power run of release 1.2 (ninth run, sustained tracking at
typical) gave 90.96 mW. Grouped by cell kind (``runs/power_table_release12.rst``),
flops took 45.9 mW and the clock tree 17.8 mW, while data switching in the
logic took 5.0 mW. Only the register file's 84 byte clocks were gated. The
per-register figures of that run showed 4,862 flops whose outputs changed
in fewer than 5% of the cycles, drawing 18.8 mW, and the whole Kalman
engine among them:

=======================  ==========  =====  =============================
Unit                     Flop power  Flops  Flops changing in under 5%
                                            of cycles
=======================  ==========  =====  =============================
``u_accumulator``        10.18 mW    1,379  256
``u_scorer_array``       9.12 mW     1,739  492
top-level registers      8.30 mW     2,409  1,430
``u_kalman_engine``      7.28 mW     1,566  1,566
``u_mbist``              2.47 mW     444    124
``u_band_reader``        2.22 mW     352    74
``u_column_summer``      2.03 mW     405    83
=======================  ==========  =====  =============================

The top-level registers are unit outputs that synthesis names after the
wires they drive (``col_sum``, ``pix_data``, ``bank_din``, ``state_last``
and others).

RTL changes
-----------

Each change gates registers that hold, with the load condition of those
registers as the enable (section "Clock gating" of the specification
lists every gate).

* ``ldt_kalman_engine``: one gate for the whole engine, open while it runs,
  copies settings, sends a packet or sees ``kal_start``, ``cfg_load`` or
  ``mbist_active``, and for the first edge after reset (one flop,
  ``reset_done``), where the ungated design loads ``wt_data``. Below it,
  gates for the register file (``write2_valid``), the accumulators, the
  product pipeline with the multiplier, and the window writer's
  differences.
* ``ldt_mbist``: one gate for everything but the two synchronizers and the
  request edge, open while a test is requested or runs. Each macro
  wrapper's BIST stage gets a gate opened by ``bist_en`` or
  ``stage_bist_en``, so the stage still takes the cycle in which
  ``bist_en`` falls.
* ``ldt_accumulator``: the rings and their phases stop together outside a
  clear, a fold and the carries behind it; the operand and product bank,
  the held row results and the power steps get gates of their own.
* ``ldt_scorer_array``: each pipeline stage's data is clocked by the valid
  of the stage before it, the settings shadows by ``cfg_load``, and the
  row result by a product in flight or a result not yet loaded (one flop,
  ``row_stale``).
* ``ldt_band_reader``: the job registers, the capture register (a read
  issued in the cycle before, one flop ``read_done``) and ``pix_data`` (the
  capture or its tags changed, one flop ``pixel_load``) get gates.
* ``ldt_column_summer``: the tag store, the partial sums and the output
  register get gates.
* ``ldt_pixel_ingress``, ``ldt_band_writer``, ``ldt_window_control``,
  ``ldt_state_egress``: the beat queue, the gathered bank words, the frame
  start, the window table words and the state packet get gates.
* ``ldt_band_reader``: a bank word that lies wholly beyond the window's end
  plus 16 columns is no longer read. The macros' Liberty gives 36.0 pJ for
  a read, 42.3 pJ for a write and nothing for an enabled idle cycle, and no
  macro was enabled without an access, so the band reads were the only
  memory power to recover: 450,912 of 954,936 band reads in the workload
  lay beyond the window, which the filter never uses.

Checks
------

================================  ==========================================================
Check                             Result
================================  ==========================================================
lockstep, ``make test-gating``    every unit ``GATING PASS``: each gated unit beside a copy
                                  with ``scan_en`` high compares every output every cycle
                                  (``acc_data`` after valid reads) on constrained-random
                                  inputs with resets and memory tests in mid-run
lockstep on a narrowed enable     ``GATING FAIL``, tried for each unit on a scratch copy of
                                  the RTL, for example without ``upper_pending`` in the
                                  ring enable (``GATING FAIL 549 acc_data``) and without
                                  ``kal_done`` in the engine enable
testbench on RTL                  16 of 16 runs pass, the band read change included
unit testbenches                  pass with ``scan_en`` tied low
================================  ==========================================================

Clock tree with the gates
-------------------------

The tree builder hangs every gate on a leaf of the ``clk`` tree, builds a
branch below each gate, and then balances the branches by delay buffers
on the others, from its own delay estimate. The first tree with the 45
gates (flow at e9e8d98, placement at 4 threads) was far from balanced:

==============================================  ===============================  ==========  ============
Tree                                            ``clk`` registers at slow (ns)   Tree-stage  Tree-stage
                                                                                 cells       utilization
==============================================  ===============================  ==========  ============
ninth run, no gates in ``clk``                  2.06 to 2.42, mean 2.30          68,313      57.7%
45 gates, tree builder alone                    3.03 to 4.74, mean 3.87          71,273      59.1%
same placement, gates fed from measured taps    3.58 to 4.30                     n/a
same, delay buffers removed first               1.71 to 3.17                     n/a
release attempt at de4c964, same flow           1.73 to 3.29, mean 2.27          71,210      58.9%
same placement, a ``buf_8`` at each gate        1.51 to 2.66                     n/a
==============================================  ===============================  ==========  ============

Rows with n/a ran the tree builder and the gate feeds alone, without the
stage's repairs. The group means showed the cause. With the tree builder alone, the
registers behind each gate sat between 3.21 and 4.66 ns, the Kalman
engine's earliest because its bank gates hung behind the engine's gate.
Once the delay buffers were gone and each gate was fed from the tree net
whose measured arrival met the ungated registers' mean, most groups came
within 0.2 ns of it, but three stayed late: the Kalman engine (0.95 ns,
its gate taking 0.74 ns to drive its branch and the window writer's gate
hanging behind it), the memory BIST (0.42 ns even when fed at the root,
since its compare registers lie beside all 11 macros), and the column
summer's partial sums. The attempt at de4c964 therefore inserted hold
cells on 2,707 endpoints, from −1.048 ns, and reached 58.9% at the tree
stage, over the outline's 58%; it was stopped in detailed routing with
global-route setup at −0.913 ns.

The changes at 2ae0221: every gate drives a ``sg13g2_buf_8`` beside it,
since ``sg13g2_slgcp_1`` has one size; the window writer runs on ``clk``
and each BIST compare gets a gate beside its macro, so that no gate feeds
another and no branch spans the die; and a gate may lie up to 1 mm from
its enable's driver, since the tree feeds it 0.5 to 1 ns ahead of its
registers.

Gated branches at the tree stage, after the tenth run
-----------------------------------------------------

The tenth run's tree stage (``tenth_run.rst``) left the ``clk`` registers
spread over 1.0 ns and reached 58.5%. Each change below was tried as the
tree stage alone (``flow/cts.tcl`` with its repairs) on the tenth run's
placement, in a scratch build at 7 or 8 threads, and read with the
per-gate arrival groups of the finished stage:

=======================================================================================  ====================  ==========  ======  ===========
Tree stage on the tenth run's placement                                                  ``clk`` at slow (ns)  Hold cells  Cells   Utilization
=======================================================================================  ====================  ==========  ======  ===========
tenth run (2ae0221)                                                                      1.89 to 2.90          1,843       70,067  58.5%
e1ccb86: wires estimated before the macro targets                                        1.89 to 2.92          2,255       70,479  58.7%
5b4726e: branch roots removed, buf_8 leaves to buf_2, gates on trunk nets only           1.83 to 2.75          2,110       70,277  58.4%
72aeacb less its buf_4 rule: room on every net, mean measured per trial, 1,200 um reach  2.00 to 2.69          1,937       70,106  58.3%
72aeacb                                                                                  1.93 to 2.66          2,007       70,171  58.3%
0a84907: leaves over 250 um keep buf_8                                                   1.99 to 2.71          2,054       70,218  58.3%
660d1a2: clock wire estimate refitted (twelfth run)                                      1.91 to 2.58          1,579       69,740  58.1%
b7415b7: registers over 500 um from their leaf on buffers of their own (fourteenth run)  1.91 to 2.77          1,792       69,974  58.2%
=======================================================================================  ====================  ==========  ======  ===========

What each change answered:

* The tree builder gave each gated branch a tree of ``sg13g2_buf_8`` of
  its own. The 56 branches held 1,166 of them (27,500 um2, 0.8 points of
  the core) against 482 in the rest of ``clk``. Each branch had a root
  buffer alone below the gate's output buffer, and 624 leaves of
  ``buf_8`` driving 4 to 8 registers each. The roots went, the leaves took
  ``buf_2`` (``buf_4`` over 80 um) and buffers between over at most
  150 um took ``buf_4``. The clock tree fell from 47,140 to about
  38,200 um2.
* Four gates shared one ``buf_2`` leaf net, with the macro taps beside
  them. The trials had measured that leaf with fewer taps on it, and the
  gates' registers came 0.3 to 0.6 ns late (column summer partial sums,
  pixel ingress, the Kalman engine's register file, window writer, state
  egress). Gates now hang on trunk nets of ``buf_8`` only.
* A tap kept its best measured net even when other taps had filled that
  net since, and four trunk nets came to 9 to 12 loads, over Liberty's
  fanout limit of 8, at the tree stage of 5b4726e. A net now keeps 8 loads
  at most. Trunk nets fill up, so some gates take later nets.
* The taps load the trunk. The ungated registers' mean moved from 2.08 to
  about 2.29 ns between the first trial and the end of the stage, while
  the trials still aimed at 2.08. It is now measured in each trial.
* Within 800 um the gates in the die's corners found only fourth-level
  trunk nets at 1.77 ns. The band banks 0 and 4 and their BIST compares
  came 0.45 ns after the ungated registers. The trunk's first levels, at
  0.97 ns, lie about 1,045 um from them, so a gate may now take a tap
  1,200 um away.

The spread fell from 1.0 to 0.7 ns and the hold cells from 2,255 to
about 2,000, but the stage still ends at 58.3%.

The eleventh run, which built 72aeacb, failed sign-off's clock-pin slew
behind ``buf_4`` leaves whose nets span 300 to 970 um
(``eleventh_run.rst``). At 0a84907 such leaves keep their ``buf_8``: on the
same placement the estimated slew of the worst three fell from 0.26 to
0.33 ns at slow to 0.14 to 0.17 ns, for 49 leaves that keep ``buf_8``. The
worst leaf slews left at slow are the tree builder's own ``buf_2`` leaves
(0.20 to 0.22 ns, as in the eleventh run, whose sign-off passed them).
No sign-off has run on this tree. The latest branches are
shallow ones that reach only late trunk nets: the BIST compares, band
banks 0 and 5, the window tables and the scorer's late stages, at 0.2 to
0.36 ns after the mean. Against the ninth run's tree stage, the extra
area is the gates' enables in the logic (about 5,500 um2), the clock
tree (about 6,900 um2) and the hold cells (about 8,600 um2), by the
added-cells tables of the ninth and eleventh runs, whose tree stage is
this one.

``flow/hold_classes.tcl`` on the tree-stage database of 72aeacb
(``hold_classes_tree_72aeacb.rst``) and of the ninth run
(``hold_classes_tree_ninth.rst``) takes the delay cells out and classes
the endpoints that then miss hold at fast. They grew from 1,642 to
1,844, and their need grew more than their count:

* the macros' data inputs need 0.143 ns on average, against 0.099 ns
  (functional), and 0.192 against 0.157 ns (BIST). The macro targets
  follow the read data's capture registers, while the inputs are
  launched from registers behind other gates, which may sit earlier (the
  launching groups were not listed);
* scan shift into ``SCD`` needs cells at 88 endpoints, against 25, where a
  chain passes between gated groups;
* 68 inputs to ``clk`` registers need 0.067 ns, against none, since their
  budgets refer to the mean of ``clk`` and some gated groups sit 0.3 ns
  before it.

Feeding the gates of the registers that launch into a macro with that
macro's clock in view, rather than with the ungated mean alone, is the
next step; it was not tried.

Clock wire estimate refitted, after the eleventh run
-----------------------------------------------------

On the eleventh run's routed database the extracted clock nets were read
against their half-perimeter (SPEF at slow, divided by its 1.12 scaling):

==================  =====  ==================  =================
Half-perimeter      Nets   Capacitance per um  Resistance per um
==================  =====  ==================  =================
under 100 um        1,732  0.188 fF            4.65 ohm
100 to 400 um       792    0.179 fF            2.13 ohm
400 to 800 um       78     0.168 fF            1.09 ohm
over 800 um         32     0.144 fF            0.71 ohm
over 400 um, all    110    0.157 fF            0.92 ohm
==================  =====  ==================  =================

Under 400 um the resistance per micron is that of vias and pin access and
wire resistance hardly counts, as with the signal fit. The estimate had
taken 1.5 ohm per micron for every clock net, fitted before the gating,
when the trees routed mostly on Metal2 and Metal3; the long gate feeds
now route higher. The estimate now takes 0.9 ohm per micron (0.160 fF
kept), which is what the long feeds show.

A trial of the tree stage and global route at 7 threads on the eleventh
run's placed database, with only this change, gave (in brackets the tree
stage of 06b985d, the commit before the change, on the same placement):

* tree stage: 69,740 cells (70,218), 58.1% (58.3%), setup −0.012 ns
  (−0.022), hold at fast +0.041 ns (+0.022), ``clk`` registers 1.91 to
  2.58 ns (1.99 to 2.71), 1,578 hold cells of 25,768 um2 (2,054 of
  33,541 um2), 2,491 clock tree buffers (2,492);
* global route: setup −0.700 ns (−0.774), TNS −64.37 ns (−67.84), hold at
  fast +0.010 ns (+0.009), 295 antenna diodes (278).

Its detailed routing did not end, so the routed clock arrivals of the
trial were not compared with the estimate. The change was then built from
an empty ``build/`` as the twelfth run (``twelfth_run.rst``), whose tree
stage gave these figures again at 8 threads. The fourteenth run's far
buffers (``fourteenth_run.rst``) then made the latest registers 0.19 ns
later and took the tree stage's hold cells back up to 1,792.

Measured saving
---------------

The estimate from the workload's closed shares was 34 mW of flop and tree
power. On the tenth run's routed database (``tenth_run.rst``) the sign-off
power check read 43.5 mW against 90.96 mW for release 1.2: flops 27.8 mW
less, the clock tree 7.7 mW less and the macros 9.7 mW less, the last
from the band reads left out. On the eleventh run's final database
(``eleventh_run.rst``, ``power_table_eleventh.rst``) it read 42.8 mW:
flops 27.9 mW less, the clock tree 8.5 mW less, the macros 9.7 mW less.
