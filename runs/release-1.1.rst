Release 1.1
===========

Release 1.1 is commit e1ff75a. Run ``release-1.1`` took a clean clone of that
commit, with an empty build folder and an empty HOME, and ran ``make
signoff``: every stage from synthesis to GDS with 8 threads, the views, the
full ``signoff run`` and the project's own checks with their self-tests.
The verdict is SIGNOFF PASS and every own check passes, so release 1.1 is
signed off.

Run ``rc3`` before it did the same on a clean clone of commit 46e36db, which
carries the global-route slew repair with the test inputs free
(runs/closure.rst, Slew). Commit e1ff75a differs from 46e36db only in the
committed views, renewed from ``rc3``'s database, and in the removal of the
electrical row from the pending list; no stage script or setting changed.
The routed database of ``rc3`` is byte for byte that of trial ``grtcase``.
That of ``release-1.1`` is not byte for byte ``rc3``'s. Their databases are
equal up to the clock tree (``4_cts.odb``). After global route they have the
same size and equal route guides, but differ in 395,809 bytes; after
detailed route they differ by 448 bytes in size. The router's marker count
after each of the seven iterations, the wire length (541,054 um) and the via
count (832,041) are equal, and so is every figure of the sign-off report
except the drawn mutants and the simulation time. The views built from
``rc3``'s database pass ``rebuilt`` against this run's. What differs in the
files was not traced.

Verdicts
--------

``release-1.1``, ``make signoff``, the sign-off part::

   SIGNOFF PASS hdr_stitch: 30 passed; not applicable: frozen, antenna, levels, faults

``rc3``, ``make signoff`` at 46e36db::

   SIGNOFF FAIL hdr_stitch (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults

In ``rc3`` every slew and capacitance item passed. ``electrical`` failed only
because the pending row for the old slew miss no longer covered a miss
(``nothing fails under the pending row hdr_stitch:electrical: remove the
row``), and ``rebuilt`` because the committed SS and FF models were those of
the ``rc2`` database (283 and 219 Liberty entries off by more than 1%; the
abstract was equal). Every own check passed in ``rc3``.

The checks that report ``not applicable`` have nothing to judge: the
configuration freezes no file, the kit has no antenna rule in the sign-off,
no macro is a hardened block with its own layout, and no planted fault is
listed for this block.

Stages
------

Times are from the log files' write times in the clone's build folder; the
run started at 13:29:33 and ``make signoff`` ended after 2 h 29 min 5 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min 36 s
     - 78,249 cells, 15,422 flops, 16.6% SLVT
   * - floorplan (scan swap, outline, macros, pins, power grid)
     - 2 min 58 s
     - 54.0% utilization at the frozen outline
   * - placement (global, scan order, legalisation)
     - 3 min 57 s
     -
   * - clock tree (trunk, tree, scan order again, repair)
     - 5 min 59 s
     - 22 chains in clock-tree order, 4,238 hold buffers
   * - global route with repair
     - 7 min 9 s
     - no overflow; slew repair on 42 nets (79 buffers), 93 hold buffers
   * - detailed route
     - 1 h 18 min 39 s
     - 0 markers after 7 iterations (22,507 after the first)
   * - post-route ECO
     - 2 min 2 s
     - setup +5.5 ps (SS), hold +21.2 ps (SS) and +1.2 ps (FF), no pin over
       the slew or capacitance limit, on the extraction; database kept as it was
   * - finish, GDS, picture, report
     - 4 min 10 s
     - 85,466 cells, 13,090.9 um2, 57.4%
   * - views
     - 8 min 5 s
     - abstract, models, netlist, SPEF and constraints built and checked
   * - ``signoff run``
     - 16 min 24 s
     - SIGNOFF PASS
   * - own checks and their self-tests
     - 15 min 5 s
     - all pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup WNS, ``func``, SS / TT / FF
     - +5.5 / +127.7 / +180.7 ps, the worse of register and output paths;
       register to register +5.5 / +139.6 / +181.4 ps
     - ``signoff`` slack
   * - setup WNS, ``shift``, SS / TT / FF
     - +293.4 / +458.7 / +541.5 ps
     - ``signoff`` slack
   * - hold WNS, both modes, SS / TT / FF
     - +20.7 / +10.7 / +1.2 ps; the worst at FF is
       ``g_lane[1].u_lane.base0_copy[12]`` to ``u_segment.base[12]``
     - ``signoff`` slack
   * - clock insertion delay
     - 349.2 ps at SS to the latest flop (limit 350 ps), 238.1 ps to the latest
       SRAM clock pin; 255.7 ps at FF
     - ``make check-insertion``, ``make views``
   * - port registers (546), SS
     - 296.6 to 321.8 ps, mean 305.9 ps, every one within 15.8 ps of the mean
     - ``make check-port-skew``
   * - port registers (546), FF
     - 208.5 to 230.0 ps, mean 218.8 ps, every one within 11.2 ps of the mean
     - ``make check-port-skew``
   * - port skew in the sign-off's measure (585 registers)
     - 18.5 ps at SS (limit 44.45 ps)
     - ``signoff`` clocks
   * - clock-pin slew, TT
     - 49.0 ps (limit 60 ps)
     - ``signoff`` clocks
   * - slew and capacitance, both modes, SS / TT / FF
     - worst slew 283.1 / 230.8 / 234.5 ps (limit 320 ps), worst load
       12.1 / 12.1 / 12.2 fF (limit 23.04 fF), no pin over
     - ``signoff`` electrical
   * - latency
     - 13 cycles (limit 14), row time 512 cycles
     - ``signoff`` bench
   * - power at SS, workload run
     - 82.9 mW: clock 24.4 mW, the eight SRAMs 26.0 mW (3.24 to 3.27 mW
       each), leakage 3.6 mW
     - ``signoff`` power
   * - static IR drop
     - VDD 1.41% (8.9 mV), VSS 1.46% (9.2 mV) (limit 2%)
     - ``signoff`` ir
   * - DRC, LVS, router
     - 0 markers, pass, 0 markers
     - ``signoff`` drc, lvs, routing
   * - hold buffers
     - 4,331 (4,238 at the clock stage, 93 at global route)
     - flow logs, ``signoff`` power instance list
   * - cells, cell area, utilization
     - 85,466, 13,090.9 um2, 57.4% (54.0% at the floorplan)
     - ``signoff`` size, flow report
   * - SLVT share
     - 14.47% (12,365 cells, limit 32%)
     - ``make check-slvt``
   * - scan
     - 22 chains, at most 744 flops; shift simulation through every chain
     - ``make check-scan``
   * - wire length
     - 541.1 mm
     - ``signoff`` record

Function
--------

The function checks are the same in both runs. The mutant draw of this run
caught 30 of 30 drawn mutants (one more proved equivalent: ``haddr[14]``
held at 0 in the lane limit compare) and 18 of 20 control mutants. The two
control survivors are those listed in doc/verification.rst (Coverage and
mutants).

The layout picture in the README (runs/routed.png) is this run's, from
``flow/layout_image.py``: placement, macros and the clock wiring on M4 to M7.

Own checks
----------

Each own check passed on the release database: ``check-floorplan``,
``check-insertion``, ``check-port-skew`` at SS and FF, ``check-slvt``,
``check-xprop`` on the final netlist and the RTL, ``check-scan`` (trace and
shift simulation) and ``check-own-selftest``, in which every check rejected
its damaged input.

Worst paths
-----------

Read from the sign-off's timing reports of this run (``timing/<mode>/<corner>``
in its output folder).

.. list-table::
   :header-rows: 1

   * - mode, check
     - start, end
     - slack
     - what limits it
   * - ``func``, setup at SS
     - ``g_lane[1].u_lane.u_offset.xl[0]`` to
       ``g_lane[1].u_lane.u_segment.base[21]``
     - +5.5 ps
     - data path depth: 793 ps from clock to ``D`` (74 ps clock-to-output, a
       chain of about 16 majority and AND-OR cells, then buffers to fanouts of
       12 and 40) in the 889 ps period, and 36.5 ps of skew after 16.9 ps of
       reconvergence credit (launch 322.7 ps behind the ``u_offset`` gate,
       capture 269.3 ps behind the ``u_segment`` gate)
   * - ``func``, hold at FF
     - ``g_lane[1].u_lane.base0_copy[12]`` to
       ``g_lane[1].u_lane.u_segment.base[12]``
     - +1.2 ps
     - skew against a 39 ps data path (clock-to-output and one ``AOI21``):
       launch at 187.2 ps on the lane 1 ``parameter_clk`` gate branch, capture
       at 219.7 ps on the ``u_segment`` gate branch, which meet only at the
       channel 0/1 tap, so 8 ps of reconvergence is credited
   * - ``shift``, setup at SS
     - ``hresetn`` to ``u_ahb_slave.step[3]``
     - +293.4 ps
     - the 889 ps bound on the reset ports (``set_max_delay`` with
       ``-ignore_clock_latency`` in the common constraints) against 574 ps of
       reset logic with fanout buffers; clocked paths have about 5.5 ns to
       spare at the 10 ns shift period
   * - ``shift``, hold at FF
     - the ``func`` path above
     - +1.2 ps
     - the same skew; ``scan_en`` at 1 leaves the ``D`` hold check of the
       scan flop in place

Margins that integration should know
------------------------------------

- Hold at FF is +1.2 ps. A flat top level can take 4 to 6 ps of hold inside
  a block, so the chip's timing must judge these paths flat. A larger hold
  margin on the global routes is the next change (runs/closure.rst, Hold at
  FF).
- The clock insertion delay at SS is 349.2 ps, 0.8 ps inside 350 ps.
