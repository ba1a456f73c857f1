Release 1.3
===========

Release 1.3 changes the RTL and the constraints
against release 1.2, so it is a full run, not an ECO:

- An ``APPLY`` was answered OKAY at its address phase and refused only once
  the fabric side saw the core's reset level, up to 5 ``clk`` plus 2 ``hclk``
  edges (about 12.4 ns) after ``rst_n`` fell, or about 17 ns with late
  samples, longer than a minimum-length ``rst_n`` of 14.2 ns. An ``APPLY`` in
  that time was answered OKAY and then dropped. The core now returns a taken
  toggle, and the ``APPLY`` is answered once the core, out of reset, has the
  request, or with ERROR when the fabric side sees the reset first (commit
  b892a39). The bench sweep that covers it (``+test=reset_core +seed=6``,
  72 trials) fails on the RTL before the change.
- The port budgets counted from the mean clock arrival at the block's
  registers, while the readout and the ISP clock theirs 350 ps after the pin
  at SS. ``func.sdc`` now adds ``readout_offset`` to the setup budgets of the
  column bus and ``pix_ready`` and to the hold side of ``col_ready`` and the
  pixel bus (commit c470aae).
- In trial run ``probe`` (below) the worst ``col_valid`` path ran through
  the carry chain of the beat counter, into which synthesis had taken the
  accept as the carry-in; the increment is now a kept signal (commit
  c470aae).
- The global-route hold margin is 10 ps, and the flow's post-route ECO
  repairs hold under +5 ps at FF (commit c470aae); ECO 1 is no longer part
  of the build (commit 9c36a8e).

Trial run probe
---------------

Run ``probe`` took d160ac1 with the readout frame in ``func.sdc`` (offset
48 ps, not committed) through global route in the build variant ``probe``.
On its global routes (flow/report_timing.tcl, and a session of its own for
the paths) setup at SS was -4.8 ps (TNS -19.4 ps) and hold at FF -4.7 ps.
The reference register of the port budgets was clocked at 303.4 ps late at
SS, so 46.6 ps were needed. The worst ``col_valid`` path was +3.3 ps, to
``g_lane[7].u_lane.u_sequencer.beat[8]``, through an ``OR`` chain that was
the beat counter's carry chain with the accept as its carry-in. With
placement estimates, ``make report-test-mode`` on that database gave
1,496.3 ps from ``scan_en`` to the farthest scan flop and 1,508.7 ps to the
farthest clock gate.

Function
--------

Run ``func-1.3``: ``signoff run signoff/hdr_stitch.toml --only
lock,design,bench,coverage,mutants`` on c470aae's sources (4 min 4 s)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Lines 99.6% and branches 98.7%; 28 of 30 mutants and 18 of 20 control
mutants caught, survivors 27, 29, 96 and 106 (doc/verification.rst). An
earlier run of the same checks with the APPLY sweep as a thirteenth bench
run failed ``design`` (``bench/runs: 13 runs (at most 12)``), so the sweep
is part of ``+test=reset_core +seed=6``. Before the APPLY change, the sweep
failed on its first row after an OKAY: every lane's pixel was that of the
parameters at zero.

Run frame70
-----------

Run ``frame70`` took a clean clone of c9d9f13 with ``readout_offset`` raised
to 70 ps, a bound that covers a reference register clocked at 280 ps or
later, from synthesis. Its global route stopped in the setup repair, at a
WNS of -63.8 ps, with ``[ERROR GRT-0228] Horizontal edge usage exceeds the
maximum allowed. (436, 105) usage=65535 limit=3300``, an edge usage that
wrapped below zero in the incremental global route, a fault of this
OpenROAD version. The run was not carried further, and the offset stays at
50 ps, which covers the routed database's reference register (Readout frame,
below). The global-route stage runs each repair inside the flow's own
incremental route, and OpenROAD's resizer opens an incremental route of its
own for the nets that it edits (``incrementalParasiticsBegin`` in its
source); the stock ORFS stage keeps the two apart. That nesting is the likely
cause. It was read in the source, not tried in a run, and the stage is
unchanged in release 1.3, whose database it built without the fault.

Run release-1.3
---------------

Built stage by stage in the working checkout from the sources of commit
c470aae (stage inputs unchanged since), with 8 threads. Times are from the
logs' write times.

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis
     - 19:38:50
     -
   * - floorplan
     - 19:43:56
     -
   * - placement
     - 19:51:08
     -
   * - clock tree and its repair
     - 20:01:26
     -
   * - global route with repair
     - 20:19:25
     - no overflow; 354 hold buffers to a margin of 10 ps at FF
   * - detailed route
     - 23:20:20
     - 0 markers after 7 iterations (14,821, 1,635, 785, then to 0), 3 h
       1 min, beside run ``frame70`` from 20:51 to 21:35
   * - post-route ECO
     - stopped at 00:45
     - on the extraction: setup at SS +1.8 ps, hold at FF -1.6 ps (1
       endpoint under 0, 16 under 8 ps); 13 hold buffers inserted (15 cells
       new or resized, 30 nets to route again, one restart for a pin left
       without an access point); the detailed route of the ECO's first
       iteration took 53 min 13 s and ended with 1,300 markers, and the
       second stood at 20% with 1,301 after 10 min, when the run was
       stopped

The ECO's detailed route starts from the whole routed database, so its
first iteration works over every region of the die and rips up wires that
had no marker; its 1,300 markers came from those. The design has 4,406 hold
buffers after the ECO's repair, 354 of them from the global-route repair at
a margin of 10 ps. ECO 1 met the same task on release 1.1 with the route of
``eco/route.tcl``, which holds every other wire as special wiring (12 min in
release 1.2). The post-route ECO was then rebuilt in that form (below).

On the global routes the reference register was clocked at 283.7 ps late at
SS, and the worst ``col_valid`` path was +10.8 ps at 50 ps (lane 7
``ram_we``); the beat counter's paths were +35.5 ps or more. The global
routes estimate the clock wires, and the extraction reads the same register
later (below).

Trial eco-held
--------------

Trial ``eco-held`` ran ECO 1's stages (``eco/eco1.mk``, by ``make -f Makefile
-f eco/eco1.mk eco1`` with ``ECO1_START`` set to this run's ``5_2_route.odb``
and ``ECO1_SETUP_MARGIN`` 2, the start's setup slack rounded up) in the
build variant ``eco1``. It is not part of the flow and not a release.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - extraction of the start
     - 1 min 12 s
     -
   * - hold step (``eco/hold.tcl``, margin 8 ps)
     - 4 min 5 s
     - 13 hold buffers, 15 cells added, none moved or resized; 30 nets to
       route; estimated hold at FF +8.1 ps
   * - route (``eco/route.tcl``)
     - 4 min 21 s
     - 31 nets routed with 87,693 held, 0 markers in the first attempt
   * - finish, GDS, extraction and report
     - 11 min 59 s
     -

Its report (``eco1_timing.txt``, extraction of the result), in excerpt::

   func  SS  setup WNS     1.8 ps, endpoints below 5 ps    8  hold WNS    11.4 ps
   func  TT  setup WNS   114.5 ps, endpoints below 5 ps    0  hold WNS    14.1 ps
   func  FF  setup WNS   155.1 ps, endpoints below 5 ps    0  hold WNS     4.9 ps, endpoints below 5 ps    1
   shift SS  setup WNS   219.2 ps  hold WNS    11.4 ps
   shift TT  setup WNS   371.7 ps  hold WNS    14.1 ps
   shift FF  setup WNS   457.6 ps  hold WNS     4.9 ps, endpoints below 5 ps    1

The held-wire route closes the ECO in minutes where the flow's own route did
not close in 63 min. Hold at FF comes out at +4.9 ps, 0.1 ps under the goal,
so the margin of 8 ps on estimated wires is not enough on this layout. No
views, own checks or ``signoff run`` were made on it.


Readout frame
-------------

``check-port-skew`` on the routed database ``5_2_route.odb`` with its own
extraction (``5_2_route.spef``) found the reference register of the port
budgets, ``g_lane[5].u_lane.u_sequencer.ram_wdata[73]``, clocked at 306.0 ps
late at SS, the port registers' mean; 44.0 ps are needed to reach 350 ps,
and ``readout_offset`` (50 ps) covers them with 6.0 ps to spare. The 283.7
ps of the global routes came from the estimated clock wires. Port-register
skew was 18.2 ps at SS, spread 32.0 ps. The final database's figures are in
Sign-off, below.

Post-route ECO
--------------

The flow's post-route ECO was rebuilt on the method of ECO 1: the repair,
then a detailed route of the nets without wires with every other wire held
(``flow/eco_route.tcl``), then the extraction and timing of the result.
Its settings moved to a section of their own in ``flow/config.mk``, after
the routing stages' section, so that they no longer enter the routing
stages' stamps. The stamps of global route, detailed route and their reports
changed once with that move. Those stages read none of the ECO's settings,
so their databases were kept: the stamps were renewed and the databases'
dates set after them by hand, once, and nothing before the ECO ran again.

First form, one round (run ``eco-one-round``)
   Hold repair to 10 ps at FF on the extraction of ``5_2_route.odb``: 153
   hold buffers (156 cells), 312 nets to route. The held-wire route took
   three attempts: 13 markers, then 3 after releasing 7 held nets, then 0
   after releasing 3 clock nets; 55 min in all. On the extraction of the
   result setup at SS stayed +1.8 ps and hold at FF was +4.9 ps, at
   ``g_lane[0].u_lane.u_stitch.entry[1]``, +5.03 ps at the start and not
   repaired: the hold repair timed its driver's net on a placement estimate
   that read the endpoint above 10 ps (below, after the rounds). ``signoff run`` on that database, after its views (``--out
   build/signoff/round1``, 39 min 36 s), gave::

      SIGNOFF FAIL hdr_stitch (not signed off): 27 passed; failed: clocks, goals, record; not applicable: frozen, antenna, levels, faults
      FAIL  clocks       14 of 16 items passed
              fail slew/func/TT: 80.688 ps (at most 60), g_lane[7].u_lane.u_sequencer.table_error$_SDFF_PP0_/CLK; 42 of 15425 pins over
      FAIL  goals        5 of 7 items passed
              fail hold_slack_func_FF_ns: 0.00493 (at least 0.005)
      FAIL  record       18 of 19 items passed
              fail excepted_endpoints: 5244, recorded as 5240 (within 0.02)

   The clock-pin slew is that of the routed database itself (80.7 ps at the
   same pin on ``5_2_route.odb``): 46 clock pins over 55 ps at TT, on three
   leaf nets (doc/flow.rst, Clock tree). ``record`` compares with the figures
   of release 1.2 and is renewed by ``--record``.

Rounds
   The ECO now runs in three repair rounds and a last round
   (``flow/eco.mk``), each on the extraction of the one before. The repair
   rounds also split leaf clock nets with a pin over 55 ps at TT between
   their driver and a copy of it (``flow/eco.tcl``). A round that finds setup
   met, hold at least +5 ps at both corners and no clock pin over the limit
   keeps its input.

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - route
     - result on its extraction
   * - 1
     - 156 hold buffers (159 cells); 3 clock nets split: 1 of 13 sinks
       (80.7 ps), 20 of 44 (79.1 ps) and 14 of 22 (70.1 ps) to a copy of the
       driver; 321 nets to route
     - 332 nets, 3 attempts (13, 3 and 0 markers; 7 held nets, then 3 held
       clock nets released), 53 min
     - setup at SS +1.8 ps, hold at FF -4.2 ps on 7 endpoints, no clock pin
       over 55 ps at TT
   * - 2
     - 28 hold buffers for 22 endpoints under 10 ps at FF; no clock pin over
       55 ps; 56 nets to route
     - 58 nets, 2 attempts (1 marker, then 0 after releasing 1 held net),
       10 min
     - setup at SS +1.8 ps, hold at FF +4.9 ps (``entry[1]`` as above), no
       clock pin over 55 ps at TT
   * - 3
     - none: the repair read ``entry[1]`` above 10 ps on its estimate
     - 1 net that had no wires in the input, 3 min
     - as round 2
   * - last
     - ``flow/eco_hold_fix.tcl``: a ``BUFx2_ASAP7_75t_L`` in front of each
       endpoint under +5 ps on the extraction with at least 30 ps of setup
       slack: ``entry[1]`` (hold +4.93 ps, setup +682.6 ps)
     - 2 nets, 1 attempt, 0 markers, 2 min
     - setup at SS +1.8 ps, hold at FF +10.0 ps, no clock pin over 55 ps at
       TT

The hold repair times the nets that it examines on placement estimates, not
on the extraction that the session read. A session that read round 2's
database and its extraction, then ran the same hold repair, showed it:
``entry[1]`` at +4.93 ps before; the repair found it, inserted nothing, and
read +12.28 ps after, with the driver's net (to ``_120681_`` and a scan input
65 um away) at 14.03 fF of wire in place of the extracted 11.16 fF. The last
round therefore buffers the endpoints still under the goal directly. It was
added after round 3. ``flow/eco.mk`` changed with it, and so did the stamps of
rounds 1 to 3, whose scripts did not change: those stamps were renewed and
their databases' dates set after them by hand, and only the last round ran.

Sign-off
--------

The final database is ``5_3_eco.odb`` of the last round with filler
(``make finish``, 5 min 41 s with its GDS, picture and report). ``make -j2
views`` built the views in 6 min 13 s and ``make views-update`` copied the
abstract and models into ``views/``. Beside the views, every own check ran on
``6_final.odb`` and its own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - PASS: outline as frozen, 54.3% at the floorplan, 55.0% placed
   * - ``check-insertion``
     - PASS: 331.8 ps at SS (flops; SRAMs 228.4 ps), ``hclk`` 130.7 ps
   * - ``check-port-skew``
     - PASS: 18.3 ps at SS, 15.2 ps at FF; reference register
       ``g_lane[4].u_lane.u_sequencer.odd_word[124]`` at 309.5 ps, 40.5 ps
       needed, ``readout_offset`` 50 ps
   * - ``check-slvt``
     - PASS: 9.41% (8,154 cells)
   * - ``check-xprop``
     - PASS on the final netlist and the RTL
   * - ``check-scan``
     - PASS: 22 chains, 15,425 scan flops, longest 744, 2,112 bits shifted
   * - ``check-own-selftest``
     - every check rejected its damaged input
   * - ``report-test-mode``
     - ``scan_en`` 2,555.5 ps to the farthest scan flop
       (``g_lane[7].u_lane.u_sequencer.ram_wdata[59]``), 2,523.2 ps to the
       farthest clock gate; 1,113 registers on ``clk`` and 42 on ``hclk``
       take data across the clocks

``signoff run signoff/hdr_stitch.toml --record`` on that build (24 min 6 s)::

   SIGNOFF PASS hdr_stitch: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote runs/signoff.csv; the rows of ECO 1's configuration, which is no
longer in ``signoff/``, were taken out of the file. Its figures: setup
+1.8 / +113.4 / +154.4 ps in ``func`` at SS / TT / FF and +219.0 ps in
``shift`` at SS; hold +23.9 / +16.6 / +5.9 ps in ``func`` and +23.9 / +16.6 /
+10.0 ps in ``shift``; clock-pin slew at TT 52.0 ps; port skew 16.9 ps;
power 82.5 mW; IR drop 1.45% on VDD and 1.56% on VSS; 0 DRC markers beyond
the 58,567 in rules that stock blocks break too; 86,681 cells, 13,205.3 um2,
57.6%. The worst hold at FF in ``func`` is at the ``pix_data`` outputs; between
registers it is +10.0 ps (a session at FF on the final database). The
post-route ECO's own report read +10.0 ps at FF in ``func`` as well, so it
does not see the outputs' hold as the sign-off does; why was not looked into.

``signoff run signoff/hdr_stitch.toml --release --out build/signoff/release``
on the same build, with the new runs/signoff.csv (27 min 57 s)::

   SIGNOFF PASS hdr_stitch: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release (``"release": true``) with nothing left
unrun, and ``record`` passed all 19 items against the recorded figures.

Clean-checkout runs
-------------------

Run ``clean-1.3`` took a clean clone of commit d10a157 under /var/cache, with
an empty build folder and the flow's 8 threads, and ran ``make signoff``
from 08:46:54 on 2026-12-28. Times are from its log and the logs' write
times.

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis
     - 08:53:20
     -
   * - floorplan
     - 08:57:03
     -
   * - placement
     - 09:02:14
     -
   * - clock tree and its repair
     - 09:10:09
     -
   * - global route with repair
     - 09:22:56
     - as run ``release-1.3``
   * - detailed route
     - 12:00:07
     - 0 markers after 7 iterations (23,004, 2,489, 1,146, 26, 1, 1, 0),
       2 h 37 min
   * - post-route ECO, rounds 1 to 3 and last
     - 13:49:28
     - route attempts as in Post-route ECO, above: 3, 2, 1 and 1
   * - finish and GDS
     - 13:53:14
     -
   * - final timing report
     - 13:58:35
     -

Every result file from synthesis to ``6_final.odb``, ``6_final.def`` and
``6_final.v`` is byte for byte that of run ``release-1.3``, except
``5_1_grt.odb`` (12 bytes; its global-route log is the same but for run
times) and the SPEF files, which differ in their date line. ``6_final.gds``
differs only in the date stamps of its library and structure records (read
record by record with those fields cleared). At 14:05, while it wrote the
FF timing view, the end of the working session stopped the run.

``make signoff`` started again in the same clone at 14:50:27 found
``finish`` up to date, built the views, ran ``signoff run
signoff/hdr_stitch.toml`` and the own checks, and ended with status 0 at
15:56:49 (1 h 6 min)::

   SIGNOFF PASS hdr_stitch: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` was not applicable because the clone's folder had no copy of the
signoff lock beside it. After the run, ``signoff run signoff/hdr_stitch.toml
--only lock --out build/signoff/lock`` in the same clone, with the lock in
place, passed ``lock`` (2 of 2 items). ``record`` passed all 19 items against
runs/signoff.csv, and the run's figures are those of Sign-off, above: setup
+1.8 ps at SS and hold +5.9 ps at FF in ``func``, 82.45 mW, 13,205 um2 of
cells. Every own check passed (``check-floorplan``, ``check-insertion``
331.8 ps, ``check-port-skew`` 18.3 ps at SS and 15.2 ps at FF with the
reference register at 309.5 ps, ``check-slvt`` 9.41%, ``check-xprop``,
``check-scan``, and ``check-own-selftest``, in which every check rejected
its damaged input). Its views (``hdr_stitch.lef``, ``hdr_stitch_ss.lib``,
``hdr_stitch_ff.lib``) are byte for byte those in ``views/``, and its layout
picture is runs/routed.png.

Run ``clean-1.3b`` took another clean clone of commit d10a157 under
/var/cache, with the signoff lock beside it, and ran ``make signoff`` once,
from 14:50:28 to 22:13:53 on 2026-12-28 (7 h 23 min, status 0), with the flow's 8
threads. Until 15:57 it shared the machine with the resumed ``clean-1.3``.

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - global route with repair
     - 15:43
     - as run ``release-1.3``
   * - detailed route
     - 18:29:26
     - 0 markers after 7 iterations (23,004, 2,489, 1,146, 26, 1, 1, 0)
   * - post-route ECO, rounds 1 to 3 and last
     - 20:36:30
     - route attempts 3, 2, 1 and 1, as in ``clean-1.3``
   * - finish and GDS
     - 20:40:23
     -

The result files compared (every one up to the ECO's first global route,
the held-net lists of ECO rounds 1 and 2, ``5_3_eco.odb``, ``6_final.odb``,
``6_final.def`` and ``6_final.v``) are byte for byte those of run
``release-1.3``, except ``5_1_grt.odb`` and the SPEF files as above; the
GDS differs only in its date stamps, and the views and the layout picture
are byte for byte those in ``views/`` and runs/routed.png.

Its verdict::

   SIGNOFF PASS hdr_stitch: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed all 19 items against runs/signoff.csv, with the figures of
Sign-off, above. Every own check passed (``check-floorplan``, ``check-insertion``, ``check-port-skew``, ``check-slvt``, ``check-xprop``, ``check-scan``, and ``check-own-selftest``, in which every check rejected its damaged input), with the figures of Sign-off, above.


CI
--

``.ci/run`` on a clean clone of f35c3cb with an empty HOME and ``CI=true``
gave ``ci: 8 passed, 0 failed`` in 33 min 4 s, while the ``--release`` run
above shared the machine. The later commits change only README.rst, doc/ and
runs/.
