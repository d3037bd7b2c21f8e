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

The block is **not signed off**. The SIGNOFF PASS with `--release` at
commit 101f88e (`runs/sixth_run.rst`) came from a `make signoff` whose
`build/` held the fifth run's stages up to detailed routing; only the ECO
stage and what follows it were rebuilt. The specification signs a block off
on one `make signoff` that rebuilds every stage from a clean checkout, and a
rebuild of commit 69a063e from an empty `build/` did not reproduce the pass:
the tree stage and everything after it differ with the same inputs, the
routed database was 2.0 ns and 439 pins short before the ECO, and two ECO
rounds were dropped after an hour in the detailed router. The layout
pictured is the 101f88e run's.

## Targets and results

Figures come from the run at 101f88e with a reused `build/`
(`runs/sixth_run.rst`) unless a row names another; they are not a sign-off. Sign-off timing is at the slow corner
(1.08 V, 125 C, capacitance 1.12 times nominal), the typical corner and the
fast corner (1.32 V, −40 C, capacitance 0.88 times nominal) with 5% derate,
0.26 ns setup and 0.05 ns hold uncertainty, on parasitics extracted by the
sign-off command.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns) in every mode | func, capture, mbist: WNS +0.053 ns at slow, +2.587 ns at typical, +3.321 ns at fast; shift +5.613 ns at slow (`jtag_tck`); no negative slack anywhere | met |
| Hold | every mode and corner | +0.157 ns at slow, +0.077 ns at typical, +0.029 ns at fast | met |
| Electrical | Liberty and SDC limits | none over at any mode or corner (`electrical` 37 of 37 items) | met |
| Clock trees | latency near the mean at ports, sharp edges, macros 0.3 to 0.5 ns ahead | `clocks` 44 of 44, worst clock-pin slew 120.4 ps; macros 0.361 to 0.493 ns ahead at slow | met |
| DRC, LVS | kit decks clean | DRC 0 markers (the `--release` run leaves out the kit's extra rules at this size; they gave 0 markers on the d366986 database); LVS 11 of 11 | met |
| Routing | no violation, Metal2 to Metal5 | `routing` and `antenna` pass, global route overflow 0 | met |
| Gate-level simulation | bench on both netlists, shift and memory BIST on the final netlist | `gatesim` 22 of 22; shift through all 10 chains and memory BIST (pass, and one planted stuck bit seen on its own fail bit through `jtag_tdo`) pass on the final netlist | met |
| Power, IR drop | heavier workload, drop within 1.6% | sustained tracking 90.7 mW at typical, drop at most 0.44%; memory test on all macros 88.2 mW, 0.43% | met |
| Sustained rate | one row per 80 cycles | `row_cycles` 71.5 | met |
| Frame loop | 6,000 cycles | `frame_loop_cycles` 5,088 | met |
| Memory BIST | 50,000 cycles | `mbist_cycles` 5,163 (a run is 5,129 cycles with the BIST stage) | met |
| Size | about 32,000 placed instances at first, about 63,000 as corrected at first synthesis | 63,272 placed (53,975 synthesized cells); 70,294 routed with ties, hold cells and antenna diodes | met (corrected plan) |
| Outline | die 2,706 x 1,353 um, 56 ± 2% utilization | 2,706 x 1,353 um; 55.6% placed, 57.8% routed | met |
| Scan | 10 chains within 5 flops, hops at most 200 um | 916 to 917 flops, 42 lockup latches; longest hop 176.2 um after placement and on the final database | met |
| Read capture | each macro's capture registers within 100 um | 23.4 to 67.4 um for all 11 macros (`u_band_bank7` 40.1 um) | met |
| Testbench, mutants, coverage | bench passes; 85% and 70%; 90% of lines and branches | bench, `mutants` and `coverage` pass | met |
| Constraints, crossings | `sdc`, `constrained`, `exceptions`, `crossings` | all pass | met |
| Equivalence | RTL, synthesized and final netlists | `equiv` passes; `rtl` passes, with 41 of 29,642 points resting on 20,000 random cycles | met |

The planned size was first estimated at about 32,000 placed instances and
corrected at first synthesis to about 63,000 at `SCORER_LANES` 16, after
three reductions in the Kalman engine, scorer and accumulator
(`runs/sizing.rst`); no logic was added or removed to move the count.

The RTL was frozen at commit 90b9592. Two changes followed, each with its
reason recorded in `runs/`: the BIST register stage beside each macro
(567bad6), and `keep` on every flop in synthesis for the `rtl` check
(1db9639).

## Closed and open

Closed in the fourth run (`runs/fourth_run.rst`): setup and recovery at
slow, the scan hops at the north-channel waypoints, and most electrical
misses. The causes: the flow read routed capacitance 12% below sign-off;
the ECO's electrical repair now acts at each pin's cause; the waypoint
flops are held in exclusive regions; the macros' clock feed buffers are
sized on the routed database.

Closed in the fifth run and its ECO rerun (`runs/fifth_run.rst`):

* the last electrical pins: a second electrical round repairs what the
  first one's own cells and wires push over a limit;
* the macros' clock advance (0.361 to 0.487 ns): registers, latches,
  clock gates and clock drivers stay locked in the ECO's legalization;
* routed utilization (57.8%, from 58.04%): tie cells are shared by the
  loads within 30 um, 8 at most, in place of one per load (1,252 fewer).

Closed in the sixth run (`runs/sixth_run.rst`):

* clock slew at typical (8 pins up to 176.55 ps, now 120.4 ps at worst)
  and `u_band_bank7`'s capture distance (111.9 um, now 40.1 um): every
  flip-flop, latch and clock gate is kept out of the ECO's choice of cells
  (`set_dont_use`), so `repair_design` buffers a register's overloaded
  output instead of upsizing the register, and no register leaves its
  place beside its clock leaf;
* one slew at `u_band_bank3`'s `A_BIST_ADDR[0]` (0.6146 ns against
  0.5952 ns) that the margin round left: a last electrical round repairs
  what that round pushes over a limit.

Open since the rebuild from an empty `build/` at 69a063e (figures in the
flow's own view at slow): setup, at −0.038 ns
after the ECO's setup round, and 395 pins over a Liberty limit, because the
`design_hold` and `electrical` rounds were stopped after 3,600 s in the
router's third guides tiles iteration and dropped. Known weaknesses stand in
`runs/sixth_run.rst`: ECO rounds are judged by counts of pins, not by
which pins; the flow counts antenna diodes as fanout where sign-off does
not; a placement-stage buffer drives `u_band_bank3`'s `A_BIST_ADDR[0]`
from about 430 um away.

## Release 1.0

Release 1.0 came before the fourth run. It is the release run of `runs/closure.rst`: `make signoff` from a
clean checkout of commit 3778f8c (6bfd841 only runs the sign-off parts side
by side) with an empty `build/` under /var/cache, followed by
`signoff run signoff/ldt.toml --release` on its database. The views,
netlists and GDS of `build/views` come from that database. Both verdicts are
SIGNOFF FAIL, on `slack` and `electrical`; the `--release` run from the
repository at the recording commit passed the other 27 checks and failed
`record` as well, since `runs/signoff.csv` was not yet written. The whole
run inside `make signoff` (extra DRC rules included, 110 minutes for DRC)
wrote `runs/signoff.csv` with `--record`; its verdict, SIGNOFF FAIL, also
names the `rtl`, `drc` and `record` pending rows and the `crossings` entry
that were mended after it, and leaves `slack` and `electrical` open.
The block was released as not signed off, with the misses listed in
`runs/closure.rst`. The whole sign-off run of the fifth run's ECO rerun
wrote the current `runs/signoff.csv`, which replaces that one; the sixth
run's `--release` verdict, SIGNOFF PASS, was judged against it.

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
and again with one stuck bit planted in one macro, whose fail bit alone
must show through `jtag_tdo` (`tests/mbist_gate`), a four-state simulation with no unknown control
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
tests, the unit testbenches, the scorer-width test (`tests/lanes/run.sh`),
and the flow through global placement and scan stitching. On that database
`make check CHECK_STAGE=stitch` holds the placed design and the flow's
settings to the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains, routing layers) and `signoff run --early`
holds every mode's constraints to the limits. `make check` reports the
items listed in `signoff/pending` as open (the file is absent while
nothing is open).

## Building

    make synth | floorplan | scan | pdn | global | stitch | place
    make cts | groute | route | eco | final
    make check       # placed design against the floorplan and scan targets
    make views       # GDS, LEF, Liberty (func, shift, capture at slow, typ, fast), netlists, SPEF,
                     # SDC per mode without outside files, pin order, supply taps and scan chains
                     # in build/views, checked by flow/checks/views_agree.py
    make own-checks  # the project's own checks on the final layout
    make signoff     # views, the whole sign-off run, power on both workloads and own checks, side by side
    make ci          # the test command

Link `build/` to a folder outside the checkout before a long run. Each stage
writes a database in `build/` and is redone only when the content of its
inputs changes; the hashes include the paths of the inputs, so a copied
`build/` is redone from the floorplan on. In the seventh run, from an empty
`build/` on 8 threads, synthesis to detailed routing took 54 minutes, 27 of
them in detailed routing. An ECO round takes 10 to 30 minutes, most of it
in detailed routing and the antenna rounds that follow it
(`runs/eco_routing.rst`); a round over 2,700 s fails the stage. A
`--release` sign-off run, without the kit's extra DRC rules, took 25
minutes in the sixth run, with the views, the memory-test power run and
the own checks beside it.
