Release 1.2
===========

Release 1.2 is commit 469ae56: release 1.1's database, rebuilt unchanged from
its sources, with ECO 1 (runs/eco1.rst) on top. Run ``release-1.2`` took a
clean clone of that commit, with an empty build folder and an empty HOME, and
ran ``make signoff`` once, without a stop: every stage of release 1.1 from
synthesis to GDS with 8 threads, its views and its ``signoff run``, then ECO
1 to GDS with its timing report, its views, the ECO configuration's ``signoff
run``, ``check-floorplan`` and every own check on the ECO database with the
self-tests. ``make signoff`` ended with status 0 after 4 h 10 min 0 s.
``signoff run --release`` then ran on both configurations on the same build,
and ``signoff run --record`` on each, for runs/signoff.csv. The record
that they wrote has every row of both configurations as committed before
the run (``git status`` showed runs/signoff.csv unchanged), because every
recorded figure came out the same.

The run's files compared with those of the earlier run
``release-1.2-first`` (below) are byte for byte equal: the synthesis netlist
``1_2_yosys.v``, the databases ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb`` and ``6_final.odb`` of release 1.1, and ``7_1_hold.odb``,
``7_3_route.odb`` and ``6_final.odb`` of ECO 1. Other stage files were not
compared. The views it built are byte for byte the committed ones (``views/``
and ``views/release-1.1``), and every figure of both sign-off reports equals
``release-1.2-first``'s (1,365 and 1,412 values compared; the one difference
is the ECO record item's text, which names the recorded value). The layout
picture runs/routed.png is byte for byte this run's ``final_eco1.png``.

Verdicts
--------

``make signoff`` at 469ae56::

   SIGNOFF PASS hdr_stitch: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hdr_stitch_eco1: 31 passed; not applicable: antenna, levels, faults

``signoff run --release`` on the same build::

   SIGNOFF PASS hdr_stitch: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hdr_stitch_eco1: 31 passed; not applicable: antenna, levels, faults

Both reports mark the run as a release (``"release": true``) with nothing
left unrun.

In the ECO configuration ``frozen`` passed every item (logic, placement,
clock tree, pins, pin order and outline unchanged; 61 cells added, 0 removed,
resized or moved, 128 nets rerouted), and its goals passed: hold at FF
+5.8 ps in ``func`` and ``shift``, setup +5.5 ps, no cell moved. The checks
that report ``not applicable`` have nothing to judge: the kit has no antenna
rule in the sign-off, no macro is a hardened block with its own layout, and no
planted fault is listed.

The own checks on the ECO database, from the same ``make signoff``:
``check-floorplan`` (on the placement of release 1.1, which ECO 1 keeps),
``check-insertion`` (349.2 ps at SS, SRAM pins 238.0 ps, ``hclk`` 121.0 ps),
``check-port-skew`` (15.8 ps at SS, 11.2 ps at FF, against 30 ps),
``check-slvt`` (14.46%), ``check-xprop`` and ``check-scan`` (trace and shift
of the 22 chains) on the ECO netlist all passed, and ``check-own-selftest``
saw every check reject its damaged input.

Stages
------

Times are from the log files' write times in the clone's build folder. The
run started at 03:48:45 and ended at 07:58:45. A CI run (``.ci/run`` on a
clean clone of the same commit with an empty HOME; 8 passed, 0 failed, in
24 min 11 s) shared the machine for its first 24 minutes,
and the two ``--release`` runs its last 14.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 6 min 12 s
     - 78,249 cells
   * - floorplan
     - 3 min 32 s
     - 54.0% utilization at the frozen outline
   * - placement
     - 4 min 56 s
     -
   * - clock tree
     - 7 min 19 s
     -
   * - global route with repair
     - 9 min 27 s
     - no overflow
   * - detailed route
     - 1 h 37 min 44 s
     - 0 markers after 7 iterations (22,507, 2,414, 1,170, 28, 1, 1, 0), as
       in ``release-1.1``
   * - post-route ECO of the flow
     - 2 min 57 s
     - nothing to repair, database kept
   * - finish, GDS, picture, report
     - 5 min 55 s
     - 85,466 cells, 13,090.9 um2
   * - views of release 1.1
     - 11 min 10 s
     - built and checked, byte for byte ``views/release-1.1``
   * - ``signoff run`` of release 1.1
     - 21 min 46 s
     - SIGNOFF PASS, every figure equal to ``release-1.1``'s
   * - ECO 1: extraction of the start
     - 46 s
     -
   * - ECO 1: hold step
     - 2 min 28 s
     - 63 endpoints under 8 ps at FF, 61 hold buffers, no start cell moved
   * - ECO 1: route
     - 11 min 54 s
     - 2 attempts, 0 markers
   * - ECO 1: finish, GDS, picture
     - 2 min 50 s
     -
   * - ECO 1: extraction and timing report
     - 7 min 48 s
     - hold +5.8 ps at FF in both modes
   * - ECO 1: views
     - 9 min 53 s
     - built and checked, byte for byte ``views/``
   * - ECO 1: ``signoff run``
     - 21 min 43 s
     - SIGNOFF PASS, 31 checks, ``frozen`` among them
   * - ``check-floorplan``
     - 2 min 32 s
     - all checks passed
   * - own checks on the ECO database
     - 18 min 56 s
     - all pass, with the self-test

After ``make signoff``, on the same build (the two runs side by side, with 7
cores each):

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``signoff run --release``, release 1.1 configuration
     - 31 min 27 s
     - SIGNOFF PASS, a release
   * - ``signoff run --release``, ECO 1 configuration
     - 32 min 3 s
     - SIGNOFF PASS, a release
   * - ``signoff run --record``, both configurations
     - 30 min 45 s and 30 min 57 s
     - SIGNOFF PASS (29 and 30 passed; ``record`` is not applicable in a
       recording run); runs/signoff.csv written again

ECO 1
-----

The hold step found the same 63 endpoints under 8 ps at FF as the trial and
added the same 61 ``BUFx2`` buffers, at most 9.9 um from their loads. No cell
of the start was moved, resized or removed, and 122 nets changed their pins.
With the two nets whose wires the resizer had opened, 124 nets went to the
router:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - markers after each iteration
     - held nets released
     - time
   * - 1
     - 124
     - 47, 9, 5, 5, 5
     - 5
     - 6 min 7 s
   * - 2
     - 129
     - 38, 2, 1, 0
     - none
     - 5 min 47 s

The route ended at 0 markers in 11 min 54 s, against 1 h 37 min 44 s for the
full route of the same run. It rerouted 129 nets (no clock net); the other
86,680 nets kept their wires. The five held nets released after the first
attempt were ``net7991``, ``g_lane[6].u_lane.u_setup.lo_less_yh[6]`` and
``[7]``, ``_012230_`` and ``_012529_``.

Figures
-------

Sign-off figures of the ECO 1 configuration (``make signoff`` of run ``release-1.2``),
against run ``release-1.1``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup WNS, ``func``, SS / TT / FF
     - +5.5 / +127.7 / +180.7 ps
     - +5.5 / +127.7 / +180.7 ps
   * - setup WNS, ``shift``, SS / TT / FF
     - +293.4 / +458.7 / +541.5 ps
     - +293.4 / +458.7 / +541.5 ps
   * - hold WNS, ``func`` and ``shift``, SS / TT / FF
     - +20.7 / +10.7 / +1.2 ps
     - +20.2 / +15.7 / +5.8 ps
   * - clock insertion delay at SS (``check-insertion``)
     - 349.2 ps, SRAM pins 238.1 ps
     - 349.2 ps, SRAM pins 238.0 ps
   * - port registers from their mean, SS / FF (``check-port-skew``)
     - 15.8 / 11.2 ps
     - 15.8 / 11.2 ps
   * - port skew in the sign-off's measure, clock-pin slew at TT
     - 18.5 ps, 49.0 ps
     - 18.5 ps, 49.1 ps
   * - worst slew and load
     - 283.1 ps, 12.2 fF
     - 283.1 ps, 12.2 fF
   * - power at SS (clock, SRAMs, leakage)
     - 82.9 mW (24.4, 26.0, 3.6)
     - 82.9 mW (24.4, 26.0, 3.6)
   * - static IR drop, VDD / VSS
     - 1.41% (8.9 mV) / 1.46% (9.2 mV)
     - 1.41% (8.9 mV) / 1.46% (9.2 mV)
   * - cells, cell area, utilization
     - 85,466, 13,090.9 um2, 57.4%
     - 85,527, 13,095.3 um2, 57.4%
   * - SLVT share
     - 14.47%
     - 14.46% (12,365 cells)
   * - wire length, vias
     - 541,054 um, 832,041
     - 541,084 um, 832,314
   * - DRC deck, LVS, router
     - 0, pass, 0
     - 0, pass, 0

Worst paths
-----------

From the sign-off's timing reports of the ECO configuration. Release 1.1's
are in runs/release-1.1.rst.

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
     - the same path as in release 1.1: data path depth in the 889 ps period,
       and skew between the ``u_offset`` and ``u_segment`` gate branches
   * - ``func``, hold at FF
     - ``g_lane[0].u_lane.u_setup.entry[30]`` to
       ``g_lane[0].u_lane.u_writeback.word[94]``
     - +5.8 ps
     - a clock-to-output and one inverter across two gate branches (launch
       179.8 ps, capture 217.2 ps at FF); its slack was +5.8 ps before the ECO,
       above the repair's margin on the estimate, so it took no buffer
   * - ``shift``, setup at SS
     - ``hresetn`` to ``u_ahb_slave.step[3]``
     - +293.4 ps
     - the 889 ps bound on the reset ports, as in release 1.1
   * - ``shift``, hold at FF
     - the ``func`` path above
     - +5.8 ps
     - the same path

Earlier attempt: run ``release-1.2-first``
------------------------------------------

Run ``release-1.2-first`` took a clean clone of commit 068892c and started
``make signoff``. It built release 1.1 to GDS, its views and its sign-off
(SIGNOFF PASS), then ECO 1 to GDS with its timing report. ``make
eco1-views`` then gave the views' sub-make a stamp folder of its own; every
stage stamp was new there, and make began to rebuild the release database
from synthesis in the same build folder. The run was stopped in global
placement. Commit 1e4f895 took the stamp folder out of ``eco1-views``, and
the rest was run step by step in the same clone at 1e4f895. That pass also
overwrote the scan-chain listing of the release database, which
``check-scan`` reads, and the listing of run ``release-1.1`` was copied in
its place. Its verdicts and figures were those above; since it was not one
run of one commit, ``release-1.2`` was run to replace it.

Not checked
-----------

- The ECO's own timing report reads the sign-off's figures to 0.1 ps, but it
  is not the figure of record.
- The GDS files differ from ``release-1.2-first``'s in their header (its
  date); the layouts were compared only through the databases and the
  sign-off's DRC and LVS.
- The run's stage times include the machine's sharing noted above; they are
  not a benchmark.
