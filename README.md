# Estampie-LDT

Estampie-LDT (level `ldt`) is the lane-marking tracker of a lane-keeping
camera ASIC. It scores every row of an 8-bit bird's-eye view of 512 by 512
pixels inside two search windows, fits a cubic to each lane marking, updates
a clothoid road state once a frame with a fixed-point Kalman filter, sends
the state on an AXI4-Stream and writes the next frame's windows into a
ping-pong table. It is one flat block in IHP SG13G2 at 115 MHz with 11 SRAM
macros, taken from SystemVerilog to layout by its own Yosys and OpenROAD Tcl
flow driven by make, with full scan, memory BIST and an IEEE 1149.1 TAP.

![routed layout](runs/layout.png)

The block is **signed off** at release 1.2 (`runs/ninth_run.rst`): the
release sign-off (`make signoff-run THREADS=8 SIGNOFF_ARGS=--release`) on
the ninth run's database gave SIGNOFF PASS, 29 passed, at commit 5de7bc0.
Release 1.3 stops the clocks of registers that hold with 56 clock gates
and no longer reads band words that no scored position uses. It is **not
signed off**. Its release run from an empty `build/` at 72aeacb (the
eleventh run, `runs/eleventh_run.rst`) ran in one piece in 2 h 58 min,
with sustained-tracking power at 42.8 mW against 90.96 mW. It gave
SIGNOFF FAIL on two checks:
- `clocks`: 29 register clock pins over 150 ps at typical, behind gated
  branches' leaves that the tree stage had made too small;
- `record`: the recorded figures predate the gating.

Its own layout check failed on five items:
- utilization 58.4%, over the outline's 58%;
- buffers on two macros' read nets outside the capture check's 50 um;
- two macros' clock advance over 0.5 ns.

The layout pictured is the ninth run's; the eleventh run's is
`runs/layout_eleventh.png`.

## Targets and results

The table below is release 1.2's, the signed-off release. Release 1.3's
attempt stands against the same targets in the next table.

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
| Sustained rate | one row per 80 cycles | `row_cycles` 71.5 | met |
| Frame loop | 6,000 cycles | `frame_loop_cycles` 5,088 | met |
| Memory BIST | 50,000 cycles | `mbist_cycles` 5,163 | met |
| Size | about 32,000 placed instances at first, about 63,000 as corrected at first synthesis | 64,321 placed (53,975 synthesized cells); 68,789 routed with ties, hold cells and antenna diodes | met (corrected plan) |
| Outline | die 2,706 x 1,353 um, 56 ± 2% utilization | 2,706 x 1,353 um; 56.1% placed, 57.8% on the final database | met |
| Scan | 10 chains within 5 flops, hops at most 200 um | 916 to 917 flops, 30 lockup latches; longest hop 175.4 um after placement, 176.2 um on the final database | met |
| Read capture | each macro's capture registers within 100 um | 23.3 to 68.5 um for all 11 macros | met |
| Testbench, mutants, coverage | bench passes; 85% and 70%; 90% of lines and branches | `bench` 16 of 16, `mutants` 2 of 2, `coverage` 3 of 3 | met |
| Constraints, crossings | `sdc`, `constrained`, `exceptions`, `crossings` | `sdc` 40 of 40, `constrained` 33 of 33, `exceptions` 3 of 3, `crossings` 15 of 15 | met |
| Equivalence | RTL, synthesized and final netlists | `equiv` 6 of 6; `rtl` 7 of 7, with 49 of 29,642 points resting on 20,000 random cycles | met |

Release 1.3's attempt, the eleventh run at 72aeacb (`runs/eleventh_run.rst`), in one piece from an empty `build/`:

| Target | Specification or aim | Eleventh run | State |
|---|---|---|---|
| Verdict | SIGNOFF PASS with `--release` | SIGNOFF FAIL, 27 passed; failed `clocks`, `record` | missed |
| Setup at slow | every mode; +0.10 ns aimed at | func, capture, mbist +0.075 ns; shift +4.373 ns; `slack` 78 of 78 | met; aim missed |
| Hold at fast | every mode; +0.05 ns aimed at | +0.060 ns | met |
| Clock gating checks | every corner | the gates' `GATE` and `SCE` checks count among `slack`'s endpoints, which pass; not listed apart | met, not listed |
| Clock-pin slew | 150 ps at every corner and mode | 279.85 ps at typical, 29 of 9,278 register clock pins over | missed |
| Macros ahead of capture | 0.3 to 0.5 ns | 0.372 to 0.644 ns; `u_band_bank3` and `u_band_bank6` over | missed |
| Power, sustained tracking | 75 mW aimed at | 42.8 mW at typical, IR drop 0.18% | met |
| Power, memory test | no higher than 88.3 mW | 43.6 mW, IR drop 0.19% | met |
| Final utilization | 56 ± 2%; 57.7% aimed at | 58.4% | missed |
| Read nets | no buffer over 50 um from the pin | `u_win_table0` 53.7 um toward the capture registers, `u_kalman_cov` 159.1 um beyond its loads | missed |
| Before the ECO | routed setup −0.3 ns or better, under 50 pins over a limit | −0.406 ns, 147 pins | missed |
| ECO rounds | each within 20 minutes | 5.2 to 19.6 minutes, 89 in all | met |
| Whole `make signoff` | within 4 hours at 8 threads | 2 h 58 min | met |
| Tree stage and global route | repeat to the byte at 8 threads | both on the ninth run's placement (`runs/repeatability.rst`); the eleventh run's placed and tree-stage databases equal, byte for byte, the tenth run's placed database and a trial of the tree stage from it at 7 threads | met |
| Scan, memory BIST, X states, views | own checks | pass | met |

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
check on the eleventh run's final database gave 42.8 mW at typical on the
sustained-tracking workload, against 90.96 mW in release 1.2 and under
the 75 mW aimed at. The IR drop was 0.18%. The memory-test workload gave
43.6 mW against 88.44 mW (`runs/power_table_eleventh.rst`):

| Kind | Release 1.2 (ninth run) | Eleventh run |
|---|---|---|
| flops | 45.94 mW | 18.08 mW |
| clock tree | 17.77 mW | 9.30 mW |
| clock gates | 0.07 mW (84) | 0.22 mW (140) |
| macros | 17.86 mW | 8.14 mW |
| logic | 5.03 mW | 3.58 mW |
| buffers and delay cells | 4.21 mW | 3.45 mW |
| total | 90.96 mW | 42.82 mW |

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

| Stage (flow's view at slow) | Ninth run (ff5592f) | Tenth run (2ae0221) | Eleventh run (72aeacb) |
|---|---|---|---|
| tree | 57.65%, setup 0.000 ns, hold at fast +0.050 ns, 0 pins | 58.5%, setup +0.004 ns, hold at fast +0.039 ns, `clk` registers spread over 1.0 ns | 58.3%, setup +0.002 ns, hold at fast +0.037 ns, spread 0.73 ns |
| global route | setup −0.609 ns, TNS −57.18 ns, 284 diodes | setup −0.658 ns, TNS −50.51 ns, 285 diodes | setup −0.679 ns, TNS −57.61 ns, 247 diodes |
| detailed route | setup −0.359 ns, TNS −5.25 ns, 123 pins | setup −0.153 ns, TNS −1.76 ns, hold at fast −0.017 ns, 123 pins | setup −0.406 ns, TNS −6.30 ns, hold at fast −0.038 ns, 147 pins |
| ECO | eight rounds in 123 minutes, none stopped; setup +0.031 ns, hold at fast +0.046 ns | `design_hold` dropped (32 min), `setup` kept (21 min): setup +0.002 ns, hold at fast −0.017 ns, 119 pins; not completed | nine rounds in 89 minutes, `design_hold` dropped: setup −0.133 ns, hold at fast +0.049 ns, 2 pins |

## Open

* Release 1.3 is not signed off. The eleventh run (`runs/eleventh_run.rst`)
  failed sign-off's `clocks` check: the tree stage gave `buf_4` to gated
  branches' leaves whose nets span 300 to 970 um, and 29 register clock
  pins came over 150 ps at typical (279.85 ps on a memory BIST compare
  register). Such a leaf now keeps its `buf_8` (0a84907): on the tenth
  run's placement the tree stage alone then estimated the worst three at
  0.14 to 0.17 ns of slew at slow, against 0.26 to 0.33 ns; no sign-off
  has run on it.
* The macros' clock advance: `design_hold` was dropped in the eleventh run
  for 0.026 ns of setup below the ECO's floor, although it mended hold and
  105 pins, and `u_band_bank3` and `u_band_bank6` stayed 0.644 and
  0.567 ns ahead. The hold and electrical rounds may now give up 0.05 ns
  below the floor (d39bf51), and the `hold` round works until hold reaches
  +0.03 ns (62a754b). On a copy of the routed database, the ECO with the
  first change kept `design_hold`, but ended at hold +0.003 ns at fast,
  which led to the second; the `hold` round of 62a754b then took it to
  +0.051 ns with setup unchanged. Neither has run from an empty `build/`.
* Final utilization over the outline's 56 ± 2%: 58.4% in the eleventh run
  (57.8% in release 1.2). Three attempts at the tree stage took it from
  58.7% to 58.3% on the same placement (`runs/clock_gating.rst`):
  - trimming the gated branches' trees;
  - hanging the gates on trunk nets only;
  - re-aiming the gate feeds.

  It stays open in `signoff/pending` with 58.4% as the best figure. The
  gating's own cost limits it:
  - the enables' logic, about 5,500 um2;
  - the clock trees, about 6,900 um2 more than release 1.2's (2,501
    buffers against 1,949);
  - hold cells at the tree stage, about 8,600 um2 more (2,008 against
    1,479), most of the growth at macro data inputs, scan shift and
    inputs to `clk` registers (`runs/hold_classes_tree_72aeacb.rst`).

  On the extracted wires the gated groups spread over 0.95 ns against
  0.73 ns estimated, since the placement estimate overestimates a clock
  feed's delay by about 0.16 ns per mm; fitting the clock wire estimate
  to extracted feeds is the next step.
* Read nets: on `u_kalman_cov`'s `A_DOUT[33]` a buffer stands 159.1 um
  beyond its loads on the branch toward the Kalman engine's logic, on the
  placed and the final database alike, against 50 um; the removal at
  global placement takes only the buffers toward the capture registers.
  On `u_win_table0` a buffer toward the capture registers stands 53.7 um
  from the pin on the final database (19.8 um when placed); the stage that
  moved it was not traced.
* Targets of the gating work missed in the eleventh run: sign-off setup at
  slow +0.075 ns against the +0.10 ns aimed at, routed setup −0.406 ns
  before the ECO with 147 pins over a limit (−0.3 ns and 50 aimed at),
  and the points above. Met: power, hold at fast (+0.060 ns), ECO rounds
  within 20 minutes, the whole run in 2 h 58 min.
* `runs/signoff.csv` holds the eleventh run's figures from a record run
  of the checks that give them (`signoff run --record --only`, see
  `runs/eleventh_run.rst`).
* The release check of 6eb7627 differed from the ninth run from the tree
  stage on; two repeats of the tree stage and of global route from the
  ninth run's placement gave byte-identical databases, so the cause lies
  before the tree stage or in the thread count, and was not found.
* Known weaknesses stand in `runs/eighth_run.rst`, `runs/ninth_run.rst`,
  `runs/tenth_run.rst` and `runs/eleventh_run.rst`:
  - ECO rounds are judged by counts of pins, not by which pins;
  - all rounds but the last count antenna diodes as fanout where
    sign-off does not;
  - the mutants `u_kalman_engine.issue` and `u_mbist.low_64` survive the
    locked bench (the memory BIST gate test catches the second);
  - the own clock slew check measures nothing, since no SDC sets a
    clock-path limit, so only sign-off caught the eleventh run's slews.

## Release 1.3

Not released. The eleventh run (`runs/eleventh_run.rst`) built 72aeacb by
`make signoff THREADS=8 SIGNOFF_ARGS=--release` in one piece from an empty
`build/`: SIGNOFF FAIL on `clocks` and `record`, 27 checks passed, and its
own layout check failed on utilization, read-net buffers and two macros'
advance. What it did meet:
- power 42.8 mW (sustained tracking) and 43.6 mW (memory test);
- setup +0.075 ns at slow and hold +0.060 ns at fast in every mode;
- DRC, LVS, gate-level simulation and equivalence clean.

The tenth run (`runs/tenth_run.rst`) was stopped in its ECO. The
views were rebuilt from the eleventh run's database by that run (`make
views`, `views_agree` passed) but, the release not being signed off, are
not handed off.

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
reports that and measures nothing). `make views` checks that the hand-off
views, the Liberty of each mode and corner among them, name the same ports
with the same directions and bus widths, that each mode's SDC stands alone,
and that the scan chain files agree (`flow/checks/views_agree.py`).

## Test command

    .ci/run

It runs `make ci` with four targets at a time: the sign-off checks `lock`,
`design`, `bench`, `mutants` and `coverage` on the RTL, the model's own
tests, the unit testbenches, the clock gate lockstep tests (`make
test-gating`), the scorer-width test (`tests/lanes/run.sh`),
and the flow through global placement and scan stitching. On that database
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
