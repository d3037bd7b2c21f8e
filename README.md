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

The block is **not signed off**: the `signoff` command, the project's
sign-off, gives SIGNOFF FAIL on the release run. The misses stand in
`signoff/pending` with their figures and causes, and are listed under
"Open" below.

## Targets and results

Figures come from the release run (`runs/closure.rst`): `make signoff` from
a clean checkout of commit 3778f8c with an empty `build/`, whose flow
scripts and RTL equal those of the release commit. Sign-off timing is at
the slow corner (1.08 V, 125 C, maximum RC), the typical corner and the
fast corner (1.32 V, −40 C, minimum RC) with 5% derate, 0.26 ns setup and
0.05 ns hold uncertainty, on parasitics extracted by the sign-off command.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns) in every mode | func, capture, mbist: WNS −0.283 ns at slow (8 endpoints, 1.103 ns in all, `u_kalman_engine.pc` to `memory_operand`), recovery −0.585 ns at slow in func and mbist on the core reset tree (20 endpoints, 6.66 ns in all); +2.625 ns at typical, +3.333 ns at fast; shift +5.553, +6.044, +6.315 ns | open |
| Hold | every mode and corner | +0.197 ns at slow, +0.118 ns at typical, +0.065 ns at fast, in every mode | met |
| Electrical | Liberty and SDC limits | 91 pins over slew and 100 over capacitance at slow, worst the BIST broadcast address (632.8 fF against 300 fF) and `u_kalman_cov` `A_DOUT[35]` (140.6 fF against 64 fF) | open |
| Clock trees | latency near the mean at ports, sharp edges, macros 0.3 to 0.5 ns ahead | `clocks` 44 of 44; `clk` 1.94 ns mean latency at slow, 0.27 ns skew, 84 ps clock slew; macros 0.396 to 0.513 ns ahead at slow (`u_band_bank0` 0.013 ns over) | open (one macro) |
| DRC, LVS | kit decks clean | DRC 0 markers on the kit's 590 rules and on its extra rules (whole run); LVS 11 of 11 (207,530 instances, 68,487 nets, 235 ports) | met |
| Routing | no violation, Metal2 to Metal5 | `routing` and `antenna` pass, global route overflow 0 | met |
| Gate-level simulation | bench on both netlists, shift and memory BIST on the final netlist | `gatesim` 22 of 22; shift through all 10 chains and memory BIST (pass, and one planted stuck bit seen on its own fail bit through `jtag_tdo`) pass on the final netlist | met |
| Power, IR drop | heavier workload, drop within 1.6% | sustained tracking 101.9 mW at typical, drop 0.449% on VSS and 0.367% on VDD; memory test on all macros 99.3 mW, 0.434% | met |
| Sustained rate | one row per 80 cycles | `row_cycles` 71.5 | met |
| Frame loop | 6,000 cycles | `frame_loop_cycles` 5,088 | met |
| Memory BIST | 50,000 cycles | `mbist_cycles` 5,163 (a run is 5,129 cycles with the BIST stage) | met |
| Size | about 32,000 placed instances at first, about 63,000 as corrected at first synthesis | 63,272 placed (53,975 synthesized cells); 71,002 routed with ties, hold cells and antenna diodes | met (corrected plan) |
| Outline | die 2,706 x 1,353 um, 56 ± 2% utilization | 2,706 x 1,353 um; 55.6% placed, 58.7% routed | open (routed) |
| Scan | 10 chains within 5 flops, hops at most 200 um | 916 to 917 flops, 42 lockup latches; longest hop 175.4 um stitched, 226.8 um on the final database | open |
| Read capture | each macro's capture registers within 100 um | 30 to 63 um for 9 macros; `u_band_bank3` 169.4 um, `u_band_bank7` 133.7 um on the final database | open |
| Testbench, mutants, coverage | bench passes; 85% and 70%; 90% of lines and branches | 11 runs pass; mutants 96.7% (control 85%); lines 99.4%, branches 99.0% | met |
| Constraints, crossings | `sdc`, `constrained`, `exceptions`, `crossings` | `sdc`, `constrained`, `exceptions` pass; `crossings` missed one entry for the test reset in shift, added after the run and passing on the release database | met after the run |
| Equivalence | RTL, synthesized and final netlists | `equiv` passes; `rtl` proves 29,593 of 29,642 points, 49 rest on 20,000 random cycles with no difference | met |

The planned size was first estimated at about 32,000 placed instances and
corrected at first synthesis to about 63,000 at `SCORER_LANES` 16, after
three reductions in the Kalman engine, scorer and accumulator
(`runs/sizing.rst`); no logic was added or removed to move the count.

The RTL was frozen at commit 90b9592. Two changes followed, each with its
reason recorded in `runs/`: the BIST register stage beside each macro
(567bad6), and `keep` on every flop in synthesis for the `rtl` check
(1db9639).

## Closed and open

Closed in the release run: the covariance macro's wall (`runs/covariance.rst`),
the lost macro clock advance, hold at every corner, the window writer and
AXI4-Lite paths, the BIST broadcast (now one cycle to each stage), the
`rtl` check's register merging, the supply taps on the 5 nm grid, the
`axi_clk` insertion delay, and the size against the corrected plan.

Open, each in `signoff/pending`:

* setup at slow on one Kalman engine path (−0.283 ns) and recovery on the
  core reset tree (−0.585 ns), both behind `buf_1` and `nor2_1` stages that
  drive 150 to 340 fF once routed;
* slew and capacitance on the BIST broadcast nets and on the hold delay
  cells ahead of some BIST pins, because the ECO round that mends
  electrical limits runs before its hold repair;
* scan hops of 200 to 227 um at the waypoint flops in the north channels,
  which legalization and repair moved after stitching;
* two macros' capture registers moved beyond 100 um in the ECO rounds,
  which legalize resized cells again, and `u_band_bank0` clocked 0.013 ns
  beyond the planned advance;
* routed utilization 58.7% against 56 ± 2%.

The fixes named for these in `runs/closure.rst` (a final electrical round
after hold repair, sizing of the reset tree, waypoints held in a placement
region, resized capture registers kept in place) were not run.

## Release 1.0

Release 1.0 is the release run of `runs/closure.rst`: `make signoff` from a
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
No run has yet compared its figures with the committed `runs/signoff.csv`.
The block is
released as not signed off, with the misses above.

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
views name the same ports with the same directions and bus widths, and that
the scan chain files agree (`flow/checks/views_agree.py`).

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
items listed in `signoff/pending` as open.

## Building

    make synth | floorplan | scan | pdn | global | stitch | place
    make cts | groute | route | eco | final
    make check       # placed design against the floorplan and scan targets
    make views       # GDS, LEF, Liberty (slow, typ, fast), netlists, SPEF, SDC per mode, pin order,
                     # supply taps and scan chains in build/views, checked by flow/checks/views_agree.py
    make own-checks  # the project's own checks on the final layout
    make signoff     # views, the whole sign-off run, power on both workloads and own checks, side by side
    make ci          # the test command

Link `build/` to a folder outside the checkout before a long run. Each stage
writes a database in `build/` and is redone only when the content of its
inputs changes. In the release run, synthesis to GDS took 102 minutes on 8
threads, 40 of them in the two ECO rounds, and a `--release` sign-off run
of the result took 49 minutes; the kit's extra DRC rules, which a whole run
without `--release` adds, take over an hour more.
