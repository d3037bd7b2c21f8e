Repeatability of the tree stage and global routing
==================================================

A release is the database that ``make`` rebuilds, so the tree stage
(``flow/cts.tcl``, target ``cts``) and global routing
(``flow/global_route.tcl``, target ``groute``) must write the same
``cts.odb`` and ``groute.odb``, byte for byte, whenever they run from the
same input at 8 threads. Two builds from one placement were reported to
differ at the tree stage (68,313 cells and setup WNS 0.000 ns in one,
68,294 cells and +0.013 ns in the other) and in global routing. This
record repeats both stages at 8 threads from the ninth run's placement.

Inputs and commands
-------------------

Every build folder (``/var/cache/ldt/repeat/a/build`` to ``d/build``) held
a copy of ``placed.odb``, ``synth/``, ``scan/``, ``stamps/`` and
``supply_taps.txt`` from the ninth run's build folder
``/var/cache/ldt/rel13/build``. All five ``placed.odb`` files have the
same sha256 (``160fd8dd…6005``). The flow and constraint files were copied
once from the repository at 6eb7627, where ``flow/``, ``constraints/`` and
the ``Makefile`` had no uncommitted change, and every run read that copy,
so edits made in the repository meanwhile could not reach the runs. The
tree stage's and global routing's files at 6eb7627 are those of 01573a8,
from which the ninth run was built, and the ninth run's
``stamps/cts.hash`` matches them. The tool is OpenROAD 26Q2.

Each stage ran with the Makefile's own command, one run at a time::

   BUILD=/var/cache/ldt/repeat/X/build openroad -no_init -no_splash -exit -threads 8 flow/cts.tcl
   BUILD=/var/cache/ldt/repeat/X/build openroad -no_init -no_splash -exit -threads 8 flow/global_route.tcl

``make BUILD=… THREADS=8 cts`` was not used, because make first checks
the chain from synthesis, and the RTL in the working tree has changed
since the ninth run. Other jobs shared the 15-core machine, at a load
average of 4 to 13.

In folders a and b, a copy of each script kept outside the repository
wrote the database and a sorted text dump after every step and changed
nothing else. The dump lists every instance (master, location,
orientation, placement status) and every net (its sorted pins). The steps
of the tree stage are tie repair and sharing, ``clock_tree_synthesis``,
the split of wide tree nets, the macro feed trials, the ``axi_clk`` delay
chain with its legalization, the first timing estimate, all four
``repair_design`` calls, ``repair_timing -setup``, ``repair_timing
-recover_power``, ``repair_timing -hold``, both sizing passes and their
legalization, the last legalization and the end. Those of global routing
are ``optimize_mirroring``, ``detailed_placement``, ``global_route``, the
estimate comparison, ``repair_antennas`` and the end. Folders c and d
ran the repository's scripts unchanged. Global routing in every folder
read that folder's own ``cts.odb``, and since each is the same as the
ninth run's (below), every global routing run started from one database.

Results
-------

Every ``cts.odb`` and every ``groute.odb`` is byte for byte the same as
the ninth run's (``cmp`` exit 0 on each pair, and between a and b and
between c and d). The tree stage's summary
reads the same in every run::

   cells 68313 (buffers and delay cells 13968), cell area 1142989 um2, utilization 57.7%
   slow: setup wns 0.000 ns, tns 0.00 ns; hold wns 0.166 ns, tns 0.00 ns
   fast: setup wns 3.095 ns, tns 0.00 ns; hold wns 0.050 ns, tns 0.00 ns

and so does that of global routing::

   sg13g2_antennanp 284
   slow: setup wns -0.609 ns, tns -57.18 ns; hold wns 0.129 ns, tns 0.00 ns

.. list-table::
   :header-rows: 1

   * - Build folder
     - Scripts
     - Tree stage
     - ``cts.odb`` against rel13
     - Global routing
     - ``groute.odb`` against rel13
   * - ``rel13/build`` (ninth run)
     - 01573a8, ``make``
     - 14.7 min
     - reference
     - 4.3 min
     - reference
   * - ``repeat/a/build``
     - 6eb7627, step writes
     - 19.1 min
     - same
     - 5.6 min
     - same
   * - ``repeat/b/build``
     - 6eb7627, step writes
     - 18.0 min
     - same
     - 5.7 min
     - same
   * - ``repeat/c/build``
     - 6eb7627
     - 16.1 min
     - same
     - 4.1 min
     - same
   * - ``repeat/d/build``
     - 6eb7627
     - 15.2 min
     - same
     - 3.7 min
     - same

The ninth run's times are taken from its files' dates. In a and b the
writes after each step added about 3 minutes to the tree stage and 1.5
minutes to global routing.

All 20 step databases and dumps of the tree stage in a and b are the same,
including those after ``repair_timing -recover_power``, after every
``repair_design`` and ``repair_timing`` call at 8 threads and after every
``detailed_placement``. So are the 7 of global routing. Every report of
both stages is the same in a and b, and every log line but the router's
own run time (``GRT-0303``, 50 s to 64 s). The logs and reports of c and d
agree with each other and with the ninth run's in the same way.

No step differs, so the flow is left as it is. A change in
``flow/cts.tcl`` or in the files that both stages source would also make
``make`` rebuild every stage from the tree onwards for the same database.

Open points
-----------

The reported 68,294 cells and +0.013 ns were not reproduced, and no build
folder on this machine holds them. The build that gave them most likely
differed in its input, flow files, tool or thread count. Note that
``make`` runs at 4 threads unless ``THREADS`` is given, and that the area
recovery trials ran at 3. Only 8 threads were tried here, so a dependence
of the result on the thread count is neither shown nor ruled out. Five
runs at 8 threads (four here and the ninth run) cannot rule out a rare
race either. Detailed routing,
the ECO and later stages were not repeated. The figures hold for
``flow/cts.tcl`` as at 6eb7627, and the clock gate feeds added to it
after that commit have not been repeated.

Earlier finding: mirroring
--------------------------

At 4 threads, from the placement of commit 101f88e, ``optimize_mirroring``
at the end of the tree stage broke a tie between two orientations of equal
wire length differently from run to run (``_47426_`` in R180 or MX,
28,925 or 28,924 cells mirrored). On a freshly read database the choice
repeated in 20 runs, and ``set_thread_count 1`` did not pin it. The
command therefore moved to the start of ``flow/global_route.tcl``, and two
runs of each stage were then byte for byte the same. ``flow/detail_place.tcl``
repeated to the byte in three runs from the same ``stitch.odb``.

With the clock gates
--------------------

The tenth run (2ae0221) and the eleventh run (72aeacb), each from a fresh
clone and an empty ``build/`` at 8 threads, wrote the same ``placed.odb``
byte for byte (``cmp``); no input of placement changed between the two
commits. The eleventh run's ``cts.odb`` equals byte for byte that of a
trial of the tree stage at 72aeacb run at 7 threads on a copy of the
tenth run's ``placed.odb``, so the tree stage with the gate feeds' trials
repeats across thread counts of 7 and 8 as well.

Whole runs at 660d1a2 and 6565068
---------------------------------

The twelfth run (660d1a2) and the thirteenth run (6565068), each from a
fresh clone and an empty ``build/`` at 8 threads, running side by side,
differ only in ``flow/eco.tcl``. Their databases from ``floorplan.odb``
through ``scan.odb``, ``pdn.odb``, ``global.odb``, ``stitch.odb``,
``placed.odb``, ``cts.odb`` and ``groute.odb`` to ``route.odb`` are equal
byte for byte (``cmp``): the whole flow up to the ECO repeats, detailed
routing included. The run of 06b985d beside them wrote the same
``placed.odb`` as both; its tree stage differs by the clock wire estimate
alone.
