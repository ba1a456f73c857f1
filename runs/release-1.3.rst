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
50 ps.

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
release 1.2). No final database, view, own check or ``signoff run`` of
release 1.3 was made.

On the global routes the reference register was clocked at 283.7 ps late at
SS, so ``readout_offset`` would need 66.3 ps there, and the worst
``col_valid`` path was +10.8 ps at 50 ps (lane 7 ``ram_we``); the beat
counter's paths were +35.5 ps or more.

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

