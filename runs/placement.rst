Placement
=========

The first placement on the real RTL (die 2,400 x 1,200 um, scripts before
commit 2a356ab) reached 67.9% utilization, a placement density of 0.94 and
15.7% of routing tiles overflowed in the placer's estimate, with setup WNS
−3.775 ns. The die was widened to 2,640 x 1,320 um, which gives 55.9% to
56.1% at placement. That run (2a356ab) still read WNS −3.880 ns, TNS
−301.7 ns.

The worst paths ran from ``u_kalman_engine.product_shifts`` through the
product shift and the 64-bit accumulate into ``u_kalman_engine.accumulator``,
mapped as a chain of 42 to 48 cells. Three causes were found in the paths
and the synthesis script:

* The delay target ``{D}`` was not substituted in the ABC script file, so
  ABC never saw the period, and ``dc2``/``dch -f`` deepened the logic. The
  script is now ``strash; dch; map -D; buffer -p -N 8; upsize; dnsize`` at
  two thirds of the period, and ABC's buffers are removed again. The
  accumulate path fell from 48 to 23 levels at the same cell count.
* After timing-driven placement the worst path was a string of 16
  ``sg13g2_buf_1``; a ``repair_timing -setup`` step at the detail stage
  removed it.
* In capture, ``axi_rst_n`` reached the AXI4-Lite outputs combinationally
  (−3.77 ns); the reset ports are held at 1 by case analysis in shift and
  capture, with the reason in the SDC.

The Kalman accumulate stage was also split by a register (c7a7078).

============  ===========  ===========  =================
Run           Setup WNS    Setup TNS    Hold WNS
============  ===========  ===========  =================
2a356ab       −3.880 ns    −301.7 ns    −0.526 ns
be6c484       −0.240 ns    −3.10 ns     −0.53 ns
8965d0d       +0.049 ns    0.0 ns       −0.532 ns
============  ===========  ===========  =================

The 25 endpoints that still fail are ``u_scorer_array.weight4[*]``, one
stage of about 45 logic levels from ``first3_reg``, which needs another
register stage. Hold misses (about 300 endpoints) are all on the macros'
inputs, as review item R11 expects, and are repaired after the clock tree.
The placed check fails one scan hop of 221.2 um where a chain crosses
``u_kalman_cov``. Shift-mode hold is not yet checked.

The scorer's down-sweep is now registered ahead of the carry (8965d0d), so
only one 16-bit add stays in the carry loop and the saturation follows it
in the next stage. Synthesis gave 52,835 cells, placement 62,398 cells at
56.8% utilization, and setup is met at placement in the flow's timing (the func SDC with ``scan_en`` free) with
+0.049 ns. The hold misses on the macro inputs are unchanged. The stitching
order of that placement had five hops over 200 um (longest 559.3 um in
``make check``) in chains 6 to 8, where the previous placement had one, so
the ordering heuristic was not robust. The ordering now cuts each channel's
strip of flops into one contiguous region per chain along shortest paths
from the channel, which go around empty ground and macros, and tours each
region from its head back to its tail. On the same placement the longest
hop is 175.4 um (a scan-in pin to its head flop; 146.4 um between two
flops), chains of 821 to 822 flops and 36 lockup latches, and the stage
takes 31 s instead of 14 minutes. On the previous placement it gives
175.4 um as well, where the old ordering gave 221.2 um.
