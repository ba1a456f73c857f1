Release candidate rc1
=====================

``make signoff`` ran from a clean clone of commit 2e49b0e with an empty build
folder and HOME, 8 threads (run ``rc1``). The post-route ECO stopped after its
first routing pass (below), the stage was changed at commit f7f2c95, and
``make signoff`` went on from the ECO in the same clone at that commit, every
earlier stage being up to date. The verdict was::

   SIGNOFF FAIL hdr_stitch (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, drc,
   slack, clocks, rebuilt, record; open: ir

The database is not equivalent to the RTL, so ``rc1`` is not released. The
cause is fixed at commit 991a1c9, and the run below is kept for the figures
that the fix does not touch.

Functional miss
---------------

::

   FAIL  rtl   fail registers: 11 of 15410 registers' next states differ from the RTL:
               g_lane[0].u_lane.u_sequencer.ram_addr[4], g_lane[7].u_lane.u_blend.term[10], ...
   FAIL  gatesim  12 of 24 items passed
               ERROR beat 0 lane 0: pixel 019fa, expected 08ced (serial 0)

The scan stage after the clock tree walks back from each ``scan_out`` port
through buffers to find the pin that the new chain tail must drive. Repair had
put some old tails' functional loads on the same buffers as their
``scan_out`` path, and the walk moved those buffers to the new tails. Function
changed at 22 pins. The walk now stops at a buffer whose output has other
loads, and the stage records the driver of every pin outside the scan path
before the restitch and stops if any changed. With the old walk it stops on 22
pins, and with the new one on none (both run on the clock-stage database of
``rc1``). The power, IR and workload checks could not run on this netlist, so
the new power grid has no sign-off IR figure yet.

Closed by the trunk, scan order and hold changes
------------------------------------------------

``slack``, ``drc`` and ``clocks`` failed only on the pending rows of the first
pass: their checks found nothing to fail under them.

.. list-table:: Sign-off figures, ``signoff-pass`` against ``rc1``
   :header-rows: 1

   * - figure
     - ``signoff-pass``
     - ``rc1``
   * - setup WNS ``func``, SS / TT / FF
     - +3.8 / +123.6 / +161.4 ps
     - +5.4 / +126.0 / +178.1 ps
   * - hold WNS, SS / TT / FF
     - -31.2 / -39.0 / -43.0 ps
     - +18.5 / +12.3 / +1.4 ps
   * - DRC markers
     - 709 (M6.W.3, M7.W.3)
     - 0
   * - clock-pin slew at TT
     - 65.1 ps
     - 51.2 ps
   * - port-register skew (sign-off)
     - 28.7 ps
     - 21.9 ps
   * - hold buffers
     - 9,430
     - 4,342 (4,238 at the clock stage, 93 at global route, 11 by the ECO,
       not kept)
   * - cells, cell area
     - 90,362, 13,422.6 um2
     - 85,396, 13,079.6 um2
   * - utilization routed
     - 58.1%
     - 57.3%
   * - wire length
     - 537.6 mm
     - 541.0 mm

The own checks on ``rc1``'s database, run after the verdict: ``make
check-insertion`` gives 343.2 ps at SS to the latest of 15,087 flops and 8
SRAM clock pins, with the 5% late derate and the port driver (limit 350 ps);
``make check-port-skew`` puts every port register within 18.0 ps of the mean
(301.8 ps) at SS and within 9.4 ps (mean 215.2 ps) at FF (limit 30 ps); ``make
check-slvt`` gives 14.50% SLVT cells (limit 32%). The scan, four-state and
self-test checks were not run on this netlist.

Post-route ECO
--------------

On the extraction of the routed database, before any edit::

   before  slow  setup WNS    5.4 ps, TNS      0.0 ps,    0 endpoints  hold WNS   20.7 ps, TNS      0.0 ps,    0 endpoints
   before  fast  setup WNS  178.5 ps, TNS      0.0 ps,    0 endpoints  hold WNS    1.4 ps, TNS      0.0 ps,    0 endpoints
   cells new or resized: 11, nets routed again: 22

The 5 ps margin took 11 hold buffers. The detailed router then passed over
the whole die for 20 minutes, at 35 GB, and stopped::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_curve.high_product\[22\]$_DFF_P_/SE does not have access point

The restart that unroutes such a net looked the instance up under its name
without the escapes and failed. The stage now looks it up under both, and it
edits the routed database only when setup or hold misses at a corner, because
hold and setup were met and a margin repair costs a full routing pass. On
``rc1`` it then kept the database as it was.

Stage times
-----------

Times are from the clone's stage logs, 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 4 min 54 s
   * - scan swap, floorplan, macros, pins
     - 1 min 24 s
   * - power grid
     - 1 min 18 s
   * - global placement, scan stitch, repair
     - 3 min 48 s
   * - clock trunk, clock tree, scan order, repair
     - 6 min 5 s
   * - global route with repair
     - 7 min 5 s
   * - detailed route (5 iterations, 0 markers, peak 31.7 GB)
     - 1 h 11 min 29 s
   * - post-route ECO (first attempt, stopped by DRT-1231)
     - 25 min 58 s
   * - post-route ECO (check only), finish, GDS, picture, report
     - about 4 min
   * - views
     - about 6 min
   * - ``signoff run``
     - 20 min 14 s for the whole recipe after the ECO
