ECO 1: hold margin at the fast corner
=====================================

Release 1.1 met hold at FF by +1.2 ps. A flat top level reads hold inside a
block 4 to 6 ps worse than the block alone, so ECO 1 gives the block at least
+5 ps at FF in both modes. It is a timing ECO on the routed database of
release 1.1, which ``make`` still builds unchanged from the release sources.
``eco/eco1.mk`` runs it as stages of their own in the build variant
``eco1``, each with a content stamp and a saved database:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - extraction of the start
     - ``scripts/extract_parasitics.tcl``
     - ``7_0_start.spef``
   * - hold buffers, placement, incremental global route
     - ``eco/hold.tcl``
     - ``7_1_hold.odb``, ``7_2_grt.odb``
   * - detailed route of the changed nets
     - ``eco/route.tcl``
     - ``7_3_route.odb``
   * - filler, netlist, DEF, GDS
     - ``eco/finish.tcl``, ORFS ``do-gds``
     - ``6_final.odb``, ``6_final.gds``
   * - extraction, timing in both modes at SS, TT and FF
     - ``eco/report.tcl``
     - ``6_final.spef``, ``eco1_timing.txt``

``signoff/hdr_stitch_eco1.toml`` signs the result off with the locked limits,
the modes, crossings and exceptions of the release configuration, a
``[frozen]`` table against the release 1.1 database and the ECO's own goals.

Why hold was short
------------------

On the extraction of the release database (run ``eco1-trial``, below), 12
endpoints were under +5 ps at FF and 63 under +8 ps. The path groups under
+5 ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - start
     - slack at FF
     - cause
   * - lane 1 ``u_segment.base[2, 5, 6, 8 to 12]`` (8)
     - ``g_lane[1].u_lane.base0_copy[*]``
     - +1.2 to +5.0 ps
     - The launch register sits on the lane 1 ``parameter_clk`` gate branch
       (tap buffer ``clkbuf_2_2_0``) and is clocked at 187 ps, the capture
       register on the ``u_segment`` gate branch (``clkbuf_2_3_0``) at 220
       ps. The two branches share only the channel 0/1 tap, so 8 ps of
       reconvergence is credited against 32.5 ps of skew, and the data path
       is a clock-to-output and one ``AOI21`` (39 ps).
   * - lane 6 ``u_blend.start[2]``
     - ``u_blend.product_start[2]``
     - +3.2 ps
     - the same pattern: one inverter after the register, capture branch
       later than launch
   * - lane 1 ``u_stitch.entry[17]``
     - ``u_stitch.product_entry[17]``
     - +4.6 ps
     - the same
   * - lane 0 ``u_sequencer.even_word[24]/SI``, lane 1
       ``u_sequencer.odd_word[109]/SI``
     - the previous register of the scan chain
     - +4.1, +4.8 ps
     - scan shift paths, a flop output straight into the next scan input
       across two gate branches

Every short path is a register-to-register transfer of one gate or none
inside a lane, between gated branches that split at the channel tap. The
clock tree is frozen by the ECO, so the margin is bought on the data side.

The hold step
-------------

``eco/hold.tcl`` reads the release database and the SPEF of the start, read
into each corner on its own, and times ``func`` at SS and FF. It takes the
filler out (the finish fills the gaps again) and runs ``repair_timing -hold``
with a hold margin of ``ECO1_HOLD_MARGIN`` and a setup margin of
``ECO1_SETUP_MARGIN`` (6 ps, the setup slack of the start rounded up), so a
buffer goes in only where it leaves setup above the release's worst. The
resizer puts each buffer in front of the violating load pin, on the capture
side of the path. Every cell of the start is then locked, and the detailed
placer puts only the new cells into free sites. The step reports every new
cell with its place and its distance to its loads, and stops if a cell of the
start has moved. The wires of every net whose pins changed are taken off, and
an incremental global route gives those nets new routes.

The ECO route
-------------

The earlier ECO routes (runs/eco.rst) visited every worker of the die in their
first iteration, reworked untouched wires across it and ended on DRT-1231.
The cause was found here.

The routed database of release 1.1, read back into the router, already holds
705 markers by the router's own rules: ``drt::check_drc`` over the whole die
(run ``drc-release``, 3 min 39 s, 38 GB at 8 threads) found 482
``Lef58EolKeepOut``, 119 metal spacing, 48 ``Lef58SpacingEndOfLine``, 44
corner spacing and 12 minimum width markers, 455 of them on M2 and 237 on M3,
and 653 of the 705 name one net only, at the ends of its wires. The full route
had ended at 0 markers in memory, and the DRC deck finds nothing in the same
layout, so these are an artefact of writing the routes and reading them back.
Every repair iteration of the router rips up the nets at its markers, so an
ECO route starting from this database repairs some 700 places spread over the
die, which is what the earlier runs did. Setting the held wires to ``FIXED``
changed nothing: a 40 x 40 um window held the same 37 markers either way.

``eco/route.tcl`` therefore hands every untouched wire to the router as
special wiring. Special wiring is fixed to the router: it is not checked
against itself, never ripped up, and new wires are checked against it. Each
held net's wire is detached from the net, its shapes are written as special
boxes on the net, and its global routes are put aside (the router rejects
guides on special nets with DRT-0218). After the route the boxes are removed
and the original wire, unchanged, is attached again with its guides. The
router crashed in its final write (a segmentation fault in
``updateDbAccessPoints``) while the access points of the full route were still
stored in the database, so these are dropped first and computed afresh.

The router's patches (short ``RECT`` pieces that it adds beside a via for
minimum area) are not shapes to the database's path iterator, so they are read
from a DEF of the held wires and added as special boxes too: 135,016 of them on
the release database. The first sign-off of the trial ran without them and
failed ``routing`` on one corner-spacing marker on M2, between
``g_lane[6].u_lane.u_setup.lo_less_yh[5]`` (held) and ``lo_less_yh[6]``
(rerouted) at (231.278, 17.991) um, where the held net has a patch that the
router had not been shown.

A held wire can still cross the pin of a new buffer, and the router cannot
then reach the pin without a short. Such markers name a held net; the stage
writes those nets to ``7_3_release.txt`` and starts again from
``7_2_grt.odb`` with them released, at most five times. Released in the same
session instead, their global routes no longer reached their pins (DRT-0218).

Trial on a copy of the release database
---------------------------------------

Run ``eco1-trial`` took the routed database of run ``release-1.1``
(``6_final.odb``, with the SPEF of its own extraction) and ran the stages above
at 8 threads from the working tree.

The hold step (1 min 51 s) found 63 endpoints under its 8 ps margin at FF,
all in ``func``, and added 61 ``BUFx2`` hold buffers (``RSZ-0032`` counts only
the last pass, 27). No cell of the start was moved, resized or removed, the
558,309 filler cells gave way, and the farthest new buffer sits 9.9 um from its
loads. The pins of 122 nets changed. Two more nets
(``_003967_`` and ``_014150_``) lost their wires while the resizer tried a
buffer on them and took it out again, so 124 nets went to the router.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - markers after each iteration
     - held nets released at the markers left
     - time, peak memory
   * - 1
     - 124
     - 47, 9, 5, 5, 5
     - 5 (signal nets over or beside the pins of new buffers)
     - 4 min 27 s, 12.7 GB
   * - 2
     - 129
     - 38, 2, 1, 0
     - none
     - 4 min 7 s, 10.4 GB

The route took 8 min 33 s at 8 threads, against 1 h 19 min for the full
route of release 1.1, and ended at 0 markers. It rerouted 129 nets: the 124
above and 5 held signal nets released at markers (``net7991``,
``g_lane[6].u_lane.u_setup.lo_less_yh[6]`` and ``[7]``, ``_012230_``,
``_012529_``). No clock net was released; the stage releases a clock net only
where no other held net is at a marker. The other 86,680 nets kept their wires
exactly. This is the last of several runs of the trial, which found the
faults described above one at a time: the crash in the router's final write,
the guides of released nets, nets of escaped names missing from the release
list, and the patches. The earlier runs needed three attempts.

The sign-off checks ``frozen``, ``routing`` and ``drc`` passed on this
trial's database (``signoff run --only routing,frozen,drc``). The full
sign-off of the ECO configuration ran on the run before it, which lacked the
patches: 28 checks passed, and it failed ``routing`` on the marker above and
``frozen`` on an exception for the filler cells that matched no change (the
filler of the start is not counted as a change, so the exception was taken
out). Its ``signoff run --record`` gave the ECO configuration's rows of
runs/signoff.csv, which the release run renews.

After extraction of the result (``eco/report.tcl``, one mode and corner per
session):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, release 1.1
     - setup WNS, ECO 1
     - hold WNS, release 1.1
     - hold WNS, ECO 1
   * - ``func`` SS
     - +5.5 ps
     - +5.5 ps
     - +20.7 ps
     - +20.2 ps
   * - ``func`` TT
     - +127.7 ps
     - +127.7 ps
     - +10.7 ps
     - +15.7 ps
   * - ``func`` FF
     - +180.7 ps
     - +180.7 ps
     - +1.2 ps
     - +5.8 ps
   * - ``shift`` SS, TT, FF
     - +293.4, +458.7, +541.5 ps
     - +293.4, +458.7, +541.5 ps
     - as ``func``
     - as ``func``

The release column is the sign-off's figure of run ``release-1.1``. The worst
hold path at FF after the ECO is ``g_lane[0].u_lane.u_setup.entry[30]`` to
``g_lane[0].u_lane.u_writeback.word[94]`` (+5.8 ps), a flop output and one
inverter across two gate branches. It was at +5.8 ps before as well: the
resizer saw it above its margin on the estimate of the net that it had opened
and closed again. With a margin of 10 ps instead (trial ``eco1-trial10``), the
repair found 260 endpoints and added 255 buffers on 509 nets, and the first
route attempt took 11 min 54 s and left 16 markers on held nets, two of them
clock leaf nets. It was stopped there, and the 8 ps margin was kept.

The project's own checks on the database of the run before (the same cells,
with five routes different): clock insertion delay at SS
349.2 ps (349.2 ps before), SRAM clock pins 238.0 ps (238.1 ps), port
registers within 15.8 ps of their mean at SS and 11.2 ps at FF (unchanged),
SLVT 14.46% (12,365 cells). The abstract built from that database is
identical to release 1.1's, and its models are the ones committed in
``views/``.

Not checked
-----------

The ECO's own timing report (``eco/report.tcl``) runs each mode at each corner
in a session of its own with the platform Liberty, whose clock gates lose
their ``when`` conditions in run-time copies, as the sign-off's do. The
sign-off's timing is the figure of record.

Release run
-----------

Run ``release-1.2`` (runs/release-1.2.rst) repeated the trial's last run on
the release 1.1 database that it had rebuilt from a clean clone: the same 61
buffers, the same route in two attempts (11 min 54 s there), hold at FF +5.8 ps in both modes, and SIGNOFF PASS of the ECO
configuration with ``frozen`` passing, also with ``--release``.
