hdr_stitch integration notes
============================

hdr_stitch is the column ramp-linearity corrector and dual-gain stitcher of the
stacked HDR sensor's logic die. It sits between the column readout and the ISP.
Each ``clk`` cycle it takes one beat of eight columns from the readout on its
north edge and hands one beat of eight 20-bit linear pixels to the ISP on its
south edge. Per-column coefficients are loaded and read back over an AHB-Lite
slave on ``hclk`` at the west edge. The block is a flat ASAP7 hard macro of
296.46 x 148.23 um, timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).

The views and the figures taken from them were built from the final database
of run ``release-1.3`` (release 1.3), with the parasitics of the views' own
extraction. Other figures name the run that made them.

Pins
----

Signal pins lie on the die edge, 0.192 um deep. Pins on M5 are 0.024 um wide
and pins on M4 are 0.024 um high. Positions are the low edges of the pins,
from the block's origin (abstract of run ``release-1.3``).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span along the edge
   * - north
     - M5
     - ``col_data[191:0]``
     - x = 36.432 to 277.224 um, lane 0 at the west end, each lane over its
       channel
   * - north
     - M5
     - ``col_valid``, ``col_ready``
     - x = 148.464 and 165.216 um
   * - south
     - M5
     - ``pix_data[159:0]``
     - x = 36.480 to 277.128 um, lane 0 at the west end
   * - south
     - M5
     - ``pix_valid``, ``pix_ready``
     - x = 148.464 and 165.216 um
   * - west
     - M4
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[16:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - y = 101.472 to 145.800 um
   * - west
     - M4
     - ``hrdata[31:0]``, ``hresp``, ``hreadyout``
     - y = 75.504 to 100.728 um
   * - west
     - M4
     - ``clk``, ``rst_n``
     - y = 74.112 and 72.336 um
   * - west
     - M4
     - ``scan_en``, ``test_mode``
     - y = 70.848 and 69.312 um
   * - west
     - M4
     - ``scan_in[21:0]``
     - y = 36.096 to 67.848 um
   * - west
     - M4
     - ``scan_out[21:0]``
     - y = 2.832 to 34.584 um

The east edge has no pins. Every port is registered inside the block, and no
path runs from an input to an output. Bits 18 and 19 of each lane of
``pix_data`` are always 0. Port functions and the register map are given in the
hdr_stitch interface specification, section Ports.

The supplies are the M9 straps of the block's grid, 1.6 um wide and 10.8 um
apart for each net, running the height of the core. In the abstract of run
``release-1.3``, ``VDD`` has 26 straps, the first at x = 15.36 um, and ``VSS``
27, the first at x = 12.16 um. The chip's M9 straps land on these.
The abstract closes M1 to M9 over
the whole die apart from the pins, so the chip routes nothing across the
block.

The block's origin must lie on the M4 and M5 track grid of the platform, a
multiple of 0.048 um in x and y. A trial placement off that grid left the
north pins without an access point for the detailed router.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` period
     - ``shift`` period
     - setup and hold uncertainty
   * - ``clk``
     - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - 27 ps and 8 ps
   * - ``hclk``
     - ``hclk``
     - 4,000 ps (250 MHz)
     - 10 ns
     - 120 ps and 8 ps

The two clocks are asynchronous. Every crossing inside the block goes through
a two-flop synchroniser, so the chip needs no phase relation between them.

The readout and the ISP are balanced to a ``clk`` insertion delay of 350 ps at
SS. The block's own tree reaches its registers earlier. The figures below are
late arrivals from the ``clk`` pin with the 5% late derate and the
``BUFx4_ASAP7_75t_R`` port driver, at the 546 registers on the column and
pixel ports and at all 15,088 flops and 8 SRAM clock pins (final database
of run ``release-1.3``, ``check-insertion`` and ``check-port-skew``).

.. list-table::
   :header-rows: 1

   * - corner
     - port registers, smallest
     - port registers, mean
     - port registers, largest
     - all sinks, largest
   * - SS
     - 292.3 ps
     - 306.0 ps
     - 324.3 ps
     - 331.8 ps
   * - FF
     - 206.2 ps
     - 218.0 ps
     - 233.3 ps
     - 238.9 ps

The port budgets already allow for the difference at SS: the column bus,
``pix_ready`` and the hold side of ``col_ready`` and the pixel bus are
budgeted with the readout's and the ISP's registers at 350 ps (Port timing).

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers, not
from the clock pin (Timing constraints, section Ports). The column bus,
``pix_ready``, and the hold side of ``col_ready`` and the pixel bus add
``readout_offset`` (50 ps), so that those budgets hold with the chip's
registers at 350 ps at SS when the reference register is clocked at 300 ps or
later (Timing constraints, section Ports); on the final database of run
``release-1.3`` it is clocked at 309.5 ps. Inputs are driven by
``BUFx2_ASAP7_75t_R``, the clock inputs by ``BUFx4_ASAP7_75t_R``, and every
output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func`` max
     - ``shift`` max
     - min
   * - column bus in
     - ``col_valid``, ``col_data``
     - ``clk``
     - 355 ps + 50 ps input
     - 4,000 ps
     - 0
   * - column bus ready
     - ``col_ready``
     - ``clk``
     - 400 ps output
     - 4,000 ps
     - -50 ps in ``func``, 0 in ``shift``
   * - pixel bus out
     - ``pix_valid``, ``pix_data``
     - ``clk``
     - 400 ps output
     - 4,000 ps
     - -50 ps in ``func``, 0 in ``shift``
   * - pixel bus ready
     - ``pix_ready``
     - ``clk``
     - 445 ps + 50 ps input
     - 4,000 ps
     - 0
   * - AHB-Lite inputs
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``hwdata``
     - ``hclk``
     - 2,200 ps input
     - 4,000 ps
     - 0
   * - AHB-Lite outputs
     - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 2,200 ps output
     - 4,000 ps
     - 0
   * - test controls
     - ``test_mode``, ``scan_en``
     - ``clk``
     - 444.5 ps input (held at 0)
     - 4,000 ps (held at 1)
     - 0
   * - scan chains
     - ``scan_in``, ``scan_out``
     - chain's clock
     - half the period
     - 4,000 ps
     - 0
   * - resets
     - ``rst_n``, ``hresetn``
     - none
     - 889 ps bound
     - 889 ps bound
     - no hold check

The standalone constraints of the views add the arrival at the register
nearest the mean to each budget, so they give delays from the clock pins. The
reference arrivals in ``func`` below are those of the views of run
``release-1.3``. ``scan_in[21]`` and ``scan_out[21]`` belong to the ``hclk``
chain and every other scan port to ``clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``clk``
     - 258.8 ps
     - 309.5 ps
     - 186.5 ps
     - 215.3 ps
   * - ``hclk``
     - 102.1 ps
     - 120.3 ps
     - 63.9 ps
     - 74.7 ps

The worst slack through each group of ports in ``func``, in the frame of
these budgets (the project's constraints on the final database of run
``release-1.3`` with the views' extraction): setup at SS and hold at FF. With
the reference register at 309.5 ps at SS, the readout's and ISP's
registers at exactly 350 ps would give the column bus and ``pix_ready``
9.5 ps more setup slack than listed, and ``col_ready`` and the
pixel bus as much more hold slack.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - ``col_valid``
     - +26.7 ps
     - +21.0 ps
   * - ``col_data``
     - +201.2 ps
     - +17.7 ps
   * - ``pix_ready``
     - +127.6 ps
     - +32.5 ps
   * - ``col_ready``
     - +315.2 ps
     - +14.0 ps
   * - ``pix_valid``
     - +223.5 ps
     - +63.0 ps
   * - ``pix_data``
     - +284.5 ps
     - +5.9 ps
   * - AHB-Lite inputs
     - +976.0 ps (``hready``)
     - +11.5 ps (``haddr``)
   * - AHB-Lite outputs
     - +1,437.3 ps (``hresp``)
     - +64.9 ps (``hrdata``)

Column and pixel buses
----------------------

A column beat transfers on every rising ``clk`` edge at which ``col_valid`` and
``col_ready`` are both high, and the readout may leave any number of idle
cycles between beats. A row is 512 beats, and the first beat after a core
reset is beat 0 of a row. The ISP takes a pixel beat on every edge at which
``pix_valid`` is high. ``pix_ready`` does not qualify that transfer.

Without stalls the pixel of a beat accepted on edge t is taken on edge t + 13.
The limit is 14 cycles, and the workload bench measured 13 (run
``release-1.3``). A row at full rate takes 512 cycles.

A low ``pix_ready`` sampled on edge n freezes the whole pipeline from edge
n + 1, and ``pix_valid`` is low from edge n + 1 until the block runs again.
The ISP therefore takes at most two beats after it lowers ``pix_ready``, those
on edges n and n + 1, and its skid buffer must hold two. ``col_ready`` is
``pix_ready`` delayed by one register, so the readout sees the stall one cycle
after the ISP asserts it and no beat is accepted on edge n + 1. The handshakes
are given in full in the hdr_stitch interface specification, sections Column
bus and Pixel bus.

Programming the overlap
-----------------------

The block does not check the overlap against the curve, so the firmware that
loads the tables and parameters must keep this rule: ``T_LO + 2^OVL_K`` must
not exceed the lowest ``yh`` that a full-scale high-gain code (``h`` = 4,095)
gives over all columns. The rule also keeps the end of the overlap at or below
16,383. Every clipped high-gain code then lies above the overlap, where the
pixel is ``lo`` and no ratio adapts. A clipped ``yh`` inside the overlap would
hold the blend weight still, and the pixel would lose its linearity whatever
the ratio did. The bound follows from the applied curve and from each column's
``off_h`` and trims, and must be worked out again when any of them changes.

The clip that matters in practice is the ADC's full scale, which on a curve
of near-unity slope gives a ``yh`` far below 16,383. With breakpoints 1,000, 2,000 and 3,000,
bases 0, 1,000, 2,000 and 3,300 and ``T_LO`` 2,600, a column with ``off_h``
100 and unity trims gives ``yh`` = 4,295 at full scale. ``OVL_K`` 12 puts that
inside the overlap, and the ratio is then stepped down on every row that
clips. At this ``T_LO`` the rule allows ``OVL_K`` up to 10. Where ``yh``
clips at 16,383 inside the overlap (``T_LO`` 12,288, ``OVL_K`` 13),
``lo`` = 100,000 gives a pixel of 58,181 and ``lo`` = 200,000 gives 108,169,
a slope of about 0.5. Both cases are set out in the hdr_stitch interface
specification, section Registers, and their figures come from the reference
model (run ``overlap-case``: python3 model/overlap_case.py).

Resets
------

Each reset is synchronised on assertion and release in its own domain
(hdr_stitch specification, section Resets). Both clocks must run while either
reset is low. ``hclk`` may stop while the bus is idle and
``STATUS.apply_pending`` is 0.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - outputs during reset
   * - ``rst_n``
     - core
     - 16 ``clk`` cycles
     - ``col_ready`` and ``pix_valid`` low from the sixth edge with ``rst_n``
       low
   * - ``hresetn``
     - fabric
     - 4 ``hclk`` cycles
     - ``hreadyout`` high, ``hresp`` low and ``hrdata`` 0 from the fourth edge
       with ``hresetn`` low

No order between the two resets is required. Either may be applied alone, and
both may overlap at any offset and release phase, as the bench's reset runs
do (run ``release-1.3``). The handshakes between the domains are kept in phase
by echoes of each reset, not by the lengths.

After a core reset the readout must restart its row together with the block.
``col_ready`` rises on the fifth ``clk`` edge after ``rst_n`` rises (the sixth
if the pin is sampled late), so the first beat transfers on the sixth edge
(seventh). The global parameters must be applied again, and
table accesses and ``APPLY`` answer ERROR up to and including the edge of the
first ``STATUS`` read of ``core_in_reset`` as 0, and are served from the next
``hclk`` edge on (hdr_stitch interface specification, section Registers).
While ``hresetn`` is low the bus must hold ``htrans`` at IDLE and ``hready``
high.

Test mode and scan
------------------

Scan is full muxed-D scan on ``SDFH`` flops, in 22 chains of at most 744 flops
over 15,425 flops (run ``release-1.3``). Chain 0 holds core control, chains 1 to 20
five to each pair of lanes that share a channel, in clock-tree order. The chains run
through the flops' inverting ``QN`` outputs, so patterns must come from the
final netlist. No chain mixes clocks. Chain 21 runs on ``hclk`` and the others
on ``clk``.

The tester holds ``test_mode`` and ``scan_en`` high while it shifts. Both
clocks then shift at up to 100 MHz, the reset synchronisers are bypassed so
that the reset pins reach the registers directly, every clock gate is open and
the SRAMs are held deselected. Outside test both pins are held low.

``scan_en`` is a constant in both modes, so ``make report-test-mode`` times it
from its pin at SS, with the derates and port driver of the constraints and
the clock propagated (scripts/scan_enable.sdc). It gives the time that the
farthest scan flop and the farthest clock gate need between ``scan_en``
changing at its pin and the capture edge at the clock pin, setup time
included. On the final database of run ``release-1.3``, with its extraction,
the farthest scan flop needs 2,555.5 ps and the farthest clock gate
2,523.2 ps. After the last shift edge the tester must leave at least
2,555.5 ps, plus its own skew between ``scan_en`` and the clock, before
the capture edge, and as long again after the capture edge before the next
shift edge.

There is no capture mode, and hold between ``clk`` and ``hclk`` is dropped in
both modes, so a capture that pulses both clocks on one edge is checked
nowhere. Each capture pulse must therefore clock one domain only. Where a
pattern pulses both clocks together, the registers that take data from the
other clock must be masked: on ``clk`` the lanes' parameter copies, the core
side's request fields and apply and table handshake registers and the first
stage of each of its synchronisers, and on ``hclk`` ``hrdata``,
``hreadyout``, ``hresp``, the slave's serve state and the first stage of each
of its synchronisers (1,113 and 42 registers in run ``release-1.3``). ``make
report-test-mode`` lists them.

Power
-----

Power at SS over the workload run is 82.5 mW, of which the clock takes
24.3 mW, the eight SRAMs 26.0 mW and leakage 3.4 mW
(run ``release-1.3``). The static IR drop at that power is 1.45% on VDD and 1.56% on VSS against a
limit of 2% (run ``release-1.3``).

Views
-----

The hand-off views are those of the final database of release 1.3. ``make
views`` builds them into ``build/views/``, and ``make views-update`` copies
the abstract and both models into ``views/``, where the sign-off compares them
with each new build. ``VIEWS_ODB`` names another database and ``VIEWS_OUT``
another folder. The build from the final database of run ``release-1.3`` took
6 min 13 s with ``make -j2``, and never holds more than two OpenROAD
sessions.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept in ``views/``
   * - layout
     - ``hdr_stitch.gds``, the finish stage's GDS
     - no
   * - abstract
     - ``hdr_stitch.lef``
     - yes
   * - timing models, ``func``
     - ``hdr_stitch_ss.lib``, ``hdr_stitch_ff.lib``
     - yes
   * - netlist, without fill and taps
     - ``hdr_stitch.v``
     - no
   * - parasitics
     - ``hdr_stitch.spef``
     - no
   * - constraints
     - ``hdr_stitch_func_ss.sdc``, ``hdr_stitch_func_ff.sdc``,
       ``hdr_stitch_shift_ss.sdc``, ``hdr_stitch_shift_ff.sdc``
     - no

Each view is checked as it is built.

- The abstract is read back into OpenROAD and must match the layout in size
  and in every pin's shapes. Its obstructions must cover each metal layer
  except for a margin around each pin of the layer's wide-metal spacing
  (0.072 um on M4 and M5, 1.0 um on M9). A trial top level must then route to
  the outer pins of each edge with no marker.
- The standalone constraints are read back on the layout and must give the
  same setup and hold slack at every port as the project's constraints,
  within 0.2 ps.
- Each model is read by OpenSTA in a run of its own. Its pins must match the
  layout, and its ``clk`` to ``pix_data[0]`` delay at 5 fF must match the
  layout within 2 ps. The FF model must be faster than the SS model.

The models are written from the routed database with the extracted
parasitics and propagated clocks, so the clock insertion delay lies inside
each arc. They carry no on-chip-variation derate and no clock port driver
(which would add 10.2 ps to every arc at SS), and the chip's timing applies its
own to them. The SS model gives 441.7 ps from ``clk`` to ``pix_data[0]`` at
5 fF in the views of run ``release-1.3``; on the layout, without derates,
that path arrives at 441.4 ps, of which 281.5 ps is the clock at the
launching register. The FF model gives 280.4 ps.
The cell's area is the die's, and ``VDD`` and ``VSS`` are pg pins. Each
corner's model is read in a timing run of its own. With both read as corners
of one OpenSTA session, the FF corner took the SS arcs.

The standalone constraints hold only with propagated clocks on this layout,
and are built again with every new database. There is one SPEF for both
corners because the platform has one set of extraction rules.

Sign-off and margins
--------------------

One ``make signoff`` run on a clean clone of release 1.3 (run
``clean-1.3b``, runs/release-1.3.rst) gave SIGNOFF PASS with every own check
passing, so release 1.3 is signed off (README, status). Its final database and views are byte for byte those of
run ``release-1.3``, and its views are the hand-off views.

Release 1.3's margins, from its ``signoff run`` and own checks:

- Hold at FF is +5.9 ps in ``func``, at the ``pix_data`` outputs, whose hold
  budget carries ``readout_offset``, and +10.0 ps in ``shift``; between
  registers inside the block it is +10.0 ps at FF in both modes (final
  database and its extraction, timed at FF with ``func.sdc``). Flat timing at a top level can read hold inside a block 4 to
  6 ps worse than the block alone, which the +10.0 ps covers.
- Setup at SS is +1.8 ps in ``func``; the port budgets' slacks are in Port
  timing above.
- The clock insertion delay at SS is 331.8 ps, inside the 350 ps to
  which the readout and the ISP are balanced.
- Clock-pin slew at TT is 52.0 ps at worst, against 60 ps, after
  the post-route ECO split three leaf nets.

Release 1.2 (commit 469ae56, run ``release-1.2``, runs/release-1.2.rst) was
ECO 1 on the database of release 1.1, signed off with hold at FF +5.8 ps;
its views are in the history at that commit.

The SRAM has only a typical timing view, so paths through it are estimates
in the models as in the block's own timing. The models cover ``func`` only.
