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

The block is **not signed off**. It has been taken from RTL to a routed GDS
and through a whole `signoff run` in every mode; the misses of that run
stand in `signoff/pending` with their figures and causes.

## Targets and results

Figures name the commit whose files produced them; runs are described in
`runs/`. Sign-off timing is at the slow corner (1.08 V, 125 C, maximum RC)
and the fast corner (1.32 V, −40 C, minimum RC) with 5% derate, 0.26 ns
setup and 0.05 ns hold uncertainty, on parasitics extracted by the
sign-off command.

| Target | Specification | Measured | Commit | State |
|---|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns) in every mode | WNS −2.248 ns, TNS −16.6 ns at slow in func, capture and mbist (43 endpoints, window writer); met at typical and fast and in shift. First run: −1.913 ns from the AXI4-Lite read address, since registered | 90b9592 | open |
| Hold | every mode and corner | −0.119 ns at fast, −0.053 ns at typical on 8 address pins of `u_win_table0`; met at slow. First run: met everywhere (+0.050 ns) | 90b9592 | open |
| Electrical | Liberty and SDC limits | 389 pins over slew and 130 over capacitance at slow, worst `u_win_table0` data output 477 fF against 64 fF | 90b9592 | open |
| Clock trees | latency near the mean at ports, sharp edges | `clocks` 44 of 44; clk 1.77 ns mean latency, 0.28 ns skew; 9 of 11 macros clocked 0.31 to 0.48 ns ahead | 5c9f8ef | met; two macros under the 0.3 ns planned advance |
| DRC, LVS | kit decks clean | LVS 11 of 11; DRC 32 markers of one rule, supply taps off the 5 nm grid, extra rules clean | 5c9f8ef | LVS met; taps on grid in ac20f32 |
| Routing | no violation, Metal2 to Metal5 | 0 router violations, antennas clean, global route overflow 0 | 90b9592 | met |
| Gate-level simulation | bench on both netlists | all 10 runs pass on the synthesized and the final netlist | 90b9592 | met |
| Power, IR drop | heavier workload, drop within 1.6% | sustained tracking 94.83 mW, 0.352% drop; memory test on all macros 92.17 mW, 0.343% | 90b9592 | met |
| Sustained rate | one row per 80 cycles | `row_cycles` 71.5 | 90b9592 | met |
| Frame loop | 6,000 cycles | `frame_loop_cycles` 5,088 | 90b9592 | met |
| Memory BIST | 50,000 cycles | `mbist_cycles` 5,163 | 90b9592 | met |
| Size | about 32,000 placed instances | 62,824 placed, 69,512 routed with ties, hold buffers and diodes | 90b9592 | open |
| Outline | 2:1 at 56% utilization | die 2,640 x 1,320 um, 56.9% at placement, 59.7% routed; 2,706 x 1,353 um proposed | 90b9592 | open |
| Scan | 10 chains within 5 flops, hops at most 200 um | 822 to 823 flops, 38 lockup latches, longest hop 189.5 um; shift simulation passes on the final netlist | 90b9592 | met |
| Testbench, mutants, coverage | bench passes; 85% and 70%; 90% of lines and branches | 10 runs pass; mutants and coverage pass | 90b9592 | met |
| Constraints, crossings | `sdc`, `constrained`, `exceptions`, `crossings` | all pass | 5c9f8ef | met |

Commit 5c9f8ef is the first routed run, signed off whole. Commit 90b9592 is
the second, rebuilt from synthesis and signed off in groups without DRC and
LVS (`runs/routing.rst`).

`SCORER_LANES` is 16, the accepted width nearest the planned size. The block
is about twice its planned size after three reductions (`runs/sizing.rst`).

The RTL is frozen at commit 90b9592. Every later RTL change needs a reason
from a report, a review finding or a failing test, recorded in `runs/`.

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
netlist (`tests/scan`), a four-state simulation with no unknown control
output after reset and `jtag_tdo` high impedance outside the shift states
(`flow/checks/xstate.sh`), the floorplan and scan targets on the final
database (`flow/checks/placed.tcl`), TopMetal2 spacing by rule TM2.bR on
the GDS (`flow/checks/tm2_spacing.py`) and clock-pin slew where an SDC sets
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
    make signoff     # views, the whole sign-off run, power on both workloads, own checks
    make ci          # the test command

Link `build/` to a folder outside the checkout before a long run. Each stage
writes a database in `build/` and is redone only when the content of its
inputs changes. In the second routed run, synthesis to GDS took 82 minutes
on 8 threads without the ECO stage; in the whole sign-off run of the first,
DRC alone took about two hours.
