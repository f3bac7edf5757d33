Kalymnos-VLC interface specification
=====================================

Kalymnos-VLC takes quantized 16-bit coefficients four per beat, codes each
slice in one of ``LANES`` lanes and streams the coded slices, in the order in
which they arrived, on a 64-bit AXI4-Stream. Each lane reports the coded size
of every slice it finishes on its own size channel. An APB3 slave on its own
clock holds the geometry, the enable, status and counters. This document
specifies what is seen at the ports and registers. The units behind them, the
floorplan and the clocking are in the Kalymnos-VLC design plan.

``LANES`` is 4 in this revision. Every width below that follows it is written
in terms of it.

Ports
-----

Every input is captured by a register and every output is driven by a
register, except ``m_axis_tready``, which drives the load enable of the output
buffer. No input reaches an output without passing a register.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``coef_valid``
     - in
     - ``clk``
     - Beat valid. The input takes ``coef_valid`` and ``coef_ready`` cycle by
       cycle, so a beat that has not been accepted may be withdrawn or changed
   * - ``coef_data[63:0]``
     - in
     - ``clk``
     - Four coefficients, coefficient *j* of the beat in bits ``16j+15:16j``,
       two's complement
   * - ``coef_first``
     - in
     - ``clk``
     - First beat of a slice
   * - ``coef_comp[1:0]``
     - in
     - ``clk``
     - Component of the beat: 0 Y, 1 Cb, 2 Cr (3 is never correct)
   * - ``coef_ready``
     - out
     - ``clk``
     - Beat accepted when ``coef_valid`` and ``coef_ready`` are both 1
   * - ``size_valid[LANES-1:0]``
     - out
     - ``clk``
     - One-cycle strobe per lane: a slice size is reported
   * - ``size_bytes[16*LANES-1:0]``
     - out
     - ``clk``
     - Lane *i* drives bits ``16i+15:16i``, the coded size in bytes, valid with
       ``size_valid[i]`` and held until that lane's next report
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - Stream beat valid
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - Eight bytes of coded data, byte *b* in bits ``8b+7:8b``
   * - ``m_axis_tkeep[7:0]``
     - out
     - ``clk``
     - Valid bytes of the beat
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - Last beat of a slice
   * - ``m_axis_tuser[15:0]``
     - out
     - ``clk``
     - Size of the slice in bytes on its last beat, 0 on other beats
   * - ``m_axis_tready``
     - in
     - ``clk``
     - Stream sink ready
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - Read data, valid in the access phase
   * - ``apb_pready``
     - out
     - ``pclk``
     - Access complete
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - Access to an unmapped address
   * - ``test_mode``
     - in
     - static
     - Takes both resets straight from their pins and opens every clock gate
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``pclk`` for ``scan_in[0]``, else ``clk``
     - Scan chains; the chains are inserted in the layout, and the RTL ties
       ``scan_out`` low

Slice format at the input
-------------------------

A slice is two 4:2:2 macroblocks: 16 blocks of 8x8 coefficients in the order
Y0 to Y7, Cb0 to Cb3, Cr0 to Cr3. Block *k* of a slice is carried by beats
``16k`` to ``16k+15``, so a slice is exactly 256 beats. Within a block the
coefficients are in natural (raster) order: coefficient ``p = 8*row + column``
is coefficient ``p mod 4`` of beat ``16k + p/4``. ``coef_first`` is 1 on beat 0
of a slice and 0 on the others. ``coef_comp`` is 0 on beats 0 to 127, 1 on
beats 128 to 191 and 2 on beats 192 to 255.

Slices are assigned to lanes in turn over the whole stream: the *n*-th slice
accepted since reset goes to lane ``n mod LANES``. A discarded slice (see
Enable) does not advance the lane.

Coded format
------------

Each slice is coded on its own, with no state carried over from the slice
before. The coded slice is a string of bits, written into bytes from the most
significant bit down, so the first bit of the slice is bit 7 of byte 0. The
slice is padded with 0 bits to a whole byte.

Components
~~~~~~~~~~

The three components are coded in turn, Y, then Cb, then Cr. A component with
*B* blocks (8 for Y, 4 for Cb and Cr) is coded as its *B* DC codes in block
order, then its ``63*B`` AC coefficients as run-level pairs. The AC
coefficients are taken by scan position *s* from 1 to 63 and, for each *s*, in
block order, so the AC index of block *b* at scan position *s* is
``a = (s-1)*B + b``.

Universal code
~~~~~~~~~~~~~~

Every value is coded as a non-negative integer *n* with a codebook ``(k, L)``:
a Rice code of parameter *k* for quotients below *L*, and an exponential Golomb
code of order ``k+1`` above. With ``q = n >> k``:

- If ``q < L``, the code is *q* zero bits, a 1 bit, then the *k* low bits of
  *n*, most significant first. Its length is ``q + 1 + k``.
- Otherwise let ``m = n - L*2^k``, ``x = m + 2^(k+1)`` and ``w`` the bit
  length of *x* (the position of its leading 1, plus one). The code is
  ``L + w - k - 2`` zero bits, then *x* in *w* bits. Its length is
  ``L + 2w - k - 2``.

A decoder counts the leading zeros *z*. If ``z < L`` the Rice branch applies;
otherwise ``w = z - L + k + 2`` bits follow, the first of them 1.

DC codes
~~~~~~~~

The DC difference of block *b* of a component is ``d = DC(b) - DC(b-1)``, with
``DC(-1) = 0``, where ``DC`` is coefficient 0 of the block. It lies in
-65535 to 65535 and is mapped to ``u = 2d`` for ``d >= 0`` and
``u = -2d - 1`` for ``d < 0``. *u* is coded with ``L = 3`` and the parameter
*k* taken from the previous block's *u* of the same component:

.. list-table::
   :header-rows: 1

   * - Previous *u*
     - *k*
   * - none (first block of the component)
     - 5
   * - 0
     - 0
   * - 1
     - 1
   * - 2 to 3
     - 2
   * - 4 to 7
     - 3
   * - 8 to 15
     - 4
   * - 16 and above
     - 5

AC codes
~~~~~~~~

The AC coefficients of a component are coded as pairs. A pair is the run, the
number of zero coefficients since the last non-zero one (or since the start of
the component's AC coefficients), followed by the level of the next non-zero
coefficient *v*. The run is coded with the run codebook, then ``|v| - 1`` with
the level codebook, then one sign bit, 1 for a negative *v*.

If the component's last AC coefficient is zero, the component ends with one
more run code, the end run: the number of zero coefficients from the last
non-zero one to the end of the component, with no level or sign. A decoder
recognises it because the run reaches the component's last coefficient. An
end run is 1 to ``63*B``.

The run codebook follows the run of the previous pair of the component, and the
level codebook follows the magnitude of the previous pair's level. Before a
component's first pair, the previous run is taken as 1 and the previous
magnitude as 1.

.. list-table:: Run codebook
   :header-rows: 1

   * - Previous run
     - *k*
     - *L*
   * - 0
     - 0
     - 1
   * - 1
     - 0
     - 2
   * - 2 to 3
     - 1
     - 2
   * - 4 to 7
     - 2
     - 2
   * - 8 and above
     - 3
     - 2

The level codebook depends on the metal revision of the layout. Layouts with
METAL 0 or 1 use five rows. Metal revision 2 adds a sixth row for magnitudes
of 32 and above, and later revisions keep it. A decoder reads METAL from
REVISION (see APB registers) to choose the codebook. Nothing else in the coded
format differs between the two.

.. list-table:: Level codebook, METAL 0 and 1
   :header-rows: 1

   * - Previous magnitude
     - *k*
     - *L*
   * - 1
     - 0
     - 2
   * - 2 to 3
     - 1
     - 2
   * - 4 to 7
     - 2
     - 2
   * - 8 to 15
     - 3
     - 2
   * - 16 and above
     - 4
     - 2

.. list-table:: Level codebook, METAL 2 and later
   :header-rows: 1

   * - Previous magnitude
     - *k*
     - *L*
   * - 1
     - 0
     - 2
   * - 2 to 3
     - 1
     - 2
   * - 4 to 7
     - 2
     - 2
   * - 8 to 15
     - 3
     - 2
   * - 16 to 31
     - 4
     - 2
   * - 32 and above
     - 5
     - 2

Scan table
~~~~~~~~~~

Scan position *s* takes natural coefficient ``p = SCAN[s]`` (the usual 8x8
zigzag):

.. code-block:: text

   s  0- 7:  0  1  8 16  9  2  3 10
   s  8-15: 17 24 32 25 18 11  4  5
   s 16-23: 12 19 26 33 40 48 41 34
   s 24-31: 27 20 13  6  7 14 21 28
   s 32-39: 35 42 49 56 57 50 43 36
   s 40-47: 29 22 15 23 30 37 44 51
   s 48-55: 58 59 52 45 38 31 39 46
   s 56-63: 53 60 61 54 47 55 62 63

Longest codes
~~~~~~~~~~~~~

A lane reads one coefficient a cycle and emits at most one code for it: a DC
code, a pair (for a non-zero AC coefficient) or an end run (for a zero last AC
coefficient). The longest of each follows from the universal code's length,
which for a fixed *L* is largest at ``k = 0``:

- DC: *u* is at most 131070. With ``k = 0`` and ``L = 3``, ``x = 131069`` has
  17 bits, so the code is ``3 + 34 - 0 - 2 = 35`` bits.
- Run: at most 504. With ``k = 0`` and ``L = 2``, ``x = 504`` has 9 bits, so
  18 bits.
- Level: ``|v| - 1`` is at most 32767. With ``k = 0`` and ``L = 2``,
  ``x = 32767`` has 15 bits, so 30 bits, plus the sign.

The longest code a coefficient can produce is therefore ``18 + 30 + 1 = 49``
bits, within the packer's 64-bit input, and the first code of a slice, a DC
code, is at most 35 bits, shorter than one 64-bit word.

Both level codebooks use ``k = 0`` after a magnitude of 1, so these lengths
and the largest slice (6,272 bytes, see Output stream) are the same at every
METAL. With ``k = 5`` a level code is at most 25 bits (``x = 32767`` in 15
bits after 10 zeros).

Worked examples
~~~~~~~~~~~~~~~

The five slices below are coded by hand from the rules above. The first four
code to the same bytes with both level codebooks. Coefficients
that are not listed are 0. A coefficient is named by its component, block and
natural index *p* (Y3 *p* = 1 is coefficient 1 of block Y3), and an AC
coefficient also by its AC index *a*. The bits of each code are given in
stream order, with a space only where a code's parts meet. A Rice code is
marked with its quotient *q*, and an exponential Golomb code with *m* and
*x*.

**All zero.** Every DC difference is 0 and every component ends with an end
run over all its AC coefficients. The slice is 81 bits, padded to 11 bytes.

.. list-table::
   :header-rows: 1
   :widths: 24 24 18 34

   * - Code
     - Value
     - Codebook
     - Bits
   * - Y0 DC
     - *u* = 0, *q* = 0
     - *k* = 5
     - ``1 00000``
   * - Y1 to Y7 DC
     - *u* = 0, *q* = 0
     - *k* = 0
     - ``1`` each
   * - Y end run
     - 504, *m* = 502, *x* = 504
     - *k* = 0, *L* = 2
     - ``000000000 111111000``
   * - Cb0 DC, Cb1 to Cb3 DC
     - *u* = 0
     - *k* = 5, then 0
     - ``1 00000``, then ``1`` each
   * - Cb end run
     - 252, *m* = 250, *x* = 252
     - *k* = 0, *L* = 2
     - ``00000000 11111100``
   * - Cr DC and end run
     - as Cb
     -
     - as Cb
   * - Padding
     -
     -
     - ``0000000``

Bytes: ``83 F8 03 F1 07 00 FC 83 80 7E 00``. The slice leaves in two beats.
The first has ``m_axis_tdata`` ``0x83FC0007F103F883``, the second
``0x0000000000007E80`` with ``m_axis_tkeep`` ``0x07``, ``m_axis_tlast`` 1 and
``m_axis_tuser`` 11.

**DC steps.** The DC coefficients are 8, 8, 7, 5, 2, -3, 47 and 48 in Y0 to
Y7, 0, 3, -1 and -1 in Cb0 to Cb3, and -100 in every Cr block. Every row of
the DC table is used, and three codes take the exponential Golomb branch. The
AC end runs are those of the all-zero slice. The slice is 134 bits, padded to
17 bytes.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 34

   * - Code
     - Value
     - *k*
     - Bits
   * - Y0 DC
     - *d* = 8, *u* = 16, *q* = 0
     - 5
     - ``1 10000``
   * - Y1 DC
     - *d* = 0, *u* = 0, *q* = 0
     - 5
     - ``1 00000``
   * - Y2 DC
     - *d* = -1, *u* = 1, *q* = 1
     - 0
     - ``01``
   * - Y3 DC
     - *d* = -2, *u* = 3, *q* = 1
     - 1
     - ``01 1``
   * - Y4 DC
     - *d* = -3, *u* = 5, *q* = 1
     - 2
     - ``01 01``
   * - Y5 DC
     - *d* = -5, *u* = 9, *q* = 1
     - 3
     - ``01 001``
   * - Y6 DC
     - *d* = 50, *u* = 100, *m* = 52, *x* = 84
     - 4
     - ``0000 1010100``
   * - Y7 DC
     - *d* = 1, *u* = 2, *q* = 0
     - 5
     - ``1 00010``
   * - Y end run
     - 504
     -
     - ``000000000 111111000``
   * - Cb0 DC
     - *d* = 0, *u* = 0, *q* = 0
     - 5
     - ``1 00000``
   * - Cb1 DC
     - *d* = 3, *u* = 6, *m* = 3, *x* = 5
     - 0
     - ``0000 101``
   * - Cb2 DC
     - *d* = -4, *u* = 7, *q* = 0
     - 3
     - ``1 111``
   * - Cb3 DC
     - *d* = 0, *u* = 0, *q* = 0
     - 3
     - ``1 000``
   * - Cb end run
     - 252
     -
     - ``00000000 11111100``
   * - Cr0 DC
     - *d* = -100, *u* = 199, *m* = 103, *x* = 167
     - 5
     - ``0000 10100111``
   * - Cr1 DC
     - *d* = 0, *u* = 0, *q* = 0
     - 5
     - ``1 00000``
   * - Cr2, Cr3 DC
     - *u* = 0
     - 0
     - ``1`` each
   * - Cr end run
     - 252
     -
     - ``00000000 11111100``
   * - Padding
     -
     -
     - ``00``

Bytes: ``C2 05 AA 42 A4 40 0F C4 01 7E 00 3F 02 9E 0C 03 F0``.

**Run-level pairs.** The Y AC coefficients are +2 at *a* = 0 (Y0 *p* = 1),
-4 at *a* = 3 (Y3 *p* = 1), +9 at *a* = 9 (Y1 *p* = 8), -20 at *a* = 19 (Y3
*p* = 16) and +1 at *a* = 23 (Y7 *p* = 16), and the last Cr AC coefficient,
*a* = 251 (Cr3 *p* = 63), is +1. Every DC coefficient is 0. The five Y pairs
use every row of both AC codebooks, and Cr ends with a pair instead of an end
run. The slice is 129 bits, padded to 17 bytes.

.. list-table::
   :header-rows: 1
   :widths: 20 28 18 34

   * - Code
     - Value
     - Codebook
     - Bits
   * - Y DC
     - as the all-zero slice
     -
     - ``100000 1111111``
   * - Y pair 1 run
     - 0, *q* = 0
     - *k* = 0, *L* = 2
     - ``1``
   * - level, sign
     - 1, *q* = 1
     - *k* = 0, *L* = 2
     - ``01 0``
   * - Y pair 2 run
     - 2, *m* = 1, *x* = 3
     - *k* = 0, *L* = 1
     - ``0 11``
   * - level, sign
     - 3, *q* = 1
     - *k* = 1, *L* = 2
     - ``01 1 1``
   * - Y pair 3 run
     - 5, *m* = 1, *x* = 5
     - *k* = 1, *L* = 2
     - ``00 101``
   * - level, sign
     - 8, *m* = 0, *x* = 8
     - *k* = 2, *L* = 2
     - ``00 1000 0``
   * - Y pair 4 run
     - 9, *m* = 1, *x* = 9
     - *k* = 2, *L* = 2
     - ``00 1001``
   * - level, sign
     - 19, *m* = 3, *x* = 19
     - *k* = 3, *L* = 2
     - ``00 10011 1``
   * - Y pair 5 run
     - 3, *q* = 0
     - *k* = 3, *L* = 2
     - ``1 011``
   * - level, sign
     - 0, *q* = 0
     - *k* = 4, *L* = 2
     - ``1 0000 0``
   * - Y end run
     - 480, *m* = 476, *x* = 480
     - *k* = 1, *L* = 2
     - ``00000000 111100000``
   * - Cb DC and end run
     - as the all-zero slice
     -
     - ``100000 111 00000000 11111100``
   * - Cr DC
     - as the all-zero slice
     -
     - ``100000 111``
   * - Cr pair run
     - 251, *m* = 249, *x* = 251
     - *k* = 0, *L* = 2
     - ``00000000 11111011``
   * - level, sign
     - 0, *q* = 0
     - *k* = 0, *L* = 2
     - ``1 0``
   * - Padding
     -
     -
     - ``0000000``

Bytes: ``83 FD 37 29 02 49 EE 00 0F 04 1C 03 F2 0E 01 F7 00``.

**Whole beats.** The Y AC coefficient at *a* = 0 (Y0 *p* = 1) is -32768, the
Cb DC coefficients are all 48 and the Cr DC coefficients all 32. The slice is
exactly 128 bits, so it has no padding and its last beat has ``m_axis_tkeep``
``0xFF``, ``m_axis_tlast`` 1 and ``m_axis_tuser`` 16.

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Code
     - Value
     - Codebook
     - Bits
   * - Y DC
     - as the all-zero slice
     -
     - ``100000 1111111``
   * - Y pair run
     - 0, *q* = 0
     - *k* = 0, *L* = 2
     - ``1``
   * - level, sign
     - 32767, *m* = 32765, *x* = 32767
     - *k* = 0, *L* = 2
     - 15 zeros, 15 ones, ``1``
   * - Y end run
     - 503, *m* = 502, *x* = 504
     - *k* = 0, *L* = 1
     - ``00000000 111111000``
   * - Cb0 DC
     - *d* = 48, *u* = 96, *m* = 0, *x* = 64
     - *k* = 5
     - ``000 1000000``
   * - Cb1 to Cb3 DC
     - *u* = 0
     - *k* = 5, then 0
     - ``1 00000``, ``1``, ``1``
   * - Cb end run
     - 252
     - *k* = 0, *L* = 2
     - ``00000000 11111100``
   * - Cr0 DC
     - *d* = 32, *u* = 64, *q* = 2
     - *k* = 5
     - ``001 00000``
   * - Cr1 to Cr3 DC, end run
     - as Cb
     -
     - ``1 00000``, ``1``, ``1``, ``00000000 11111100``

Bytes: ``83 FC 00 07 FF F8 07 E0 40 83 00 FC 20 83 00 FC``.

**Sixth level row.** The Y AC coefficients are +31, +32, -16, +33 and +1 at
*a* = 0 to 4 (Y0 to Y4 *p* = 1), and every other coefficient is 0. The -16
follows a magnitude of 32 and the +1 a magnitude of 33, so these two levels
take ``k = 5`` at METAL 2. The +32 follows a magnitude of 31 and the +33 one
of 16, so they take ``k = 4`` in both codebooks. The slice is 124 bits at
METAL 0 and 1 and 126 bits at METAL 2, 16 bytes in both.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 23 23

   * - Code
     - Value
     - Codebook
     - Bits, METAL 0 and 1
     - Bits, METAL 2
   * - Y DC
     - as the all-zero slice
     -
     - ``100000 1111111``
     - ``100000 1111111``
   * - Y pair 1 run
     - 0, *q* = 0
     - *k* = 0, *L* = 2
     - ``1``
     - ``1``
   * - level, sign
     - 30, *m* = 28, *x* = 30
     - *k* = 0, *L* = 2
     - ``00000 11110 0``
     - ``00000 11110 0``
   * - Y pair 2 run
     - 0, *q* = 0
     - *k* = 0, *L* = 1
     - ``1``
     - ``1``
   * - level, sign
     - 31, *q* = 1
     - *k* = 4, *L* = 2
     - ``01 1111 0``
     - ``01 1111 0``
   * - Y pair 3 run
     - 0, *q* = 0
     - *k* = 0, *L* = 1
     - ``1``
     - ``1``
   * - level, sign
     - 15, *q* = 0
     - *k* = 4 or 5, *L* = 2
     - ``1 1111 1``
     - ``1 01111 1``
   * - Y pair 4 run
     - 0, *q* = 0
     - *k* = 0, *L* = 1
     - ``1``
     - ``1``
   * - level, sign
     - 32, *m* = 0, *x* = 32
     - *k* = 4, *L* = 2
     - ``00 100000 0``
     - ``00 100000 0``
   * - Y pair 5 run
     - 0, *q* = 0
     - *k* = 0, *L* = 1
     - ``1``
     - ``1``
   * - level, sign
     - 0, *q* = 0
     - *k* = 4 or 5, *L* = 2
     - ``1 0000 0``
     - ``1 00000 0``
   * - Y end run
     - 499, *m* = 498, *x* = 500
     - *k* = 0, *L* = 1
     - ``00000000 111110100``
     - ``00000000 111110100``
   * - Cb, Cr DC and end run
     - as the all-zero slice
     -
     - ``100000 111 00000000 11111100`` each
     - ``100000 111 00000000 11111100`` each
   * - Padding
     -
     -
     - ``0000``
     - ``00``

Bytes at METAL 0 and 1: ``83 FC 1E 5F 7F 90 30 00 7D 20 E0 1F 90 70 0F C0``.

Bytes at METAL 2: ``83 FC 1E 5F 6F C8 18 00 1F 48 38 07 E4 1C 03 F0``.

Output stream
-------------

Each slice is sent as ``ceil(S/8)`` beats, where *S* is its size in bytes.
Byte *i* of the slice is byte ``i mod 8`` of beat ``i/8``, and a slice always
starts on byte 0 of a beat. The last beat has ``m_axis_tlast`` 1, its
``m_axis_tkeep`` has bits 0 to ``((S-1) mod 8)`` set and the bytes above them
are 0, and ``m_axis_tuser`` carries *S*. Every other beat has ``m_axis_tkeep``
``0xFF``, ``m_axis_tlast`` 0 and ``m_axis_tuser`` 0.

Slices leave in the order in which they were assigned to lanes. While
``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0, ``m_axis_tvalid`` and the
payload hold. A slice's size *S* is at most 6,272 bytes (1,024 coefficients of
at most 49 bits), which fits ``m_axis_tuser``.

Size reports
------------

When a lane has coded a slice it pulses ``size_valid[i]`` for one cycle with
the slice's size *S* on ``size_bytes[16i+15:16i]``. The strobe comes at most 10
``clk`` cycles after the clock edge at which the lane reads the slice's last
coefficient from its bank (8 in this design). Lanes report independently, and
several strobes can be 1 in one cycle. Reports are not held back by the output
stream.

While the lanes do not wait for the stream (see Back-pressure), a size is
reported 1,032 to 1,036 cycles after the slice's last beat is accepted, and at
full rate at most 1,291 cycles after its first beat. That is after slice *n+2*
has started, so the size of slice *n* can set the scale of the lane's own slice
after next (slice ``n + 2*LANES``), not of slice *n+2* of the stream. While
the lanes wait for the stream, a size can arrive after slice ``n + 2*LANES``
has started.

APB registers
-------------

The slave has no wait states, except for an access held while it leaves reset
(see Clocks and resets). ``apb_pready`` is 1 in the access phase of every other
transfer and 0 otherwise, and ``apb_prdata`` and ``apb_pslverr`` are valid with
it. An access to an address outside the map reads 0, writes nothing and sets
``apb_pslverr``. Writes to read-only registers are ignored without an error.
Bits that the table does not name read 0, and writes to them are ignored.
Except for that held access, a CTRL or GEOMETRY write takes effect at the
``pclk`` edge that starts its access phase, and a read returns the value
registered at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: code slices
   * - 0x04
     - GEOMETRY
     - RW
     - 1
     - bits 15:0 SLICES_PER_PICTURE, 0 is taken as 1
   * - 0x08
     - STATUS
     - RO
     - 0x8 with the core in reset, else 0
     - bit 0 ENABLED (the core codes), bit 1 BUSY (the core holds a slice,
       complete or partly received, that has not left on the stream),
       bit 2 CONFIG_PENDING, bit 3 CORE_RESET
   * - 0x0C
     - ERRORS
     - RO
     - 0
     - bit 0 EARLY_FIRST, bit 1 MISSING_FIRST, bit 2 COMPONENT
   * - 0x10
     - SLICE_COUNT
     - RO
     - 0
     - Slices sent on the stream since the core reset, modulo 2^32
   * - 0x14
     - PICTURE_COUNT
     - RO
     - 0
     - Pictures completed on the stream since the core reset, modulo 2^32
   * - 0x18
     - LANE_COUNT
     - RO
     - ``LANES``
     - bits 3:0 the number of lanes
   * - 0x1C
     - REVISION
     - RO
     - ``METAL_REVISION``
     - bits 3:0 METAL, the metal revision of the layout; bits 31:4 read 0

The status bits and ERRORS are copies from the ``clk`` domain through two-flop
synchronizers. A change that the core makes at a ``clk`` edge is returned by
every read whose access phase starts at the fourth rising ``pclk`` edge after
that edge or later, until the next change, and by no read that starts at the
second or earlier. A read that starts at the third may return either value,
and a change that the core undoes within a ``pclk`` cycle may not show at all.
BUSY rises at the ``clk`` edge at which the slice's beat 0 is accepted and
falls at the edge after the one at which the slice's last beat is taken, so it
can read 0 before SLICE_COUNT shows the slice.

SLICE_COUNT and PICTURE_COUNT are copied together from a snapshot. The core
takes a snapshot whenever a counter differs from the last one, through a toggle
handshake with a two-flop synchronizer each way, and the acknowledge is
registered once more before the copies load. A read returns the copies as they
stand after the ``pclk`` edge that starts its access phase. A slice is counted
only by a read whose access phase starts at the fourth rising ``pclk`` edge
after the ``clk`` edge at which its last beat was taken, or later. Its count
is in the copies by the eleventh such edge or, where a hold has kept the
copies since the slice left, by the seventh rising ``pclk`` edge after the
last edge at which a hold kept them, whichever is later. A snapshot that
arrives during a hold waits for the hold to end, and the next one is
requested only after it loads, so a hold can make a count one round trip of
the handshake late, but never wrong.

Counter reads hold the copies, so that two reads made as a pair come from one
snapshot:

- A counter read loads unless it is held. A loading read takes the newest
  snapshot into the copies at the edge that starts its access phase, returns
  it and opens a hold, which keeps the copies as they are at the next seven
  rising ``pclk`` edges.
- Inside a hold, a read of the other counter than the access before it is
  held and returns the held copies.
- The hold ends after those seven edges, at any access that is not a held
  read, and at an idle ``pclk`` cycle after a held read.

A read of the other counter that follows a loading read, back to back or after
at most five idle cycles, therefore returns the same snapshot. Back-to-back
reads that alternate between the counters return one snapshot for four reads
from a loading read, and the fifth loads, so pairs counted from a loading read
are whole. A read of the same counter again always loads, so the chains S S P
and P P S end in a whole pair, and in S P S all three reads come from one
snapshot (S is SLICE_COUNT and P PICTURE_COUNT). Reads of the two counters
made back to back come from two snapshots only when the first is held and
the second loads, as at the fourth and fifth reads of an alternating chain.
A chain that alternates without end must load somewhere to show new counts.

A loop of back-to-back reads of one counter loads on every read and returns a
slice's count by the twelfth rising ``pclk`` edge after the ``clk`` edge at
which its last beat was taken. A back-to-back loop that alternates between the
counters returns it by the twenty-second.

While ``rst_n`` is low, STATUS reads exactly 0x8 and ERRORS, SLICE_COUNT and
PICTURE_COUNT read 0, from the first ``pclk`` edge after ``rst_n`` falls,
whatever a hold keeps. CORE_RESET is not a copy of the core's reset but
``rst_n`` through a two-flop synchronizer of its own in the ``pclk`` domain.
It reads 1 in reads that start up to the second rising ``pclk`` edge after
``rst_n`` rises and 0 from the fourth, and a read that starts at the third may
return either. If ``clk`` runs at its rated frequency from the release, the
core has left reset before that third edge, so a read of 0 never finds it in
reset. CONFIG_PENDING reads 1 from the read in which CORE_RESET first reads 0
until the configuration has been sent again (see Configuration crossing).
CORE_RESET does not see ``clk``: where ``clk`` starts later, a read of 0 can
find the core still in reset, but no beat is accepted before the core leaves
it, and CONFIG_PENDING stays 1 until the core has taken the configuration.
ENABLED, BUSY, ERRORS and the counts return as above.

REVISION is a constant of the layout and has no flip-flop. METAL is 0 in a
layout built from the RTL and is raised by each metal-only revision of it
(Kalymnos-VLC integration notes, section Metal-only changes). The RTL takes it
from the top-level parameter ``METAL_REVISION``, whose default is the macro
``KVLC_METAL_REVISION``, or 0 where the macro is not defined. While ``rst_n``
holds the core in reset, REVISION reads METAL. While ``presetn`` holds the
slave in reset no access completes (see Clocks and resets), and the first
access that completes after it reads METAL. A write to it is ignored without
an error. The map ends at 0x1C: 0x20 and every higher offset, and every offset
with a bit set above bit 4, are outside it.

Enable and errors
-----------------

The core codes only while its enable is on. Its enable is CTRL.ENABLE,
synchronized into ``clk``, and is held off after a core reset until the first
GEOMETRY transfer after that reset has completed (see Configuration crossing).

- After a reset, and whenever the enable rises, beats are dropped (accepted and
  discarded) until one with ``coef_first``. The picture position restarts at
  that beat, so it is the first slice of a picture.
- From then on the beat count, not ``coef_first``, marks the slices.
- A beat with ``coef_first`` before beat 256 of a slice ends that slice early.
  The beat has been accepted at the port already. ``coef_ready`` is held low
  while the rest of the slice is filled with zero coefficients (see
  Back-pressure), then the beat becomes beat 0 of the next slice. EARLY_FIRST
  is set.
- Beat 0 of a slice without ``coef_first`` is taken as the start of the slice.
  MISSING_FIRST is set.
- A beat whose ``coef_comp`` differs from the value above is taken as it is.
  COMPONENT is set.
- When the enable falls, a partly received slice is discarded: its beats are
  not coded, no size is reported, and the lane assignment does not advance.
  Slices already received complete are coded and sent. If the enable falls
  before the zero fill of an early end has written its last beat, that slice
  is partly received and is discarded, and the beat that ended it is dropped.

ERRORS bits are sticky and clear when the enable rises and at a core reset.
While the enable is off ``coef_ready`` is 1 and beats are dropped, except while
the core is in reset, when ``coef_ready`` is 0. A dropped beat sets no error
bit.

A picture is SLICES_PER_PICTURE slices. A slice's place in its picture is fixed
when the core takes its beat 0, by the SLICES_PER_PICTURE that the core held in
the cycle before. PICTURE_COUNT counts the pictures whose last slice has left
on the stream.

Back-pressure
-------------

``coef_ready`` falls when the lane that is due for the next slice has no free
bank, and during the zero fill of an early end. A lane codes one coefficient a
cycle. Its coding stops only while its ring (2,048 bytes) is nearly full or
its table of finished slices (four entries) is full, and it then waits for the
stream. The lanes wait while the stream is held, and also when the coded slices
average more than the stream carries (about 2,000 bytes a slice at four
coefficients a cycle). The input rate then falls to what the stream carries.
Otherwise the block takes four coefficients a cycle at full rate.

``coef_ready`` comes from a register, and up to two accepted beats can wait
behind the input register. The core takes accepted beats in order, at most
one a cycle, from the cycle that follows the edge at which a beat was
accepted. A beat is held back only in two cases:

- It is beat 0 of a slice and its lane has no free bank. A lane frees a bank
  8 cycles before it reports the size of the slice that the bank held, and a
  waiting beat 0 is taken in that cycle.
- It is an early ``coef_first`` beat. The zero beats are written one a cycle
  from the cycle after the one in which the beat would have been taken. The
  beat then counts as beat 0 of the next slice.

At each ``clk`` edge, ``coef_ready`` is set to 1 when no beat accepted at an
earlier edge is still waiting, or when exactly one is and ``coef_ready`` was 0
before the edge. Otherwise it is set to 0, and it is 0 in every cycle of a
zero fill. With one waiting beat and no new beat offered, ``coef_ready``
therefore alternates between 0 and 1. With a beat offered in every cycle,
``coef_ready`` returns to 1 exactly 7 cycles before the size report that
frees the bank, and after an early ``coef_first`` on beat *p* it is 0 for
exactly ``257 - p`` cycles when the next slice's bank is free.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. ``rst_n`` clears the core and
``presetn`` the APB slave. Each is asserted asynchronously and released through
a two-flop synchronizer in its own domain. Each reset also clears, at once, the
other domain's side of every crossing, and releases it through a synchronizer
in that domain, so no crossing is left half done.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - All core state is cleared: slices in the banks, rings and output buffer
       are lost, ``coef_ready``, ``m_axis_tvalid`` and ``size_valid`` are 0.
       The registers keep their values. STATUS.CORE_RESET is 1 and the core's
       counters, errors and status read their reset values. After release
       the configuration is sent again before the core is enabled.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - Registers return to their reset values, so the enable falls: the core
       discards a partly received slice, finishes the slices it holds and
       stops. ``apb_pready`` is 0 until the slave is out of reset (see
       below).
       The core's error bits and counts are kept. STATUS.ENABLED,
       STATUS.BUSY and ERRORS read 0 until the fifth rising ``pclk`` edge
       after release. CORE_RESET and CONFIG_PENDING are not copies and are
       valid at once: STATUS reads 0x8 while the core is in reset, and
       CONFIG_PENDING reads 1 after a core reset until the configuration has
       been sent again. The reset clears the counter snapshot, so a new one is
       taken at once, and SLICE_COUNT and PICTURE_COUNT read 0 until it loads,
       by the eighth edge unless a hold keeps the copies.
   * - both
     - the longer of the two
     - Both of the above

Every flip-flop in a reset's scope is cleared asynchronously, so the minimum
lengths only cover the flip-flops' own pulse width with margin; nothing waits
for a clock edge to be cleared. After release, a domain leaves reset two edges
of its own clock later, or three where the release comes too close before the
first edge for the synchronizer's first flip-flop to take it. A beat offered in
the first ``clk`` cycle after ``rst_n`` rises is not accepted. An APB access
whose access phase starts at the first or second rising ``pclk`` edge after
``presetn`` rises, or began while ``presetn`` was low, is held with
``apb_pready`` 0 until the slave is out of reset and is taken at the third: a
write takes effect there, a read returns the value registered there, and the
access completes at the fourth. Where the first edge did not take the release,
each of these edges comes one later.

``test_mode`` takes each reset straight from its pin, bypassing the
synchronizers, and opens every clock gate, so a tester controls both. It is 0
in functional operation.

Configuration crossing
----------------------

GEOMETRY reaches the core through a request and acknowledge handshake that
carries a held copy of the register. A pending flag in the ``pclk`` domain is
set by every GEOMETRY or CTRL write and by the end of every core reset. While
the flag is set and no transfer is open, the slave copies GEOMETRY into the
held word and raises the request. The core takes the word and acknowledges.

If the register is written again after the copy was taken, including in the
cycle in which the acknowledge arrives, the acknowledge does not clear the flag:
a new copy is taken and sent. Otherwise the acknowledge clears the flag. So the
core always ends with the last value written, and outside a core reset
STATUS.CONFIG_PENDING is 0 only when it has it.

``presetn`` returns the core's copy of GEOMETRY to its reset value together
with the register, so no transfer is needed after an APB reset alone.

CTRL.ENABLE crosses through a synchronizer, which is faster than the
handshake. Software must therefore write GEOMETRY and wait for
CONFIG_PENDING to read 0 before it sets ENABLE, or the first slices can be
counted with the old picture length.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - APB write to GEOMETRY while a transfer is open
     - The transfer completes with the old copy, then the new value is sent
   * - APB write in the cycle in which the acknowledge arrives
     - As above: the new value is sent
   * - Core reset during a transfer
     - The transfer is abandoned on both sides; after release the flag is set
       and the value is sent again
   * - Two lanes report a size in one cycle
     - Both strobes are 1; each lane has its own channel
   * - Two lanes finish a slice in one cycle
     - Independent; the stream takes them in slice order
   * - Distributor write and lane read of one bank
     - Never: a bank is written only while empty and read only once full
   * - Ring write and stream read of one word
     - Never: a word is read only in a cycle after it was written
   * - ``coef_first`` on the beat that would be beat 0 anyway
     - An ordinary slice start
