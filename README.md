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

FIGURES_TABLE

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
scorer-width test, the flow through global placement with its floorplan and
scan checks, and `signoff run --early` on the placed database.

## Building

    make synth | floorplan | scan | pdn | global | stitch | place
    make check       # placed design against the floorplan and scan targets
    make early       # signoff run --early on the placed database
    make ci          # the test command

Link `build/` to a folder outside the checkout before a long run. Each stage
writes a database in `build/` and is redone only when the content of its
inputs changes.
