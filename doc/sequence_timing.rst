Adaptation sequence timing
==========================

The adaptation partition (``adaptation``) runs every step of its sequence at a
fixed cycle offset from its own ports, moved only by host accesses to the
coefficient banks. We count cycles as the Lockhart-NLC interface does: a value
"in cycle c" is sampled by the edge that ends cycle c, and a register loaded in
cycle c shows its new value in cycle c+1. All figures are for
``TAPS`` = 2. Where a figure depends on ``TAPS`` it is also given in terms of
``SW = 4 x TAPS``, the words of one band's set (8 here).

Terms
-----

We use these names throughout.

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - t
     - cycle of a packet on ``cfg_in`` (``cfg_in_valid`` high)
   * - Y = t+2
     - register cycle of that packet: its register is read and written in
       this cycle, so a write shows from Y+1
   * - bank cycle
     - cycle in which a coefficient SRAM has its inputs (enable, address,
       write data) from its input registers; a read's data are in the macro's
       output in the next cycle
   * - s
     - ``cfg_in`` cycle of an accepted START
   * - A
     - first cycle of a capture attempt, the ``basis_in`` cycle of its row 0
   * - RD
     - RESID_DELAY as latched at A
   * - E = A + RD + 255
     - ``resid_in`` cycle of the attempt's last residual row; for a START,
       E = s + 257 + RD
   * - C
     - cycle in which ``coef_out_commit`` is high
   * - K = C+4
     - settle cycle of that commit: the last cycle of its state 5

Register access
---------------

Every ``cfg_in`` beat in cycle t is answered on ``cfg_out`` in cycle t+4. The
four ``cfg_in`` ports go straight into a register at the port, and every step
below works from that register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - packet on ``cfg_in``
   * - t+1
     - packet in the port register; a coefficient access is accepted or
       refused here
   * - t+2 (Y)
     - register read and write; a coefficient access has its bank cycle
   * - t+3
     - a write shows in the register; bank read data leave the macro
   * - t+4
     - response on ``cfg_out``

Read-only registers (ADAPT_STATUS and the three counters) return their value
in cycle Y. A coefficient write stores ``{COEF_HIGH, cfg_in_data}`` with
COEF_HIGH as left by every earlier packet, the packet in cycle t-1 included.

A coefficient access (read or write) is refused with BUSY when its cycle t+1
is earlier than the commit C0 of the load that ends initialization, and is
accepted from t = C0-1 on. An accepted coefficient access owns bank cycle t+2
on all four banks, whichever bank it addresses. We call that a host cycle and
every other bank cycle free.

ADAPT_CTRL writes are handled as follows:

- START = 1 with the state idle in cycle Y begins a sequence (A = Y) and
  writes CONTINUOUS, and the STOP bit of that write is ignored. The state is
  idle only from K+1 of the last commit (see "Settle"), so a START in register
  cycle C to K is BUSY;
- START = 1 in any other state is answered BUSY and changes nothing, not even
  CONTINUOUS;
- START = 0 writes CONTINUOUS, and STOP = 1 acts in cycle Y as described under
  "Stop".

RANGE takes ``cfg_in_data[2:0]``, and a write whose whole 16-bit value is
NRANGES or more is BAD_VALUE. MU_SHIFT takes ``[5:0]``, and a write whose whole
value is above 39 is BAD_VALUE. Writes to 0x104 to 0x107 are READ_ONLY, and
addresses 0x109 to 0x1FF are UNKNOWN_ADDRESS for reads and writes.

Reset and initialization
------------------------

The partition registers its ``rst_n`` port once. Let R be the first cycle in
which the ``rst_n`` port is high after a reset, and F = R+1 the first cycle
out of reset. While ``rst_n`` is low, and in R, ADAPT_STATUS reads 1 (init).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Relative to R
     - Step
     - ADAPT_STATUS
   * - up to F-1
     - up to R
     - reset
     - 1
   * - F+1+w, w = 0 to 63
     - R+2 to R+65
     - bank cycle of the zero write to word w of all four banks
     - 1
   * - F+64
     - R+65
     - load begins
     - 5
   * - F+65+j, j = 0 to SW-1
     - R+66 to R+73
     - bank cycle of the load read of word j of the active range
     - 5
   * - F+67+j
     - R+68 to R+75
     - ``coef_out`` beat j
     - 5
   * - C0 = F+75
     - R+76
     - ``coef_out_commit``; coefficient accesses accepted from ``cfg_in``
       cycle C0-1 on
     - 5
   * - C0+1 to C0+4
     - R+77 to R+80
     - settle; the last of them is K0 = F+79
     - 5
   * - F+80
     - R+81
     - idle; START accepted from register cycle F+80 (``cfg_in`` cycle F+78)
     - 0

With any ``TAPS``, C0 = F + 67 + SW and K0 = C0 + 4. No host cycle can fall inside the
initialization, because coefficient accesses are refused until C0. A RANGE
write with register cycle up to F+63 changes only the range that the load
reads. From F+64, with the state 5, it restarts the load as described under
"Loads", which moves C0 later.

Capture
-------

For START in cycle s the first attempt begins at A = s+2. RANGE and
RESID_DELAY are latched at A, with their values in cycle A (so a write in
register cycle s+1, from a packet in cycle s-1, is included).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - ADAPT_STATUS
   * - s+2 = A
     - START in its register cycle, basis row 0 on ``basis_in``
     - 0
   * - A+i, i = 0 to 255
     - basis row i on ``basis_in``
     - 2 from A+1
   * - A+RD+i, i = 0 to 255
     - residual row i on ``resid_in``
     - 2
   * - E = A+RD+255
     - last residual row
     - 2
   * - E+1
     - verdict on the attempt
     - 2

An attempt is discarded when any basis row has a bit of ``basis_in_valid``
low, any residual row has ``resid_in_valid`` low or ``resid_in_config`` high,
or a BAND_ENABLE write is on ``resid_in`` in any cycle from A-4 to E (see
"Enable writes"). The verdict is taken in E+1:

- discarded: DISCARD_COUNT shows the increment from E+2, and the next attempt
  begins at A' = E+1 with RD' = RESID_DELAY in cycle E+1, so its last residual
  row is E' = E + 256 + RD'. The state stays 2 and RANGE is not latched again;
- kept: the correlate pass begins, with the state 3 from E+2.

Enable writes
~~~~~~~~~~~~~

A BAND_ENABLE write is a configuration beat on ``resid_in`` with opcode 1
(``resid_in_data[31:28]``) and an address of 0x020 to 0x023
(``resid_in_data[27:18]`` = 0x008). A write whose beat is in cycle q changes the
estimates from the pair multiplied in q+3, whose terms are on ``basis_in`` in
q+5, so a write from A-4 to A+250 leaves the attempt with rows corrected with
two enable settings. The rule takes the whole span from A-4 to E, and every
write in it discards the attempt, whatever its value and even when it leaves
the register as it was. Reads and packets with other opcodes do not count.

- The beat of the START itself is on ``resid_in`` in A-3, so a BAND_ENABLE
  write in the packet just before the START discards the first attempt.
- A retry begins at A' = E+1, so a write in E-3 to E discards both the attempt
  that ends in E and the retry.
- A continuous attempt begins at A = K+1, so a write in K-3 to K counts
  against it.

The partition registers the opcode and address at the port and decodes them
a cycle later, and in A it takes the decoded beats of A-4 to A-1. A write in E
is decoded only in E+1, after the verdict is formed, but as a configuration
beat inside the residual window it discards the attempt there.

Correlate, update and load
--------------------------

The pass reads residual and basis row i in cycle E+2+2i and holds each row for
two cycles, one per sample. Sample n of the capture reaches the accumulators
in cycle E+n+7, so the last one (n = 511) is in them from E+518. The host has
no access to the capture banks, so the pass never moves.

The update then reads word j (j = 0 to SW-1) of the latched range in all four
banks, and afterwards writes word j back, a step per free bank cycle. MU_SHIFT
is latched with its value in cycle E+516. The fold words of band 3 are read
but never written. The load that follows reads word j of the active range
(RANGE in the cycle before each read's bank cycle) and sends it as beat j.

With no host cycle and no dropped update, at TAPS = 2:

.. list-table::
   :header-rows: 1

   * - Cycle
     - With any TAPS
     - Step
     - ADAPT_STATUS
   * - E+2
     - E+2
     - first row read of the pass
     - 3
   * - E+512
     - E+512
     - last row read (row 255)
     - 3
   * - E+517
     - E+517
     - update begins
     - 4
   * - E+518 to E+525
     - E+518+j
     - bank cycle of the read of word j
     - 4
   * - E+526 to E+533
     - E+518+SW+j
     - bank cycle of the write of word j
     - 4 (5 in E+533)
   * - E+533
     - E+517+2SW
     - UPDATE_COUNT shows the increment; load begins
     - 5
   * - E+534 to E+541
     - E+518+2SW+j
     - bank cycle of the load read of word j
     - 5
   * - E+536 to E+543
     - E+520+2SW+j
     - ``coef_out`` beat j (``coef_out_index`` = j)
     - 5
   * - E+544
     - E+520+3SW
     - ``coef_out_commit`` (C)
     - 5
   * - E+545 to E+548
     - E+521+3SW to E+524+3SW
     - settle (K = E+548)
     - 5
   * - E+549
     - E+525+3SW
     - idle, or the next attempt's A with CONTINUOUS
     - 0 or 2

Host cycles
~~~~~~~~~~~

The update, the load and the initialization take bank cycles in order, each
step in the first free bank cycle after the one before. The update's first
step may take E+518 at the earliest. Each host cycle that falls where a step
would have gone moves that step and every later one by one cycle, with its
beat and the commit. The pass and the capture are never moved.

The update's steps after a host cycle keep their order, so the read of word j
is always before its write. The state changes to 5 in the bank cycle of the
last write, and the load's first read takes the first free bank cycle after
it.

A host write to word j of the latched range in bank b, whose bank cycle X
lies after the update's read of word j and before its write of word j, keeps
the host's value: the update leaves word j of bank b unwritten. A host write
before the read is read and added to, and one after the write overwrites the
update's value. A host read returns the word as it is in its bank cycle.

Dropped update
~~~~~~~~~~~~~~

A drop is decided in the cycle before the bank cycle that the first write
would take, called D here (E+525 with no host cycle). The update is dropped
when an accepted RANGE write has its register cycle Y between A (of the
attempt begun by START or by CONTINUOUS) and D, both included. Then:

- no word is written; DROP_COUNT shows the increment from D+1, UPDATE_COUNT is
  unchanged;
- the state is 5 from D+1, and the load of the new range takes the first free
  bank cycle from D+2 on (E+527 with no host cycle), with its beats two cycles
  after each read and its commit three cycles after the last read (E+537).

A RANGE write in register cycle D+1 or later lets the update complete on the
latched range, and the load that follows reads the new range.

Loads
~~~~~

Each load read of word j with bank cycle X gives beat j on ``coef_out`` in
X+2, and the commit is in X+3 after the read of word SW-1.

A load is restarted by an accepted RANGE write, or by an accepted host write
to a word of the active range (RANGE in the register cycle), with register
cycle Y, while the state is 5 (load) or 0 (idle):

- no load read has bank cycle Y+1; reads already begun still give their beats,
  the last of them by Y+2;
- the restarted load's word 0 takes the first free bank cycle from Y+2 on, so
  its first beat is in Y+4 or later, and with no host cycle the commit is in
  Y+4+SW (Y+12);
- a commit that had not yet appeared by cycle Y is cancelled;
- from idle the state reads 5 from Y+1.

A trigger in the commit cycle itself or in its settle (Y = C to K) comes after
the commit and restarts the load in the same way; the commit's settle ends
without effect, and what it would have begun (the idle state or a continuous
attempt) follows the restarted load's own settle instead.

The same triggers while the state is 2, 3 or 4 are held and served by the load
that ends the sequence. A trigger while the state is 1 (init) is served by the
initialization's own load, which always reads the active range.

Settle
~~~~~~

A committed set reaches the slices' ``coef_in_commit`` in C+1, through one
register in the top, and is used for the pairs that enter the coefficient
multiply from C+3. The pair multiplied in cycle m has its terms on
``basis_in`` in m+2, and its corrected pair is the one whose residual the
recombiner returns. So C+5 is the first ``basis_in`` cycle whose row, and the
residual that goes with it, were made wholly with the new set. The state
therefore stays 5 for the four cycles after every commit (the settle, C+1 to
K = C+4) and a capture can begin at A = K+1 = C+5 at the earliest.

Since every load trigger in state 2, 3 or 4 is held until the sequence's own
load, and a START is accepted only in the idle state, the slices use one set
through every capture: the set of the latched range as committed before A. No
commit takes effect inside a capture.

Continuous capture
~~~~~~~~~~~~~~~~~~

With CONTINUOUS set in the settle cycle K of a sequence's load (the load at
the end of its update or after its dropped update, or a load that restarted
one of these before its settle ended), and no STOP since its START, the next
attempt begins at A = K+1 = C+5, with the state 2 from A. RANGE and
RESID_DELAY are latched again at A, and the drop rule starts again from A. The
commit of a load that only followed a RANGE write or a host write in the idle
state starts no capture.

Stop
----

A STOP acts in its register cycle Y.

- State 2 (including Y = E+1 and Y = A of a continuous attempt): the capture
  ends without a verdict and without a count. The state is 0 from Y+1, or 5
  when a load trigger was held, with the load's first read in the first free
  bank cycle from Y+2 on.
- State 3, 4 or 5 of a sequence, its settle included: the sequence completes
  and no continuous attempt follows it.
- Idle or init: no effect.

ADAPT_STATUS
------------

ADAPT_STATUS, read by a packet in cycle t, gives the state in cycle t+2.

.. list-table::
   :header-rows: 1

   * - Cycles
     - State
   * - reset to F+63
     - 1 (init)
   * - F+64 to K0 = C0+4
     - 5 (load)
   * - A of a START (its register cycle)
     - 0 (idle)
   * - A+1 to E+1 of the last attempt, or A to E+1 for a continuous attempt
     - 2 (capture)
   * - E+2 to E+516
     - 3 (correlate)
   * - E+517 to the cycle before the last write's bank cycle, or to D
     - 4 (update)
   * - the last write's bank cycle (or D+1) to K = C+4
     - 5 (load)
   * - K+1 on
     - 0, or 2 with CONTINUOUS
   * - Y+1 to K = C+4 for a load from idle
     - 5 (load)

Counters
--------

.. list-table::
   :header-rows: 1

   * - Counter
     - First cycle that shows the increment
   * - DISCARD_COUNT
     - E+2 of the discarded attempt
   * - DROP_COUNT
     - D+1
   * - UPDATE_COUNT
     - bank cycle of the update's last write

Top registers and clip counters
-------------------------------

The top's own registers (ID, BAND_DESKEW, BAND_ENABLE and, from release 1.1,
CLIP_COUNT) are read and written in the top, not in this partition, but their
answers share ``status_out`` with the partition's, so their timing is given
here too. For a packet on ``resid_in`` in cycle p:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - p
     - packet on ``resid_in``
   * - p+1
     - packet in the top's link register; a packet for this partition is
       forwarded to its ``cfg_in`` (t = p+2)
   * - p+2
     - packet in the top's decode register: top register read and write
   * - p+3
     - a write shows in the top register (and at the slices in p+4)
   * - p+3 to p+6
     - the top's answer waits in its answer delay, beside the partition's
       own steps t to t+4
   * - p+7
     - answer in the top's response register
   * - p+8
     - answer in ``status_out``

A clamped pair of band b in ``corr_out`` in cycle c raises the band's clip
flag in cycle c, and its count shows the pair from cycle c+1. The count that
a read samples in its cycle p+2 therefore holds every clamped pair in
``corr_out`` up to cycle p+1. A write to CLIP_COUNT is answered READ_ONLY in
p+8 and changes nothing; a read does not clear the count.
