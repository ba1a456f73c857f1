Release 1.2
===========

Release 1.2 is release 1.1's database, rebuilt unchanged from its sources,
with ECO 1 (runs/eco1.rst) on top. Run ``release-1.2`` took a clean clone of
commit 068892c, with an empty build folder and an empty HOME, and started
``make signoff``. It was not one uninterrupted run of one commit, and this
record says where it broke and how it went on.

- From the clean clone of 068892c, ``make signoff`` built every stage of
  release 1.1 to GDS with 8 threads, its views and its ``signoff run``
  (SIGNOFF PASS), then ECO 1 to GDS with its timing report.
- ``make eco1-views`` then gave the views' sub-make a stamp folder of its
  own. Every stage stamp was new there, so make began to rebuild the release
  database from synthesis in the same build folder. The run was stopped in
  global placement. The databases it had written again, from synthesis to
  scan stitching, are byte for byte those of run ``release-1.1`` and of this
  run's first pass (its later databases had not been touched), and their
  dates were set back in stage order.
- Commit 1e4f895 took the stamp folder out of ``eco1-views``. The clone was
  moved to 1e4f895, whose release 1.1 sources and ECO stage scripts equal
  068892c's. A ``make -n signoff`` there ran the release configuration's
  ``signoff run`` again (make runs recipe lines that call make even with
  ``-n``): SIGNOFF PASS. The ECO databases were left as built, with their
  dates set after the stamp of ``eco/eco1.mk``, which had changed.
- The rest of ``make signoff`` was then run step by step in the same clone
  at 1e4f895: ``make eco1-views``, ``signoff run
  signoff/hdr_stitch_eco1.toml``, ``make check-floorplan`` and ``make
  eco1-checks``. ``signoff run --release`` followed on both configurations.

A clean-checkout ``make signoff`` of one commit with the present Makefile has
therefore not been run.

Verdicts
--------

``make signoff``, the release 1.1 configuration (first pass at 068892c, and
again at 1e4f895)::

   SIGNOFF PASS hdr_stitch: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO 1 configuration, at 1e4f895::

   SIGNOFF PASS hdr_stitch_eco1: 31 passed; not applicable: antenna, levels, faults

``signoff run --release`` on the same build, at 1e4f895::

   SIGNOFF PASS hdr_stitch: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hdr_stitch_eco1: 31 passed; not applicable: antenna, levels, faults

Both reports mark the run as a release (``"release": true``). The two
``--release`` runs shared the machine and took 29 to 30 min each.

In the ECO configuration ``frozen`` passed every item (logic, placement,
clock tree, pins, pin order and outline unchanged; 61 cells added, 0 removed,
resized or moved, 128 nets rerouted), and its goals passed: hold at FF
+5.8 ps in ``func`` and ``shift``, setup +5.5 ps, no cell moved. The checks
that report ``not applicable`` have nothing to judge: the kit has no antenna
rule in the sign-off, no macro is a hardened block with its own layout, and no
planted fault is listed.

The interrupted pass also overwrote the scan-chain listing of the release
database (``reports/.../base/scan_chains.txt``), because it ran the scan
stitching stage again; that listing comes from the scan restitch of the clock
stage in a whole run. ``check-scan`` on the ECO netlist then failed on every
chain against the placement-stage order, and the self-test with it. The
listing of run ``release-1.1`` was copied in its place: its clock-stage
databases (``4_cts.odb``) are byte for byte this run's, and its restitch
summary is the same. ``check-scan`` and ``check-own-selftest`` then passed.

Stages
------

Times are from the log files' write times in the clone's build folder. The
run started at 22:35:36.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min 48 s
     - 78,249 cells
   * - floorplan
     - 2 min 51 s
     - 54.0% utilization at the frozen outline
   * - placement
     - 3 min 46 s
     -
   * - clock tree
     - 6 min 48 s
     -
   * - global route with repair
     - 8 min 27 s
     - no overflow
   * - detailed route
     - 1 h 25 min 54 s
     - 0 markers after 7 iterations (22,507 after the first), as in
       ``release-1.1``
   * - post-route ECO of the flow
     - 1 min 51 s
     - nothing to repair, database kept
   * - finish, GDS, picture, report
     - 4 min 14 s
     - 85,466 cells, 13,090.9 um2
   * - views of release 1.1
     - 8 min 15 s
     - built and checked
   * - ``signoff run`` of release 1.1
     - 17 min 7 s
     - SIGNOFF PASS, every figure equal to ``release-1.1``'s
   * - ECO 1: extraction of the start
     - 38 s
     -
   * - ECO 1: hold step
     - 2 min 11 s
     - 63 endpoints under 8 ps at FF, 61 hold buffers, no start cell moved
   * - ECO 1: route
     - 10 min 23 s
     - 2 attempts, 0 markers
   * - ECO 1: finish, GDS, picture
     - 2 min 23 s
     -
   * - ECO 1: extraction and timing report
     - 6 min 5 s
     - hold +5.8 ps at FF in both modes
   * - ECO 1: views (at 1e4f895)
     - 8 min
     - built and checked; the abstract equals release 1.1's
   * - ECO 1: ``signoff run`` (at 1e4f895)
     - 17 min 3 s
     - SIGNOFF PASS, 31 checks, ``frozen`` among them
   * - own checks on the ECO database, and ``check-floorplan``
     - 9 min 36 s, beside the sign-off
     - all pass but ``check-scan`` and the self-test, whose chain listing had
       been overwritten (below); both pass on the listing restored

The detailed route took 7 min 15 s longer than in ``release-1.1``, with the
same iterations and markers; the ECO trial shared the machine during its
first hour.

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
     - 5 min 4 s
   * - 2
     - 129
     - 38, 2, 1, 0
     - none
     - 5 min 19 s

The route ended at 0 markers in 10 min 23 s, against 1 h 25 min 54 s for the
full route of the same run. It rerouted 129 nets (no clock net); the other
86,680 nets kept their wires.

Figures
-------

Sign-off figures of the ECO 1 configuration (``make signoff``, at 1e4f895),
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

Not checked
-----------

- A clean-checkout ``make signoff`` of one commit with the present Makefile
  has not been run; the stages above came from 068892c and, after the fault,
  from 1e4f895 in the same clone.
- ``runs/signoff.csv``: the ECO configuration's rows were renewed with
  ``signoff run --record`` on this build. The release configuration's rows
  are those of run ``release-1.1``, whose figures this build gave again; they
  were not recorded again.
- The ECO's own timing report reads the sign-off's figures to 0.1 ps, but it
  is not the figure of record.
- The run's ``rebuilt`` check compared the trial's views, committed in
  ``views/``, with the ones it built (LEF equal, Liberty within 1%). The
  committed views were then replaced by this run's, so that the next build
  compares against the release database's own.
