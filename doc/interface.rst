hdr_stitch interface
====================

This document gives what is seen at the ports of ``hdr_stitch`` and in its
registers, enough to verify the block from. The function of each column, the
pipeline and the resets are in the specification (doc/spec.rst). ``L`` is the
``LANES`` parameter and ``N`` the ``SCAN_CHAINS`` parameter.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - description
   * - north
     - ``col_valid``
     - in
     - 1
     - ``clk``
     - readout beat valid
   * - north
     - ``col_data``
     - in
     - 24 x L
     - ``clk``
     - lane l at [24l+23:24l]: high-gain code [11:0], low-gain code [23:12] of
       the slice; lane 0 at the west end
   * - north
     - ``col_ready``
     - out
     - 1
     - ``clk``
     - block accepts a beat
   * - south
     - ``pix_valid``
     - out
     - 1
     - ``clk``
     - pixel beat valid
   * - south
     - ``pix_data``
     - out
     - 20 x L
     - ``clk``
     - lane l at [20l+19:20l]; lane 0 at the west end; bits [20l+19:20l+18]
       are always 0 (the pixel fits 18 bits)
   * - south
     - ``pix_ready``
     - in
     - 1
     - ``clk``
     - ISP ready
   * - west
     - ``clk``, ``rst_n``
     - in
     - 1 each
     -
     - core clock, core reset (active low, asynchronous)
   * - west
     - ``hclk``, ``hresetn``
     - in
     - 1 each
     -
     - fabric clock, fabric reset (active low, asynchronous)
   * - west
     - ``hsel``, ``haddr[16:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - west
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[N-1:0]``
     - in
     -
     -
     - scan shift enable, test mode, chain inputs
   * - west
     - ``scan_out[N-1:0]``
     - out
     - N
     -
     - chain outputs

Every port is registered at the port, and there is no combinational path from
an input to an output. Port timing budgets, drivers and loads are in the
constraints (constraints/).

Column bus
----------

A beat transfers on every rising ``clk`` edge at which ``col_valid`` and
``col_ready`` are both high. ``col_ready`` is ``pix_ready`` delayed by one
register, so it follows the ISP with one cycle of delay. It is low while the
core is in reset and rises on the fifth ``clk`` edge after ``rst_n`` rises, or
the sixth if the pin is sampled late, so the first beat after a core reset
transfers on the sixth edge (seventh). ``col_data`` is
taken only on a transfer.

The beats of a row are counted from 0 to 511, and the counter wraps after beat
511. Beat ``b`` of lane ``l`` carries column ``b x L + l``. The first beat after
a core reset is beat 0. The readout may insert any number of idle cycles between
beats.

Pixel bus
---------

The ISP takes a beat on every rising ``clk`` edge at which ``pix_valid`` is
high. ``pix_ready`` does not qualify the transfer. Instead ``pix_ready`` low on
edge n stops the block from edge n+1: ``pix_valid`` is low from edge n+1 until
the block runs again, so at most two beats (those taken on edges n and n+1)
follow a lowered ``pix_ready``. Pixels leave in the order their columns came,
``pix_data`` lane l holding column ``b x L + l``.

Without stalls the pixel of a beat accepted on edge t is taken on edge t + 13.
A beat accepted while ``pix_ready`` is high throughout takes exactly 13 cycles.
A row at full rate gives 512 consecutive pixel beats.

AHB-Lite slave
--------------

The slave decodes ``haddr[16:0]``. Only 32-bit transfers (``hsize`` = 2, word
aligned) are accepted. Others end with an ERROR response and change nothing.
IDLE and BUSY transfers get a zero-wait OKAY. Every ERROR is the standard
two-cycle response (``hresp`` high with ``hreadyout`` low, then with
``hreadyout`` high). A refused transfer starts its ERROR response at once,
with no wait state before it. The exceptions are an ``OVL_K`` write of 14 or
15, which gets it after its one wait state, a table access that the core
refuses or times out, which gets it when the core answers, and an ``APPLY``
that meets a core reset, which gets it when the fabric side sees the reset.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - response
   * - register write
     - 0 (``OVL_K``: 1)
     - OKAY, or ERROR as listed below
   * - ``APPLY`` write
     - until the core has taken the request: 4 at the rated clocks, 5 if a
       synchroniser samples late
     - OKAY once the core has the request; ERROR as listed below, or when
       the fabric side sees a core reset first
   * - register read
     - 1
     - OKAY, or ERROR for an unmapped address
   * - table write, parts 0 to 2
     - 0
     - OKAY (staging only), ERROR after a core reset until accesses are
       served again (``core_in_reset`` in Registers)
   * - table write, part 3
     - until the core answers
     - OKAY when written, ERROR when refused
   * - table read
     - until the core answers
     - OKAY with the part, ERROR when refused

Register writes take effect on the edge that ends the data phase. A register
read returns the value after any earlier write has taken effect.

While ``hresetn`` is low the bus must hold ``htrans`` at IDLE and ``hready``
high, as AHB requires. A transfer whose address phase falls on the first edges
after ``hresetn`` rises is held with ``hreadyout`` low until the slave leaves
reset and is then served normally. The slave leaves reset once its
synchroniser and the core's echo release it. At the rated clocks that is by
the fifth ``hclk`` edge after ``hresetn`` rises when every synchroniser samples
promptly, and by the ninth when they sample late; at any allowed clocks it is
within 4 ``hclk`` plus 8 ``clk`` cycles after ``hresetn`` rises, or 5 ``hclk``
plus 4 ``clk`` cycles where that is longer, and within 7 ``hclk`` plus 10
``clk`` cycles when the synchronisers sample late.

Registers
~~~~~~~~~

Registers lie at 0x0_0000 to 0x0_00FF. Unlisted addresses in that range, and
any address below 0x1_0000 above it, answer ERROR. Reserved bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - [0] ``adapt_en``
     - RW
     - 0
     - ratio adaptation enable
   * - 0x04
     - ``BP1``
     - [11:0]
     - RW
     - 0
     - breakpoint 1
   * - 0x08
     - ``BP2``
     - [11:0]
     - RW
     - 0
     - breakpoint 2
   * - 0x0C
     - ``BP3``
     - [11:0]
     - RW
     - 0
     - breakpoint 3
   * - 0x10, 0x14, 0x18, 0x1C
     - ``BASE0`` to ``BASE3``
     - [13:0]
     - RW
     - 0
     - segment bases
   * - 0x20
     - ``T_LO``
     - [13:0]
     - RW
     - 0
     - overlap start
   * - 0x24
     - ``OVL_K``
     - [3:0]
     - RW
     - 0
     - overlap width exponent; a write of 14 or 15 answers ERROR
   * - 0x28
     - ``STEP``
     - [7:0]
     - RW
     - 0
     - adaptation step
   * - 0x2C
     - ``APPLY``
     - none
     - W
     -
     - any write requests an apply; reads 0
   * - 0x30
     - ``STATUS``
     - [0] ``apply_pending``, [1] ``core_busy``, [2] ``core_in_reset``
     - R
     -
     - a write answers ERROR
   * - 0x34
     - ``LANES``
     - [7:0]
     - R
     - L
     - lane count; a write answers ERROR

Registers 0x00 to 0x28 are the staged parameter set. The core uses only the set
that was last applied ("Global parameters and apply" in the specification).

- A write to a parameter register, or to ``APPLY``, while ``apply_pending`` is 1
  answers ERROR and changes nothing.
- A write to ``APPLY`` after a core reset answers ERROR until accesses are
  served again (``core_in_reset`` below).
- An ``APPLY`` write waits until the core, out of reset, has taken the
  request, and then answers OKAY. A core in reset takes nothing, and the
  fabric side sees a core reset only some cycles after ``rst_n`` falls, so an
  ``APPLY`` that meets a core reset answers ERROR once the fabric side sees it,
  or OKAY if the core took the request before its reset acted (on the first
  four ``clk`` edges after ``rst_n`` falls, five if the pin is sampled late).
  An ``APPLY`` answered OKAY is carried out unless the core's reset acts after
  the core has taken it.
- ``apply_pending`` rises on the edge that ends the first wait state of the
  ``APPLY`` write and falls when the core has copied the set. It also falls on
  a core reset, which drops the apply.
- ``core_busy`` is the datapath's busy level, passed through a synchroniser,
  so it lags the core by a few cycles.
- ``core_in_reset`` is 1 from the fabric side's view of a core reset until
  both toggle pairs of the request and apply channels stand equal again after
  it. At the rated clocks a ``STATUS`` read whose address phase is on the
  fourth ``hclk`` edge after ``rst_n`` rises, or later, reads it as 0 (the
  fifth when the synchronisers sample late); at any allowed clocks a read at
  least 4 ``hclk`` plus 3 ``clk`` cycles after ``rst_n`` rises does (6 ``hclk``
  plus 3 ``clk`` cycles when they sample late). Table accesses, staging writes
  and ``APPLY`` answer ERROR meanwhile and on the edge of the first ``STATUS``
  read of 0, and are served from the next ``hclk`` edge on: at the rated
  clocks from the fifth ``hclk`` edge after ``rst_n`` rises (the sixth when
  the synchronisers sample late), and at any allowed clocks from 5 ``hclk``
  plus 3 ``clk`` cycles after ``rst_n`` rises (7 ``hclk`` plus 3 ``clk``
  cycles when they sample late). A ``STATUS`` read returns ``core_in_reset``
  as it stands after its address edge, while an access is refused on the
  state before that edge.
- ``OVL_K`` takes one wait state, because ``hwdata`` is not known on the
  address edge and an ERROR response needs ``hreadyout`` low in its first
  cycle.

``T_LO`` and ``OVL_K`` must be programmed so that the overlap ends below every
clipped high-gain code. ``T_LO + 2^OVL_K`` must not exceed the lowest ``yh``
that a full-scale high-gain code (``h`` = 4,095) gives over all columns, with
the applied curve and each column's ``off_h`` and trims. Because ``yh``
saturates at 16,383, this also keeps the end of the overlap at or below 16,383.
Every clipped high-gain code then lies above the overlap, where the pixel is
``lo`` and no ratio adapts. Inside the overlap a clipped ``yh`` would hold the
blend weight still, and the pixel would lose its linearity whatever the ratio
did. The block does not check the rule, so firmware must keep it and work out
the bound again whenever the curve or a column's entry changes. The function
itself is defined for every setting, and the ranges from which the testbench
draws its random parameter sets (``T_LO`` 800 to 2,600, ``OVL_K`` 8 to 12)
include settings that break the rule.

The two cases below were worked through the reference model by run
``overlap-case`` (python3 model/overlap_case.py), which prints each figure as a
``FIGURE`` line and exits non-zero when one differs from the value given here.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - case
     - setting
     - result
   * - clip at the ADC's full scale
     - bp 1,000, 2,000 and 3,000, bases 0, 1,000, 2,000 and 3,300,
       ``T_LO`` 2,600, ``OVL_K`` 12. Column with ``off_h`` and ``off_l`` 100,
       trims 0, ratio 16,000, step 4.
     - ``h`` = 4,095 gives ``yh`` = 4,295, inside the overlap (2,600 to
       6,695) and far below 16,383. With ``g`` = 400, ``lo`` is 4,688, so the
       ratio is stepped down on every row that clips (to 15,996 in the
       first). At this ``T_LO`` the rule allows ``OVL_K`` up to 10.
   * - clip at the curve's saturation
     - bp 1,000, 2,000 and 3,000, bases 12,300, 13,300, 14,300 and 15,300,
       ``T_LO`` 12,288, ``OVL_K`` 13. Column with offsets 0, trims 0,
       ``g`` = 500.
     - ``h`` = 4,095 gives ``yh`` = 16,383 (clipped), so the weight stays at
       4,095. Ratio 8,000 gives ``lo`` = 100,000 and a pixel of 58,181, and
       ratio 16,000 gives ``lo`` = 200,000 and a pixel of 108,169. The pixel
       follows ``lo`` with a slope of 0.49988 instead of 1.

In the second case the curve is raised by 12,300. The steepest trim gives a
slope just under 2, so a curve must be raised well above its input codes to
clip at ``h`` = 4,095. The blend sees only ``lo``, so the slope is the same
whether ``lo`` moves with the ratio, as here, or with the scene.

Coefficient tables
~~~~~~~~~~~~~~~~~~

The tables lie at 0x1_0000 + lane x 0x1000 + word x 0x10 + part x 4, for lane 0
to L-1 and word 0 to 255. A lane number of L or above answers ERROR. Part 0 is
bits [31:0] of the word, part 1 bits [63:32] (the even column's entry), part 2
bits [95:64] and part 3 bits [127:96] (the odd column's entry).

Writes to parts 0 to 2 of any word of a lane below L load a staging register.
A write to part 3 commits the three staged parts and its own data as one word
at the lane and word it names. A commit leaves the staging register as it was.
Software writes parts 0, 1, 2 and 3 of a word in that order. The staging
register and the parameter registers reset to 0 on a fabric reset, once the
core side has returned it.

A table read reads the word afresh from the macro and returns the addressed
part. The macro contents are not reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write (part 3) and a row's sequencer reads
     - decided in the first cycle that the arbiter gives the write: ERROR and
       table unchanged if a row is in progress, a stage of the addressed lane
       holds a beat, or its write-back is pending in that cycle; otherwise
       written, and every later read sees it
   * - table write and the first beat of a new row, in the same cycle or after
     - the sequencer read wins the cycle, the write is decided in a later cycle
       and answers ERROR
   * - table write committed before a row's first beat
     - OKAY, and the row reads the new word
   * - table read and a sequencer read
     - the sequencer read wins the cycle, the table read takes a later free
       cycle
   * - table read and a pending write-back of the same word
     - the write-back wins the cycle, the read then returns the written word;
       a write-back that becomes ready after the read was given its cycle
       lands after it, and the read returns the word before it
   * - table access that finds no free cycle within 512 core cycles
     - ERROR, table unchanged
   * - table access during an ISP stall
     - served: the freeze holds only sequencer reads and write-backs
   * - apply request and a row
     - carried out in the first cycle in which the datapath is not busy; every
       beat accepted after that cycle uses the new set
   * - parameter write or apply request while an apply is pending
     - ERROR, unchanged
   * - two table requests
     - none can overlap: the slave serves one transfer at a time
   * - core reset and a table access in progress
     - ERROR; a write that was given its cycle before the reset may have been
       written
   * - core reset and an ``APPLY`` write still waiting for the core
     - ERROR once the fabric side sees the reset, or OKAY if the core took the
       request before its reset acted (on the first four ``clk`` edges after
       ``rst_n`` falls, five if the pin is sampled late), and the reset then
       drops the apply; the core's parameters are 0 after the reset either way
   * - core reset and an apply answered OKAY, not yet carried out
     - the apply is dropped, ``apply_pending`` falls, the core's parameters
       reset to 0
   * - fabric reset and an apply in progress (pending, or its ``APPLY`` write
       waiting for the core)
     - no response to a waiting ``APPLY``; the apply is carried out with the
       whole set, or dropped
   * - fabric reset and a table access in progress
     - no response (the master is reset too); a write that reached the core may
       or may not be written, with its whole word, never a part
   * - core reset and the column or pixel bus
     - beats in the pipeline are dropped; ``col_ready`` and ``pix_valid`` low
       until the core runs again; the next beat accepted is beat 0 of a row
   * - first AHB access after the fabric reset ends
     - recorded and served; never acknowledged while the slave is in reset
   * - first AHB access after the core reset ends
     - a table access or apply is served from one ``hclk`` edge after the
       first ``STATUS`` read of ``core_in_reset`` as 0 (Registers), and
       answers ERROR before that
   * - first column beat after the core reset ends
     - ``col_ready`` rises on the fifth ``clk`` edge after ``rst_n`` rises
       (sixth if the pin is sampled late); the first beat transfers on the
       sixth edge (seventh)

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - domain
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``hclk`` running
     - core
   * - ``hresetn``
     - 4 ``hclk`` cycles, with ``clk`` running
     - fabric

While the core is in reset, ``col_ready`` and ``pix_valid`` are low. While the
fabric side is in reset, ``hreadyout`` is high, ``hresp`` is low and ``hrdata``
is 0, unless an address phase was recorded after ``hresetn`` rose.
