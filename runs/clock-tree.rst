Clock tree trials
=================

These runs took the placed database of commit 594d4d8 (``3_place.odb`` of
variant ``base``) through the clock stages and global routing, with 4 or 6
threads, one change at a time. Figures at the clock stage come from
``flow/report_timing.tcl`` with placement estimates (``timing_4_cts.txt``),
those at global route from the same script with global-route parasitics
(``timing_5_1_grt.txt``). Clock arrivals are late arrivals at SS with the 5%
derate, from the ``clk`` pin.

Root buffers and SLVT (``trial4a``)
-----------------------------------

The clock stage meant to remove the root buffer that the tree builder puts
behind each clock gate, but it looked the buffers up by name, and names with
escaped brackets were not found::

   [WARNING STA-0349] instance 'clkbuf_0_g_lane\\[0\\].u_lane.u_blend.g_gate\\[0\\].u_gate.gated_clk' not found.

So every gated branch kept one more level than the ungated ones, and the
balance then padded the ungated branches up to it. The buffers are now
bypassed in the database, and the stage stops if one is left. In the same run
every clock cell became SLVT. The clock gate alone takes about 85 ps at SS
even so.

Macro clock buffers (``trial6``)
--------------------------------

In ``trial4a`` the latest registers were a lane 6 branch that the balance had
padded to 337 ps, although its gate had arrived on time. The SRAM clock pins
had been hung on the tap-tree nets after the balance, and each brought its
25 fF pin and wire onto a net that also drove nine clock gates (100 fF,
101 ps slew there). Each macro now gets a ``BUFx8`` of its own beside its pin.

Hold margin and repair on the global routes (``trial7``, ``trial8``)
--------------------------------------------------------------------

At global route, hold at FF was 19 ps worse than the estimate on 3,300
endpoints (``trial6``). Hold repair on global-route parasitics made no
progress in 13 minutes, so it was stopped and left out. A hold margin of
25 ps at the clock stage ran out of buffers::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17175 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A margin of 12 ps took 10,905 buffers (``trial8``). The global-route stage now
repairs slew and setup only.

A buffer beside each clock gate (``trial10``, ``trial11``)
----------------------------------------------------------

``trial8`` lost 73 ps of latest arrival, 58 ps of FF hold and its port-register
match between the estimate and the global routes. The report showed where::

   ^ clkbuf_2_2__f_tap_clock_channel_6_7/Y (BUFx12f_ASAP7_75t_SL)   17.12  117.37
   ^ clock_branch_channel_6_7/Y (BUFx12f_ASAP7_75t_SL)               82.67  200.04

About 65 ps of that step is wire. The global router routes a clock net that
reaches a register or clock-gate clock pin as a signal, mostly on M2 and M3,
and only the nets between buffers on M6 and M7. The tap trees ended on the
clock gates, so they were routed as signals over tens of micrometres, where
the estimate had taken M6 at twice its width. A ``BUFx4`` now stands in front
of every gate (``trial10``). The tree builder then moved those buffers into
its sink clusters, 38.7 um from their gates on average and up to 88 um, so
they are put back beside their gates once the tree is built (``trial11``,
checked at the clock stage only).

A trial that gave the tree builder M3 wire values (``trial9``) changed
nothing in its report and was dropped.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - cells
     - setup SS (ps)
     - hold FF (ps)
     - clk mean, latest (ps)
     - port registers from their mean
   * - ``trial3``
     - global route
     - 91,535
     - -75.0
     - -44.4
     - 307.7, 442.5
     - +93.7, 26 over 30 ps
   * - ``trial4a``
     - clock stage
     - 91,402
     - -36.8
     - +3.7
     - 262.8, 337.4
     - +32.9, 26 over 30 ps
   * - ``trial6``
     - clock stage
     - 85,853
     - +1.2
     - +4.9
     - 253.5, 293.2
     - +11.1
   * - ``trial8``
     - clock stage
     - 91,427
     - -17.4
     - -4.0
     - 253.5, 293.2
     - +11.1
   * - ``trial8``
     - global route
     - 91,596
     - -35.2
     - -61.8 (TNS -7,074)
     - 272.8, 366.0
     - +54.9, 52 over 30 ps
   * - ``trial10``
     - clock stage
     - 91,300
     - -9.4
     - -21.6
     - 289.8, 338.9
     - +18.9
   * - ``trial10``
     - global route
     - 91,506
     - -5.2
     - -20.1 (TNS -3,082)
     - 304.1, 362.9
     - +26.0

The estimate still runs short of the global routes on the latest branch, and
the latest sink (lane 6, ``u_stitch`` gate 0) is over the 350 ps budget at
global route. Its path in ``trial10``: trunk and tap 94 ps, tap tree 51 ps,
gate buffer and gate 110 ps, tree below the gate 60 ps (capture edge,
early derate).
