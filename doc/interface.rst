Euphorbia-DDC slice interface
=============================

The slice takes three pixel streams in lockstep and gives one flag stream.
Every stream is AXI4-Stream without TREADY, so the slice accepts a beat in
every cycle in which one is offered and never stalls the sender. All ports are
synchronous to the rising edge of ``clk``. The sizing parameter ``LANES`` is 8,
so a beat carries eight pixels and a 2,048-pixel row is ``BEATS`` = 256 beats.

Ports
-----

==================  =====  ==========  =====================================================
port                dir    width       use
==================  =====  ==========  =====================================================
``clk``             in     1           the only clock, 1.5 GHz
``rst_n``           in     1           synchronous reset, active low
``s_capt_tvalid``   in     1           captured transmitted image, beat valid
``s_capt_tdata``    in     10*LANES    captured transmitted samples
``s_capt_tlast``    in     1           last beat of a row
``s_capt_tuser``    in     1           first beat of a swath
``s_capr_tvalid``   in     1           captured reflected image, beat valid
``s_capr_tdata``    in     10*LANES    captured reflected samples
``s_capr_tlast``    in     1           last beat of a row
``s_capr_tuser``    in     1           first beat of a swath
``s_ref_tvalid``    in     1           reference and configuration, beat valid
``s_ref_tdata``     in     20*LANES    reference pairs, or a configuration command
``s_ref_tuser``     in     8           {beat type[1:0], region context[5:0]}
``s_ref_tlast``     in     1           last beat of a row, or of a configuration packet
``m_flag_tvalid``   out    1           flag beat valid
``m_flag_tdata``    out    26*LANES    flags and magnitudes
``m_flag_tlast``    out    1           last beat of an output row
``m_flag_tuser``    out    1           first beat of a swath's first output row
``sts_error``       out    4           sticky protocol and configuration errors
``sts_table``       out    1           class table used by the newest reference row
``scan_en``         in     1           scan shift enable, 0 in functional mode
``scan_in``         in     16          scan chain inputs
``scan_out``        out    16          scan chain outputs
==================  =====  ==========  =====================================================

Bit orders
----------

Pixel ``i`` of a beat (``i`` = 0 to LANES-1) is column ``LANES*k + i`` of the
row, where ``k`` is the beat index. Every sample is an unsigned 10-bit value.

==================  ===========================  ==========================================
port                bits of pixel ``i``           content
==================  ===========================  ==========================================
``s_capt_tdata``    ``[10i+9:10i]``              captured transmitted sample
``s_capr_tdata``    ``[10i+9:10i]``              captured reflected sample
``s_ref_tdata``     ``[20i+9:20i]``              reference transmitted sample
``s_ref_tdata``     ``[20i+19:20i+10]``          reference reflected sample
``m_flag_tdata``    ``[26i+25]``                 transmitted flag
``m_flag_tdata``    ``[26i+24]``                 reflected flag
``m_flag_tdata``    ``[26i+23:26i+12]``          transmitted magnitude, 12 bits
``m_flag_tdata``    ``[26i+11:26i]``             reflected magnitude, 12 bits
==================  ===========================  ==========================================

Beat types
----------

``s_ref_tuser[7:6]`` gives the type of a reference beat, and
``s_ref_tuser[5:0]`` the region context of a pixel beat.

=====  ================  ===========================================================
code   type              meaning
=====  ================  ===========================================================
0      pixel             a pixel beat of a row inside a swath
1      first row         a pixel beat of a swath's first row
2      last row          a pixel beat of a swath's last row
3      configuration     a configuration command; the captured streams are idle
=====  ================  ===========================================================

A pixel beat is a cycle with ``s_ref_tvalid`` high and a type from 0 to 2.
The two captured streams must then have TVALID high as well, and they carry
the same row and beat. A configuration beat is a cycle with ``s_ref_tvalid``
high and type 3, in which both captured TVALIDs must be low. The type and the
region context of a row are read from every beat, and a row's type is that of
its first beat.

Rows and swaths
---------------

A row is 256 pixel beats in consecutive cycles. TVALID stays high from its
first beat to its TLAST, which must be set on the 256th beat and on no other.
Rows may follow each other with no idle cycle, and idle cycles may come only
between rows. A swath is a first row, any number of pixel rows and a last row,
so it has at least two rows. The next swath may start in the cycle after the
last row's TLAST.

A row can start only at a row boundary, that is, at a pixel beat whose
previous cycle had no pixel beat or had a pixel beat that ended a row. A row
ends with its 256th beat or with a beat that has TLAST, whichever comes first.

Captured TUSER is high on the first beat of a swath's first row and low on all
other beats. Captured TLAST follows ``s_ref_tlast``. The slice frames rows by
the reference stream alone, and checks the captured framing signals against
it.

Flag output
-----------

Reference row ``n`` of a swath is compared while row ``n+1`` arrives, because
the 3x3 filter window needs the row below. The flags of reference beat
``(n, k)`` therefore leave after beat ``(n+1, k)`` has arrived. The latency is
fixed:

    flag beat ``(n, k)`` is on ``m_flag`` exactly L = 12 cycles after
    reference beat ``(n+1, k)`` was on ``s_ref``.

A swath's first row emits nothing while it arrives. After the TLAST of a
swath's last row ``N`` the slice runs one internal row of 256 slots, in which
the flags of row ``N`` leave as if a row ``N+1`` had started in the cycle
after that TLAST, whatever arrives meanwhile. The next swath's first row may
arrive during the internal row. It writes the line buffers and emits nothing,
so the two never compete for the output.

With rows back to back, ``m_flag_tvalid`` is high in every cycle, including
across a swath boundary whose first row follows the last row's TLAST at once.
An idle gap of ``g`` cycles between two rows of a swath appears as a gap of
``g`` cycles in the output. ``m_flag_tlast`` is high on beat 255 of each output
row, and ``m_flag_tuser`` on beat 0 of a swath's row 0.

``m_flag_tdata`` is not defined in a cycle with ``m_flag_tvalid`` low while
beats are in flight. The lanes' clocks stop when they are idle, so once 12
cycles have passed without a pixel beat, a configuration beat, an
internal-row cycle or ``scan_en`` high, ``m_flag_tdata`` keeps its value until
the next of these. A reset does not change it.

Computation
-----------

For output pixel ``(m, c)``, with ``m`` the reference row and ``c`` the
column, every sample outside the swath is replaced by the nearest sample
inside it: rows are clamped to 0 and ``N`` and columns to 0 and 2047.

Residual shift
~~~~~~~~~~~~~~

The shift is ``x`` (signed, -64 to 63) and ``y`` (unsigned, 0 to 47), both in
1/16 pixel. With ``xi = floor(x/16)``, ``fx = x mod 16``, ``yi = floor(y/16)``
and ``fy = y mod 16``, the four captured samples of a pixel are taken at
captured rows ``m-2+yi`` and ``m-1+yi`` and columns ``c+xi`` and ``c+xi+1``.
The captured window holds rows ``m-2`` to ``m+1`` while row ``m`` is compared,
so ``y`` = 32 with ``x`` = 0 means no displacement, and the shift covers -4 to
+3.9375 pixels in x and -2 to +0.9375 pixels in y.

Resampling
~~~~~~~~~~

Each of the transmitted and reflected captured images is resampled alone. With
``a``, ``b`` the samples of the upper row at columns ``c+xi`` and ``c+xi+1``,
and ``d``, ``e`` those of the lower row::

    h0 = a*(16-fx) + b*fx
    h1 = d*(16-fx) + e*fx
    v  = h0*(16-fy) + h1*fy
    s  = (v + 32) >> 6

``s`` is the resampled sample on the 12-bit scale (10 integer and 2 fraction
bits), rounded to nearest with ties up. It is at most 4,092.

Filter
~~~~~~

The filter reads the 3x3 window ``p[r][q]`` (``r``, ``q`` = -1, 0, +1 for
row and column offsets) of the reference transmitted samples around
``(m, c)``::

    gx   = (p[-1][1] + 2*p[0][1] + p[1][1]) - (p[-1][-1] + 2*p[0][-1] + p[1][-1])
    gy   = (p[1][-1] + 2*p[1][0] + p[1][1]) - (p[-1][-1] + 2*p[-1][0] + p[-1][1])
    ixx  = p[0][-1] - 2*p[0][0] + p[0][1]
    iyy  = p[-1][0] - 2*p[0][0] + p[1][0]
    ixy4 = p[-1][-1] - p[-1][1] - p[1][-1] + p[1][1]
    mag2 = gx*gx + gy*gy
    det  = 16*ixx*iyy - ixy4*ixy4

``mag2`` is the squared Sobel gradient magnitude (at most 33,488,928) and
``det`` is 16 times the Hessian determinant, exact (from -20,930,564 to
66,977,856).

Classification
~~~~~~~~~~~~~~

The entry of the class table at the address of the beat's region context gives
the edge threshold ``E``, the corner threshold ``C`` and the line-end threshold
``T``, all unsigned. The class is the first rule that holds, in this order:

=====  ====  ========  ===============
order  code  class     rule
=====  ====  ========  ===============
1      2     corner    ``det > C``
2      0     flat      ``mag2 <= E``
3      3     line-end  ``-det > T``
4      1     edge      otherwise
=====  ====  ========  ===============

A pixel with ``det > C`` is therefore a corner whatever ``mag2`` is, and takes
the corner thresholds. A pixel can't be both a corner and a line-end, because
``det > C`` needs a positive ``det`` and ``-det > T`` a negative one.

Releases up to 1.3 tested the flat rule first, so there a pixel with
``det > C`` and ``mag2 <= E`` is flat. The two orders differ only for such
pixels.

Compare
~~~~~~~

With ``rt`` and ``rr`` the reference transmitted and reflected samples at
``(m, c)``, the magnitudes are ``|st - 4*rt|`` and ``|sr - 4*rr|``. Both are
at most 4,092, so the 12-bit result is never saturated. Each flag is 1 when its
magnitude is greater than the threshold of the pixel's class, and 0 while the
row's table is not valid (see below). The magnitudes do not depend on the
table.

Class table entry
-----------------

=================  ==============================================
bits               field
=================  ==============================================
[31:0]             edge threshold ``E``
[63:32]            corner threshold ``C``
[95:64]            line-end threshold ``T``
[127:96]           reserved, not read
[32c+139:32c+128]  transmitted threshold of class ``c`` (12 bits)
[32c+155:32c+144]  reflected threshold of class ``c`` (12 bits)
=================  ==============================================

The other bits of each 32-bit class field are not read.

Configuration
-------------

Configuration travels on the reference stream in idle cycles, as packets of
one beat each, with ``s_ref_tlast`` high. ``s_ref_tdata[3:0]`` is the command.
Bits that a command does not name are ignored, and so is the region context of
a configuration beat.

=====  =======  =================================  ================================================
code   name     fields of ``s_ref_tdata``          action
=====  =======  =================================  ================================================
1      SHIFT    x = [10:4] signed, y = [16:11]     sets the pending residual shift
2      STAGE    [131:4] = entry bits [127:0]       loads the staging register
3      WRITE    address = [9:4],                   writes {[137:10], staging} to the loading
                [137:10] = entry bits [255:128]    table at the address
4      SWAP     none                               requests a table swap
5      CLEAR    none                               clears ``sts_error``
=====  =======  =================================  ================================================

A SHIFT with ``y`` over 47, a beat with any other code, and a configuration
beat with ``s_ref_tlast`` low are refused: they change nothing but set
``sts_error[3]``.

Settings and the row boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift and the active table are settings of a reference row. Each accepted
row of a swath takes the pending settings at its first beat, and its flags use
them even though they are formed while the next row (or the internal row)
arrives. A packet therefore applies from the first reference row that starts
after it, and never to a row that was sent before it. Configuration beats come
only in idle cycles, so a packet and a pixel beat never meet in one cycle. A
swath streamed with no idle cycle between its rows takes no configuration
until its end.

Class tables
~~~~~~~~~~~~

There are two tables, A and B. After reset, A is active and B is loading, and
no table is valid, so every flag is 0. A WRITE always goes to the loading
table. A SWAP makes the loading table the pending active table. The first row
that starts after the SWAP takes it, and from then on every row's table is
valid. The table that was active before is released, and becomes the loading
table, once the last flag beat of the row before has read it.

A WRITE is refused (it writes nothing and sets ``sts_error[3]``) from the
SWAP beat until 8 cycles after the TLAST of the first row that takes the
swap. A WRITE whose beat is sampled at the 8th rising edge after the edge that
samples that TLAST, or later, is accepted. When that row starts during an
internal row, the internal row still reads the old table after an early TLAST,
so a WRITE is then also refused until the 264th rising edge after the edge that
samples the TLAST of the swath's last row; with rows of full length the first
rule already gives this. A second SWAP while one is pending is refused. WRITEs before a SWAP go to the table that the SWAP activates.
STAGE is always accepted. A WRITE takes the staging register as it is, so a
STAGE followed by WRITEs to several addresses gives them all the same lower
half.

Errors
------

``sts_error`` bits are set by the events below and stay set until a CLEAR
beat or a reset. An error found in the same cycle as a CLEAR is kept.
``sts_error`` and ``sts_table`` change at the rising edge after the one that
samples their cause.

=====  =====================  ====================================================  ===========================================
bit    name                   set by                                                outcome
=====  =====================  ====================================================  ===========================================
0      stream mismatch        a pixel beat with a captured TVALID low, a captured   the captured data is taken as it is
                              TLAST other than ``s_ref_tlast``, or a captured
                              TUSER other than "first beat of a swath"; a captured
                              TVALID high in a cycle without a pixel beat
1      gap in a row           a cycle without a pixel beat inside a row,            the row goes on at the next pixel beat; the
                              including a configuration beat, which is carried      flags of the row before are delayed by the
                              out as well                                           gap, so L grows by it for those beats
2      framing                a row ended by TLAST before its 256th beat, a 256th   an early TLAST ends the row and closes the
                              beat without TLAST, a first row while a swath is      swath without an internal row; a missing
                              open, or a row of type 0 or 2 with no open swath      TLAST is ignored; a first row starts a new
                                                                                    swath; a row with no open swath is dropped
                                                                                    up to its TLAST, its 256th beat or a cycle
                                                                                    without a pixel beat, whichever comes
                                                                                    first, with no bit 1
3      configuration          a refused configuration beat                          the beat changes nothing
=====  =====================  ====================================================  ===========================================

A row that closes a swath early, and a first row that cuts a swath short,
end that swath's output at once: flag beats already in the pipeline leave,
and the rest of the output row is not sent. A gap in a row does not change
the flags themselves.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``, and a single edge with
``rst_n`` low resets the slice, so the minimum reset length is one cycle.
The reset passes through two register stages (one at the east edge and a
fan-out stage) and every control register has a synchronous reset, so all
state is cleared at the second edge after the first edge that samples
``rst_n`` low, and the pipeline needs no flushing.

Reset does the following:

- ``m_flag_tvalid``, ``m_flag_tlast``, ``m_flag_tuser``, ``sts_error`` and
  ``sts_table`` are 0 after the second rising edge that follows the edge that
  first samples ``rst_n`` low, and stay 0 until traffic after the reset sets
  them. Beats in flight are lost.
- The pending and row shifts become ``x`` = 0, ``y`` = 32, table A is active
  and no table is valid. The staging register, the class tables and the line
  buffers are not cleared. Each swath's first row replaces all history by
  the border rule, so stale contents are never seen.
- While in reset, and at the first rising edge after ``rst_n`` is sampled
  high, no beat is accepted. A beat sampled at the edge that first samples
  ``rst_n`` low, or at the next edge, is not carried out either, and
  ``sts_error`` and ``sts_table`` are not defined until the reset clears
  them. A beat sampled at the second edge after the edge
  at which ``rst_n`` is first sampled high is the first that is accepted.
- After reset no swath is open. A row interrupted by the reset is not resumed:
  its remaining beats are dropped, without a framing error, up to a cycle
  without a pixel beat or a pixel beat with TLAST, whichever comes first. The
  stream checks of bit 0 still apply to them. Rows of types 0
  and 2 that follow are dropped with ``sts_error[2]`` until the next first row.

Scan enable
-----------

``scan_en`` must be 0 in functional operation. While it is high, no SRAM is
accessed, so the class tables and the line buffers keep their contents, a
WRITE sampled then writes nothing, and
every other register may change, because it shifts along the scan chains. The
outputs are not defined while ``scan_en`` is high, and the slice must be reset
before it is used again.
