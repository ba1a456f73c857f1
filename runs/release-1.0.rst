Release 1.0
===========

Release 1.0 is commit 44ff022. Run ``release-1.0`` took a clean clone of that
commit, with an empty build folder and an empty HOME, and ran ``make
signoff`` (every stage from synthesis to GDS with 8 threads, the views, the
full ``signoff run`` and the project's own checks with their self-tests), then
``signoff run signoff/hdr_stitch.toml --release`` on the same build.

The routed database of this run (``5_2_route.odb``) is byte for byte the one
of run ``rc2`` (runs/rc2.rst), whose stages up to the clock tree came from
``rc1``: at a fixed thread count the flow repeats exactly. Every figure below
is therefore also ``rc2``'s, and the views and runs/signoff.csv that were
renewed from ``rc2``'s database equal this run's (the ``rebuilt`` and
``record`` checks pass).

Verdicts
--------

``make signoff``, the sign-off part::

   SIGNOFF OPEN hdr_stitch (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, levels, faults

``signoff run signoff/hdr_stitch.toml --release``::

   SIGNOFF FAIL hdr_stitch (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

A release run takes no pending row, so the open item counts as a failure
there; every other check gives the same result in both runs. The one open item is the row in signoff/pending: a slew of 325.9 ps at FF
against 320 ps on one pin, the scan enable of the lane 6 setup clock gate
(``g_lane[6].u_lane.u_setup.u_gate.u_cell/SE``), in ``func`` and ``shift``
alike::

   fail slew/func/FF: 1 pins over; worst g_lane[6].u_lane.u_setup.u_gate.u_cell/SE 0.3259 ns (at most 0.32)

Its cause and the trials against it are in runs/closure.rst (Slew) and
runs/eco.rst (run ``eco-slew``). The design is not signed off.

Stages
------

Times are from the log files' write times in the clone's build folder; the
run started at 06:10:15 and ``make signoff`` ended after 2 h 30 min 33 s.
Global-route trials of the slew fix ran beside the routing stages on the
same machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min 11 s
     - 78,249 cells, 15,422 flops, 16.6% SLVT
   * - floorplan (scan swap, outline, macros, pins, power grid)
     - 2 min 25 s
     - 54.0% utilization at the frozen outline
   * - placement (global, scan order, legalisation)
     - 4 min 31 s
     -
   * - clock tree (trunk, tree, scan order again, repair)
     - 6 min 6 s
     - 22 chains in clock-tree order, 4,238 hold buffers
   * - global route with repair
     - 7 min 31 s
     - no overflow, 93 hold buffers
   * - detailed route
     - 1 h 17 min 18 s
     - 0 markers after 7 iterations (22,409 after the first)
   * - post-route ECO
     - 2 min 0 s
     - setup +5.2 ps (SS), hold +20.6 ps (SS) and +2.2 ps (FF) on the
       extraction; database kept as it was
   * - finish, GDS, picture, report
     - 3 min 33 s
     - 85,396 cells, 13,079.7 um2, 57.3%
   * - views
     - 7 min 16 s
     - abstract, models, netlist, SPEF and constraints built and checked
   * - ``signoff run``
     - 20 min 13 s
     - SIGNOFF OPEN, electrical only
   * - own checks and their self-tests
     - 15 min 24 s
     - all pass
   * - ``signoff run --release``
     - 17 min 48 s
     - SIGNOFF FAIL, electrical only

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup WNS, ``func``, SS / TT / FF
     - +5.2 / +128.3 / +182.1 ps
     - ``signoff`` slack
   * - setup WNS, ``shift``, SS
     - +295.4 ps
     - ``signoff`` slack
   * - hold WNS, both modes, SS / TT / FF
     - +20.0 / +11.7 / +2.2 ps
     - ``signoff`` slack
   * - clock insertion delay, SS
     - 349.3 ps to the latest flop (limit 350 ps), 238.1 ps to the latest
       SRAM clock pin; 255.8 ps at FF
     - ``make check-insertion``
   * - port registers (546), SS
     - 296.7 to 321.8 ps, mean 306.1 ps, every one within 15.7 ps of the mean
     - ``make check-port-skew``
   * - port registers (546), FF
     - 208.8 to 230.3 ps, mean 218.9 ps, every one within 11.4 ps of the mean
     - ``make check-port-skew``
   * - clock-pin slew, TT
     - 45.9 ps (limit 60 ps)
     - ``signoff`` clocks
   * - latency
     - 13 cycles (limit 14), row time 512 cycles
     - ``signoff`` bench
   * - power at SS, workload run
     - 82.9 mW; each SRAM 3.24 to 3.26 mW
     - ``signoff`` power
   * - static IR drop
     - 1.46% (9.2 mV), the worse of VDD and VSS (limit 2%)
     - ``signoff`` ir
   * - DRC, LVS, router
     - 0 markers, pass, 0 markers
     - ``signoff`` drc, lvs, routing
   * - hold buffers
     - 4,331 (4,238 at the clock stage, 93 at global route)
     - flow logs
   * - cells, cell area, utilization
     - 85,396, 13,079.7 um2, 57.3% (54.0% at the floorplan)
     - ``signoff`` size, flow report
   * - SLVT share
     - 14.48% (12,364 cells, limit 32%)
     - ``make check-slvt``
   * - scan
     - 22 chains, at most 744 flops; shift simulation through every chain
     - ``make check-scan``
   * - wire length
     - 540.9 mm
     - ``signoff`` record

Own checks
----------

Each own check passed on the release database: ``check-floorplan``,
``check-insertion``, ``check-port-skew`` at SS and FF, ``check-slvt``,
``check-xprop`` on the final netlist and the RTL (outputs known after 5
``clk`` and 1 ``hclk`` edges), ``check-scan`` and ``check-own-selftest``, in
which every check rejected its damaged input.
