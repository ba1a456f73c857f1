Release candidate rc2
=====================

Run ``rc2`` is ``make signoff`` at commit 991a1c9 in a clean clone with an
empty HOME. Its build folder started as a copy of ``rc1``'s, so every stage up
to the clock tree was reused by its content stamps (their inputs are the same
at both commits), and the run rebuilt everything from the scan order on, with
8 threads.

The scan stage held every pin outside the scan path to its driver and found
no change, with the same order as ``rc1`` (1,734 hops between leaf nets, 215,
5 x 743 or 744 per channel pair, and 335 registers a chain).

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - scan order, repair after the clock tree
     - 2 min 22 s
     - 3,247 hold endpoints, 4,238 hold buffers
   * - global route with repair
     - 6 min 45 s
     - 75 hold endpoints, 93 hold buffers; no overflow
   * - detailed route
     - 1 h 9 min 8 s (peak 32.1 GB)
     - 0 markers after 7 iterations
   * - post-route ECO
     - 2 min 1 s
     - setup +5.2 ps (SS), hold +20.6 ps (SS) and +2.2 ps (FF) on the
       extraction; database kept as it was
   * - finish, GDS, report
     - 3 min 33 s
     -

Sign-off
--------

The verdict, with the pending list of commit 991a1c9 (the first pass's rows
for slack, drc, clocks and ir, under which nothing failed any more)::

   SIGNOFF FAIL hdr_stitch (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical,
   rebuilt, record

``rtl``, ``equiv`` and ``gatesim`` pass: the fixed scan stage left the netlist
equivalent to the RTL. ``slack``, ``drc``, ``clocks`` and ``ir`` failed only on
their stale pending rows. ``rebuilt`` compared the views of ``signoff-pass``
and ``record`` the figures of ``signoff-pass``; both are renewed from this
database after the run. The one real miss is a slew of 325.9 ps at FF against
320 ps on one pin, the scan enable of the lane 6 setup clock gate::

   fail slew/func/FF: 1 pins over; worst g_lane[6].u_lane.u_setup.u_gate.u_cell/SE 0.3259 ns (at most 0.32)

``rc1`` passed the same check, so the route of that scan enable net differs
between the two runs. The post-route ECO repairs only setup and hold, so
nothing mended it.

.. list-table:: Sign-off figures of ``rc2``
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``func``, SS / TT / FF
     - +5.2 / +128.3 / +182.1 ps
   * - setup WNS, ``shift``, SS
     - +295.4 ps
   * - hold WNS, both modes, SS / TT / FF
     - +20.0 / +11.7 / +2.2 ps
   * - DRC markers, LVS, router markers
     - 0 (90 of 450 windows, as the deck runs), pass, 0
   * - clock-pin slew, TT
     - 45.9 ps
   * - port-register skew, sign-off
     - 20.4 ps
   * - power at SS, workload run
     - 82.9 mW: clock 24.4, macros 26.0, leakage 3.6
   * - each SRAM, workload run
     - 3.24 to 3.26 mW (the requirement's 3.0 mW at full rate)
   * - static IR drop
     - 1.46% (9.2 mV), the worse of the two nets
   * - cells, cell area, utilization
     - 85,396, 13,079.7 um2, 57.3%
   * - wire length
     - 540.9 mm
   * - latency
     - 13 cycles

The views built from this database give the ``clk`` insertion with the 5%
late derate and the port driver: 349.3 ps at SS to the latest sink (limit 350
ps, 0.7 ps to spare), and the 546 port registers between 296.7 and 321.8 ps
(mean 306.1 ps) at SS and between 208.8 and 230.3 ps (mean 218.9 ps) at FF.
The hold buffers are 4,331 (4,238 at the clock stage and 93 at global route),
against 9,430 in the first pass.

Own checks
----------

``make signoff`` then ran the project's own checks on this database, and each
passed: the floorplan check, ``check-insertion`` (349.3 ps at SS, limit 350),
``check-port-skew`` (every port register within 15.7 ps of the mean at SS and
11.4 ps at FF, limit 30), ``check-slvt`` (14.48% SLVT cells, limit 32%), ``check-xprop`` on the final netlist
and the RTL, ``check-scan`` (22 chains traced, the shift simulation passing
through all of them) and ``check-own-selftest``, in which every check rejected
its damaged input. The recipe exited 1 on the sign-off verdict after 2 h 6 min
45 s.

``signoff run --record`` on the same database then wrote runs/signoff.csv and
gave the same verdict, with ``record`` not applicable.
