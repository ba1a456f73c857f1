Physical flow
=============

hdr_stitch is built flat on ASAP7 by OpenROAD-flow-scripts for synthesis and by
the project's own Tcl stages after it. Each stage reads the database of the stage
before it, writes its own under ``build/flow/results/asap7/hdr_stitch/base/`` and
leaves its log under ``build/flow/logs/`` and its reports under
``build/flow/reports/``. Settings are in ``flow/config.mk``, grouped by stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - work
   * - synthesis
     - ORFS ``synth``, ``flow/synth_keep.tcl``
     - ``1_synth.odb``
     - slang front end, no ABC, LVT and SLVT, kept replicated registers
   * - scan swap
     - ``flow/scan_swap.tcl``
     - ``2_1_scan_swap.odb``
     - every DFFHQN becomes an SDFH of the same drive
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``2_2_floorplan.odb``
     - the outline frozen at RTL freeze, 54% utilization measured
   * - macros
     - ``flow/macros.tcl``
     - ``2_3_macros.odb``
     - macro row, bands sized by content, taps
   * - pins
     - ``flow/pins.tcl``
     - ``2_4_pins.odb``
     - lane buses over their channels, handshakes, west edge
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - M1 and M2 rails, M5 to M9 mesh at 2.7 and 10.8 um
   * - placement
     - ``flow/global_place.tcl``, ``flow/scan_stitch.tcl``,
       ``flow/detail_place.tcl``
     - ``3_place.odb``
     - timing-driven placement, chains by location, repair
   * - clock trunk
     - ``flow/clock_trunk.tcl``
     - ``4_1_trunk.odb``
     - trunk, taps, pads and branch buffers
   * - clock tree
     - ``flow/cts.tcl``
     - ``4_2_cts.odb``
     - tree builder below the taps, far registers, branch balance, macro clock
       pins
   * - scan order
     - ``flow/scan_restitch.tcl``
     - ``4_3_scan_restitch.odb``
     - chains stitched again in clock-tree order, inside each domain and tap
   * - repair
     - ``flow/post_cts.tcl``
     - ``4_cts.odb``
     - setup at SS and hold at FF against the built tree
   * - global route
     - ``flow/global_route.tcl``
     - ``5_1_grt.odb``
     - M2 to M7, clock nets between buffers on M6 and M7; slew, setup and hold
       repaired again on the global routes, the slew with ``scan_en`` and
       ``test_mode`` out of case analysis and 25% below the limit
       (runs/closure.rst, Slew), hold at FF to a margin of 10 ps, twice the
       goal, because release 1.1's margin of 5 ps came out of the extraction
       at +1.2 ps
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``5_2_route.odb``
     - TritonRoute, antenna check
   * - post-route ECO, repair (rounds 1 to 3)
     - ``flow/eco.tcl``
     - ``5_3_ecoN_grt.odb``
     - extraction of the round's input (the routed database, then the
       previous round's result); only where setup misses or hold at a corner is under
       ``ECO_HOLD_GOAL`` (5 ps): hold repair to ``ECO_HOLD_MARGIN`` (10 ps),
       keeping ``ECO_HOLD_SETUP_MARGIN`` (2 ps) of setup slack, then setup
       repair, on the extracted parasitics; new and resized cells legalised
       with every other cell locked, the wires of their nets removed and
       those nets routed globally. Slew and capacitance misses are reported;
       their repair is off (``ECO_REPAIR_ELECTRICAL``, runs/eco.rst)
   * - post-route ECO, repair (last round)
     - ``flow/eco_hold_fix.tcl``
     - ``5_3_eco4_grt.odb``
     - on the previous round's extraction, a ``BUFx2_ASAP7_75t_L`` in front
       of each endpoint still under ``ECO_HOLD_GOAL`` at either corner with
       at least 30 ps of setup slack; the hold repair of the earlier rounds
       times the nets that it examines on placement estimates, and can read
       such an endpoint above its margin (runs/release-1.3.rst)
   * - post-route ECO, route (each round)
     - ``flow/eco_route.tcl``
     - ``5_3_ecoN_route.odb``
     - detailed route of the nets without wires, with every other wire held
       as special wiring, ``ECO_ROUTE_ITERATIONS`` (8) passes an attempt;
       the held nets at the markers left are released and the next attempt
       starts from the repaired database, up to five attempts
   * - post-route ECO, report (each round)
     - ``flow/eco_report.tcl``
     - ``5_3_ecoN.odb``, then ``5_3_eco.odb``
     - extraction of the result, setup and hold at both corners; every
       round's figures in the report ``eco.txt``
   * - finish
     - ``flow/finish.tcl``, ORFS ``do-gds``
     - ``6_final.odb``, ``6_final.gds``
     - filler in every gap, DEF, netlist, GDS with the platform's layer map

``make synth``, ``make floorplan``, ``make place``, ``make cts``,
``make route`` and ``make finish`` stop after the stage named. ``make flow-ci``
runs through placement, its report and the floorplan check. ``make signoff``
brings every stage up to date, builds the views, runs ``signoff run
signoff/hdr_stitch.toml`` and then the project's own checks on the final
database.

ECO 1, a timing ECO on the routed database of release 1.1, is not part of the
build. Its scripts stay in ``eco/`` with its sign-off configuration
``eco/hdr_stitch_eco1.toml``, and run from a checkout of commit d160ac1
(release 1.2), where ``eco/eco1.mk`` is included by the Makefile and the
configuration lies in ``signoff/``. runs/eco1.rst describes its stages and the
reasons for their form.

A stage is run again when the content of its scripts, of the settings in
``flow/config.mk`` up to the section after its own, or of the constraints
changes, not when a file's date changes. The routing stages stop before the
post-route ECO's section, so a change of the ECO's settings runs the ECO again
and not the route. Each stage keeps the SHA-256 of those inputs in
``build/flow/stamps/STAGE.hash``, which is rewritten only when the digest
differs, and depends on that file. A fresh checkout therefore reuses the
databases that are still valid.

Floorplan
---------

The outline was frozen at RTL freeze and is given to the floorplan stage as
numbers (``CORE_WIDTH`` and ``CORE_HEIGHT``), so that a change of synthesis or
repair settings cannot move it. It was sized once from the netlist after scan
replacement: the cell area plus the macro area over the 54% target gave the
core area, as a 2:1 rectangle of whole rows. The floorplan stage now reports
the utilization of the frozen core, and the floorplan check holds it to 54 +/-
1%. The die adds four rows (1.08 um) above and below the core and twice that
(2.16 um) at each side.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area after scan
     - 11,827.4 um2
   * - macro area
     - 8 x 1,404.5 um2 = 11,235.8 um2
   * - core
     - 292.140 x 146.070 um
   * - die
     - 296.460 x 148.230 um
   * - macro row
     - lower edge at y = 47.520 um, top edge 16 um below the core edge, on the
       M4 track grid
   * - macro keep-out
     - 2.16 um on every side
   * - west band
     - 17.172 um
   * - channels
     - 35.262 to 35.368 um, sized by their cell content

The free width between the macros is shared out in proportion to what each band
holds, after every band has the 15 um that a row segment needs for its taps
plus its keep-outs. The rounding goes to the east band.

Clock tree
----------

``clk`` enters on M4 at mid-height of the west edge (y = 74.124 um). One
``BUFx24`` next to the pin drives the trunk, a single net that runs east at that
height on M6 and M7 at 0.16 um, five times the minimum width. The deck forbids
an even multiple of the minimum width on these layers (M6.W.3, M7.W.3), and the
width table allows 0.16 um as the first wide width, so the double width of the
first pass gave 709 markers. The rule keeps the default spacing, because the
global router stopped with a negative edge usage (GRT-0228) when it held the
wide wire's 0.072 um, and the detailed router applies the spacing table to the
wide wire in any case. No other net has a width rule. A ``BUFx16f`` tap stands at the middle of the west band and of each
lane channel. The tap positions come from the macro positions by query, so the
tree follows ``LANES``.

Each tap takes the clock gates and the ungated registers of the lanes in its
channel, and the west tap takes the rest by position. Ungated registers hang on
a branch buffer of their own under the tap, so that they reach the leaves at
the same depth as the gated ones. The tree builder then works below the taps,
with every tap net, every branch net, every clock-gate output net and ``hclk``
listed. The root buffer that it puts behind each of these drivers is removed
in the database, and the driver takes its loads.

The tree builder's clusters can take a register from well outside their
diameter. In the first pass one leaf net ran 61 um on M3 to a single stitch
register of lane 4, whose clock pin saw 65 ps of slew at TT against the 60 ps
limit. Every register more than ``CLOCK_LEAF_REACH`` (25 um) from its leaf
driver moves to the leaf net of the same branch whose driver is nearest, when
that one is nearer. That leaves a register whose whole branch lies far from it,
and leaf nets with many sinks: on the routed database of run ``release-1.3``,
46 clock pins on three leaf nets were over 55 ps at TT, the worst 80.7 ps at a
register 100 um from its leaf driver and 79.1 ps on a leaf net of 44 sinks. The
post-route ECO times clock-pin slew at TT on each extraction and splits every
leaf net with a pin over ``ECO_CLOCK_SLEW_LIMIT`` (55 ps) between its driver
and a copy of it fed from the same net, the sinks grouped by place. Branches that still arrive
early get pad buffers behind their gate or branch buffer, in three rounds
aimed at the 85th percentile of the branch arrivals.

Each clock gate has a ``BUFx4`` beside its clock pin. The global router routes
a clock net that reaches a register or clock-gate clock pin as a signal, mostly
on M2 and M3, and only the nets between buffers on M6 and M7. Without these
buffers the tap trees, which end on the gates, ran long on M2 and M3: up to
65 ps at SS on one net where the estimate had assumed M6 (``trial8`` in runs/).

Every cell of the tree is SLVT: the trunk driver, the taps and pads, the
branch buffers, the tree builder's buffers and the clock gates (``ICGx4``).
The clock gate alone takes about 85 ps at SS, so the tree has no level to
spare under the 350 ps budget. The clock cells are about 2% of all cells, well
inside the 32% SLVT share.

The trunk's delay to each tap is computed as an Elmore sum on M6 at the rule's
width, 17 ps to the farthest tap, and a nearer tap gets as many whole pad
buffers (22 ps each) as fit in its lag. Rounding to the nearest count instead
put a pad on the channel 0/1 tap for an 11 ps lag, which made lanes 0 and 1 the
latest and set their port registers 40 ps after the mean at global route
(``closure1``). The
clock nets between two buffers are routed on M6 and M7 at the default width,
so the estimates before extraction take clock wires as M6 (about 12 ohm/um)
rather than the platform's 51 ohm/um. Nets into registers and clock gates are
estimated as signal wires.

The SRAM clock pins are left off the tree while it is built. Each then gets a
``BUFx8`` of its own beside its pin, fed from the net of the ungated tree that
leads the registers driving the macro by 60 to 100 ps at FF, which covers the
macro's 55 ps hold time with the derate. Hold repair takes what remains. The
buffer keeps the pin's 25 fF and its wire off the tree net, which also drives
clock gates. Without it, the gates behind that net arrived about 45 ps late
(``trial4a`` against ``trial6`` in runs/).

``hclk`` has its own small tree in the west band.

Clock buffers without loads
---------------------------

The far-register step in ``flow/cts.tcl`` moves register clock pins from one
leaf net to another and never removes a driver. When every register of a leaf
net lies beyond ``CLOCK_LEAF_REACH`` and each one has a nearer leaf driver in
its branch, the net is left with its driver alone. That buffer stays in the
tree, loads its parent net with its input pin and switches with the clock. The
six ``BUFx16f`` among them are inner levels of their trees whose nets drove
registers directly, five in the lane 0 ``even_word_clk`` and ``odd_word_clk``
trees and one behind the lane 2 stitch gate.

In run ``release-1.1`` the step moved 258 of the 413 far registers, and 112 of
those moves emptied 20 leaf nets. The same 20 buffers are without loads in
``4_2_cts.odb`` and in every later database up to ``6_final.odb``, so the scan
restitch, the repair stages, global routing and the ECO neither strand nor
remove any. To find the step, the first part of ``flow/cts.tcl`` was run again
on ``4_1_trunk.odb`` of that run, with the nets listed after each step and no
database written. It reproduced the 413 and 258 registers and the same 20
buffers, which still had their loads after the tree builder and the root-buffer
bypass and had none after the far-register step.

Each buffer drives only its own net (``clkbuf_4_5__f_X`` drives
``clknet_4_5__leaf_X`` and ``clkbuf_4_0_0_X`` drives ``clknet_4_0_0_X``), and
that net has no other pin. A net with one pin is not routed, so these are 20 of
the 21 drivers that every SPEF read of the database reports as unannotated. The
21st is the input port ``htrans[0]``, which the RTL does not use. On the final
database of run ``release-1.3`` 22 clock buffers drive nets without loads
(counted in a session of their own: every buffer on a clock net whose output
net has no other pin), among them the same kind of inner levels of the lane 0
``even_word_clk`` and ``odd_word_clk`` trees.

.. list-table:: Buffers without loads, run ``release-1.1``
   :header-rows: 1

   * - buffer
     - cell (SLVT)
     - registers moved away
     - their distance from it (um)
     - power at SS (uW)
   * - ``clkbuf_4_5__f_g_lane[0].u_lane.u_segment.stage_clk``
     - BUFx12f
     - 5
     - 34 to 48
     - 7.6
   * - ``clkbuf_4_0_0_g_lane[0].u_lane.u_sequencer.even_word_clk``
     - BUFx16f
     - 6
     - 29 to 36
     - 4.0
   * - ``clkbuf_4_1_0_g_lane[0].u_lane.u_sequencer.even_word_clk``
     - BUFx16f
     - 7
     - 28 to 34
     - 4.0
   * - ``clkbuf_4_3_0_g_lane[0].u_lane.u_sequencer.even_word_clk``
     - BUFx16f
     - 4
     - 26 to 30
     - 4.0
   * - ``clkbuf_4_0_0_g_lane[0].u_lane.u_sequencer.odd_word_clk``
     - BUFx16f
     - 6
     - 28 to 35
     - 4.0
   * - ``clkbuf_4_1_0_g_lane[0].u_lane.u_sequencer.odd_word_clk``
     - BUFx16f
     - 7
     - 27 to 34
     - 4.0
   * - ``clkbuf_4_13__f_g_lane[0].u_lane.u_setup.stage_clk``
     - BUFx12f
     - 8
     - 26 to 31
     - 8.0
   * - ``clkbuf_4_11__f_g_lane[1].u_lane.u_curve.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 8
     - 33 to 43
     - 8.1
   * - ``clkbuf_4_9__f_g_lane[1].u_lane.u_segment.stage_clk``
     - BUFx12f
     - 3
     - 43 to 44
     - 8.2
   * - ``clkbuf_4_9__f_g_lane[2].u_lane.u_curve.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 4
     - 49 to 55
     - 7.9
   * - ``clkbuf_4_8_0_g_lane[2].u_lane.u_stitch.g_gate[0].u_gate.gated_clk``
     - BUFx16f
     - 6
     - 54 to 55
     - 11.4
   * - ``clkbuf_4_9__f_g_lane[3].u_lane.u_stitch.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 6
     - 45 to 48
     - 7.9
   * - ``clkbuf_4_8__f_g_lane[4].u_lane.parameter_clk``
     - BUFx12f
     - 4
     - 26 to 29
     - 0.6
   * - ``clkbuf_4_9__f_g_lane[4].u_lane.parameter_clk``
     - BUFx12f
     - 4
     - 27 to 31
     - 0.6
   * - ``clkbuf_4_12__f_g_lane[4].u_lane.parameter_clk``
     - BUFx12f
     - 6
     - 27 to 29
     - 0.6
   * - ``clkbuf_4_8__f_g_lane[4].u_lane.u_stitch.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 5
     - 62 to 66
     - 7.9
   * - ``clkbuf_4_13__f_g_lane[5].u_lane.u_stitch.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 6
     - 41 to 48
     - 7.9
   * - ``clkbuf_4_12__f_g_lane[6].u_lane.u_curve.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 6
     - 47 to 52
     - 8.1
   * - ``clkbuf_4_12__f_g_lane[6].u_lane.u_stitch.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 6
     - 48 to 56
     - 8.1
   * - ``clkbuf_4_13__f_g_lane[7].u_lane.u_stitch.g_gate[0].u_gate.gated_clk``
     - BUFx12f
     - 5
     - 48 to 49
     - 8.0

The 20 cells take 5.6 um2. Power is from the sign-off's own analysis of run
``release-1.1`` at SS with the simulated activity. The buffers take 121 uW in
all, 113.6 uW internal and 7.5 uW leakage, which is 0.5% of the 24.4 mW of
clock power. They have no switching power of their own because their output
nets carry no wire. The three ``parameter_clk`` buffers of lane 4 only leak,
because that clock gate stays closed in the simulated activity. Their input
pins (2.34 fF each) add switching power on the parent nets, which is counted
under the parent drivers and was not separated.

The fix for the next full run is not yet applied. After the far-register step,
``flow/cts.tcl`` should remove every tree buffer whose output net has no load,
and then its parent if that one is left without loads, the way
``flow/scan_restitch.tcl`` removes the old scan buffers. The removal must come
before the branch balance, so that the pads are counted on the final tree. The
released database keeps the 20 buffers.

Scan chains
-----------

The flops become scan flops after synthesis, and the chains are first stitched
by location after global placement, so that placement sees short scan nets.
That order ignores the clock tree. In the first pass 11,451 of the shift hops
joined registers on different leaf nets, often behind different taps, and hold
repair spent about 9,400 buffers at the clock stage, mostly on scan inputs.

Once the tree is built the chains are stitched again. Each clock net is walked
depth first from its port, registers on a net before the subtrees below it,
and each next register or subtree is the nearest one within the same lane.
Neighbours in a chain then share a leaf net or hang on sibling nets. The
chains are cut inside a domain and inside the two lanes that share a channel
tap: the 22 chains of at most 800 registers leave too few for three in each
lane, so each pair of lanes has five chains of 743 or 744 registers and one of
them crosses between the two lanes of the channel. Core control has one chain
of 215 registers and ``hclk`` one of 335. A synchroniser's second stage follows
its first, and no chain ends on a first stage. Buffers that only served the old
scan nets are removed.

.. list-table:: Scan order, run ``closure1``
   :header-rows: 1

   * - order
     - hops between leaf nets
     - length between neighbours
     - chains over more than one lane
   * - by location, after placement
     - 11,451
     - 43.1 mm
     - 20
   * - clock-tree order
     - 1,734
     - 50.7 mm
     - 4, each inside one channel

Power grid
----------

The grid is sized from the power of run ``signoff-pass`` at SS (0.63 V): 106.9
mW in all, which is 170 mA on each net. The eight SRAMs take 50.0 mW of it. Of
that, 24.0 mW is a flat 3 mW per macro that the sign-off added on top of
Liberty and no longer adds. The grid is still checked against the old list,
which puts the SRAMs at almost twice their Liberty power and the total 29%
above the load without it. The cells take 57 mW: 18.3 mW in the band south of
the macro row (about 140 W/cm2), 9.8 mW in the north band (about 250 W/cm2) and
28.9 mW in the west band and the channels. The clock cells in the west band and
at the channel edges draw several times the mean density, and they set the
worst drop.

The limit is 2% of 0.63 V, 12.6 mV. The grid aims at 1.5% at the worst
instance, which leaves about 3 mV for load scatter and for ECOs after sign-off.
Each figure below comes from the sign-off's own IR script, run on the database
of run ``signoff-pass`` after the grid was removed and rebuilt from the trial's
commands. Signal wires are left in place and short to the new straps, which
does not change the supply network. The layers are made ideal one at a time
from M9 down, each with the vias above it, and a layer's share is the fall in
drop at its step. Taken in this order, the shares add up to the total.

.. list-table:: Drop by layer, worst and mean (mV)
   :header-rows: 1

   * - layer, with the vias above it
     - old grid, VDD (run ``signoff-pass``)
     - new grid, VDD (trial ``grid6``)
     - new grid, VSS (trial ``grid6``)
     - budget, worst
   * - M8 and M9
     - 2.2, 2.1
     - 0.6, 0.2
     - 0.5, 0.3
     - 0.7
   * - M7
     - 3.4, 2.8
     - 3.4, 2.6
     - 3.4, 2.5
     - 3.5
   * - M6
     - 4.8, 3.5
     - 1.2, 0.5
     - 1.2, 0.5
     - 1.2
   * - M5
     - 2.8, 1.5
     - 1.8, 0.4
     - 1.6, 0.4
     - 1.9
   * - V2 to V4 stacks
     - 1.6, 0.4
     - 0.8, 0.1
     - 0.8, 0.1
     - 0.8
   * - M1 and M2 rails, V1
     - 13.0, 0.4
     - 1.3, 0.0
     - 1.5, 0.0
     - 1.6
   * - total
     - 27.8, 10.6
     - 9.2, 3.8
     - 9.0, 3.7
     - 9.7 (1.54%)

The M9 straps are the sources in the analysis, so M9 itself drops nothing.
On the old grid the rails alone dropped 13.0 mV at the worst instance. They
ran 10.7 um from the last M5 strap to a row end at a macro keep-out, with a
macro clock buffer at the open end. The new grid brings the M5 straps close
enough that no row end is more than about 2.7 um from one, and makes the M6 to M9
mesh denser for the mean drop.

.. list-table:: Grid by layer
   :header-rows: 1

   * - layer
     - strap width, pitch of each net (um)
     - tracks taken, old and new
   * - M1, M2
     - 0.018 on every row edge
     - rails only
   * - M5
     - 0.12, 2.7 (was 10.8)
     - 3.5% and 13.5%
   * - M6
     - 0.288, 10.8
     - 7.4% and 7.4%
   * - M7
     - 0.288, 10.8 (was 0.544, 21.6)
     - 6.3% and 7.3%
   * - M8
     - 1.6, 10.8 (was 21.6)
     - 16.9% and 32.1%, no signals
   * - M9
     - 1.6, 10.8 (was 21.6)
     - 16.2% and 31.8%, no signals

A track counts as taken when a minimum wire on it would sit within the wide
wire spacing of a strap. Signals route on M2 to M7 and used 17.9% of those
resources in ``trial10``, so the larger M5 share leaves room. The clock trunk
on M6 and M7 now crosses an M7 strap pair every 10.8 um. The M2 to M5 via
stacks rise from 10,205 to 40,060, and each one takes an M3 and an M4 pad on a
rail. The M5 pins on the north and south edges sit 1.08 um outside the core,
where no strap reaches. The west edge pins are on M4, which carries no straps.
M5 still crosses each macro to reach its M4 supply pins.

The macro grid's halo is 1.08 um, half the placement keep-out. At 2.16 um the
VSS rail on the lower edge of the keep-out lost every via stack under the two
macros of a channel pair, and it dropped 19.6 mV (trial ``grid3``). Extra M5
and M6 straps over the macros in the macro grid made the drop worse (trial
``grid4``), so they are not used. The vias between M6 and M7 use a cut pitch
of 0.34 by 0.08 um and those between M8 and M9 a cut pitch of 0.114 um,
because the default arrays break the V6 spacing and the M8 to M9 via rules.
For the flow's own analysis, M8 and M9 get a resistance of 8.4 and 8.9 mOhm a
square, because the platform gives them none; the sign-off sets its own
0.401 Ohm.

.. list-table:: Grid trials, worst and mean drop (mV)
   :header-rows: 1

   * - trial
     - change
     - VDD
     - VSS
   * - ``grid0``
     - old grid, rebuilt
     - 27.8, 10.6 (4.42%)
     - 24.8, 9.6 (3.94%)
   * - ``grid1``
     - M8 and M9 at 10.8 um
     - 24.6, 7.6 (3.90%)
     - 22.6, 7.0 (3.59%)
   * - ``grid2``
     - and M5 at 5.4 um
     - 13.3, 5.5 (2.12%)
     - 20.5, 5.2 (3.25%)
   * - ``grid3``
     - and M7 0.288 um at 10.8 um
     - 10.8, 4.4 (1.72%)
     - 19.6, 4.4 (3.11%)
   * - ``grid4``
     - ``grid3`` and macro straps
     - 14.1, 4.6 (2.24%)
     - 19.7, 4.4 (3.13%)
   * - ``grid5``
     - ``grid3`` and halo 1.08 um
     - 10.8, 4.4 (1.72%)
     - 10.6, 4.4 (1.68%)
   * - ``grid6``
     - and M5 at 2.7 um
     - 9.2, 3.8 (1.45%)
     - 9.0, 3.7 (1.43%)
   * - ``grid7``
     - ``grid5`` and M6 0.544 um
     - 10.7, 4.3 (1.70%)
     - 10.0, 4.1 (1.58%)
   * - ``grid8``
     - ``grid6`` and M7 0.544 um
     - 7.6, 2.4 (1.20%)
     - 7.1, 2.1 (1.12%)

``flow/pdn.tcl`` builds ``grid6``. Its worst drop is 9.2 mV (1.45%) on VDD,
at a clock-gate cell at the east end of the west band (16.5, 105.6), and
9.0 mV (1.43%) on VSS at the same row end. Without the 3 mW per SRAM, the same
grid drops 8.6 mV (1.36%) and 8.4 mV (1.33%). M7 now has the largest share.
``grid8`` is the reserve if the margin is needed: it takes 12.0% of the M7
tracks instead of 7.3%.

Results
-------

In run ``rc1`` (runs/rc1.rst) global routing used 18.4% of the M2 to M7
resources with no overflow, and detailed routing reached 0 markers after 5
iterations in 1 h 11 min (peak 31.7 GB), where the first pass had needed 27
iterations with its wide clock rule. Its final report from
``flow/report_timing.tcl`` gave setup +4.3 ps at SS and hold +27.1 ps (SS) and
+11.9 ps (FF), 85,396 cells and 57.3% utilization. Those timing figures rest on
the placement estimate, not on the extraction: the script extracted the wires
but did not read the result back into the timer until release 1.2. The figures of the first pass follow.

``make signoff`` from a clean checkout of commit a5f303e (run
``signoff-pass``) took 2 h 33 min with 8 threads, of which detailed routing
took 1 h 49 min over 27 iterations. Its figures from ``flow/report_timing.tcl``
(``timing_6_final.txt``), whose timing was on the placement estimate for the
reason above:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (17.9% of the M2 to M7 resources used in ``trial10``)
   * - detailed route markers
     - 0 after the 27th iteration
   * - cells
     - 90,362, 13,422.6 um2 (filler and taps apart)
   * - utilization, cells, taps and macros over the core
     - 58.1%
   * - setup at SS and FF
     - WNS -2.8 ps (TNS -2.8 ps) and +136.0 ps
   * - hold at SS and FF
     - WNS -10.1 ps and -21.2 ps (TNS -1,896 ps at FF)
   * - ``clk`` late arrival at SS, from the pin
     - 167.3 to 313.2 ps, mean 273.2 ps, worst ``g_lane[4].u_lane.u_stitch.product_yh[1]``
   * - port registers from their mean at SS and FF
     - up to -31.5 ps (1 register over 30 ps) and -18.0 ps
   * - ``hclk`` arrival and skew at SS
     - 119.8 to 127.4 ps, 7.7 ps
   * - SRAM clock lead at FF
     - 51.8 to 77.3 ps ahead of the registers that drive each macro

The sign-off's own timing (``signoff`` slack, with its own extraction) found
setup +3.8 ps at SS and hold -43.0 ps at FF, the worst on scan inputs and on
column-input registers. Hold is repaired
only in the clock stage, with a 12 ps margin on placement estimates; 9,430
buffers were added there, and 578 endpoints still miss at FF after routing. runs/clock-tree.rst records how the clock stages came to their
present form.
