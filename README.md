# Estampie-LDT

Estampie-LDT (level `ldt`) is the lane-marking tracker of a lane-keeping
camera ASIC. It scores every row of an 8-bit bird's-eye view of 512 by 512
pixels inside two search windows, fits a cubic to each lane marking, updates
a clothoid road state once a frame with a fixed-point Kalman filter, sends
the state on an AXI4-Stream and writes the next frame's windows into a
ping-pong table. It is one flat block in IHP SG13G2 at 115 MHz with 11 SRAM
macros, taken from SystemVerilog to layout by its own Yosys and OpenROAD Tcl
flow driven by make, with full scan, memory BIST and an IEEE 1149.1 TAP.

![placed layout](runs/placed.png)

The block is **not signed off**. The design is built at full size and placed;
clock tree, routing and the whole sign-off run are the next stage. Open items
stand in `signoff/pending`.

## Targets and results

Figures name the commit whose files produced them; runs are described in
`runs/`. Timing at placement is at the slow corner with 5% derate and
0.26 ns uncertainty, before the clock tree.

| Target | Specification | Measured | Commit | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns); at placement within 0.43 ns | setup WNS −0.240 ns, TNS −3.10 ns at placement (func, capture, mbist); the 25 failing endpoints are the scorer's weight stage | be6c484 | met at placement |
| Hold | 50 ps uncertainty, slow and fast | −0.53 ns at placement on the macro inputs, before hold repair | be6c484 | open |
| Sustained rate | one row per 80 cycles | `row_cycles` 71.00 | c7a7078 | met |
| Frame loop | 6,000 cycles | `frame_loop_cycles` 5,096 | c7a7078 | met |
| Memory BIST | 50,000 cycles | `mbist_cycles` 5,164 | 1dd925a | met |
| Size | about 32,000 placed instances | 61,774 placed, 52,086 synthesized at `SCORER_LANES` 16 | be6c484 | open |
| Outline | 2:1 at 56% utilization | die 2,640 x 1,320 um, core 2,589 x 1,266 um, 56.1% at placement | be6c484 | placed; fixed at RTL freeze |
| Scan | 10 chains within 5 flops, hops at most 200 um | 794 to 797 flops, 58 lockup latches, one hop of 221.2 um across `u_kalman_cov` | be6c484 | open |
| Testbench | passes on RTL | 9 runs pass, bit-exact against the model | 1dd925a | met |
| Mutants, coverage | 85% and 70%, 90% lines and branches | both checks pass; 5 survivors listed in `runs/mutants.rst` | 1dd925a | met |
| Constraints, every mode | `signoff run --early` | lock, sdc (40 of 40), constrained and exceptions pass on the globally placed database | 1dd925a | met |
| Modes closed, IR drop, DRC, LVS | sign-off passes in every mode | not run | | open |

`SCORER_LANES` is 16, the accepted width nearest the planned size. The block
is about twice its planned size after three reductions (`runs/sizing.rst`),
and one scan hop is over its limit; both stay open in `signoff/pending`.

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
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    .ci/run

It runs `make ci`: the sign-off checks `lock`, `design`, `bench`, `mutants`
and `coverage` on the RTL, the model's own tests, the unit testbenches, the
scorer-width test (`tests/lanes/run.sh`), and the flow through global
placement followed by `signoff run --early` on that database, which holds
every mode's constraints to the limits. `make check` holds the placed design
and the flow's settings to the floorplan and scan targets; it runs after
detailed placement, outside CI, and reports the items listed in
`signoff/pending` as open.

## Building

    make synth | floorplan | scan | pdn | global | stitch | place
    make check       # placed design against the floorplan and scan targets
    make early       # signoff run --early on the placed database
    make ci          # the test command

Link `build/` to a folder outside the checkout before a long run. Each stage
writes a database in `build/` and is redone only when the content of its
inputs changes.
