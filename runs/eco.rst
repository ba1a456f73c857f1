Post-route ECO
==============

The cause of the non-converging route below was found for ECO 1, and its
route stage holds every untouched wire as special wiring (runs/eco1.rst, The
ECO route). This record keeps the runs that came before.

``flow/eco.tcl`` repairs hold on the routed database and routes the edited
nets again. ``flow/eco.mk`` makes it a stage of its own, ``5_3_eco.odb``
after ``5_2_route.odb``, with a content stamp like the other stages.
The runs below took a copy of ``5_2_route.odb`` of the first full pass
(``signoff-pass``, commit a5f303e) with the committed stage scripts, 4
threads and ``ECO_HOLD_MARGIN`` of 5 ps; their logs are under
``/var/cache/hdr_stitch/eco_dev``. None of them has reached the end of
the stage yet, so no ``5_3_eco.odb`` exists and finish still reads
``5_2_route.odb``.

Parasitics
----------

The stage extracts the routed wires with the platform's
``rcx_patterns.rules``, writes the SPEF and reads it into each corner on its
own. That reproduces the sign-off's worst hold slack at both corners. In the
trial session ``probe``, timing on the extraction alone gave -38.0 ps at FF,
and one ``read_spef`` for both corners gave -43.7 ps, against -43.0 ps from
the per-corner read and from the sign-off.

The parasitics source stays at placement, as ``flow/corners.tcl`` leaves it,
so the nets that the repair edits get Steiner estimates and the unchanged
nets keep the extracted values. Nothing in the repair reads global routes.

Hold repair
-----------

Hold repair ran with the registers that the port delays refer to released,
as in ``flow/post_cts.tcl``, and without leave to break setup. It reached
its margin on every endpoint, and the setup repair after it had nothing to
do (the same in ``eco-dev1``, ``eco-dev2`` and ``eco-dev3``)::

   [INFO RSZ-0046] Found 1193 endpoints with hold violations.
       final |       0 |      27 |            0 |    +0.5% |   5.009 |   0.000 | g_lane[7].u_lane.u_curve.product_entry[34]$_DFF_P_/SI
   [INFO RSZ-0098] No setup violations found

``RSZ-0032`` counts only the last pass (27 buffers). The cells named
``hold*`` went from 9,430 to 11,072, so the ECO added 1,642 hold buffers and
no other cell. The lane 6 column-input registers took theirs on the input
path: ``col_data[166]`` now reaches ``port_column[22]`` through five more
``BUFx2`` between and beside the three it had, the last at the register's
``D`` pin. The port budgets, uncertainty and derates are those of
``constraints/func.sdc``. Legalisation moved only the new cells (1,642
placed, 0 failures, at most 4.3 um), 1,556 existing nets lost their wires,
and these with the 1,638 new nets went through the incremental global
route. In ``eco-dev3`` the stage reached the detailed route in 3 min 41 s.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - before (extracted)
     - after repair (timer, not extracted)
   * - slow
     - setup
     - +3.8 ps, 0 endpoints
     - no violations
   * - slow
     - hold
     - -31.2 ps, TNS -760.9 ps, 73 endpoints
     - above the 5 ps margin
   * - fast
     - setup
     - +161.1 ps, 0 endpoints
     - no violations
   * - fast
     - hold
     - -43.0 ps, TNS -5,097.4 ps, 583 endpoints
     - +5.0 ps, TNS 0

The after column comes from the repair's own timer, with the extracted
values on the unchanged nets and estimates on the new ones. No figure after
routing and extraction exists yet.

Detailed route
--------------

In ``eco-dev1`` the router counted 920,075 markers by 30% of its first
iteration, where the full route of the same design had counted 4,896 at
the same point, and its memory rose to 35.8 GB at 60%::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 920075 violations.
       elapsed time = 00:13:19, memory = 34743.12 (MB).
       Completing 60% with 1464206 violations.
       elapsed time = 00:27:59, memory = 35849.92 (MB).

The cause was the extraction in the same session. ``extract_parasitics``
rewrites the wire of every net: after it, all 91,664 wires of the routed
database differed from the file in length and count, although only 1,556
had been edited. A 10 by 10 um window around the new buffers of
``col_data[166]`` then had 2,994 markers to ``check_drc`` (``Rect Only``,
``Min Area`` and shorts on M2 and M3, nearly all on untouched nets), and the
same window of the routed database none. The same router on the routed
database with four nets unrouted (``eco-base``) counted 142 markers at 30%.
Clearing the guides of the untouched nets (``eco-dev2``) cut track
assignment from 377,910 to 9,115 vertical wires but left the count at 30%
the same (920,066), and was dropped again.

The stage now extracts the routed database in a session of its own
(``scripts/extract_parasitics.tcl``) and reads that SPEF, and extracts its
own result only after writing ``5_3_eco.odb``. In ``eco-dev3`` every
untouched net reached the router with its wires as in ``5_2_route.odb``, and
the first iteration counted markers on the scale of the full route::

       Completing 30% with 609 violations.
       elapsed time = 00:13:12, memory = 31212.89 (MB).

``eco-dev3`` was stopped there, 23 min 29 s after it started, with a peak of
32.3 GB (maximum resident set of the run; ``eco-dev1`` reached 37.0 GB).
At that pace the first iteration alone takes about 45 minutes at 4 threads,
and the second and third also visit the whole die, so the stage has not yet
been run to its end. Its router marker count, the timing after routing and
extraction and the stage's total run time are still to be measured.

Each of these runs spent about 6 minutes in pin access and then worked
through every worker of the die in the first iteration, even with only four
nets to route: ``eco-base`` reached 30% of it after 12.5 minutes at 4
threads, with 27.6 GB in use. DRT-1231 did not occur, so the restart for it
in the stage is untried.

Not checked
-----------

The stage times ``func`` at the slow and fast corners only. TT hold and the
``shift`` mode, both part of the sign-off, were not looked at. The hold
margin is set in ``flow/eco.mk``, not in ``flow/config.mk``. ``make`` does
not run the stage yet: the project Makefile has to include the fragment, and
``6_final.odb`` and ``flow/finish.tcl`` have to take ``5_3_eco.odb``.

Run ``rc1``
-----------

In the release candidate (runs/rc1.rst) the routed database met setup and
hold on its extraction at both corners (hold +1.4 ps at FF). The 5 ps margin
took 11 hold buffers on 22 nets, and the router's first pass over the whole
die took 20 minutes at 35 GB before it stopped on a pin without access
(DRT-1231). The restart could not find the instance, because it looked the
name up without its escapes. The stage now looks it up under both names, and
it edits the routed database only when setup or hold misses at a corner. On
``rc1`` it then kept the database as it was. A repair that reroutes is still
unproven to the end: no run has yet finished its detailed route.

Run ``eco-slew``: slew repair on the database of ``rc2``
-------------------------------------------------------

``rc2`` missed one slew limit: the scan enable of the lane 6 setup clock
gate, 325.9 ps at FF against 320 ps (runs/rc2.rst). That pin is on a
scan-enable net of 50 pins driven by one ``BUFx24``: 47 scan flops of lanes
5 to 7 in the north band around (205 to 231, 139 to 147) um, the lane 5
writeback clock gate at (205.4, 119.1) um and this clock gate at (244.5,
78.3) um, 67 um south of the others. In a session on the same database its
slew was 272.8:310.9 ps at SS and 292.6:325.9 ps at FF on the extraction
(rise:fall, the same figure as the sign-off), 149.1:167.0 and 151.0:165.8 ps
on placement estimates, and 218.2:245.2 and 227.9:250.5 ps on the global
routes rebuilt from ``5_1_grt.odb`` (``probe-grt``). The global-route
estimate that the repairs steer by is 21% (SS) to 23% (FF) below the
extraction on this net,
so the global-route repair, at no margin, saw nothing to mend.

``eco-slew`` ran ``flow/eco.tcl`` with a slew and capacitance repair ahead
of the hold repair (``repair_design`` at a 5% margin) on a copy of
``rc2``'s ``5_2_route.odb``, with 8 threads, from the working tree after
commit 44ff022. The repair did what it should::

   before  both  pins over the slew limit 1, over the capacitance limit 0
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
       final |       0 |      16 |            0 |    +0.0% |   5.082 |   0.000 | g_lane[1].u_lane.u_stitch.entry[63]$_DFF_P_/D
   cells new or resized: 18, nets routed again: 35

The 16 hold endpoints were those under the 5 ps margin at FF (worst +2.2
ps). Legalisation moved 18 cells, at most 6.9 um. The detailed route of the
35 nets did not converge: the router's first iteration over the whole die
took 23 min 22 s (peak 34.7 GB) and left 1,428 markers, the second took 21
min 59 s and left 1,387, and the third stopped at 50% on a scan-in pin
without access point::

   [ERROR DRT-1231] Pin g_lane\[7\].u_lane.u_stitch.product_entry\[39\]$_DFF_P_/SI does not have access point
   unrouting _003968_ for g_lane\[7\].u_lane.u_stitch.product_entry\[39\]$_DFF_P_/SI

The restart found the instance under its escaped name, took the wires off
that net and started the router again; its first iteration then rose from
1,387 to 2,653 markers by 90%. The run was stopped there, after 1 h 21 min.
Each first iteration added about 1,300 markers over the die, where the full
route of ``rc2`` had reached 0, so the router does not treat the routed
wires as finished work at this size. No extraction of the result exists.

The slew and capacitance repair stays in ``flow/eco.tcl`` behind
``ECO_REPAIR_ELECTRICAL``, which ``flow/config.mk`` sets to 0: the stage
reports a miss of those limits in ``eco.txt`` and leaves it to the sign-off.
The hold and setup repair, which is on, reroutes the same way and so has
the same open question; it has not been needed since ``rc1``.
