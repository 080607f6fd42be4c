Sancerre-VFMA interface
=======================

Sancerre-VFMA takes one vector operation per ``core_clk`` cycle and returns its
result exactly eight cycles later. Each of the LANES lanes (14 as built) is 64
bits wide and holds one binary64, two binary32 or four BF16 elements. Every
element is computed as one fused multiply-add with a single rounding. This
page gives what can be seen at the ports and in the registers, which is all
that a testbench needs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, synchronous, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - Register bank clock, 1886 ps, rising edges aligned with every other ``core_clk`` rising edge
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - Register bank reset, synchronous, active low
   * - ``operand_a``, ``operand_b``, ``operand_c``
     - in
     - LANES×64
     - ``core_clk``
     - Operands, lane l in bits [64l+63:64l]
   * - ``op_valid``
     - in
     - 1
     - ``core_clk``
     - An operation is presented in this cycle
   * - ``op_format``
     - in
     - 2
     - ``core_clk``
     - Element format, see below
   * - ``op_negate_product``
     - in
     - 1
     - ``core_clk``
     - Negate A×B
   * - ``op_negate_addend``
     - in
     - 1
     - ``core_clk``
     - Negate C
   * - ``op_round``
     - in
     - 2
     - ``core_clk``
     - Rounding mode, see below
   * - ``op_lane_mask``
     - in
     - LANES
     - ``core_clk``
     - Lane l computes only when bit l is set
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - A result is on ``res_data`` and ``res_flags`` in this cycle
   * - ``res_data``
     - out
     - LANES×64
     - ``core_clk``
     - Results, lane l in bits [64l+63:64l]
   * - ``res_flags``
     - out
     - LANES×20
     - ``core_clk``
     - Exception flags, five per element slot
   * - ``s_axi_*``
     - in/out
     -
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, without AWPROT and ARPROT
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in/out
     - LANES×10+20
     - both
     - Scan chains. Bits [10l+9:10l] belong to lane tile l and the top 20 bits to the top's own chains

All ports are sampled or driven on the rising edge. There is no stall and no
back-pressure on the operation ports.

Operations
----------

An operation is presented on the operand and ``op_*`` ports in cycle n with
``op_valid`` high. Its result and flags are on ``res_data`` and ``res_flags``,
with ``res_valid`` high, for the whole of cycle n+8. Consecutive operations may
be presented in every cycle, so LANES, 2×LANES or 4×LANES multiply-adds (14,
28 or 56 as built) complete per cycle by format. ``res_valid`` is low in every cycle that carries no result, and
``res_data`` and ``res_flags`` then keep the last result. From reset until the
first result their contents are undefined.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Meaning
   * - ``op_format``
     - 0
     - one binary64 element per lane
   * -
     - 1
     - two binary32 elements per lane
   * -
     - 2
     - four BF16 elements per lane (1 sign, 8 exponent and 7 fraction bits, bias 127)
   * -
     - 3
     - reserved: delivered with ``res_valid`` high, every lane reads zero result and zero flags
   * - ``op_round``
     - 0
     - to nearest, ties to even
   * -
     - 1
     - toward zero
   * -
     - 2
     - toward minus infinity
   * -
     - 3
     - toward plus infinity

Each element computes

   R = round((−1)\ :sup:`np` × A × B + (−1)\ :sup:`na` × C)

with np = ``op_negate_product`` and na = ``op_negate_addend``. The four
variants are FMA (np, na) = (0, 0), FMS (0, 1), negated FMA (1, 1) and
negated FMS (1, 0). The exact value is rounded once, in the format's precision
(p = 53, 24 and 8) and exponent range.

Element placement
-----------------

.. list-table::
   :header-rows: 1

   * - Format
     - Element e in lane bits
     - Flags of lane l, element e
   * - binary64
     - [63:0]
     - ``res_flags[20l+4:20l]``
   * - binary32
     - [32e+31:32e], e = 0, 1
     - ``res_flags[20l+5e+4:20l+5e]``
   * - BF16
     - [16e+15:16e], e = 0 to 3
     - ``res_flags[20l+5e+4:20l+5e]``

Each five-bit flag slot is {invalid, divide by zero, overflow, underflow,
inexact}, invalid in the highest bit. Flag slots that the format leaves unused
(slots 1 to 3 in binary64, 2 and 3 in binary32) read zero.

For example, a binary32 operation whose lane 2 element 1 overflows in round to
nearest returns 0x7F800000 in ``res_data[191:160]`` and 00101 in
``res_flags[49:45]``.

Results and flags
-----------------

Results follow IEEE 754-2019 for fusedMultiplyAdd, with these choices:

* Subnormal inputs and outputs are handled in full in every format, BF16
  included, at the same latency. Nothing is flushed to zero.
* Every NaN result is the default quiet NaN of its format: 0x7FF8000000000000,
  0x7FC00000 or 0x7FC0. Input payloads and signs are not propagated.
* Invalid is raised by any signaling NaN operand, by infinity times zero (also
  when C is a quiet NaN), and by an effective subtraction of infinities, where
  (−1)\ :sup:`np`\ ×A×B and (−1)\ :sup:`na`\ ×C are infinite with opposite
  signs. The result is then the default NaN. A quiet NaN operand in any other
  case gives the default NaN with no flag. A NaN is signaling when the most
  significant bit of its fraction is 0, in every format.
* Divide by zero is never raised.
* Overflow is raised when the rounded result, with an unbounded exponent,
  exceeds the largest finite number. The result is infinity or the largest
  finite number of that sign, as the rounding mode gives, and inexact is
  raised as well.
* Tininess is detected after rounding: a result is tiny when it is nonzero and,
  rounded to p bits with an unbounded exponent, is smaller in magnitude than
  the smallest normal number. Underflow is raised only when the result is tiny
  and inexact.
* Inexact is raised when the delivered result differs from the exact value.
* When the exact sum is zero, the result is +0, or −0 when rounding toward
  minus infinity, unless both terms (−1)\ :sup:`np`\ ×A×B and
  (−1)\ :sup:`na`\ ×C are zeros of the same sign, in which case the result is
  that zero. A product with a zero factor is a zero of sign
  (−1)\ :sup:`np` × sign(A) × sign(B).

Lanes
-----

A lane computes an operation when its ``op_lane_mask`` bit is set, its
LANE_DISABLE bit was clear at the sampling edge, and the format is not
reserved. Any other lane returns zero in all 64 result bits and all 20 flag
bits, for that operation only. The next operation in the same lane is not
affected by what the lane did before.

LANE_DISABLE is sampled once per operation, at the ``core_clk`` edge that
samples the operation. A LANE_DISABLE write takes effect at the ``axi_clk``
edge that completes it (the edge at which BVALID rises). An operation sampled
at that same edge still sees the old value, and operations sampled at later
edges see the new one. An operation already in flight is never affected. For
example, when lane 3 is re-enabled by a write that completes at edge E while
operations arrive every cycle, the operation sampled at E returns zeros in lane
3, and the one sampled at E+1 returns its correct lane 3 result.

Register bank
-------------

The bank is an AXI4-Lite slave on ``axi_clk`` with byte addresses. Responses
are OKAY (0b00) or SLVERR (0b10).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - LANE_DISABLE
     - read/write
     - 0
     - Bit l disables lane l, bits LANES−1 to 0. Upper bits read 0 and ignore writes
   * - 0x004
     - UNIT_CONFIG
     - read only
     - LANES, 8
     - Bits [7:0] LANES, bits [15:8] the latency in cycles (8), upper bits 0
   * - 0x100 + 4l, l < LANES
     - LANE_FLAGS l
     - read, write 1 to clear
     - 0
     - Bits [4:0] are the sticky OR of {invalid, divide by zero, overflow,
       underflow, inexact} over the lane's element slots. Upper bits read 0

Address bits [1:0] are ignored, so a register answers at all four byte
addresses of its word. Any other address is unmapped. A read of it returns 0 with SLVERR, and a write
to it changes nothing and answers SLVERR. A write to UNIT_CONFIG also answers
SLVERR and changes nothing.

Transfers:

* The write address and write data channels are independent. AW and W may
  arrive in either order or together. Each is accepted (its ready high) when
  the bank holds no earlier address or data of its kind and no response is
  waiting. The write is done at the ``axi_clk`` edge after the one that
  accepts the second of the two (or both together), and BVALID rises at that
  edge. No further AW or W is accepted until the response is taken (BVALID and
  BREADY high).
* A read address is accepted (ARREADY high) when no read data is waiting. The read data is
  captured at the edge that accepts the address, and RVALID rises at that
  edge. No further AR is accepted until the read data is taken (RVALID and
  RREADY high).
* AWREADY, WREADY and ARREADY follow these conditions whether or not their
  VALID is high.
* A byte whose WSTRB bit is 0 is not written. For LANE_FLAGS that means that
  bits [4:0] are cleared only when WSTRB[0] is set.
* A read and a write may be in progress at the same time. When the read data
  is captured at the same edge at which a write to the same register is done,
  the read returns the value from before the write. Likewise a read of
  LANE_FLAGS captures the sticky bits as they were before that edge's flag
  window and clear.

Flag collection
---------------

The core side keeps, for every lane, the OR of the flags that appeared on the
result ports with ``res_valid`` high during the last two ``core_clk`` cycles.
At every ``axi_clk`` edge this window is ORed into the lane's LANE_FLAGS
sticky bits. Because an ``axi_clk`` edge falls on every other ``core_clk``
edge, each core cycle is counted exactly once. A flag that is raised at the
same edge as a write 1 to clear of that bit stays set. Only element slots that
the operation's format uses, of lanes that computed the operation, can raise a
sticky bit.

Resets
------

Both resets are synchronous and active low, and either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - Every operation in flight is dropped: ``res_valid`` is low from the
       first edge that samples the reset until new operations arrive.
       ``op_valid`` is ignored. The register bank keeps its contents and its
       AXI transfers, and flags of results already delivered before the reset
       are still recorded
     - An operation presented in the first cycle with ``core_rst_n`` high is
       accepted and returns eight cycles later
   * - ``axi_rst_n``
     - The bank is cleared (LANE_DISABLE and every LANE_FLAGS to 0, no
       transfer pending). Every AXI ready and valid output is low, from the
       cycle in which ``axi_rst_n`` falls, so that a response waiting at that
       moment is withdrawn. Operations
       keep flowing with all lanes enabled. LANE_DISABLE clears at the first
       ``axi_clk`` edge that samples ``axi_rst_n`` low, and an operation
       sampled at that edge or earlier sees the old value. Flags raised in this
       time are never recorded
     - A transfer presented in the first ``axi_clk`` cycle with ``axi_rst_n``
       high is accepted

Scan
----

In functional operation ``scan_en`` is held at 0 and ``scan_in`` is ignored.
With ``scan_en`` at 1 and both clocks running, every flip-flop of the block
shifts along its chain. A lane tile has ten chains and the top twenty, none
longer than 300 flip-flops, each clocked by one clock. The scan cells have an
inverting output, so a chain may invert the pattern, and the chain order and
inversion are given by the layout's scan report.
