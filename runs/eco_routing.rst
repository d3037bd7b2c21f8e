ECO routing time
================

Each ECO round ends with ``route_with_fill``: one detailed route of the
whole design, then up to three antenna rounds that each route it again. In
a clean rebuild the rounds ``design_hold`` and ``electrical`` reached the
stage's 3,600 s limit in the router's third guides tiles iteration and
were dropped without failing the stage. The figures below are from the
routed database of commit 101f88e, whose flow scripts match this one.

Router time
-----------

The ``design_hold`` round of that build (8 threads, 1,443 nets rerouted)
logged:

.. code-block:: text

   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 50% with 43 violations.
       elapsed time = 00:00:14, memory = 7285.79 (MB).
       Completing 60% with 15 violations.
       elapsed time = 00:03:53, memory = 6319.60 (MB).
       Completing 90% with 15 violations.
       elapsed time = 00:26:18, memory = 6357.90 (MB).
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:27:12, elapsed time = 00:26:18, memory = 6287.92 (MB), peak = 10452.85 (MB)

=====================================  =======  =======  =======
Detailed route of ``design_hold``      Threads  Elapsed  CPU
=====================================  =======  =======  =======
first call, whole design               8        6:22     43:31
second call, after antenna repair      8        29:50    52:45
of which the guides tiles iteration    8        26:18    27:12
route stage, first call                8        21:51    2:41:19
=====================================  =======  =======  =======

Stall
-----

The stall is one worker, not a slow iteration. In the guides tiles
iteration the CPU time equals the elapsed time, so a single thread works
alone, and peak memory rises from 6.3 to 10.4 GB while it runs. Two
earlier trials were stopped in the same iteration with 11 to 12 GB in
use. The thread count does not matter, because more threads cannot share
one worker.

It follows the antenna repair. The guides tiles iteration of the first
call in the same round took 12 s with 17 violations, and in every stalled
log the slow one is in a call after ``repair_antennas``. Fillers are placed
before both calls, so they do not explain the difference. Which net's
guides make the worker so large, and whether nets without guides are
involved, was not found.

Routing only the changed nets
-----------------------------

``detailed_route`` has no option that selects nets. ``-droute_end_iter``
only ends the iterations early, with violations left. On a routed
database every net keeps its guides, so track assignment is redone for all
of them and iteration 0 rips up the whole die:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     664391
   [INFO DRT-0184] Done with 219141 vertical wires in 8 frboxes and 329950 horizontal wires in 4 frboxes.
   [INFO DRT-0199]   Number of violations = 10692.

A trial on the same round cleared the guides of every net that kept its
wires (64,274 nets, 3,274 left to route). Track assignment then handled
38,678 wires, but the kept wires still took part, the workers still
covered the whole die, and the iterations cost the same:

=========  ================================  ================================
Iteration  All guides, 8 threads             Changed nets' guides, 4 threads
=========  ================================  ================================
0          10,692 violations, CPU 19:22      15,080 violations, CPU 28:29
1          927 violations, CPU 14:47         1,079 violations, CPU 18:45
=========  ================================  ================================

It was not adopted. The recipe that holds other wires, with the held nets
made special in a session read from DEF, was not tried.

Round limit
-----------

A round stopped by ``timeout`` (status 124) now fails ``make eco`` with
``FAIL ECO round NAME stopped after 2700 s``, seen with a 5 s limit. A
round is meant to end within 20 minutes, less than one detailed route of
the whole design. The limit is 2,700 s, so that a slow round is seen in
its time rather than lost with the run. The limit was raised to 5,400 s after a trial's
``setup`` round on the seventh run's database spent 12.8 minutes in one
guides tiles worker in its first router call and then routed again after
its antenna repair; an earlier trial of the same round was still in the
router after 50 minutes.

Not checked
-----------

No round was run to its end with this change, and the time of a whole
``make eco`` at 8 threads was not measured.

Antenna repair before routing
-----------------------------

A trial ran ``repair_antennas sg13g2_antennanp -iterations 5
-ratio_margin 20`` after ``global_route -end_incremental``, as the global
route stage does, so that fewer diodes would be left to the antenna rounds
of ``route_with_fill``. It was tried on the routed database of commit 101f88e
with the current flow scripts, at 4 threads on a shared machine. The new
constraints give that database many more electrical misses than before, so
the ``design_hold`` round rerouted 4,522 nets and not 1,443.

With the kept wires in place the database counts as detailed routed, and
the repair acts on every net:

.. code-block:: text

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0012] Found 90 antenna violations.
   [INFO GRT-0015] Inserted 243 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Nets with wires are checked on their wires. Every net without wires gets
wires made from its global route, and they stay in the database: 61,465
nets had wires before the repair and 67,679 after. No net lost its wires.
The router then stopped in its first iteration:

.. code-block:: text

   Warning: marker bloat 4x width but could not find two grids to add marker cost
   [ERROR DRT-1231] Pin bank_addr\[32\]_reg/SCD does not have access point

The trial therefore removed these wires again (6,214 nets) before
``route_with_fill``. The router then ran to 0 violations. The repair took
23 s.

The antenna rounds still ran. After the first detailed route,
``check_antennas`` found 23 nets (26 pins) over their ratio, so
``repair_antennas`` added 32 diodes and the whole design was routed
again. The route stage behaves the same way. After the global route
stage's repair with the same margin, 18 nets in that build and 19 in a
later one failed after detailed routing. Every detailed route reroutes
the whole die, so nets that passed on their global routes or old wires
can fail on their new ones. A margin that only acts before detailed
routing cannot remove the antenna rounds.

=====================================  ===========  ===========
``design_hold`` round                  101f88e      this change
=====================================  ===========  ===========
threads                                8            4
nets routed again                      1,443        4,522
diodes before detailed routing         0            243
first detailed route, elapsed          6:22         20:12
first detailed route, CPU              43:31        1:17:05
antenna nets after the first route     31           23
diodes in the first antenna round      103          32
second detailed route, elapsed         29:50        8:15
second detailed route, CPU             52:45        30:19
antenna nets after the second route    1            1
=====================================  ===========  ===========

The second detailed route reached its guides tiles iteration with 18
violations and spent 33 s there (peak 6.3 GB), without a stall. One net
still failed, so a third route was needed. The stall in the earlier
second route was not explained. The router's
``-verbose`` output does not name the nets of the guides tiles workers,
and no ``-drc_report_iter_step`` report was written.

The third detailed route, the figures and the total time of the round were
not seen to the end. No round ran at 8 threads or on a database of the
current flow, and the same round without the change was not run on this
database, so the two columns differ in the number of rerouted nets as well.

The change was not adopted: it did not remove the antenna rounds, and it
adds a repair on every net of the design and a second removal of wires to
each round. The flow keeps the antenna rounds after detailed routing, and
each ECO round's router time is recorded in the run that uses it.
