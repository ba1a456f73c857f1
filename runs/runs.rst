Runs
====

One row for each run that decided something. WNS and TNS are setup slack at
SS in ``func``; hold is the worst hold slack at FF. Figures come from the
reports named in each run's record. A dash means the run did not reach the
stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``place-base``
     - 033c669
     - placement
     - -3.4
     - -12.8
     - -
     - 0 (trial global route)
     - -
     - 11,966
     - placement.rst
   * - ``place-abc-area``
     - 033c669 with ``ABC_AREA=1``
     - placement
     - +2.1
     - 0
     - -
     - -
     - -
     - 14,277
     - placement.rst
   * - ``func``
     - 41f89a3
     - RTL checks
     - -
     - -
     - -
     - -
     - -
     - -
     - function.rst
   * - ``ci``
     - 5e99d55
     - placement, in a clean clone
     - -3.4
     - -12.8
     - -
     - -
     - -
     - 11,966
     - function.rst
   * - ``placed-logic``
     - 5e99d55
     - placement (logic checks)
     - -
     - -
     - -
     - -
     - -
     - -
     - logic.rst
   * - ``signoff-first``
     - be0af99
     - GDS, full sign-off
     - -16.2
     - -121.1
     - -90.6 (FF)
     - 0
     - 0
     - 12,608
     - signoff-first.rst
   * - ``trial3``
     - after be0af99
     - global route
     - -75.0
     - -5,200
     - -44.4 (FF)
     - 0
     - -
     - -
     - signoff-first.rst
   * - ``trial4a``
     - 452192f in part (SLVT clock cells, root buffers bypassed)
     - clock tree
     - -36.8
     - -81.0
     - +3.7 (FF)
     - -
     - -
     - 13,479
     - clock-tree.rst
   * - ``trial6``
     - 452192f in part (and macro clock buffers)
     - clock tree
     - +1.2
     - 0
     - +4.9 (FF)
     - -
     - -
     - 13,073
     - clock-tree.rst
   * - ``trial8``
     - 452192f
     - global route
     - -35.2
     - -70.0
     - -61.8 (FF)
     - 0
     - -
     - 13,497
     - clock-tree.rst
   * - ``trial10``
     - 50bb7f8
     - global route
     - -5.2
     - -16.7
     - -20.1 (FF)
     - 0
     - -
     - 13,526
     - clock-tree.rst
   * - ``signoff-pass``
     - a5f303e, clean clone
     - GDS, full sign-off
     - +3.8
     - 0
     - -43.0 (FF)
     - 0
     - 709 (deck), 0 (router)
     - 13,423
     - signoff-pass.rst
   * - ``ci``
     - 63b5bc3
     - placement, in a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff-pass.rst (``.ci/run``: 8 passed, 19 min 42 s)
   * - ``closure1``
     - 2e49b0e in part (pads rounded)
     - global route
     - -69.7
     - -285.3
     - +3.0 (FF)
     - 0
     - -
     - 13,052
     - closure.rst
   * - ``closure2``
     - 2e49b0e in part (branch pads not corrected)
     - global route
     - -15.2
     - -52.7
     - +2.4 (FF)
     - 0
     - -
     - 13,085
     - closure.rst
   * - ``closure3``
     - ``closure2`` with the branch target at 95%
     - global route
     - -20.6
     - -256.8
     - +2.5 (FF)
     - 0
     - -
     - 13,163
     - closure.rst
   * - ``closure4``
     - 2e49b0e
     - global route
     - -8.3
     - -15.7
     - +5.3 (FF)
     - 0
     - -
     - 13,080
     - closure.rst
   * - ``ci``
     - 2e49b0e
     - placement, in a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - closure.rst (``.ci/run``: 8 passed, 19 min 11 s)
   * - ``rc1``
     - 2e49b0e, clean clone; ECO and after at f7f2c95
     - GDS, full sign-off
     - +5.4
     - 0
     - +1.4 (FF)
     - 0
     - 0 (deck), 0 (router)
     - 13,080
     - rc1.rst (SIGNOFF FAIL: netlist not equivalent, fixed at 991a1c9)
   * - ``ci``
     - f7f2c95
     - placement, in a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - rc1.rst (``.ci/run``: 8 passed)
   * - ``ci``
     - 9fd6ca3
     - placement, in a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - rc2.rst (``.ci/run``: 8 passed, 19 min 20 s)
   * - ``rc2``
     - 991a1c9, clean clone, stages to the clock tree from ``rc1``
     - GDS, full sign-off
     - +5.2
     - 0
     - +2.2 (FF)
     - 0
     - 0 (deck), 0 (router)
     - 13,080
     - rc2.rst (SIGNOFF FAIL: one slew miss, stale pending rows)
   * - ``eco-slew``
     - 44ff022 working tree, from ``rc2``'s ``5_2_route.odb``
     - post-route ECO, stopped in detailed routing
     - +5.2 (before)
     - 0
     - +2.2 (FF, before)
     - -
     - 2,653 (router, not converging)
     - -
     - eco.rst (slew repair in the ECO)
   * - ``grt25``, ``grtmwl``, ``grtcase``
     - 44ff022 working tree, from ``rc2``'s ``4_cts.odb``
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - closure.rst (Slew)
   * - ``grtcase``, routed
     - 472cf4b's global route, ECO stage of 90214e3
     - post-route ECO (extraction, SS and FF)
     - +5.5
     - 0
     - +1.2 (FF)
     - 0
     - 0 (router)
     - -
     - closure.rst (Slew: no slew miss on the extraction)
   * - ``release-1.0``
     - 44ff022, clean clone, empty build folder and HOME
     - GDS, views, full sign-off, own checks, ``--release``
     - +5.2
     - 0
     - +2.2 (FF)
     - 0
     - 0 (deck), 0 (router)
     - 13,080
     - release-1.0.rst (SIGNOFF OPEN: one slew miss)
   * - ``rc3``
     - 46e36db, clean clone, empty build folder and HOME
     - GDS, views, full sign-off, own checks
     - +5.5
     - 0
     - +1.2 (FF)
     - 0
     - 0 (deck), 0 (router)
     - 13,091
     - release-1.1.rst (SIGNOFF FAIL: stale pending row, views of ``rc2``)
   * - ``grthold``
     - 46e36db with ``GRT_HOLD_SLACK_MARGIN=10``, from ``rc3``'s ``4_cts.odb``
     - global route (its detailed route was ended by the memory limit)
     - -10.1 (global-route report)
     - -49.9
     - +8.6 (FF, global-route report)
     - 0
     - -
     - 13,107
     - closure.rst (Hold at FF)
   * - ``release-1.1``
     - e1ff75a, clean clone, empty build folder and HOME
     - GDS, views, full sign-off, own checks
     - +5.5
     - 0
     - +1.2 (FF)
     - 0
     - 0 (deck), 0 (router)
     - 13,091
     - release-1.1.rst (SIGNOFF PASS)
   * - ``drc-release``
     - 36f8808, ``drt::check_drc`` on the routed database of ``release-1.1``
     - router rule check only
     - -
     - -
     - -
     - -
     - 705 router markers (the DRC deck finds none)
     - -
     - eco1.rst (The ECO route)
   * - ``eco1-trial``
     - working tree before the release 1.2 commit, ECO 1 stages on a copy of
       ``release-1.1``'s ``6_final.odb``
     - ECO 1 to GDS, views, own checks, ``signoff run`` of the ECO
       configuration
     - +5.5
     - 0
     - +5.8 (FF)
     - -
     - 0 (router, 3 attempts)
     - see eco1.rst
     - eco1.rst (Trial)
   * - ``eco1-trial10``
     - as ``eco1-trial``, hold margin 10 ps
     - first ECO route attempt (stopped)
     - +5.5 (hold step's estimate)
     - 0
     - +10.0 (FF, hold step's estimate)
     - -
     - 16 (router, attempt 1)
     - -
     - eco1.rst (Trial)
   * - ``release-1.2-first``
     - clean clone of 068892c, empty build folder and HOME; carried on at
       1e4f895 in the same clone after a fault of the Makefile
     - release 1.1 to GDS and sign-off, ECO 1 to GDS, views, both sign-offs,
       own checks, ``--release`` on both
     - +5.5
     - 0
     - +5.8 (FF)
     - 0
     - 0 (deck), 0 (router, full route and ECO route)
     - 13,095
     - release-1.2.rst (Earlier attempt; SIGNOFF PASS on both, not one run)
   * - ``release-1.2``
     - 469ae56, clean clone, empty build folder and HOME
     - one ``make signoff``: release 1.1 to GDS and sign-off, ECO 1 to GDS,
       views, both sign-offs, own checks; then ``--release`` and
       ``--record`` on both
     - +5.5
     - 0
     - +5.8 (FF)
     - 0
     - 0 (deck), 0 (router, full route and ECO route)
     - 13,095
     - release-1.2.rst (SIGNOFF PASS on both configurations)
   * - ``ci``
     - 469ae56
     - placement, in a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.2.rst (``.ci/run``: 8 passed, 24 min 11 s, beside the
       release run)
   * - ``probe``
     - d160ac1 with the readout frame (offset 48 ps) in ``func.sdc``, before
       the APPLY and beat counter changes; build variant ``probe``
     - global route
     - -4.8 (report on the global routes)
     - -19.4
     - -4.7 (FF, global routes)
     - 0
     - -
     - 13,087
     - release-1.3.rst (Trial run probe)
   * - ``func-1.3``
     - c470aae's sources
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.3.rst (Function); doc/verification.rst
   * - ``frame70``
     - c9d9f13 with ``readout_offset`` 70 ps, in a clean clone
     - global route, stopped by GRT-0228 in the setup repair
     - -63.8 (start of the repair)
     - -
     - -
     - -
     - -
     - -
     - release-1.3.rst (Run frame70)
   * - ``release-1.3``
     - c470aae's stage inputs to detailed route, then the post-route ECO of
       21b774c, built stage by stage in the working checkout
     - sign-off
     - +1.8
     - 0
     - +10.0
     - 0
     - 0 (router and sign-off)
     - 13,205
     - release-1.3.rst
   * - ``eco-held``
     - 439142e, ECO 1's stages on ``release-1.3``'s ``5_2_route.odb``,
       build variant ``eco1``
     - ECO to GDS and its timing report
     - +1.8
     - 0
     - +4.9 (FF)
     - -
     - 0 (router, 1 attempt)
     - -
     - release-1.3.rst (Trial eco-held)
   * - ``eco-one-round``
     - ``release-1.3``'s routed database with the post-route ECO in one
       round of hold repair (not kept)
     - ``signoff run`` (SIGNOFF FAIL: clocks, goals, record)
     - +1.8
     - 0
     - +4.9
     - 0
     - 0 (router and sign-off)
     - 13,202
     - release-1.3.rst (Post-route ECO)
   * - ``clean-1.3``
     - d10a157, ``make signoff`` in a clean clone, resumed once at the views
     - sign-off (SIGNOFF PASS; ``lock`` not applicable, passed in a run of
       its own)
     - +1.8
     - 0
     - +5.9 (``pix_data`` outputs)
     - 0
     - 0 (router and sign-off)
     - 13,205
     - release-1.3.rst (Clean-checkout runs)
   * - ``clean-1.3b``
     - d10a157, one ``make signoff`` in a clean clone with the lock beside it
     - sign-off (SIGNOFF PASS, 30 passed)
     - +1.8
     - 0
     - +5.9 (``pix_data`` outputs)
     - 0
     - 0 (router and sign-off)
     - 13,205
     - release-1.3.rst (Clean-checkout runs)
