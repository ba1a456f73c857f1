First full sign-off
===================

Run ``signoff-first`` is ``signoff run signoff/hdr_stitch.toml`` in full (with an out
folder of its own, 12 min 45 s) on the first routed database,
``6_final.odb`` and ``6_final.gds``. That database was built by ``make
finish`` with an earlier version of the clock stages than commit be0af99
holds: the version that built it had no hold repair, and the committed
scripts have not yet been routed in detail (``trial3`` below). The RTL,
constraints and stages up to placement are those of be0af99. It is the
baseline for closure. Verdict::

   SIGNOFF FAIL hdr_stitch (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: routed.png

Passed: lock, design, bench, coverage, mutants, size, placement, macros,
grid, routing (no router marker, no open or short), drc (no marker outside
the rules that stock blocks break), lvs, corners, constrained, sdc,
exceptions and goals.

Failures by class
-----------------

Netlist read (gatesim, equiv, rtl, structure, crossings, power, ir). The
clock trunk stage names each branch buffer after its net
(``clock_branch_channel_0_1`` and so on), and Yosys refuses the final netlist::

   final.v:280866: ERROR: Cannot add cell `\clock_branch_channel_0_1' because a
   signal with the same name was already created

Every check that reads the final netlist stopped there. The same checks passed
on the placed database (runs/logic.rst), so the fix is to give the trunk
buffers names of their own in ``flow/clock_trunk.tcl``. The project's
four-state and scan simulations read the same netlist and fail for the same
reason.

Parasitics. The ten trunk nets (``clock_branch_*``) carry no or partial
parasitics, at every corner. They are routed with a non-default rule, and the
extraction leaves them out; the next run must check how they are routed.

Setup at SS in ``func``::

   fail setup/func/SS: -0.016181 ns, g_lane[6].u_lane.u_setup.diff[2]$_DFF_P_/QN
        to g_lane[6].u_lane.u_blend.nibble_product[0][66]$_DFF_P_/D;
        25 of 32110 endpoints miss, by 0.1211 ns in all

Hold, in both modes. No hold repair reached the routed database. The worst
paths end on scan inputs (SI), which are timed in ``func`` too::

   fail hold/func/SS: -0.10923 ns, 2500 of 32097 endpoints miss
   fail hold/func/FF: -0.090638 ns, 6383 of 32097 endpoints miss
   fail output_hold/func/FF: -0.035779 ns, g_lane[0].u_lane.u_sum.pixel[0] to pix_data[0]

Clocks. Port registers spread too far about their mean, and nine clock pins
have slow edges at TT::

   fail port_skew/func/SS/clk: 0.12732 ns (at most 0.04445), 259 of 587 port registers over
   fail slew/func/TT: 88.989 ps (at most 60), g_lane[0].u_lane.reset$_DFF_P_/CLK; 9 of 15422 pins over

The flow's own clock report on the same database (extracted parasitics) gives
a late arrival of 183.9 to 384.2 ps at SS over the 15,087 ``clk`` sinks, so the
insertion delay is over the 350 ps limit by 34 ps, and a skew of 200 ps.
``make check-insertion`` on the same database, with its own extraction by the
platform's rules, gives 385.8 ps at the flops and 268.6 ps at the macro clock
pins (``FIGURE insertion_delay_ps 385.8``).

Electrical: 14 pins over the Liberty slew limit at SS (worst 0.3555 ns against
0.32 ns).

Record: ``runs/signoff.csv`` has no row yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS, func
     - -16.2 ps
   * - hold WNS, SS / FF, func
     - -109.2 ps / -90.6 ps
   * - clock latency (mean), skew
     - 285.7 ps, 200.6 ps
   * - port-register skew, SS
     - 127.3 ps
   * - cells, cell area
     - 80,417, 12,608 um2
   * - utilization (cells, taps, macros over the core)
     - 56.2%
   * - signal wire length
     - 530,476 um, none above M7
   * - power, IR drop
     - not measured (netlist read failed)

What follows
------------

The next run renames the trunk buffers, adds hold repair at FF with a margin
on the routed tree, and rebalances the port registers and the deep end of the
tree in the east channel (``g_lane[6]``). Insertion delay is the hardest
target: the deepest sinks sit 100 ps past the mean, so the tree below the east
taps needs to be shallower before the 350 ps limit can hold.

Clock tree after the first sign-off
-----------------------------------

Run ``trial3`` (variant ``trial3``, not routed in detail) took the clock
scripts as committed after this record through global route. The trunk
buffers now have names of their own (instances ``clock_*``, nets
``tap_clock_*``, ``branch_clock_*``, ``pad_clock_*``, ``balance_clock_*``);
that was checked through the tree stage only, not through sign-off. Hold
repair at SS and FF added 10,966 buffers (+3.3% area), most of them on scan
inputs, where the scan flop's clock-to-output at FF is shorter than its hold
time.

.. list-table::
   :header-rows: 1

   * - figure
     - after repair (placement estimate)
     - at global route
   * - cells, utilization
     - 91,535, 58.3%
     - same
   * - setup WNS at SS
     - -25.9 ps
     - -75.0 ps (TNS -5.2 ns)
   * - hold WNS at SS, FF
     - +10.4 ps, +3.6 ps
     - -17.8 ps, -44.4 ps
   * - insertion at SS
     - up to 375.6 ps
     - up to 442.5 ps
   * - port registers beyond 30 ps of their mean
     - 40 (worst +51.5 ps)
     - 26 (worst +93.7 ps)
   * - overflow
     - -
     - 0

Timing and insertion delay were too far off at global route to start
detailed routing on these scripts. The deepest registers sit behind the lane 6
stitch and curve clock gates, three tree levels below the gate, which is what
takes insertion over 350 ps. Clock nets between buffers are estimated as M6
at double width (about 6 ohm/um) instead of the M5 estimate, because the M5
estimate put the far taps about 100 ps late; global route gives those 674
nets the double-width rule and keeps them on M6 and M7.

OpenROAD stopped with signal 11 in several sessions (after repair and
detailed placement, after global route, once at exit) without a cause found.
Each stage now writes its database before any further timing, and the timing
reports run as make targets of their own.
