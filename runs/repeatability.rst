Repeatability of the tree stage
===============================

Two clean builds of the tree stage at the same thread count have given
different figures from the same placement (63,272 cells, setup +0.014 ns):
57.2% utilization, setup WNS +0.003 ns and fast-corner hold WNS +0.049 ns in
one, 57.1%, −0.006 ns and −0.015 ns in the other. This record repeats the
stage on one machine at 4 threads from the placed database of the build made
with the flow at commit 101f88e and compares the results cell by cell.

Method
------

Each run copied that ``placed.odb`` into an empty build folder and ran::

   BUILD=<folder> openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl

two at a time. A dump script outside the repository wrote every instance
(name, master, location, orientation, placement status) and every net (its
sorted pin list) as sorted text, and the dumps, logs and reports of the runs
were compared. A debug copy of the script wrote the same dump after each
step: tie repair and sharing, ``repair_clock_inverters``,
``clock_tree_synthesis``, the split loop, the macro feed trials, the
``axi_clk`` delay chain, both ``detailed_placement`` calls, both
``repair_design`` calls, ``repair_timing -setup``, ``repair_timing -hold``
and ``optimize_mirroring``.

What moves
----------

Every dump up to and including the second ``detailed_placement`` was the
same in both runs, and so was every line of the log except one. The first
and only difference is made by ``optimize_mirroring``::

   run a: [INFO DPL-0020] Mirrored 28925 instances
   run b: [INFO DPL-0020] Mirrored 28924 instances

   run a: I _47426_ sg13g2_nand2_1 459360 740880 R180 PLACED
   run b: I _47426_ sg13g2_nand2_1 459360 740880 MX PLACED

Both runs report the same wire length before and after mirroring
(4,052,855.2 um and 3,995,124.2 um), so the two orientations of that cell
tie in the tool's measure, and the tie is broken differently. Eight whole
runs, four of them with the thread count pinned as below, gave R180 five
times and MX three times, and the build's own run mirrored 28,925 cells.
The stage's summary and reports are the same in every run, because one
cell's orientation does not change any figure at the printed precision,
but ``cts.odb`` differs and every later stage starts from a different
database.

``optimize_mirroring`` was then run on the database written just before it,
in a fresh process: 20 runs, from both runs' databases, with and without
reading the constraints, estimating parasitics and legalizing first, gave MX
and 28,924 mirrored cells every time. The choice therefore depends on the
state of the process that ran the earlier steps, most likely on where its
objects lie in memory, and not on the database. Running
``optimize_mirroring`` alone with ``set_thread_count 1`` does not pin it
(run a R180 twice, run b R180 once and MX once), and the command takes the
same 1.4 to 2.2 s at 1 and 4 threads, so it gains nothing from threads.
The command has no seed option.

Change
------

``optimize_mirroring`` moves from the end of ``flow/cts.tcl`` to the start
of ``flow/global_route.tcl``, right after the database is read and before
the antenna diodes are placed. Global routing sees the same kind of
mirrored placement as before. Run-time cost is nil, as the 2 s step only
moves.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Mirrored cells
     - ``_47426_``
     - Utilization
     - Setup WNS (slow)
     - Hold WNS (fast)
     - ``cts.odb`` of the two runs
   * - before, run a
     - 28,925
     - R180
     - 57.1%
     - −0.006 ns
     - −0.015 ns
     - differ in one orientation
   * - before, run b
     - 28,924
     - MX
     - 57.1%
     - −0.006 ns
     - −0.015 ns
     -
   * - after, runs a and b
     - none
     - MX
     - 57.1%
     - −0.015 ns
     - −0.014 ns
     - byte for byte the same
   * - after, mirroring at the start of global routing, runs a and b
     - 28,924
     - MX
     -
     -
     -
     - same dump

The tree stage's summary is now computed before mirroring, so its setup WNS
estimate reads −0.015 ns in place of −0.006 ns for the same tree. The
global routing stage's own figures are computed after mirroring as before.

The whole global routing stage was then run twice from the new
``cts.odb``. Both ``groute.odb`` files are byte for byte the same, and
both summaries are the same as the build's own global routing summary
(setup WNS −1.447 ns at the slow corner, 3,025 antenna diodes).

Placement
---------

``flow/detail_place.tcl`` was run twice from the same build's
``stitch.odb`` in the same way. Both ``placed.odb`` files are byte for byte
the same as each other and as the build's own, with 26,767 cells mirrored
in each. Its own ``optimize_mirroring`` could meet the same kind of tie on
another placement, which these three runs would not show.

Open points
-----------

The figures 57.2%, +0.003 ns and +0.049 ns were not reproduced: every run
here, and the build's own tree stage, gave 57.1%, −0.006 ns and −0.015 ns.
One mirrored cell cannot account for a difference of that size, so that
build most likely started from another placement, thread count or flow
version. Only one thread count (4) was tried. Detailed routing, the ECO and
sign-off were not repeated, and the whole flow was not run with the change.
