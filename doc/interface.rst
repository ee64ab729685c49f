Lockhart-NLC interface
======================

Lockhart-NLC has one clock, ``clk``, and one reset, ``rst_n``. Every port is
sampled or driven on the rising edge of ``clk``. In this document a cycle is
numbered by the rising edge that ends it, so a value "in cycle c" is sampled by
the edge that ends cycle c, and a register "loaded in cycle c" shows its new
value in cycle c+1. ``TAPS`` is the number of kernel taps per term (2 in this
build), and ``NRANGES = floor(64 / (4 x TAPS))`` is the number of coefficient
ranges (8 in this build).

Samples are signed 16-bit two's complement. A sample pair carries the earlier
sample in bits [15:0] and the later one in bits [31:16].

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - south
     - 1.1 GHz clock (909 ps)
   * - ``rst_n``
     - 1
     - in
     - south
     - asynchronous reset, active low, synchronized inside
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 24
     - in
     - south
     - scan chain inputs
   * - ``scan_out``
     - 24
     - out
     - south
     - scan chain outputs
   * - ``band_in_valid``
     - 4
     - in
     - west
     - bit b qualifies the pair of band b
   * - ``band_in_data``
     - 128
     - in
     - west
     - band b pair in bits [32b+31:32b]
   * - ``corr_out_valid``
     - 4
     - out
     - notch, vertical
     - bit b qualifies the corrected pair of band b
   * - ``corr_out_data``
     - 128
     - out
     - notch, vertical
     - corrected pair of band b in bits [32b+31:32b], zero while invalid
   * - ``resid_in_valid``
     - 1
     - in
     - notch, horizontal
     - residual beat
   * - ``resid_in_config``
     - 1
     - in
     - notch, horizontal
     - configuration beat, packet in ``resid_in_data[31:0]``
   * - ``resid_in_data``
     - 128
     - in
     - notch, horizontal
     - residual pair of band b in bits [32b+31:32b], or a packet
   * - ``status_out_valid``
     - 1
     - out
     - notch, horizontal
     - one response word
   * - ``status_out_data``
     - 32
     - out
     - notch, horizontal
     - response word, zero while invalid

No stream has back-pressure. A beat with ``resid_in_config`` high is a
configuration beat whatever ``resid_in_valid`` is, and carries no residual.

Scan chains 4b to 4b+3 run through band slice b, chains 16 to 19 through the
adaptation partition, and chains 20 to 23 through the top's own registers.

Band path
---------

The pair of band b that is in ``band_in`` in cycle c leaves ``corr_out`` in
cycle ``c + 14 + DESKEW_CYCLES[b]``. With ``DESKEW_HALF[b]`` set, the output
pair in that cycle holds the later sample of cycle c-1 in its low half and the
earlier sample of cycle c in its high half, so the band is delayed by one more
sample.

The corrected pair is

    corrected[b] = aligned[b] - own_estimate[b] - fold_estimate[b-1]

for each of the two samples, saturated to the range -32768 to +32767. Band 0
has no fold term. ``aligned[b]`` is the band's own deskewed sample, unchanged.
``corr_out_valid[b]`` follows the valid of the aligned pair of band b. A cycle
in which ``band_in_valid[b]`` is low enters the line and the filters as two
zero samples and leaves ``corr_out`` with valid low and data zero. With
``DESKEW_HALF`` set, an output pair is valid only when both cycles that it
draws on were valid, and it then leaves with valid low and data zero like any
invalid pair. So with the shift, at the start of a run of valid cycles (after
reset, after a gap, or after a DESKEW write, which clears the line's valids)
the earlier sample of the run's first cycle is dropped from ``corr_out``, and
at its end the later sample of its last cycle is dropped: a run of n valid
cycles gives n-1 valid output pairs. No sample written before a reset or a
DESKEW write is ever sent as valid. The filters see every sample as it is,
and a sample of an invalid cycle as zero, so the dropped samples still enter
the filter history.

Terms
~~~~~

Each aligned sample x is first clamped to -32767 to +32767. Then

    square = sat( (x * x + 2^14) >> 15 )
    cube   = sat( (square * x + 2^14) >>> 15 )

where ``>>>`` shifts right arithmetically (towards minus infinity) and ``sat``
clamps to -32767 to +32767. The square is never negative.

Kernel filters
~~~~~~~~~~~~~~

Each slice runs two filters over the continuous sample stream of its band,
with sample index n counting two per cycle, invalid cycles included as zeros.
With terms s[n] (square) and q[n] (cube), filter f of band b gives

    sum[n]      = sum over k = 0 .. TAPS-1 of ( C[b][f][0][k] * s[n-k] + C[b][f][1][k] * q[n-k] )
    estimate[n] = sat16( (sum[n] + 2^25) >>> 26 )

where ``sat16`` clamps to -32768 to +32767 and C are the 28-bit signed
coefficients of the set in use (26 fractional bits, so a coefficient lies in
[-2, +2)). Filter 0 is the in-band filter, whose estimate is the band's own.
Filter 1 is the fold filter, whose estimate is subtracted from band b+1. The
fold filter of band 3 has no destination and is held off.

A filter whose enable (``BAND_ENABLE``) is low gives a zero estimate. The
enable and the coefficient set apply to a pair as it enters the coefficient
multiply, which is the pair that leaves ``corr_out`` seven cycles later. Both
filters of all four bands change coefficient set in the same cycle, so no
output pair mixes two sets.

Deskew
~~~~~~

The deskew line holds 32 words. Its valid bits travel in a shift register
beside it that reset clears, so no word written before a reset or at power-up
leaves as valid. An accepted write to ``BAND_DESKEW[b]`` in packet cycle p
clears band b's valid shift register in cycle p+4 and applies the new delay
from then on:

- pairs that entered ``band_in`` in cycle p+4 or later leave with the new delay;
- a pair that entered in cycle c < p+4 is read from the line in cycle
  c + 1 + D_old. If that is cycle p+3 or earlier it leaves with the old delay,
  otherwise it is dropped (valid low);
- the estimate of the first pair after the gap sees zero samples before it;
- with ``DESKEW_HALF``, the pair read in cycle p+4 takes its low half from the
  last pair read with the old delay, whether or not the shift was on before
  the write. Band b's fold estimate of that pair is subtracted from band b+1
  in cycle p+17.

Residual link and capture timing
--------------------------------

Residuals of band b are in ``resid_in_data[32b+31:32b]``, as pairs in the same
sample order as the bands. Each residual sample is clamped to -32767 to
+32767 before it is used.

A capture takes 256 rows of basis terms (the four terms of every band) and
256 rows of residuals. We call r the cycle in which a capture attempt's first
basis row leaves ``corr_out``, and e the cycle of its last residual row on
``resid_in``. For an attempt begun by a START packet in cycle p:

- the first basis row belongs to the aligned pairs that leave ``corr_out`` in
  cycle r = p+9;
- the first residual row is the ``resid_in`` beat of cycle
  ``p + 3 + RESID_DELAY``;
- each window then runs 256 consecutive cycles, so e = p + 258 + RESID_DELAY.

The rows enter the coefficient multiply in cycles r-7 to r+248. With a
recombiner that returns the residual of a corrected pair L cycles after it
leaves ``corr_out``, ``RESID_DELAY = L + 6`` aligns the two windows.

An attempt is discarded, counted in ``DISCARD_COUNT`` and started again when:

- any cycle of the basis window has a band's aligned valid low;
- any cycle of the residual window has ``resid_in_valid`` low or
  ``resid_in_config`` high;
- a write packet to a ``BAND_ENABLE`` register (opcode 1, addresses 0x020 to
  0x023) is on ``resid_in`` in any cycle from r-10 to e.

A ``BAND_ENABLE`` write in cycle q changes the estimates from the pair that
enters the multiply in q+4, so a write in r-10 to r+244 would leave rows
corrected with two enable settings. Every write in the span counts, whatever
its value and even when the register keeps its value, while reads and packets
with other opcodes do not. Every kept block is therefore corrected with one
enable setting.

The new attempt starts in the cycle after the discarded attempt's last window
ends, and its own first basis row leaves ``corr_out`` in e+7. Retries and
continuous repeats follow the same rules with their own r and e. Only a
``STOP`` command ends the retries.

Each attempt takes ``RESID_DELAY`` as written by the packets up to cycle r-10,
so a write inside an attempt applies from the next one.

A ``BAND_DESKEW`` write to band b in cycle p clears the band's valids (see
Deskew), and band b's pairs leave ``corr_out`` invalid in cycles p+17 to
p+17+D, where D is the new ``DESKEW_CYCLES`` (to p+18+D with
``DESKEW_HALF``). An attempt whose basis window meets one of these cycles is
discarded by the valid rule. When they end before r or begin after r+255, the
rows all have one delay and the attempt is kept, unless the packet itself falls
in the residual window.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - opcode: 1 write, 2 read, every other value unknown
   * - [27:16]
     - register address
   * - [15:0]
     - write data (ignored by a read)

Every packet is answered by exactly one word on ``status_out``, in request
order. The response to the packet in cycle p is in cycle p+8, whatever the
address, so packets may come in every cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - status code
   * - [27:0]
     - read data, zero for writes and errors

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - UNKNOWN_ADDRESS
     - no register at the address; nothing changed
   * - 2
     - UNKNOWN_OPCODE
     - nothing changed, at any address and in any state
   * - 3
     - BAD_VALUE
     - write refused, the register keeps its value
   * - 4
     - BUSY
     - refused while the adaptation is initializing or running
   * - 5
     - READ_ONLY
     - write to a read-only register; nothing changed

A read returns the register as left by every earlier packet. Writes to unused
bits are ignored. Fields wider than the register read as zero.

Register map
------------

Registers kept in the top:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C4E00 + TAPS at metal revision 0, 0x14C4E00 + TAPS at revision 1
     - [23:0] identification (0x4C4E00 + TAPS), [27:24] METAL_REVISION
   * - 0x010 + b
     - BAND_DESKEW[b]
     - RW
     - 0x01
     - [4:0] DESKEW_CYCLES (1 to 31; 0 is BAD_VALUE), [5] DESKEW_HALF
   * - 0x020 + b
     - BAND_ENABLE[b]
     - RW
     - 0x3 (band 3: 0x1)
     - [0] INBAND_EN, [1] FOLD_EN (band 3: reads 0, a written 1 is ignored)
   * - 0x030 + b
     - CLIP_COUNT[b]
     - RO
     - 0
     - [15:0] cycles in which band b's valid corrected pair had a sample
       clamped, wraps at metal revision 0 and holds at 0xFFFF at revision 1
       (release 1.1)

Registers of the adaptation partition:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ADAPT_CTRL
     - RW
     - 0
     - [0] START (write 1; reads 0), [1] STOP (write 1; reads 0), [2] CONTINUOUS
   * - 0x101
     - RANGE
     - RW
     - 0
     - [2:0] active range, 0 to NRANGES-1; a written value (all 16 data bits) of NRANGES or more is BAD_VALUE
   * - 0x102
     - MU_SHIFT
     - RW
     - 20
     - [5:0] gradient shift, 0 to 39; a written value (all 16 data bits) above 39 is BAD_VALUE
   * - 0x103
     - RESID_DELAY
     - RW
     - 6
     - [7:0] cycles
   * - 0x104
     - ADAPT_STATUS
     - RO
     - 1
     - [2:0] STATE: 0 idle, 1 init, 2 capture, 3 correlate, 4 update, 5 load
   * - 0x105
     - DISCARD_COUNT
     - RO
     - 0
     - [15:0] captures discarded, wraps
   * - 0x106
     - DROP_COUNT
     - RO
     - 0
     - [15:0] updates dropped by a range change, wraps
   * - 0x107
     - UPDATE_COUNT
     - RO
     - 0
     - [15:0] updates written, wraps
   * - 0x108
     - COEF_HIGH
     - RW
     - 0
     - [11:0] bits [27:16] of the next coefficient write
   * - 0x400 + 64b + w
     - COEF[b][w]
     - RW
     - 0 after initialization
     - [27:0] word w of band b's coefficient bank

A write to a coefficient word stores ``{COEF_HIGH[11:0], data[15:0]}``. Range r
of a bank holds words ``4 x TAPS x r`` to ``4 x TAPS x r + 4 x TAPS - 1``, and
coefficient ``C[b][f][t][k]`` is word ``4 x TAPS x r + 2 x TAPS x f + TAPS x t + k``
(f: 0 in-band, 1 fold; t: 0 square, 1 cube; k: tap). Words past the last full
range exist and can be written and read, but are never loaded.

A register write to the adaptation partition takes effect in cycle p+5 for a
packet in cycle p. A write to a top register takes effect in cycle p+3, and
reaches the slices in cycle p+4.

Clip counters
~~~~~~~~~~~~~

``CLIP_COUNT[b]`` counts the cycles in which band b's pair in ``corr_out`` is
valid and either of its two samples was clamped by the saturation of the
corrected pair (Band path): a difference above +32767 or below -32768. A pair
with both samples clamped counts once. The count is 16 bits wide. At metal
revision 0 (``ID[27:24]``, releases 1.1 to 1.4) it wraps from 65535 to 0. At
metal revision 1 (release 1.4.1) it holds at 65535: a clamped pair that
arrives at 65535 leaves it there. It exists from release 1.1; release 1.0.1
answers these addresses with UNKNOWN_ADDRESS, so firmware can tell the two
apart by the status of one read.

- A read returns the count and leaves it unchanged: reading does not clear
  it. At revision 0 firmware takes the difference of two reads, modulo 2^16.
  At revision 1 the difference holds only while the later read is below
  65535, and a read of 65535 means 65535 pairs or more since the reset.
- A write, whatever its data, is answered READ_ONLY and changes nothing, as
  a write to ``ID`` is.
- A read packet in cycle p returns the number of clamped pairs that were in
  ``corr_out`` in cycles up to p+1, counted since the last reset. So a clamped
  pair in ``corr_out`` in the cycle of the read packet, or in the cycle after
  it, is in the answer, and one in cycle p+2 or later is not. Like every
  answer, it is in ``status_out`` in cycle p+8.
- Reset sets every count to 0. A clamped pair in ``corr_out`` in a cycle in
  which the logic is in reset (cycles c+4 to d+3, see Reset) is not counted.
- An invalid pair is never counted; its data are zero. Only the saturation
  of the corrected output counts, not the clamp of a residual or of an
  aligned sample before its terms are formed.

Metal revision
~~~~~~~~~~~~~~

``ID[27:24]`` is the metal revision of the layout. Each bit is wired in metal
to a tie-low or a tie-high cell, so a metal-only change can step it without
touching the base layers. Every release built from RTL reads 0, so ``ID``
reads 0x4C4E00 + TAPS as in earlier releases. Release 1.4.1, the first
metal-only change, reads 1, so its ``ID`` reads 0x14C4E00 + TAPS (0x14C4E02
at ``TAPS = 2``), and in it each ``CLIP_COUNT[b]`` holds at 65535
instead of wrapping to 0. Firmware reads ``ID`` once after reset to tell the
two apart.

Adaptation sequence
-------------------

After reset the partition initializes its four coefficient banks to zero,
which takes 64 cycles, then loads range 0 into the slices and commits it. Its
state reads 1 (init) and then 5 (load) meanwhile. Until that commit a
coefficient access is answered BUSY and has no effect; a START is answered
BUSY until the state is idle, from the fifth cycle after the commit (below).

START in the idle state latches RANGE and begins a capture. START in any other
state is answered BUSY. One sequence is: capture (with retries), correlate
(one pass over the 256 rows), update, load and commit. With CONTINUOUS set, a
new capture starts when the sequence's load has committed and settled (five
cycles after its commit). A RANGE write or a host write to the active range in
the commit cycle or the four after it restarts the load, and the new capture
follows that load instead. STOP ends a capture or
retry in progress and stops CONTINUOUS repeats; a correlate, update or load
that has begun completes.

Correlation forms, for every band b, filter f, term t and tap k except the
fold filter of band 3,

    G[b][f][t][k] = sum over n = 0 .. 511 of x_t[b][n-k] * e[b+f][n]

in a 40-bit accumulator, where n counts samples through the capture (two per
row), x_t[b][m] is term t of band b (zero for m < 0) and e[d][n] is the clamped
residual of band d. The update writes, for each such coefficient of the latched
range,

    C_new = clamp( C_old + (G >>> MU_SHIFT), -2^27, 2^27 - 1 )

where MU_SHIFT is the value at the start of the update, as written by the
packets up to cycle e+512 of the kept attempt. A later write applies to the
next update. The fold coefficients of band 3 are never updated. UPDATE_COUNT
counts each completed update.

Loads and commits
~~~~~~~~~~~~~~~~~

A load reads the 4 x TAPS words of the active range from each bank, sends them
to the slices' shadow registers, and then commits, which swaps every slice to
the new set in the same cycle. The state stays 5 (load) for four cycles after
each commit, until the first pair filtered wholly with the new set reaches
``basis_in``; a capture begins only after that, so every row of a capture and
its residual were made with the set of the latched range, and no commit takes
effect inside a capture. A load starts:

- at the end of every update;
- after every accepted RANGE write (a load in progress restarts with the new
  range before its commit);
- after every accepted host write to a word of the active range (a load in
  progress restarts, so the commit includes the written value).

Requests that meet on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Host accesses have the bank in the cycle that they reach it, ahead of the
update and the load, so a response is never delayed. The update, load and
initialization wait for that cycle.

- A host write and an update on the same word: if the host write reaches the
  bank after the update has read the word and before it writes it back, the
  update does not write that word and the host's value stays. Otherwise the
  later write wins, and an update that reads the host's value adds to it.
- A host read during an update returns the word before or after its update,
  according to which reached the bank first; the order between them is free.
- A host write and a load: the load restarts after the write, as above, so the
  committed set holds the host's value.
- A host write to the active range during a capture changes the bank only.
  Its load waits for the load at the end of the sequence, so the slices keep
  their set through the capture, and the update adds to the host's value.
- A RANGE write between START and the first write of the update drops the
  update: no word is written, DROP_COUNT counts it, and the load of the new
  range follows. For a continuous repeat the span begins in cycle r-9 of its
  first attempt. A RANGE write after the update's first write lets the update
  complete on the latched range; the load of the new range follows it.
- A configuration beat inside the residual window discards the capture
  attempt, and so does a ``BAND_ENABLE`` write from r-10 to e, as above.

Reset
-----

``rst_n`` is synchronized by two register stages in the top and passes through
two more before it reaches the logic of any level, so every level enters and
leaves reset in the same cycle. With ``rst_n`` low in cycle c (set up to the
edge that ends it), the logic is in reset from cycle c+4, and every valid
output is low from cycle c+5. With ``rst_n`` high again in cycle d, the logic
leaves reset after cycle d+3: the first band pair and the first packet that
are accepted are those in cycle d+4. Because ``rst_n`` is asynchronous, a
change that misses the set-up window moves both by one cycle.

The minimum reset is three cycles of ``clk`` with ``rst_n`` low, with the clock
running. It clears every pipeline, the valid shift registers, the status
stream and the adaptation sequence. The SRAM contents are not cleared. The
coefficient banks are initialized after every reset, so a reset also returns
the slices to the zero set. Reset clears the slices' coefficient sets, so the
pairs accepted after a reset are filtered with the zero set.
