# Estampie-LDT

Estampie-LDT (level `ldt`) is the lane-marking tracker of a lane-keeping
camera ASIC. It scores every row of an 8-bit bird's-eye view of 512 by 512
pixels inside two search windows, fits a cubic to each lane marking, updates
a clothoid road state once a frame with a fixed-point Kalman filter, sends
the state on an AXI4-Stream and writes the next frame's windows into a
ping-pong table. It is one flat block in IHP SG13G2 at 115 MHz with 11 SRAM
macros, taken from SystemVerilog to layout by its own Yosys and OpenROAD Tcl
flow driven by make, with full scan, memory BIST and an IEEE 1149.1 TAP.

![routed layout](runs/layout_twentysixth.png)

The picture is the twenty-sixth run's final layout (`runs/twentysixth_run.rst`).

Release 1.5 is the twenty-sixth run's layout, and it is **not signed
off**. A fresh clone of bc2aaf0 ran `make final THREADS=14` from an empty
`build/` through the ECO. At 8ffc9de, whose code of every stage before
the final one is the same, make redid the final stage alone, and `make
signoff THREADS=8 SIGNOFF_ARGS=--release` ran on that build folder; the
GDS and the hand-off views are of 8ffc9de. This is no `make signoff` in
one piece from an empty `build/`. The release run of sign-off gave
SIGNOFF PASS, 29 passed (`runs/twentysixth_run.rst`): setup +0.064 ns
at slow and hold +0.060 ns at fast in every mode, every loaded net whole
(`parasitics` 3 of 3), the worst register clock-pin slew 149.67 ps at
typical against 150 ps (`clocks` 44 of 44), and sustained tracking at
43.22 mW. The project's own checks fail on the
memory BIST netlist run with a fault planted in `u_band_bank5`, on the
clock advance of five macros, on read capture at four macros and on
utilization (see "Open"), so by the requirements the release is not
signed off.

The flow puts an antenna diode beside every macro input and beside every
gate that a macro output drives before global routing, and the ECO's
legalization keeps them there. `make own-checks` holds every macro diode
of the final layout to its place from global routing
(`flow/checks/diodes_kept.py`), and `make antenna-check` holds the final
GDS to the kit's ratio limit with the SRAMs' own wire and gates, a driver
or diode counting only from the metal that joins it. On release 1.5 none
of the 2,600 macro diodes moved, and `make antenna-check` passed on its
final GDS: no gate inside a macro over 200, and four standard-cell gates
at 200.7 and 200.9 up to Metal4, which stand under 220.

Each ECO round routes again, besides the nets whose pins or cells
changed, every net whose Metal1 wire or Via1 lies under a cell that the
round placed, moved or resized (`flow/eco_reroute.tcl`). Each round reads
its own extraction for nets unrouted or in pieces
(`flow/checks/spef_opens.py`), routes those again in a session of its
own, and is dropped if one stays open; `make own-checks` reads the final
extraction the same way. In release 1.5 the `electrical` round left
`net33765`, the tie-high net of six `u_band_bank3` inputs, in pieces,
and its session of its own joined it; the final extraction reads all
72,491 nets whole. The extraction does not join a wire end that lies
inside another wire of the net where the net's vias stand
(`runs/twentysixth_run.rst`); the flow does not change the router's
wires for it. The `clock_leaves` round gives registers over the slew
limit and over 200 um from their leaf a copy of the leaf, or the leaf
itself, on free sites near them, and the final stage gives a net that
bears an instance's name, such as that round's `eco_clock_N`, a name of
its own (`flow/net_names.tcl`).

Release 1.4 (dc94e9c, the twentieth run's database,
`runs/twentieth_run.rst`) breaks the kit's antenna rule at two SRAM
address inputs, `u_band_bank4`'s and `u_band_bank0`'s `A_ADDR[5]`, at
ratios of 223 and 221 on Metal3 against 200; `make antenna-check`, which
came after it, was not run on that GDS. Release 1.5 replaces it.

Release 1.3 (4b342b7, the sixteenth run) gave SIGNOFF PASS with
`--release` from `make signoff` in one piece, but its own checks failed
on the same memory BIST netlist run, a read-net buffer and a clock
advance, so by the requirements it was not signed off either. Release
1.2 was signed off at the ninth run (`runs/ninth_run.rst`, commit
5de7bc0).

## Targets and results

The table below is release 1.2's. Release 1.3 stands against the same
targets in the next table.

Figures come from the ninth run's sign-off (`runs/ninth_run.rst`):
`signoff run --release` through `make signoff THREADS=8`, on the database
that `make` built from an empty `build/` and the ECO's last round. Sign-off timing is at the slow
corner (1.08 V, 125 C, capacitance 1.12 times nominal), the typical corner
and the fast corner (1.32 V, −40 C, capacitance 0.88 times nominal) with 5%
derate, 0.26 ns setup and 0.05 ns hold uncertainty, on parasitics
extracted by the sign-off command.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns) in every mode | func, capture, mbist: WNS +0.054 ns at slow, +2.444 ns at typical, +3.194 ns at fast; shift +5.566 ns at slow | met |
| Hold | every mode and corner | +0.217 ns at slow, +0.117 ns at typical, +0.061 ns at fast | met |
| Recovery, removal | every mode and corner | recovery +3.533 ns at slow on the core reset tree, removal +0.320 ns at fast | met |
| Electrical | Liberty and SDC limits, data transition 1.2 ns | `electrical` 37 of 37; 0 pins over a limit | met |
| Clock trees | latency near the mean at ports, sharp edges, macros 0.3 to 0.5 ns ahead | `clocks` 44 of 44, worst clock-pin slew 138.0 ps at typical; macros 0.329 to 0.464 ns ahead at slow | met |
| DRC, LVS | kit decks clean | `drc` 3 of 3, 0 markers (the `--release` run leaves out the kit's extra rules at this size, and no run with them was made on this database); `lvs` 11 of 11 | met |
| Routing | no violation, Metal2 to Metal5 | `routing` 6 of 6, `antenna` 1 of 1, global route overflow 0 | met |
| Gate-level simulation | bench on both netlists, shift and memory BIST on the final netlist | `gatesim` 22 of 22; shift through all 10 chains and memory BIST (pass, and faults planted at the top word of `u_band_bank5` and `u_kalman_cov`, each seen on its own fail bit through `jtag_tdo`) pass on the final netlist | met |
| Power, IR drop | heavier workload, drop within 1.6% | sustained tracking 91.0 mW at typical, drop at most 0.40%; memory test on all macros 88.4 mW, 0.39% | met |
| Sustained rate | one row per 80 cycles | `row_cycles`, specification, "Row and frame budgets" | met |
| Frame loop | 6,000 cycles | `frame_loop_cycles`, specification, "Row and frame budgets" | met |
| Memory BIST | 50,000 cycles | `mbist_cycles` 5,163 | met |
| Size | about 32,000 placed instances at first, about 63,000 as corrected at first synthesis | 64,321 placed (53,975 synthesized cells); 68,789 routed with ties, hold cells and antenna diodes | met (corrected plan) |
| Outline | die 2,706 x 1,353 um, 56 ± 2% utilization | 2,706 x 1,353 um; 56.1% placed, 57.8% on the final database | met |
| Scan | 10 chains within 5 flops, hops at most 200 um | 916 to 917 flops, 30 lockup latches; longest hop 175.4 um after placement, 176.2 um on the final database | met |
| Read capture | each macro's capture registers within 100 um | 23.3 to 68.5 um for all 11 macros | met |
| Testbench, mutants, coverage | bench passes; 85% and 70%; 90% of lines and branches | `bench` 16 of 16, `mutants` 2 of 2, `coverage` 3 of 3 | met |
| Constraints, crossings | `sdc`, `constrained`, `exceptions`, `crossings` | `sdc` 40 of 40, `constrained` 33 of 33, `exceptions` 3 of 3, `crossings` 15 of 15 | met |
| Equivalence | RTL, synthesized and final netlists | `equiv` 6 of 6; `rtl` 7 of 7, with 49 of 29,642 points resting on 20,000 random cycles | met |

Release 1.5, the twenty-sixth run (`runs/twentysixth_run.rst`): the ECO
of bc2aaf0 from an empty `build/`, the final stage and sign-off of
8ffc9de:

| Target | Specification or aim | Twenty-sixth run | State |
|---|---|---|---|
| Verdict | SIGNOFF PASS with `--release` from `make signoff` in one piece | SIGNOFF PASS, 29 passed, with `--release`; not one `make signoff` from an empty `build/` | met on this layout; open in one piece |
| Setup at slow | every mode; +0.10 ns aimed at | func, capture, mbist +0.064 ns; shift +5.352 ns; `slack` 78 of 78 | met (aim missed by 0.036 ns) |
| Hold at fast | every mode; +0.05 ns aimed at | +0.060 ns | met |
| Clock-pin slew | 150 ps at typical | 149.67 ps, 0.33 ps inside the limit; `clocks` 44 of 44 | met, no margin |
| Parasitics | every loaded net routed whole | `parasitics` 3 of 3; own open check: 72,491 nets, none open | met |
| Antenna ratio | 200, up to 220 may stand, macros' own wire and gates counted | `make antenna-check` passes: no gate inside a macro over 200; four standard-cell gates at 200.7 and 200.9 up to Metal4 | met |
| Macro antenna diodes | where global routing placed them | 2,600, none moved, turned or missing | met |
| Macros ahead of capture | 0.3 to 0.5 ns | own check: six macros 0.321 to 0.477 ns; `u_band_bank1` 0.690, `u_band_bank7` 0.623, `u_band_bank0` 0.509, `u_win_table0` 0.235, `u_win_table1` 0.233 ns | missed |
| Power, sustained tracking | 75 mW aimed at | 43.22 mW at typical, IR drop 0.19% | met |
| Power, memory test | no higher than 88.3 mW | 44.11 mW, IR drop 0.19% | met |
| Final utilization | 56 ± 2%; 57.7% aimed at | 59.3% (own check) | missed |
| Read capture | registers within 100 um of the pin, no buffer over 50 um from it | `u_band_bank2` 101.9 um to a register; buffers at 80.4 um (`u_win_table0`), 56.6 um (`u_win_table1`) and 55.7 um (`u_kalman_cov`); the other seven pass | missed |
| Before the ECO | routed setup −0.3 ns or better, under 50 pins over a limit | −0.906 ns, 156 pins | missed |
| ECO rounds | each within 20 minutes | `electrical` 58 minutes, the ECO 3 h 09 min at 14 threads | missed |
| Frame loop | 6,000 cycles | `frame_loop_cycles` 5,088 (bench `workload`) | met |
| Scan, X states, views | own checks | pass | met |
| Memory BIST on the final netlist | own check | `mbist`, `mbist_stuck_10` and `mbist_abort` pass; `mbist_stuck_5` fails | missed |

Release 1.3, the sixteenth run at 4b342b7 (`runs/sixteenth_run.rst`), in
one piece from an empty `build/`:

| Target | Specification or aim | Sixteenth run | State |
|---|---|---|---|
| Verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 passed | met |
| Setup at slow | every mode; +0.10 ns aimed at | func, capture, mbist +0.092 ns; shift +5.566 ns; `slack` 78 of 78 | met (aim missed by 0.008 ns) |
| Hold at fast | every mode; +0.05 ns aimed at | +0.064 ns | met |
| Clock gating checks | every corner | the gates' `GATE` and `SCE` checks count among `slack`'s endpoints, which pass; not listed apart | met, not listed |
| Clock-pin slew | 150 ps at every corner and mode | 146.9 ps at typical; `clocks` 44 of 44 | met |
| Macros ahead of capture | 0.3 to 0.5 ns | own check: ten macros 0.356 to 0.471 ns; `u_kalman_cov` 0.251 ns | missed |
| Power, sustained tracking | 75 mW aimed at | 43.2 mW at typical, IR drop 0.19% | met |
| Power, memory test | no higher than 88.3 mW | 44.1 mW, IR drop 0.20% | met |
| Final utilization | 56 ± 2%; 57.7% aimed at | 58.6% | missed |
| Read nets | no buffer over 50 um from the pin | `u_win_table0` 98.5 um toward its capture registers; `u_kalman_cov` and the other nine pass | missed |
| Before the ECO | routed setup −0.3 ns or better, under 50 pins over a limit | −0.869 ns, 136 pins | missed |
| ECO rounds | each within 20 minutes | 5.1 to 16.3 minutes, 86 in all | met |
| Whole `make signoff` | within 4 hours at 8 threads | 2 h 24 min | met |
| Frame loop | 6,000 cycles | `frame_loop_cycles` 5,088 (bench `workload`); longest update loop 5,158 cycles over every operand (specification, "Cycle budget") | met |
| Scan, X states, views | own checks | pass | met |
| Memory BIST on the final netlist | own check | `mbist`, `mbist_stuck_10` and `mbist_abort` pass; `mbist_stuck_5` fails | missed |

The planned size was first estimated at about 32,000 placed instances and
corrected at first synthesis to about 63,000 at `SCORER_LANES` 16, after
three reductions in the Kalman engine, scorer and accumulator
(`runs/sizing.rst`); no logic was added or removed to move the count.

The RTL was frozen at commit 90b9592. Three changes followed, each with
its reason recorded in `runs/`: the BIST register stage beside each macro
(567bad6), `keep` on every flop in synthesis for the `rtl` check
(1db9639), and the clock gating with the band reads cut to the window
(2b1379a to 2ae0221, `runs/clock_gating.rst`).

## Power and clock gating

In release 1.2 the clock took about 63 of 91 mW in the sustained-tracking
workload: 45.9 mW in the flops and 17.8 mW in the tree, against 5.0 mW of
switching in the logic (`runs/power_table_release12.rst`, generated by
`flow/power_table.py`). Release 1.3 stops the clocks of registers that
hold with 56 gates in the `clk` tree, each enabled by its registers' load
condition with `scan_en` as test enable, and no longer reads band words
beyond the window's end plus 16 columns (specification, "Clock gating"
and "Reads for one window"). Each gated unit runs beside a copy with every
gate open in a lockstep test (`make test-gating`). The sign-off power
check on the sixteenth run's final database gave 43.2 mW at typical on
the sustained-tracking workload, against 90.96 mW in release 1.2 and under
the 75 mW aimed at. The IR drop was 0.19%. The memory-test workload gave
44.1 mW against 88.44 mW (`runs/power_table_sixteenth.rst`):

| Kind | Release 1.2 (ninth run) | Sixteenth run |
|---|---|---|
| flops | 45.94 mW | 18.12 mW |
| clock tree | 17.77 mW | 9.52 mW |
| clock gates | 0.07 mW (84) | 0.22 mW (140) |
| macros | 17.86 mW | 8.14 mW |
| logic | 5.03 mW | 3.62 mW |
| buffers and delay cells | 4.21 mW | 3.54 mW |
| total | 90.96 mW | 43.22 mW |

## Closure before the ECO

A rebuild of 69a063e from an empty `build/` showed that the flow closed
only in its ECO, and that the ECO's router could stall for over an hour.
The seventh run's changes move closure ahead of routing:

* the wire estimate is fitted to extracted routed wires (specification,
  "Wire estimate"); on one routed database the tree stage's estimate read
  the worst 100 routed endpoints 0.062 ns better on average than
  extraction, 91 of them within 0.2 ns;
* every mode's SDC limits data transitions to 1.2 ns (specification,
  "Transition limit"), and the placement and tree stages repair to it;
* the core and AXI resets are designed buffer trees (`flow/reset_tree.tcl`,
  specification, "Reset distribution");
* the flow leaves `test_mode` free for repair and times no path from it,
  gives `scan_en` its shift budget, and repairs setup by sizing after hold
  repair at the tree stage;
* `optimize_mirroring` moved to global routing, after which the tree and
  global route stages repeat to the byte (`runs/repeatability.rst`); the
  eighth run's routed database equals the seventh run's to the byte.

The ECO's hold and electrical rounds may cost setup down to −0.3 ns, the
first setup round may add pins over a limit that the electrical rounds
after it mend, and the last setup round mends its own (`runs/eighth_run.rst`).

| Stage (flow's view at slow) | Ninth run (ff5592f) | Eleventh run (72aeacb) | Twelfth run (660d1a2) | Fourteenth run (b7415b7) | Sixteenth run (4b342b7) | Twentieth run (5cdc9c8), new rounds by hand (c2849bc) |
|---|---|---|---|---|---|---|
| tree | 57.65%, setup 0.000 ns, hold at fast +0.050 ns, 0 pins | 58.3%, setup +0.002 ns, hold at fast +0.037 ns, spread 0.73 ns | 58.1%, setup −0.012 ns, hold at fast +0.041 ns, spread 0.67 ns | 58.2%, setup +0.004 ns, hold at fast +0.037 ns, spread 0.86 ns | 58.4%, setup +0.003 ns, hold at fast +0.025 ns, spread 0.80 ns | 58.7%, setup +0.001 ns, hold at fast +0.045 ns, spread 0.67 ns |
| global route | setup −0.609 ns, TNS −57.18 ns, 284 diodes | setup −0.679 ns, TNS −57.61 ns, 247 diodes | setup −0.700 ns, TNS −64.37 ns, 295 diodes | setup −0.657 ns, TNS −60.04 ns, 233 diodes | setup −0.685 ns, TNS −61.88 ns, 312 diodes | setup −1.511 ns, TNS −62.08 ns |
| detailed route | setup −0.359 ns, TNS −5.25 ns, 123 pins | setup −0.406 ns, TNS −6.30 ns, hold at fast −0.038 ns, 147 pins | setup −0.289 ns, TNS −4.07 ns, hold at fast −0.003 ns, 122 pins | setup −0.360 ns, TNS −7.41 ns, hold at fast −0.035 ns, 134 pins | setup −0.869 ns, TNS −15.16 ns, hold at fast −0.018 ns, 136 pins | setup −0.577 ns, TNS −13.77 ns, hold at fast −0.045 ns, 142 pins |
| ECO | eight rounds in 123 minutes; setup +0.031 ns, hold at fast +0.046 ns | nine rounds in 89 minutes, `design_hold` dropped: setup −0.133 ns, hold at fast +0.049 ns, 2 pins | nine rounds in 61 minutes, `design_hold` dropped: setup −0.085 ns, hold at fast +0.045 ns, 3 pins | nine rounds in 65 minutes, `design_hold` kept: setup +0.054 ns, hold at fast +0.034 ns, 2 pins | nine rounds in 86 minutes, `design_hold` kept: setup −0.060 ns, hold at fast +0.046 ns, 5 pins | nine rounds in 111 minutes, `design_hold` dropped: setup −0.235 ns, hold at fast +0.047 ns; then `setup_paths` and `clock_leaves` by hand: setup +0.058 ns, hold at fast +0.018 ns, 2 pins |
| sign-off setup at slow, hold at fast | +0.054 ns, +0.061 ns | +0.075 ns, +0.060 ns | +0.112 ns, +0.062 ns | +0.113 ns, +0.062 ns | +0.092 ns, +0.064 ns | −0.026 ns, +0.057 ns; with the new rounds +0.107 ns, +0.041 ns |

## Open

* Antennas: on release 1.5 four standard-cell gates stand over the
  ratio of 200 and under 220, which `make antenna-check` lists and
  passes: `_91250_` (`sg13g2_mux2_1`) at 200.9 up to Metal4 on two gates
  and `wire32594` (`sg13g2_buf_1`) at 200.7 up to Metal4 on two gates.
* The extraction's unjoined wire end: in release 1.5 the ECO's
  `electrical` round left the stub of the diode `antenna_macro_725` on
  `net33765` apart from the rest of the net in its extraction, though
  the wire touches. On a copy of that round's database the extraction
  joined it once the Metal2 path that the stub ends inside was split at
  that point (`runs/twentysixth_run.rst`); the rule inside the tool was
  not read, and the flow does not split the router's paths. The round's
  routing of its open nets in a session of their own mended the net, and
  the open check and the drop of a round that stays open remain the only
  guard.
* Clock-pin slew: 149.67 ps at typical against 150 ps, 0.33 ps inside,
  at `bank_addr[46]_reg/CLK`, one of the eight registers of
  `clkbuf_leaf_120_clk_regs` (`sg13g2_buf_2`,
  registers within about 175 um of half-perimeter); the ECO's
  `clock_leaves` round acts only on registers over 200 um from their
  leaf, and a rebuild that differs from the tree stage on may cross the
  limit.
* Memory BIST on the final netlist (`make own-checks`,
  `tests/mbist_gate/run.sh`): on the final netlist of release 1.5
  (`runs/twentysixth_run.rst`) `mbist_stuck_5` (seed 2, bit 13 of word 511
  of `u_band_bank5` stuck at 0) read the right MBIST register but ended
  `BENCH FAIL`, its workload packet 0 differing from the expected one
  (offset `fff87906` for `fff87883`), as in releases 1.3 and 1.4; `mbist`,
  `mbist_stuck_10` and `mbist_abort` passed. Its cause was traced on the RTL
  over 200 random start states, of which 52 failed the bench case of
  `mbist_stuck_5`. When the reset synchronizer's second flop
  (`u_core_reset_sync.second`) starts at 0, `core_rst_n` is low from the
  start and never falls, so the simulation clears an asynchronously
  reset flop only at a clock edge inside the reset. The BIST stage flops
  beside each macro and the MBIST controller run on clocks that are gated
  off during the reset, so they keep their random start values: a
  `stage_bist_men` of 1 then stands at a macro when `A_BIST_EN` rises,
  or a `stage_bist_en` of 1 falls at a clock edge inside the reset, and
  the pin probe reports both. Every failing start state had that flop at
  0. In silicon the clear acts on the level of `RESET_B`. Holding the
  BIST enables low while `rst_n` is low and opening the controller's
  gate during the reset cleared 199 of the 200 start states on the RTL;
  the accumulator's fold registers fail the same way for one start
  state, and on the fifteenth run's netlist two start states still
  differ in the last bits of the first packet, from a unit that was not
  isolated. That mend is not part of this release.
* Release 1.5 has no `make signoff` in one piece from an empty
  `build/`: its stages up to the ECO ran at bc2aaf0 and its final stage
  and sign-off at 8ffc9de, on the same build folder
  (`runs/twentysixth_run.rst`).
* The macros' clock advance: the own check read five macros outside 0.3
  to 0.5 ns on release 1.5 (`u_band_bank1` 0.690, `u_band_bank7` 0.623,
  `u_band_bank0` 0.509, `u_win_table0` 0.235 and `u_win_table1`
  0.233 ns) and six within it (0.321 to 0.477 ns). The ECO's
  `design_hold` round, which sets the advance on the routed wires, was
  dropped, since it took setup to −0.372 ns. In the sixteenth
  run, whose `design_hold` was kept, `u_kalman_cov` read 0.251 ns and the
  other ten 0.356 to 0.471 ns. The flow sets and measures the advance
  against all the registers that it counts behind a macro's read data,
  the own check against the registers that the read data reaches through
  buffers alone (`runs/thirteenth_run.rst`, `runs/fourteenth_run.rst`);
  the sixteenth run's difference was not traced.
* Final utilization over the outline's 56 ± 2%: 59.3% on release 1.5
  (own check), 58.9% on the release 1.4 database, whose 96-bit
  accumulators added 64 accumulator and 16 addend flops, 58.6% in the
  sixteenth run, 58.3% in the fourteenth, 58.2% in the twelfth (57.8% in release
  1.2). The sixteenth run's mapping of the Kalman product for half the
  period added 1,581 um2. Four attempts at the
  tree stage took it from 58.7% to 58.1% on the same placement
  (`runs/clock_gating.rst`):
  - trimming the gated branches' trees;
  - hanging the gates on trunk nets only;
  - re-aiming the gate feeds;
  - refitting the clock wire estimate to the extracted clock nets, which
    cut the tree stage's hold cells from about 2,050 to 1,579.

  It stays open in `signoff/pending` with 58.2% as the best final figure
  (twelfth run). The gating's own cost limits it: the enables' logic
  (about 5,500 um2), clock trees about 6,900 um2 larger than release
  1.2's, and hold cells at the tree stage (`runs/added_cells_twelfth.rst`).
* Read capture: on release 1.5 `u_band_bank2`'s farthest capture
  register stands 101.9 um from its pin (`A_DOUT[10]`), against 100 um,
  and buffers stand 80.4 um (`u_win_table0`, `A_DOUT[16]`), 56.6 um
  (`u_win_table1`, `A_DOUT[27]`) and 55.7 um (`u_kalman_cov`,
  `A_DOUT[50]`) from the pin toward the registers, against 50 um; the
  other seven macros pass.
* Routed setup before the ECO: −0.906 ns with 156 pins over a limit in
  the twenty-sixth run, −0.577 ns with 142 pins in the twentieth run, on the window writer's carry chain, −0.869 ns with
  136 pins in the sixteenth run, on a window writer load-enable net behind eight
  placement `sg13g2_buf_1`, −0.360 ns with 134 pins in the fourteenth run, −0.289 ns with 122 pins in the twelfth, against
  −0.3 ns and 50 pins aimed at.
* The ECO's `setup` rounds size without buffer removal (6565068): a
  buffer removal stopped the ECO of 06b985d with RSZ-0074, an error of the
  incremental global route (`runs/twelfth_run.rst`). The error itself was
  not traced inside the tool.
* Sign-off setup at slow differs from the flow's last view: release
  1.5 read −0.001 ns in the flow and +0.064 ns at sign-off; the
  twentieth run's final database read −0.235 ns in the flow and
  −0.026 ns at sign-off, and the release 1.4 database +0.058 and
  +0.107 ns; the fifteenth run read −0.455 ns in the flow and −0.129 ns at sign-off, the
  sixteenth −0.060 and +0.092 ns; the thirteenth ended its ECO 0.020 ns
  better than the twelfth in the flow's view and 0.051 ns worse at
  sign-off.
* `runs/signoff.csv` holds release 1.5's figures from a record run of
  the checks that give them, on the twenty-sixth run's final database
  (`runs/twentysixth_run.rst`).
* Weaknesses of the tests and documents:
  - the window position wraps modulo 4,096 columns: in the reference
    model, `INIT_OFFSET` 0x1000_0000 (4,096 columns) gave windows inside
    the image rather than the empty word. The RTL was not checked;
  - the float reference filter of `model/test_kalman.py` takes δ without
    saturation and does not saturate the state, so the saturation tests
    compare with it only after the covariance has been reloaded;
  - the RESTART test drives one timing, the cycle that had failed, with
    `restart` as a two-cycle `clk` pulse at the unit, and the STATUS test
    drives the events at the unit, not from the ports;
  - the least `KAL_SIGMA2` stated in the specification rests on a bound
    of the rounding of `h·P·hᵀ` that was shown for small `|h|` and
    checked beyond that by model runs alone; `model/test_kalman.py`
    drives the filter with 0x6400, below it, at row weights far under the
    largest;
  - the Kalman engine clears the sign count of NRM for an accumulator
    beyond 64 bits, but NRM reads no such value in any loop of the unit
    vectors, so that branch is not exercised;
  - the accumulators' 96 bits rest on the bound in the specification
    (one pass a cycle within 6,000 cycles); the reference model raises
    where a value leaves 96 bits, and no test reached it.
* The release check of 6eb7627 differed from the ninth run from the tree
  stage on; two repeats of the tree stage and of global route from the
  ninth run's placement gave byte-identical databases, so the cause lies
  before the tree stage or in the thread count, and was not found. The
  twelfth and thirteenth runs repeated every stage up to routing to the
  byte.
* Known weaknesses stand in `runs/eighth_run.rst`, `runs/ninth_run.rst`,
  `runs/tenth_run.rst`, `runs/eleventh_run.rst` and the later run records:
  - ECO rounds are judged by counts of pins, not by which pins;
  - all rounds but the last count antenna diodes as fanout where
    sign-off does not;
  - the mutants `u_kalman_engine.issue` and `u_mbist.low_64` survive the
    locked bench (the memory BIST gate test catches the second);
  - the own clock slew check measures nothing, since no SDC sets a
    clock-path limit, so only sign-off caught the clock-pin slews.

## Release 1.5

Not signed off (see the top of this file and "Open"): sign-off gave
SIGNOFF PASS, 29 passed, with `--release`, but the own checks fail on the memory BIST netlist run,
the macros' clock advance, read capture and utilization. The GDS and the
hand-off views are of 8ffc9de, built from the twenty-sixth run's final
database. Runs after release 1.4, each begun from a fresh clone with an
empty `build/`, with antenna diodes at the macros (`runs/twentysecond_run.rst`,
`runs/twentyfifth_run.rst`, `runs/twentysixth_run.rst`):
- the twenty-second run, 8d99a28, diodes legalized away from their pins:
  its ECO's `electrical` round stopped at its limit of 5,400 s;
- the twenty-third run, 43d3c52, diodes beside the pins: ended by a stop
  of the machine in its ECO, whose last rounds were then run by hand;
  the antenna check failed on its final GDS (233.0 in `u_band_bank3`);
- the twenty-fourth run, e612828 and from its ECO e877668, `make
  signoff`: antenna check passed, sign-off failed `parasitics` and
  `clocks`;
- the twenty-fifth run, 448743e to detailed routing, its ECO at 1425a3f
  to the `hold` round and by hand at b181389 and 764fee0 after it
  (`runs/twentyfifth_eco_rest.sh`): not finished, no sign-off;
- the twenty-sixth run, bc2aaf0 through the ECO and 8ffc9de for the
  final stage and sign-off (`runs/twentysixth_run.rst`): release 1.5.

Release 1.5 was made by the flow alone, with no ECO script or patch
outside it. `runs/twentyfifth_eco_rest.sh` holds the commands that ran
the twenty-fifth run's ECO by hand at b181389, from its `electrical`
round on; release 1.5 does not need it, and it is not part of the build
or of CI. `runs/twentysixth_wire_dump.tcl` and
`runs/twentysixth_stub_split.tcl` are the diagnostics of the unjoined
wire end, run on a copy of the twenty-sixth run's `electrical` round
database, and `runs/twentysixth_typ_slew.tcl` the typical-corner read of
clock-pin slews, outside the build and CI.

## Release 1.4

Not signed off, and its GDS breaks the kit's antenna rule at two SRAM
address inputs (see the top of this file). Runs from empty
builds, each from a fresh clone, after the sixteenth
(`runs/seventeenth_run.rst`, `runs/twentieth_run.rst`):
- the seventeenth run, bbb27e8, with exact accumulation in the Kalman
  engine: ended by a stop of the machine in its ECO;
- the eighteenth run, a70faa8, with the window writer's cones mapped for
  half the period: stopped in its ECO at detailed-route setup −2.475 ns;
- the nineteenth run, ede6f08 fast-forwarded to 5cdc9c8 during global
  route: ended by the same stop of the machine;
- the twentieth run, 5cdc9c8, to its final database: sign-off failed
  `slack` (−0.026 ns) and `clocks` (181.41 ps);
- the twenty-first run, 5cdc9c8, `make signoff`: repeated the twentieth
  run and was stopped in its last ECO round once the causes were known.

The two new ECO rounds (243c925, 1af1b0f, c2849bc) were applied by hand
to the twentieth run's database, which then gave SIGNOFF PASS with
`--release`. No ECO script or patch outside the flow applies to this
release.

## Release 1.3

SIGNOFF PASS at the sixteenth run (4b342b7, `runs/sixteenth_run.rst`)
with `--release` from `make signoff THREADS=8 SIGNOFF_ARGS=--release` in
one piece from an empty `build/`; its own checks failed (memory BIST on
the final netlist, a read-net buffer, a clock advance), so by the
requirements release 1.3 was not signed off. Runs from
empty builds, each in one piece from a fresh clone, led to it after the
eleventh (`runs/eleventh_run.rst`):
- 06b985d stopped in the ECO with RSZ-0074 (`runs/twelfth_run.rst`);
- the twelfth run, 660d1a2, with the clock wire estimate refitted:
  SIGNOFF FAIL on `clocks` (three pins, 155.66 ps), setup +0.112 ns;
- the thirteenth run, 6565068, with the ECO sizing without buffer
  removal: SIGNOFF FAIL on `clocks` (the same pins, 160.2 ps)
  (`runs/thirteenth_run.rst`);
- the fourteenth run, b7415b7, with far registers on buffers of their
  own: SIGNOFF FAIL on `clocks` (one pin, 150.81 ps)
  (`runs/fourteenth_run.rst`);
- 17c3232, with the far-register rule at 350 um on any tree net: stopped
  at the start of its ECO; a run of the same flow at 18fd610 was stopped
  at routing when the faults below were mended;
- the fifteenth run, 2798b02, with the five faults at the ports mended:
  SIGNOFF FAIL on `slack` (the Kalman product's carry-propagate add,
  −0.129 ns) and `record` (`runs/fifteenth_run.rst`), `clocks` passed;
- the sixteenth run, 4b342b7, with that add mapped for half the period
  and far-only tree buffers moved to their registers: SIGNOFF PASS.

The views were rebuilt from the sixteenth run's database by that run
(`make views`, `views_agree` passed). No ECO script or patch outside the
flow applies to this release.

## Release 1.2

Release 1.2 (commit 5de7bc0, the ninth run, `runs/ninth_run.rst`) gave
SIGNOFF PASS with `--release` on a database built from an empty `build/`
at 01573a8, with the ECO's last round run by hand in that build; its
final utilization was 57.8% and its sustained-tracking power 90.96 mW. A
release check of 6eb7627, a fresh clone built by `make signoff THREADS=8
SIGNOFF_ARGS=--release` in one piece from an empty `build/` in 2 h 14 min,
also passed (30 passed), with setup at slow +0.101 ns, hold at fast
+0.067 ns, 90.85 mW and 57.7%, but its tree stage, global route and
detailed route differed from the ninth run's (68,294 against 68,313 cells
after the tree stage), so the README's 1.2 figures are those of a
database that `make` did not rebuild. The hand-off views (`make views`)
are GDS, LEF, Liberty for `func`, `shift` and `capture` at slow, typical
and fast, netlists, SPEF at each corner, each mode's SDC without outside
files, and the scan chains; they come from the run's database and are
not committed.

## Release 1.1

Commits 214684f and 42c4aeb, the eighth run (`runs/eighth_run.rst`):
SIGNOFF PASS with `--release` on a database built by `make` from an empty
`build/`, with final utilization at 58.3%, over the specification's
56 ± 2%.

## Release 1.0

Release 1.0 came before the fourth run (`runs/closure.rst`): `make signoff`
from a clean checkout of commit 3778f8c, SIGNOFF FAIL on `slack` and
`electrical`, released as not signed off, with its views, netlists and GDS
from that database. The fourth to sixth runs closed its misses on a
`build/` that kept the fifth run's stages up to detailed routing, and the
sixth run's SIGNOFF PASS at 101f88e (`runs/sixth_run.rst`) was not
reproduced from an empty `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ldt` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and case generator |
| `tests/` | generated cases, unit testbenches, the scorer-width test |
| `constraints/` | one SDC per mode: `func`, `shift`, `capture`, `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the CI checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, verification, design review, integration notes |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`.

The project's own checks (`make own-checks`) stand beside it for what it
does not judge: a shift simulation through every scan chain of the final
netlist (`tests/scan`), the bench's memory BIST run on the final netlist
and again with a fault planted at the highest word of a band bank and of
`u_kalman_cov`, whose fail bit alone must show through `jtag_tdo`
(`tests/mbist_gate`), a four-state simulation with no unknown control
output after reset and `jtag_tdo` high impedance outside the shift states
(`flow/checks/xstate.sh`), the floorplan and scan targets on the final
database (`flow/checks/placed.tcl`), TopMetal2 spacing by rule TM2.bR on
the GDS (`flow/checks/tm2_spacing.py`), the capture distance and clock
advance of every macro (in the layout check) and clock-pin slew where an SDC sets
a clock-path limit (`flow/checks/clock_slew.tcl`; no SDC sets one, so it
reports that and measures nothing), the final extraction with no net
unrouted or in pieces (`flow/checks/spef_opens.py`) and the macro diodes
where global routing placed them (`flow/checks/diodes_kept.py`). `make antenna-check` holds the final
GDS to the kit's antenna ratios with the SRAMs' own wire and gates, a
driver or diode counting only from the metal that joins it
(`flow/checks/antenna_strict.py`, which derives its deck from the kit's
`antenna.drc` at run time; a cumulative metal ratio up to 220 against the
limit of 200 stands and is listed), since the router's `check_antennas`
does not see inside the macros and the kit's deck counts a diode joined
only on a higher metal; `make signoff` runs it beside the other checks. `make views` checks that the hand-off
views, the Liberty of each mode and corner among them, name the same ports
with the same directions and bus widths, that each mode's SDC stands alone,
and that the scan chain files agree (`flow/checks/views_agree.py`).

## Test command

    .ci/run

It runs `make ci` with four targets at a time: the sign-off checks `lock`,
`design`, `bench`, `mutants` and `coverage` on the RTL, the model's own
tests, the unit testbenches, the clock gate lockstep tests (`make
test-gating`), the scorer-width test (`tests/lanes/run.sh`), the
antenna check on three small layouts, which it must fail on two of
(`make test-antenna`), the ECO's choice of nets to route again on a small
layout with a cell moved onto another net's wire and the open check on a
whole, a cut and an unrouted net (`make test-eco-reroute`), the macro
diode check on an unchanged, a moved, a turned and a missing diode
(`make test-diodes`), the final stage's renaming of a net that bears an
instance's name on a small layout (`make test-net-names`), and the flow through global placement and scan stitching. On that database
`make check CHECK_STAGE=stitch` holds the placed design and the flow's
settings to the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains, routing layers) and `signoff run --early`
holds every mode's constraints to the limits. `make check` and the own
layout check report the items listed in `signoff/pending` as open; it
lists the final utilization (see "Open").

## Building

    make synth | floorplan | scan | pdn | global | stitch | place
    make cts | groute | route | eco | final
    make check       # placed design against the floorplan and scan targets
    make views       # GDS, LEF, Liberty (func, shift, capture at slow, typ, fast), netlists, SPEF,
                     # SDC per mode without outside files, pin order, supply taps and scan chains
                     # in build/views, checked by flow/checks/views_agree.py
    make own-checks  # the project's own checks on the final layout
    make antenna-check  # antenna ratios on the final GDS with the macros' wire and gates
    make test-eco-reroute  # the ECO's choice of nets to route again and the open check, on small cases
    make test-diodes    # the macro diode check on small listings
    make test-net-names # the renaming of a net that bears an instance's name, on a small layout
    make signoff     # views, the whole sign-off run, power on both workloads and own checks, side by side
    make signoff-record  # the final database's figures into runs/signoff.csv, in a run without --release
    make added-cells # the cells that each stage adds, by kind, into build/reports/added_cells.rst
    make ci          # the test command

Link `build/` to a folder outside the checkout before a long run. Each stage
writes a database in `build/` and is redone only when the content of its
inputs changes; the hashes include the paths of the inputs, so a copied
`build/` is redone from the floorplan on. In the eighth run, from an empty
`build/` on 8 threads, synthesis to detailed routing took 58 minutes, 28 of
them in detailed routing, and the ECO 91 minutes in seven rounds of 1 to 35
minutes, most of it in detailed routing and the antenna rounds that follow
it (`runs/eco_routing.rst`); a round over 5,400 s fails the stage. Its
`--release` sign-off run, without the kit's extra DRC rules, took 22
minutes with the views, the memory-test power run and the own checks
beside it; `make signoff-record`, with those rules, took 73.
