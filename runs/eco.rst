Post-route ECO
==============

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
