hdr_stitch specification
========================

hdr_stitch is the column ramp-linearity corrector and dual-gain stitcher of the
stacked HDR sensor's logic die. It sits between the column readout and the ISP.
Each core cycle it takes one beat of ``LANES`` columns (eight by default) from
the readout, corrects and stitches every column in a lane of its own, and hands
one beat of 20-bit linear pixels to the ISP. Per-column coefficients are held
in one SRAM macro per lane and are loaded and read back over an AHB-Lite port
on the fabric clock.

The block is flat and is implemented on ASAP7. The core clock ``clk`` runs at
1.125 GHz (889 ps) and the fabric clock ``hclk`` at 250 MHz, asynchronous to
``clk``. Timing is closed at SS, 0.63 V, 100 C with on-chip variation, and hold
also at FF.

Ports, registers and the table address map are given in the interface
specification (doc/interface.rst). This document gives the function, the
pipeline, the sequencing of the macros, resets and crossings, and the physical
plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - default
     - range
     - meaning
   * - ``LANES``
     - 8
     - 8 to 10
     - lanes, macros and columns per beat
   * - ``SCAN_CHAINS``
     - 22
     - 2 and up
     - scan chains (``scan_in``, ``scan_out`` width)

A row holds ``512 x LANES`` columns (4,096 at eight lanes) and takes 512 beats.
Column ``c`` of a row travels in beat ``c / LANES`` on lane ``c % LANES``, so
lane ``l`` handles columns ``l``, ``l + LANES``, ``l + 2 x LANES`` and so on.
Its local column index is the beat number ``b`` (0 to 511).

Column function
---------------

Every column carries a 12-bit high-gain code ``h`` and a 12-bit low-gain code
``g`` of the same pixel. The lane applies the column's coefficient entry and
the global parameters as below. All quantities are unsigned integers unless
marked signed, and every step is exact integer arithmetic. Division by a power
of two is a floor (arithmetic shift right), so ``(p + 2^(n-1)) >> n`` rounds
half up. ``sat_n(v)`` clamps ``v`` to ``0 .. 2^n - 1``.

Column entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [8:0]
     - ``off_h``, high-gain offset
     - unsigned, codes
   * - [17:9]
     - ``off_l``, low-gain offset
     - unsigned, codes
   * - [25:18], [33:26], [41:34], [49:42]
     - ``trim[0]`` to ``trim[3]``, slope trim of segments 0 to 3
     - signed Q0.7, slope = 1 + trim
   * - [63:50]
     - ``ratio``, stitch ratio
     - unsigned Q4.10

Global parameters
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - bits
     - meaning
   * - ``bp1``, ``bp2``, ``bp3``
     - 12 each
     - segment breakpoints (``bp0`` is 0)
   * - ``base0`` to ``base3``
     - 14 each
     - curve value at the start of each segment
   * - ``t_lo``
     - 14
     - start of the overlap region, in corrected high-gain codes
   * - ``k``
     - 4, 0 to 13
     - overlap width ``W = 2^k``
   * - ``step``
     - 8
     - ratio adaptation step, in Q4.10 LSBs
   * - ``adapt_en``
     - 1
     - ratio adaptation enable

Offset
~~~~~~

::

   xh = max(h - off_h, 0)
   xl = max(g - off_l, 0)

Curve
~~~~~

Both codes pass through the same curve, with the column's trims, because both
conversions of a column use the same ramp. For a code ``x``:

::

   s = 3 if x >= bp3, else 2 if x >= bp2, else 1 if x >= bp1, else 0
   d = x - bp[s]                                  (bp[0] = 0)
   y = sat_14(base[s] + ((d * (128 + trim[s]) + 64) >> 7))

The comparisons are taken in that order, so the segment is defined for any
breakpoints. ``128 + trim[s]`` lies in 0 to 255 and ``d`` in 0 to 4,095. The
results are ``yh`` (from ``xh``) and ``yl`` (from ``xl``).

Stitch
~~~~~~

::

   lo = sat_18((yl * ratio + 512) >> 10)

Blend
~~~~~

The region is chosen by the corrected high-gain code. ``t_lo + W`` is formed in
15 bits.

::

   if yh < t_lo:            pixel = yh
   else if yh >= t_lo + W:  pixel = lo
   else:
       w = yh - t_lo                              (0 .. W - 1)
       diff = lo - yh                             (signed)
       term = (w * diff + R) >> k                 (R = 2^(k-1), or 0 for k = 0)
       pixel = sat_20(yh + term)

``pixel`` is the 20-bit output of the column.

Ratio adaptation
~~~~~~~~~~~~~~~~

When ``adapt_en`` is 1 and the column lies in the overlap
(``t_lo <= yh < t_lo + W``), the column's ratio is stepped toward the value at
which ``lo`` equals ``yh``:

::

   if lo > yh:  ratio' = max(ratio - step, 0)
   if lo < yh:  ratio' = min(ratio + step, 16383)
   if lo = yh:  ratio' = ratio

The column's pixel in that row uses the old ratio. ``ratio'`` is written into
the column's entry in the table, and the next row reads it. A column passes the
lane once a row, so it adapts at most once a row. A word is written back when
``adapt_en`` is 1 and at least one of its two columns lies in the overlap.
Outside these cases the table is not written by the datapath.

Reference model
~~~~~~~~~~~~~~~

``model/hdr_model.py`` implements this section bit-exactly, together with the
table and its adaptation over a sequence of rows. It writes the test cases in
``tests/cases/`` that the testbench reads.

Coefficient table
-----------------

Each lane owns one ``fakeram_256x128`` macro behind the wrapper ``coef_ram``.
A 128-bit word holds two adjacent columns of the lane: the even column (beat
``2n``) in bits [63:0] and the odd column (beat ``2n + 1``) in bits [127:64],
at address ``n``. The macro has one port, no bit mask, and a one-cycle read:
``rd_out`` is valid after the edge that samples ``ce_in`` high and is not held
after a cycle with ``ce_in`` low. The contents are not reset.

Pipeline and latency
--------------------

Every lane is a fixed pipeline of 13 registers from the ``col_data`` port to the
``pix_data`` port. Edge E0 is the edge on which the beat transfers (``col_valid``
and ``col_ready`` high).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - E0
     - accept
     - beat into the lane's port register; the sequencer advances; an even beat
       loads the read strobe for its word
   * - E1
     - read
     - the macro reads the word
   * - E2
     - capture
     - ``rd_out`` into the word register (every sequencer read, frozen or not)
   * - E3
     - offset
     - even or odd entry selected from the word register; both codes minus
       their offsets
   * - E4
     - segment
     - segment of both codes, breakpoint subtracted, base and trim selected
   * - E5, E6
     - curve
     - ``d * (128 + trim)`` split over two stages, round, shift, add base,
       saturate, for both codes
   * - E7, E8
     - stitch
     - ``yl * ratio`` split over two stages, round, shift by 10
   * - E9
     - blend setup
     - region, ``diff``, sign error and new ratio; the weight scaled to 13
       bits as ``w * 2^(13-k)`` (0 outside the overlap)
   * - E10, E11
     - blend
     - scaled weight times ``diff``, split over two stages, round, shift by
       13
   * - E12
     - sum and output
     - ``yh + term``, region select, saturate, into the ``pix_data`` port
       register

The ISP takes the pixel on the edge after E12, so the latency from the column
handshake to the pixel handshake is 13 core cycles without stalls. The limit
is 14. A stage added later must be paid for by merging two others.

Each multiply is split across its two stages by hand: the first stage forms
narrower partial products and registers them, the second adds them and rounds.
No stage holds more than one multiply. The column's 64-bit entry travels with
the column down to E9, where the new ratio replaces the old.

The blend shifts the weight instead of the product. With ``v = w * 2^(13-k)``,
``(v * diff + 4096) >> 13`` equals ``(w * diff + R) >> k`` for every ``k`` from 0
to 13, so E11 needs a fixed shift and E9 a 13-bit one.

The pixel never exceeds 18 bits, because ``lo`` is at most 262,112 and the blend
lies between ``yh`` and ``lo``. The 18-bit and 20-bit saturations therefore never
act, and the two top bits of every lane's ``pix_data`` are 0.

At full rate a row takes 512 cycles and the pixel bus carries one beat every
cycle.

SRAM sequencing
---------------

Every lane holds a copy of the sequencer: a beat counter (0 to 511) that counts
accepted beats and wraps at the end of a row. All copies see the same beats, so
they stay equal. An even beat loads the read strobe for word ``b / 2`` on E0. The
odd beat that follows uses the same word, from a word register, and starts no
read. ``rd_out`` is captured on the edge after every sequencer read, frozen or
not, into one of two word registers chosen by the word's least significant bit.
During a freeze the next even beat's read can land before the odd beat of the
previous word has left E2, and with two registers a word is never overwritten
before both of its columns have moved to E3. Reads therefore take the cycles of even beats, and at full rate every
other cycle is free.

Each lane arbitrates its macro every cycle, in this order:

1. the sequencer read of an even beat accepted on this edge;
2. a pending write-back, unless the lane is frozen;
3. a table access from the AHB port.

The arbiter's choice loads the macro's input registers (``ce_in``, ``we_in``,
``addr_in``, ``wd_in``), so the macro is driven straight from registers.

Write-back
~~~~~~~~~~

When the even column of a word leaves E9, its entry with the new ratio is held
until the odd column leaves E9. The two entries then form the write-back word,
which is written in the next cycle that the arbiter gives it. A new write-back
is ready at most once every two unfrozen cycles, and every two unfrozen cycles
contain at least one cycle without a sequencer read, so one pending write-back
register suffices. An assertion in the RTL checks that a write-back is never
ready while another is pending.

A word is read once a row and written back within about 12 cycles of the odd
column's read slot, long before the next row reads it again.

Table access
~~~~~~~~~~~~

Table accesses arrive from the AHB port as requests to one lane (lane, word,
operation, and for a write the 128-bit word). Sequencer reads load the word
register and table reads load a separate read-data register, so a table read in
a readout gap or during a stall never replaces a word that a column still
needs. The freeze holds only the sequencer's reads and the write-back, so table
accesses go on while the ISP stalls.

A lane is busy while a row is in progress (beat counter not 0), while any of its
stages holds a beat (E0 to E11, and E12 while ``pix_valid`` is high), or while
its write-back is pending. Every lane
sees the same beats, so only the write-back differs between lanes. The
datapath is busy while any lane is busy.

- A table write is decided in the cycle in which it would drive the macro, that
  is, in the first cycle that the arbiter gives it. If the addressed lane is busy
  in that cycle, the write is refused with ERROR and the table is unchanged.
  Another lane's write-back never touches this lane's macro.
  Otherwise the word is written. A write that meets the first read of a new
  row is therefore refused, never undone by that row's write-back.
- A table read does a fresh read of the word in the first cycle that the
  arbiter gives it, and returns the addressed 32-bit part. It is allowed while
  the datapath is busy. A pending write-back wins the cycle ahead of it, so the
  read returns the word as the macro holds it in the read cycle.
- If no cycle is given within 512 core cycles of the request reaching the core,
  the access ends with ERROR and changes nothing. This happens when back-to-back
  rows adapt every word, since every free cycle then carries a write-back.

Stall
-----

``pix_ready`` is registered at the port into one ready copy per lane, and
``col_ready`` is a further register of the same input. A low ``pix_ready``
sampled on edge n freezes every lane, its sequencer, its read strobe and its
write-back on edge n+1, and ``col_ready`` is low from edge n, so no beat is
accepted on edge n+1. The pixel bus transfers a beat on every edge on which
``pix_valid`` is high, whatever ``pix_ready`` is, so the ISP takes at most two
beats after it lowers ``pix_ready``, which is its skid depth. ``pix_valid`` is
low while the lanes are frozen, so no beat is presented twice.

The freeze is a clock-gate enable. Each lane's ready copy drives only its own
lane's clock-gate enables and its sequencer's requests. Every pipeline stage has
its own gate, whose enable is the ready copy and the valid bit of the stage
before it, so idle stages are not clocked. The core's synchronised reset opens
every gate, so a reset during a stall reaches the gated registers.

Global parameters and apply
---------------------------

Global parameters are written over AHB into registers on ``hclk``. They reach
the lanes only through an apply request. The core carries out the apply in the
first cycle in which the datapath is not busy and copies the whole set into
every lane's own copy of the parameters, so a row never sees a mix of old and
new values. The ``APPLY`` write is answered once the core, out of reset, has
taken the request, which the core returns on a toggle of its own; a core reset
seen first answers it with ERROR. From the apply request until the core
acknowledges the copy, the apply is pending: parameter writes and a second apply request are answered with
ERROR and change nothing, so the registers that the core copies are stable
while it copies them. The pending state is readable in ``STATUS``.

The apply decision reads a registered OR of the lanes' busy levels, so a beat
accepted on the edge after the lanes go idle is not seen by it. Each lane
registers the apply pulse once and copies the set on the next edge, which is
the edge before that beat's segment stage (E4) first reads the breakpoints, so
the beat uses the new set. The path has no spare register: one more on the
apply pulse would give that beat the old set.

The core's parameter copies reset to zero on a core reset, and the ``hclk``
registers reset to zero on a fabric reset. After a core reset alone the
parameters must be applied again.

Clocks, resets and crossings
----------------------------

``clk`` and ``hclk`` are asynchronous. ``hclk`` must not run faster than
``clk``. Every crossing uses a two-flop synchroniser (wrapper ``sync_2ff``) on
a toggle or a level. Data that crosses is
held stable by its sender from before the toggle until the acknowledge toggle
returns, and is captured by the receiver under an enable that follows from its
synchronised toggle.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - kind
   * - table request (lane, word, part, operation, 128-bit write word)
     - ``hclk`` to ``clk``
     - request toggle, data held
   * - table acknowledge (status, 32-bit read data)
     - ``clk`` to ``hclk``
     - acknowledge toggle, data held
   * - apply request, taken and acknowledge, parameter set
     - both
     - toggles, data held
   * - core busy
     - ``clk`` to ``hclk``
     - level
   * - core in reset, fabric in reset, and their echoes
     - both
     - levels

Resets
~~~~~~

Each reset is synchronised in its own domain on both edges, assertion and
release, by two flops (wrapper ``reset_sync``). The synchronised reset is a
timed path, registered again once per lane where its fan-out needs it. An
asynchronous assertion is avoided because it would reach the synchronous-reset
registers on different edges. Every register other than the synchronisers uses
a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Each end of every handshake is held in reset by its own domain's reset, by the
other domain's reset as seen through a synchroniser, and by the echo of its own
domain's reset returned from the other side. The echo keeps an end in reset
until the other end has been reset too, so after a reset of either domain alone
both toggles of every pair stand at 0 before either end runs again. No stale or
replayed request survives a reset of either side.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low (core reset)
     - lanes, sequencers, write-back and parameter copies reset; beats in the
       pipeline are dropped; ``col_ready`` and ``pix_valid`` low; a table access
       in progress ends with ERROR, and a write that had already been given its
       cycle may have been written; an ``APPLY`` write in progress ends with
       ERROR, or with OKAY if the core took its request before its reset acted;
       an apply already answered OKAY is dropped; table and apply accesses get ERROR until the
       core is out of reset and its handshake ends are clear
   * - ``hresetn`` low (fabric reset)
     - AHB slave, registers, staging and apply state reset; a table request that
       has reached the core is either carried out or dropped, with no response;
       an apply in progress is carried out with the whole set, or dropped; the
       core's datapath runs on
   * - both
     - both of the above

After a core reset the first beat accepted is column 0 of a row, so the readout
must restart its row together with the block.

Minimum lengths. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``hresetn`` for at least 4 ``hclk`` cycles, with both clocks running. The
synchronised core reset then lasts at least 14.2 ns, which spans three rising
``hclk`` edges, so the fabric side sees it through its two-flop synchroniser
even if one edge samples late. The synchronised fabric reset lasts at least
16 ns, which the core side sees within 2.7 ns. The length also gives the core
one ``clk`` edge with every gate open. The echoes, not the lengths, keep the
handshakes in phase.

AHB address phases are recorded by a front end that is not held by the fabric
reset synchroniser. An address phase that the bus presents on the first edges
after ``hresetn`` rises, while the slave is still held by its synchroniser, is
recorded, ``hreadyout`` is held low, and the transfer is served once the slave
leaves reset. The front end follows AHB-Lite's rule that its address register
loads only while ``hready`` is high, so it empties itself during a reset, when
the bus holds ``htrans`` IDLE and ``hready`` high.

Test mode and scan
------------------

Scan is full muxed-D scan with ``SDFH`` flops, whose ``QN`` output inverts the
chain. Chains never mix ``clk`` and ``hclk`` and never end on a synchroniser's
first stage. Every clock gate's test enable is ``scan_en``. In ``test_mode`` the
reset synchronisers are bypassed, so the raw reset pins reach the registers,
and the macros' ``ce_in`` is held low. The scan ports stand in the RTL with
``scan_out`` tied low, and the flow replaces the flops and stitches the chains.

Floorplan
---------

The data flows north to south. The column bus enters on the north edge in
readout order, the pixel bus leaves on the south edge in the same order, and
AHB, clocks, resets and scan enter on the west edge. Lanes stand side by side
from west to east. The macros (16.72 x 84 um) stand upright, with their top
edges about 16 um below the north core edge, and pair up back to back so that
two lanes share one channel:

::

   west band | M0 | L0 L1 | M1 M2 | L2 L3 | M3 M4 | L4 L5 | M5 M6 | L6 L7 | M7

M0, M2, M4 and M6 are mirrored so that their pins face east. The north band
holds the port registers and sequencers, each channel holds its two lanes'
datapaths near their macros' read pins, and the south band holds the blend and
the pixel port registers.

The outline is a 2:1 rectangle sized for 54% utilization, counted as standard
cells and macros over the core, from the netlist after scan replacement. It is
fixed at RTL freeze: a 292.14 x 146.07 um core in a 296.46 x 148.23 um die,
given to the floorplan as numbers. The sizes below are derived in the flow from
the measured netlist and recorded in runs/.

Clocking
--------

``clk`` enters at mid-height on the west edge and runs along a buffered trunk at
mid-height on M6 and M7 at 0.16 um, with a tap at the west band and at each
channel. The
tree builder works below the taps, with every clock-gate output net listed.
Each clock gate is fed through a buffer beside it, so that the nets of the tap
trees end on buffers and are routed on M6 and M7 like the trunk. The
insertion delay from the ``clk`` pin to every flop and macro clock pin must stay
within 350 ps at SS, counted with the 5% late derate and the port's driving
cell. Port registers must arrive within 30 ps of their mean at SS and FF, so the
ungated ones (ready copies, ``col_ready``, ``pix_valid``) get a delay matched to
the gate on their leaf nets. Macro clock pins lead the flops that drive them by
enough to cover the macro's 50 ps hold time at FF, each through a buffer of its
own. ``hclk`` has a small tree in the west band. Every clock cell, the clock
gates included, is SLVT, because an LVT tree does not fit the 350 ps.

Power and threshold voltage
---------------------------

Signals are routed on M1 to M7. The grid has M1 and M2 rails, M5 straps every
2.7 um (they also cross every macro to reach its M4 supply pins), M6 and M7
straps every 10.8 um and a mesh on M8 and M9, whose straps are the block's
supply pins. Static IR drop must stay within 2% of the supply at SS, at the
power of the workload run with each SRAM at its Liberty power (3.0 mW at full
rate). Flops and clock
gates are LVT, clock buffers and clock gates are SLVT, and SLVT is held to 32% of
the cells.

Size
----

The plan estimated about 50,000 cells at eight lanes and allowed ``LANES`` from 8
to 10 to come nearest that figure. The first synthesis of the full block at
eight lanes gave 78,251 cells (10,703 um2 of standard cells, 15,422 flops), so
eight lanes is already the nearest setting and ``LANES`` stays at 8. The planned
size is corrected to about 80,000 cells. Most of the difference lies in the
flops that the pipeline needs (each lane carries its 64-bit entries from E3 to
E9, two word registers, the macro's write-data register and the write-back
word) and in one inverter for each flop, because the ASAP7 flops used have
only an inverted output. The figures come from the flow's synthesis report
(runs/ names the run).

RTL freeze
----------

The RTL was frozen at commit 41f89a3. From the freeze on, an RTL change needs
a reason from a report, a review or a failing test, recorded in runs/ with
the change. Release 1.3 made two (runs/release-1.3.rst): the ``APPLY``
handshake of commit b892a39, for a bench sweep that failed, and the beat
counter's kept increment of commit c470aae, for the ``col_valid`` path of
run ``probe``. Commit c470aae is the last change to ``rtl/``.

Release 1.0
-----------

Release 1.0 is commit 44ff022, built and judged from a clean checkout in run
``release-1.0`` (runs/release-1.0.rst). Its sign-off verdict is SIGNOFF
OPEN: one slew limit is missed on one pin, so the design is not signed off.

Release 1.1
-----------

Release 1.1 is commit e1ff75a, built and judged from a clean checkout in run
``release-1.1`` (runs/release-1.1.rst). Its sign-off verdict is SIGNOFF PASS
with nothing pending, and every own check passes, so the design is signed
off. It differs from release 1.0 in the flow's slew repair on the global
routes (runs/closure.rst, Slew); the RTL is unchanged.

ECO 1: hold margin at the fast corner
-------------------------------------

ECO 1 is a timing ECO on the routed database of release 1.1 that gives the
block at least +5 ps of hold slack at FF in both modes, with hold buffers
only and every cell of the start in place (runs/eco1.rst). It is release 1.2
and is not part of release 1.3, which meets the same goal in its own flow.
Its scripts and its sign-off configuration stay in ``eco/`` and run from a
checkout of commit d160ac1.

Release 1.2
-----------

Release 1.2 is commit 469ae56: ECO 1 on the routed database of release 1.1,
built and judged from a clean checkout in run ``release-1.2``
(runs/release-1.2.rst). Both sign-off configurations gave SIGNOFF PASS, in
``make signoff`` and with ``--release``, and every own check passes on the
ECO database, so the design is signed off.
Hold at FF is +5.8 ps in both modes, and setup, insertion delay and
port-register skew are those of release 1.1. The RTL and the function are
unchanged.

Release 1.3
-----------

Release 1.3 was built from the sources and flow of commit 21b774c, stage by
stage in the working checkout, in run ``release-1.3`` (runs/release-1.3.rst).
It changes the ``APPLY`` handshake, the port budgets of the column and pixel
buses and the beat counter's increment, and is a full run whose post-route
ECO adds hold buffers, splits three leaf clock nets and routes the changed
nets with every other wire held. Its sign-off verdict is SIGNOFF PASS with
nothing pending, in ``--record`` and ``--release`` runs, and every own check
passes on its final database. One ``make signoff`` run on a clean clone of
commit d10a157 (run ``clean-1.3b``) rebuilt the same final database and gave
SIGNOFF PASS with every own check passing, so the design is signed off
(README, status). Hold at FF is +5.9 ps in ``func`` (at the pixel bus
outputs) and +10.0 ps in ``shift``, and setup at SS +1.8 ps.

