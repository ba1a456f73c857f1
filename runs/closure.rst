Closure trials at global route
==============================

The first full pass (``signoff-pass``) left hold, DRC, clock-pin slew and IR
drop open. The trials below changed the clock and scan stages and the power
grid, and each was judged at global route before any detailed routing. Every
trial ran from the floorplan or the clock trunk to ``5_1_grt.odb`` with 8
threads, and its figures come from ``timing_5_1_grt.txt``, which times a fresh
global route of that database at SS and FF with the flow's own estimates. The
port-register line there counts 585 registers, the chain heads and tails of
the scan ports among them, so it is a stricter list than the own check's 546.

DRC
---

The first pass gave 709 markers, M6.W.3 (667) and M7.W.3 (42)::

   M6.W.3 : M6 vertical width may not be an even integer multiple of its minimum width

The rule of twice the width was on the trunk and on every clock net between
buffers. The width table of M6 and M7 allows 0.032, 0.16, 0.288 um and up, so
the trunk alone now takes 0.16 um on M6 and M7, and no other net has a width
rule. With the table's 0.072 um spacing in the rule, the global router stopped
on every trial::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (197, 130) usage=65443 limit=3300

A global route of the clock-stage database alone passed with the default
spacing in the rule and with no rule, and failed with 0.072 um at 0.16 and at
0.288 um. The rule keeps the default spacing, and the detailed router applies
the spacing table to the wide wire. The trunk's Elmore delay to the farthest
tap fell from 42.7 to 17.1 ps.

Hold
----

Hold was repaired only at the clock stage, on placement estimates, and the
chains ran in placement order across leaf nets and lanes. The chains are now
stitched again after the tree is built, in clock-tree order and inside each
domain and channel (doc/flow.rst, Scan chains), hold is repaired again on the
global routes with a margin of 5 ps, and a post-route ECO stage repairs what
detailed routing leaves.

.. list-table:: Hold repair, buffers inserted
   :header-rows: 1

   * - run
     - clock stage, endpoints
     - clock stage, buffers
     - global route, endpoints
     - global route, buffers
   * - ``signoff-pass``
     - 10,105
     - 9,430
     - not repaired
     - 0
   * - ``closure1``
     - 3,117
     - 4,054
     - 88
     - 112
   * - ``closure2``
     - 3,277
     - 4,241
     - 69
     - 85
   * - ``closure4``
     - 3,247
     - 4,238
     - 74
     - 93

Clock-pin slew
--------------

In the first pass one leaf net ran 61 um on M3 to a single register of the
lane 4 stitch unit, and its clock pin saw 65.1 ps at TT. The tree builder had
put the register into a cluster well outside its diameter. Registers more than
25 um from their leaf driver now move to the nearest leaf of the same branch
(413 found, 258 moved in ``closure1``). On the global routes of ``closure2``
the largest clock-pin slew at SS was 50.2 ps, and no pin was over 60 ps.

Trials
------

.. list-table:: Figures at global route; setup at SS, hold at SS and FF, clock figures at SS
   :header-rows: 1

   * - run
     - change
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - insertion, latest (ps)
     - port registers from their mean (ps)
   * - ``closure1``
     - trunk rule 0.16 um, far registers, scan order, hold repair at global
       route; trunk pads rounded to the nearest count
     - -69.7, -285.3
     - +16.6, +3.0
     - 338.2
     - +40.4 (60 over 30)
   * - ``closure2``
     - whole trunk pads only; new power grid
     - -15.2, -52.7
     - +13.4, +2.4
     - 339.0
     - +40.3 (83 over 30)
   * - ``closure3``
     - branch target at the 95th percentile
     - -20.6, -256.8
     - +5.7, +2.5
     - 353.6
     - +41.6 (41 over 30)
   * - ``closure4``
     - target back at the 85th percentile, pads corrected by 1.1 ps each
     - -8.3, -15.7
     - +13.0, +5.3
     - 336.1
     - +33.0 (40 over 30); +29.2 at FF

In ``closure1`` a pad for an 11 ps lag made the channel 0/1 tap the latest,
and lanes 0 and 1 with it. In ``closure2`` and ``closure3`` the latest
register was the head of the core-control chain on the west branch, behind 17
pad buffers. Each pad came out about 1.1 ps slower on the global routes than
in the placement estimate. A higher branch target padded more branches that
the estimate had early and the routes had late, and the latest register went
over 350 ps, so the target stays at the 85th percentile. With the balance
correcting each branch's estimate by 1.1 ps for every pad it already has
(``closure4``), the west branch is no longer the latest, setup at global
route is within 8.3 ps on 3 endpoints and hold is met with 5.3 ps at FF. The
latest port registers are the pixel registers of lanes 0 and 1, 33.0 ps after
the mean at SS, and ``closure4`` is the configuration of the release run.

Slew
----

``rc2`` (runs/rc2.rst) missed one slew limit, on the scan enable of the lane
6 setup clock gate: 325.9 ps at FF against 320 ps (310.9 ps at SS, 314.0 ps at
TT). The pin sits on a scan-enable net of 50 pins, driven by one ``BUFx24`` at
(205.6, 145.8) um: 47 scan flops of lanes 5 to 7 in the north band, the lane
5 writeback clock gate, and this clock gate at (244.5, 78.3) um, 106 um of
Manhattan distance from the driver. On the same database the pin read
245.2 ps at SS and 250.5 ps at FF on a fresh global route (``probe-grt``,
from ``rc2``'s ``5_1_grt.odb``), 21 to 23% below the extraction.

Each trial below ran the global-route stage alone from ``rc2``'s
``4_cts.odb`` with 8 threads, and was judged by whether the repair reached
that net and by its cell counts, before any detailed routing.

.. list-table:: Slew trials
   :header-rows: 1

   * - run
     - change
     - slew repair
     - setup repair, hold repair
     - the scan-enable net
   * - ``rc2``
     - repair at no margin, test inputs under case analysis
     - 5 nets, 9 buffers
     - 215 endpoints; 75 endpoints, 93 buffers
     - as placed
   * - ``eco-slew``
     - slew repair in the post-route ECO (runs/eco.rst)
     - 1 net, 2 buffers
     - none; 16 endpoints, 16 buffers
     - split, but the route of the edit did not converge
   * - ``grt25``
     - margin of 25% at global route
     - 39 nets, 76 buffers
     - 214 endpoints; 75 endpoints, 93 buffers
     - unchanged
   * - ``grtmwl``
     - no margin, longest wire 80 um
     - 5 slew nets and 624 long wires, 662 buffers
     - 205 endpoints; 92 endpoints, 113 buffers
     - unchanged
   * - ``grtcase``
     - margin of 25%, test inputs out of case analysis during the repair
     - 42 nets, 79 buffers
     - 214 endpoints; 75 endpoints, 93 buffers
     - split: a new ``BUFx24`` at (212.3, 145.5) um drives the clock gate
       and 41 other pins

Neither a margin nor a wire-length limit reached the net in ``grt25`` and
``grtmwl``, because the repair skips nets behind a constant, and ``func``
holds ``scan_en`` and ``test_mode`` at 0. The placement stage already takes
them out of case analysis for its repair (flow/detail_place.tcl), but the
clock and global-route stages did not, so the scan-enable tree kept the
wiring it had at placement while the tree, the hold buffers and the routes
changed around it. ``grtcase`` frees them during the slew repair on the global
routes, with the 25% margin for the estimate's measured gap, and is the
configuration in flow/global_route.tcl and flow/config.mk. On a fresh global
route of its ``5_1_grt.odb`` (``probe-grtcase``) the clock gate's scan enable
read 162.6 ps at SS and FF, against 245.2 and 250.5 ps for ``rc2``, and no pin
was over the slew limit. The setup and hold repairs after it did the same
work as in ``rc2``.

``grtcase`` was then routed (``flow/detail_route.tcl``, 8 threads, 1 h 25 min
36 s beside other jobs, peak 32.3 GB): 22,507 markers after the first
iteration, 2,414 after the second and 0 after the seventh, as in ``rc2``. The
post-route ECO stage of commit 90214e3 then extracted it and timed it at SS
and FF, and kept the database unchanged::

   before  slow  setup WNS    5.5 ps, TNS      0.0 ps,    0 endpoints  hold WNS   21.2 ps, TNS      0.0 ps,    0 endpoints
   before  fast  setup WNS  180.2 ps, TNS      0.0 ps,    0 endpoints  hold WNS    1.2 ps, TNS      0.0 ps,    0 endpoints
   before  both  pins over the slew limit 0, over the capacitance limit 0

So on the extraction no pin misses the slew or capacitance limit at SS or FF.
These are the stage's own figures, not the sign-off's: TT, the sign-off's
electrical check, the insertion delay and the other checks have not been
run on this database, and no ``make signoff`` has used the change yet.

Run ``rc3`` (runs/release-1.1.rst) then ran ``make signoff`` on a clean clone
of commit 46e36db, which carries the change. Its routed database is byte for
byte that of ``grtcase``, and the sign-off's electrical check found no pin
over the slew or capacitance limit in either mode at SS, TT or FF::

   electrical pass slew/func/FF | 0 pins over; worst _104859_/B 0.2345 ns (at most 0.32)
   electrical pass slew/func/SS | 0 pins over; worst _122665_/A2 0.2831 ns (at most 0.32)

``rc3`` failed only on the pending row, which no longer covered a miss, and
on the views of the older database; the row was removed and the views renewed
for run ``release-1.1``, which passed. The slew class is closed.

Hold at FF
----------

Hold is met, but thinly at FF: +2.2 ps in ``rc2`` and +1.2 ps in ``rc3`` and
``release-1.1``, on ``g_lane[1].u_lane.base0_copy[12]`` to
``g_lane[1].u_lane.u_segment.base[12]``. Flat timing at a top level can lose
4 to 6 ps of hold inside a block, so this is less margin than integration
needs. The global-route stage repairs hold to a 5 ps margin on its own
estimates, and the global-route report of ``grtcase`` (a fresh global route
of its ``5_1_grt.odb``, ``flow/report_timing.tcl``) read hold +3.5 ps at FF,
2.3 ps above the extraction's +1.2 ps.

Trial ``grthold`` ran the global-route stage of commit 46e36db with
``GRT_HOLD_SLACK_MARGIN`` at 10 ps from ``grtcase``'s ``4_cts.odb``, with 4
threads; a rerun with 8 threads through ``make`` wrote the same
``route.guide``.

.. list-table:: Hold margin on the global routes
   :header-rows: 1

   * - run
     - margin
     - hold repair
     - global-route report, SS setup
     - global-route report, hold SS / FF
     - after extraction, hold FF
   * - ``grtcase``
     - 5 ps
     - 75 endpoints, 93 buffers
     - -9.9 ps
     - +14.2 / +3.5 ps
     - +1.2 ps
   * - ``grthold``
     - 10 ps
     - 277 endpoints, 309 buffers
     - -10.1 ps
     - +11.3 / +8.6 ps
     - not routed

The setup repair before it did the same work in both, and the extra 216
buffers left setup on the global routes where it was. The detailed route of
the 8-thread rerun was ended by the kernel's out-of-memory killer 31 minutes
in, while the sign-off of ``rc3`` shared the machine, and has not been
repeated, so no figure after extraction exists for this margin. The 10 ps margin is
not in the flow: a change there needs a routed trial, new views and a full
clean run.
