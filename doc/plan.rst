AISD decoder specification
==========================

The AIS burst decoder (level ``aisd``) decodes AIS bursts for a space receiver. The front end
delivers Doppler-corrected burst candidates at one complex sample per symbol. A loader places
each burst of up to 256 symbols in a free decoder engine. Each engine runs a soft demodulator and
a frame decoder that exchange extrinsic values for up to six iterations, checks the CRC-16 after
every iteration and stops as soon as it passes. A packer sends each decoded message on a 32-bit
AXI4-Stream. An APB3 slave sets the iteration cap and reads the counters.

The block is built on IHP SG13G2 with ``clk`` at 134.4 MHz (7.440 ns), twice the converter's
67.2 Msps, and ``pclk`` at 50 MHz for APB. The ports, the message format and the register map are
given in the interface specification. This document gives the algorithm exactly, the units, the
schedule and the physical plan.

Block diagram
-------------

.. code-block:: text

   smp_* --> aisd_loader --+--> u_engine_0 --+--> aisd_packer --> msg_*
                           +--> u_engine_1 --+
                           +--> u_engine_2 --+
   apb_* --> aisd_regs (pclk) <== handshake ==> aisd_regs (clk side): cap, enable, counters

Each engine holds ``aisd_seq``, ``aisd_demod``, ``aisd_frame``, ``aisd_check``, three clock
gates and five SRAM macros.

========================  =====================================================================
Unit                      Function
========================  =====================================================================
``aisd_loader``           accepts sample words, picks a free engine, writes the burst into its
                          sample macro, hands over length, tag and burst number
``aisd_engine``           one burst at a time: sequencer, demodulator, frame decoder, check,
                          five macros, three clock gates
``aisd_seq``              phase sequencer, addresses, iteration count, early stop
``aisd_demod``            eight-state max-log forward-backward pass over the GMSK phase trellis,
                          soft flag search
``aisd_frame``            six-state max-log forward-backward pass over the run of ones
``aisd_check``            destuffing and CRC-16 between the flags, payload words
``aisd_packer``           round robin over finished engines, header and payload words, two-entry
                          output buffer
``aisd_regs``             APB3 slave (``pclk``), configuration and counters (``clk``), the
                          handshake between them
``aisd_sram_256x32``,     macro wrappers with the read-data capture register
``aisd_sram_256x48``,
``aisd_sram_256x16``
``aisd_icg``              clock gate (``sg13g2_slgcp_1``) with test enable
``aisd_sync``             two-flop synchronizer
``aisd_rst_sync``         reset synchronizer, asserted asynchronously, bypassed in test mode
========================  =====================================================================

Number formats
--------------

Samples, metrics and soft values are two's complement. ``a >>> n`` is an arithmetic shift right
(rounding towards minus infinity). ``sat8(v)`` clamps ``v`` to [-128, 127]. ``wrapW(v)`` is ``v``
modulo 2\ :sup:`W`; ``sextW(v)`` reads a ``W``-bit word as signed. State metrics are kept as
``wrapW`` of exact integers, with ``W`` = 11 in the demodulator and 8 in the frame decoder. All
other arithmetic below is exact; the widths given are wide enough for it.

Burst and symbols
-----------------

A burst is ``N`` sample words (1 <= ``N`` <= 256), symbol ``k`` = 0 to ``N`` - 1. Sample ``k``
gives ``I_k`` and ``Q_k`` (10 bits each). The decoder works on ``i_k = I_k >>> 4`` and
``q_k = Q_k >>> 4`` (range -32 to 31). Data bit ``b_k`` is the AIS bit of symbol ``k`` after NRZI
decoding: ``b_k`` = 0 when the NRZI level changes at symbol ``k``, 1 when it does not.

Soft values passed between the passes are 8-bit:

* ``x_k``, demodulator to frame decoder (extrinsic macro bits 7:0);
* ``y_k``, frame decoder to demodulator (extrinsic macro bits 15:8).

In the first iteration the demodulator uses ``y_k`` = 0 and does not read the extrinsic macro,
whose contents are undefined after reset and between bursts.

Demodulator
-----------

Trellis
~~~~~~~

The phase trellis has eight states ``s = 4u + p``. ``p`` (0 to 3) is the carrier phase in quarter
turns at the start of the symbol; ``u`` is the NRZI level, with ``d = +1`` for ``u`` = 0 and
``d = -1`` for ``u`` = 1. The branch from ``(p, u)`` with data bit ``b`` goes to ``(p', u')``:

* ``u' = u`` when ``b`` = 1, ``u' = 1 - u`` when ``b`` = 0;
* ``d'`` is the level of ``u'``, and ``p' = (p + d') mod 4``.

The branch's expected sample lies at phase ``e * pi/4`` with ``e = (2p + d') mod 8`` (odd), which
is the symbol-centre phase of MSK. Its correlation with the sample is

=====  =================
``e``  ``c``
=====  =================
1      ``i_k + q_k``
3      ``-i_k + q_k``
5      ``-i_k - q_k``
7      ``i_k - q_k``
=====  =================

The branch metric is ``g_k(s, b) = c + b * a_k`` with the a-priori term ``a_k = y_k`` (-128 to
0), the frame decoder's extrinsic value at full weight. Both are in the units of ``x_k``. Each state has two successors and two predecessors; the predecessors of ``(p', u')``
are ``(p' - d', u')`` with ``b`` = 1 and ``(p' - d', 1 - u')`` with ``b`` = 0.

Since ``p`` changes by one every step, the trellis falls into two halves that never meet. At step
``k``, half ``h`` holds the four states with ``p = (k + h) mod 2``. The halves are the two phase
hypotheses that a quarter-turn ambiguity of the carrier leaves; a half-turn is absorbed by NRZI.

Recursions
~~~~~~~~~~

Forward, ``k`` = 0 to ``N`` - 1, with ``A_0(s) = 0``::

   A_{k+1}(s') = max over the two branches (s, b) into s' of  A_k(s) + g_k(s, b)

Backward, ``k`` = ``N`` - 1 down to 0, with ``B_N(s) = 0``::

   B_k(s) = max over b of  B_{k+1}(s'(s, b)) + g_k(s, b)

Each recursion is one add-compare-select (ACS) step a cycle. The metric registers hold
``wrap11`` of the values above. Candidates are compared modulo 2048: ``m1`` is taken over ``m0``
when ``sext11(wrap11(m1 - m0)) > 0``, which gives the exact larger value while the two candidates
lie less than 1024 apart (see metric spread below). Forward metric ``A_k`` is stored at address
``k``.

Half selection
~~~~~~~~~~~~~~

At the end of the forward recursion the decoder takes the half with the larger best metric::

   D = max over half 0 of A_N  -  max over half 1 of A_N     (exact)
   c = 0 when D >= 0, else 1

The maximum of a half is taken modulo 2048 (the half's spread is at most 512). ``D`` is exact
and is built outside the ACS loop from the step-to-step change of each half's maximum, which is
within -192 to 64 each step, summed in a 17-bit register. A new ``c`` is chosen in every forward
recursion and used by the backward recursion that follows.

Soft output
~~~~~~~~~~~

At step ``k`` of the backward recursion, for the four states ``s`` of half ``c`` at step ``k``
and their successors in half ``c`` at step ``k + 1``::

   A'(s)  = sext11(wrap11(A_k(s) - A_k(r)))          r  = (p = (k + c) mod 2, u = 0)
   B'(s') = sext11(wrap11(B_{k+1}(s') - B_{k+1}(r')))  r' = (p = (k + 1 + c) mod 2, u = 0)
   S(s, b) = A'(s) + g_k(s, b) + B'(s'(s, b))
   L_k = max over b = 1 of S  -  max over b = 0 of S
   x_k = sat8(L_k - a_k)

Each ``S`` fits in 12 bits and is exact, and ``L_k`` in 13. ``x_k`` goes to the frame
decoder.

Flag search
~~~~~~~~~~~

The flags are found on the soft values of the same pass, while the backward recursion produces
them, so that every frame pass has a window and the flags' own bits never need to be decided
right. The flag 01111110 is a palindrome, so its cost does not depend on the direction of the
search. For ``k`` = 0 to ``N`` - 7 the cost of reading a flag at ``k`` to ``k + 7`` is::

   cost_k = min(255, sum over j = 0 to 7 of  max(0, -x_{k+j})  for flag bit j = 1
                                             max(0,  x_{k+j})  for flag bit j = 0)

which is zero when the signs of ``x`` spell the flag. ``x_N``, beyond the burst, is taken as 0,
so that a burst may end on the end flag's sixth one. The search takes the start flag at ``s``
and the end flag at ``e``, with ``e >= s + 8``, that give the lowest ``cost_s + cost_e``. On a
tie it takes the smallest ``s``, then the smallest ``e``. It gives ``fs = s + 7`` (the start
flag's last bit) and ``fe = e`` (the end flag's first bit). A burst of fewer than 15 symbols has
no pair, and then no flags.

In the backward order this needs an 8-deep window of soft values that starts as zeros, one
register set for the best end so far, fed with ``cost_{k+8}`` from an 8-deep delay line and
replaced when the new cost is lower or equal, and one for the best pair, replaced when
``cost_k`` plus the best end's cost is lower or equal. The
flags are published at the end of the backward recursion and hold until the next one ends.

Frame decoder
-------------

The frame trellis has six states ``r`` = 0 to 5, the run of ones since the last zero. A zero goes
to state 0. A one goes from ``r`` to ``min(r + 1, 5)``, except that inside the rule window a one
from state 5 has no branch. The window is the open interval between the flags that the flag
search of the same iteration's demodulator pass found: ``fs < k < fe``. A burst without flags has
no window.

The branch metric is ``v_k`` for a one and 0 for a zero, with ``v_k = x_k >>> 3`` (-16 to 15).
The recursions are those of the demodulator with ``A_0(r) = 0`` and ``B_N(r) = 0``, modulo 256
(``W`` = 8); the compare takes ``m1`` when ``sext8(wrap8(m1 - m0)) > 0``. State 0 takes the
maximum of six candidates, states 1 to 4 have one, state 5 has two (one inside the window).

Soft output at step ``k`` of the backward recursion::

   A'(r) = sext8(wrap8(A_k(r) - A_k(0)))
   B'(r) = sext8(wrap8(B_{k+1}(r) - B_{k+1}(0)))
   L_k  = max over allowed ones  of  A'(r) + v_k + B'(min(r + 1, 5))
        - max over r             of  A'(r) + B'(0)
   y_k  = sat8(8 * (L_k - v_k))
   h_k  = 1 when x_k + 8 * (L_k - v_k) > 0, else 0

``h_k`` is the iteration's hard decision of data bit ``k``, taken from the a-posteriori value in
the units of ``x`` so that the three bits that ``v_k`` drops still count. Without a window
``L_k = v_k``, ``y_k`` = 0 and ``h_k`` is the sign of ``x_k``, so the frame pass adds information
only where the stuffing rule binds. Since the rule only forbids ones, ``y_k`` is never positive.

Metric spread and input scaling
-------------------------------

Modulo normalization needs every pair of compared values to lie less than half the modulus
apart. Let ``G`` be the largest difference between two branch metrics of one step.

* Demodulator: ``c`` lies in [-64, 64] and ``a_k`` in [-128, 0], so ``g`` lies in [-192, 64] and
  ``G`` <= 256. Every state of a half is reached from any state of that half in two steps, so the
  state spread within a half is at most ``2G`` = 512, and two candidates of one ACS differ by at
  most ``3G`` = 768 < 1024. ``A'`` and ``B'`` lie within +-512, so ``S`` lies in [-1216, 1088].
* Frame decoder: ``G`` = ``|v_k|`` <= 16. Every state is reached from any state in six steps (a
  zero is always allowed), so the state spread is at most ``6G`` = 96 and candidates differ by at
  most ``7G`` = 112 < 128.

These bounds set the input scaling and the widths: samples shifted right by 4, the frame
decoder's input by 3, and 11-bit demodulator metrics, so that the a-priori value enters the
demodulator at full weight. Full-scale samples (``I``, ``Q`` at -512) give ``i``, ``q`` =
-32 and stay within them. The reference model asserts both bounds, the state spread and the
candidate difference, at every step of every recursion.

Check
-----

The check reads the hard decisions two a word, ``h_{2j}`` from bit 20 and ``h_{2j+1}`` from bit
21 of sample word ``j``, for ``j`` = 0 to ``ceil(N/2) - 1``, bit ``2j`` first. It takes the flags
``fs`` and ``fe`` of the iteration whose decisions it reads, and uses only the bits strictly
between them, so a flag bit that is still wrong does not stop a frame. Each bit ``h`` at index
``n`` with ``fs < n < fe`` passes through this machine, which starts with ``ones`` = 0,
``crc`` = 0xffff and ``count`` = 0:

.. code-block:: text

   if ones == 5 and h == 1:   six ones inside the frame, abort, no further bits
   elif ones == 5:            stuffed zero, dropped, ones = 0
   else:                      ones = h ? ones + 1 : 0; crc takes h; count = count + 1;
                              h enters the payload delay

The CRC is the HDLC CRC-16 (reflected polynomial 0x8408, initial value 0xffff), one bit at a
time::

   f = crc[0] xor bit;  crc = crc >> 1;  if f: crc = crc xor 0x8408

At ``n = fe`` the check passes when there was no abort, ``crc`` = 0xf0b8, the payload length
``P = count - 16`` is a multiple of 8, and 8 <= ``P`` <= 224. It fails otherwise, and when the
burst has no flags. The destuffed bits pass a 16-bit delay, so that the frame check sequence
never leaves it. The bit leaving the delay as the ``m``-th is payload bit ``m``, which is bit ``m
mod 32`` of payload word ``m div 32``. Payload words are written to addresses 0 to 6 of the frame
macro, bits 31:0, bits 47:32 zero, and the bits of the last word above ``P`` are zero. Bits with
``m`` >= 224 are not written, since such a frame fails.

Iterations
----------

An iteration is a demodulator pass then a frame pass, each a forward recursion and a backward
recursion over the ``N`` symbols. The iteration cap (1 to 6) is sampled when the burst is handed
to the engine, so a configuration write never changes a burst in progress.

#. Iteration 1: demodulator forward and backward with ``y`` = 0, the flag search in the
   backward recursion, then a frame pass with the window between the flags found; the frame
   backward recursion writes ``h_k``.
#. Iteration ``i`` >= 2: during the demodulator forward recursion the check scans the hard
   decisions of iteration ``i - 1`` between the flags of iteration ``i - 1``. If it passes, the
   burst ends at once with ``i - 1`` iterations used. Otherwise the iteration goes on as the
   first, with the a-priori values that the last frame pass wrote.
#. After the frame pass of the iteration at the cap, a final check scan follows. A pass gives a
   message with ``cap`` iterations used; a failure ends the burst as failed, counted and not sent.

The message of a passing burst is its header word then ``ceil(P/32)`` payload words (see the
interface specification).

Memories
--------

Each engine has five single-port macros with bit masks. A mask bit of 1 enables the write of that
data bit. ``A_DLY`` is tied to 1, the BIST port is tied off and unused mask bits are 1.

============  ===================================  ==============================================
Instance      Macro                                Word at address ``k``
============  ===================================  ==============================================
sample        ``RM_IHPSG13_1P_256x32_c2_bm_bist``  19:0 ``{Q_k, I_k}``; 20 ``h_{2k}``; 21
                                                   ``h_{2k+1}``; 31:22 zero
demod A       ``RM_IHPSG13_1P_256x48_c2_bm_bist``  ``A_k(s)`` of ``s`` = 0 to 3 at bits
                                                   ``11s+10:11s``; 47:44 ``y_k`` bits 7:4
demod B       ``RM_IHPSG13_1P_256x48_c2_bm_bist``  ``A_k(s)`` of ``s`` = 4 to 7 at bits
                                                   ``11(s-4)+10:11(s-4)``; 47:44 ``y_k`` bits 3:0
frame         ``RM_IHPSG13_1P_256x48_c2_bm_bist``  ``A_k(r)`` at bits ``8r+7:8r``; or payload word
                                                   ``k`` (``k`` <= 6) in 31:0
extrinsic     ``RM_IHPSG13_1P_256x16_c2_bm_bist``  7:0 ``x_k``; 15:8 ``y_k``
============  ===================================  ==============================================

Each macro is accessed at most once a cycle. The schedule:

==========================  ==================  ================  ===========  =============
Phase (``k`` order)         sample              demod A, B        frame        extrinsic
==========================  ==================  ================  ===========  =============
load                        write ``k``
demod forward (rising)      read ``k``, check   write ``A_k``,    write        read ``y_k``
                                                write ``y_k``     payload      (15:8, from
                                                                  (check)      iteration 2)
demod backward (falling)    read ``k``          read ``k``                     write ``x_k``
frame forward (rising)                          write ``x_k``     write        read ``x_k``
                                                in A 47:40        ``A_k``
frame backward (falling)    write ``h_k``       read A 47:40      read ``k``   write ``y_k``
                            (word ``k/2``)
final check                 read 0 to                             write
                            ``ceil(N/2)-1``                       payload
pack                                                              read 0 to 6
==========================  ==================  ================  ===========  =============

The frame pass writes ``x_k`` over demod A bits 47:40, which hold ``y_k`` bits 7:4 and the top
of ``A_k(3)`` during the demodulator pass. Both are dead by then, since the next forward recursion
writes every word again before the backward recursion reads it.

No result depends on a macro's contents before they are written for the current burst: the
demodulator reads ``y`` only from iteration 2, after the frame backward recursion of iteration 1
wrote every ``y_k``, and the check reads the hard decisions only after a frame backward recursion
wrote every ``h_k`` of the burst.

Read data is registered at the macro's pins before any logic, because clock to output is 5.3 to
5.5 ns at the slow corner. An address presented in cycle ``t`` gives data in the capture register
in cycle ``t + 2``.

Cycle budget
------------

One recursion takes ``N`` cycles plus a turn of at most 8 cycles, in which the pipeline of the
previous recursion drains (read, capture, branch metrics, ACS, staging register, write; the soft
output adds three stages in the backward recursions).

=========================================  =========
Step, at ``N`` = 256 and a cap of 6          Cycles
=========================================  =========
one recursion, with the turn                 264
24 recursions                                6,336
final check scan                             136
pack (header and up to 7 payload words)      16
last sample to ``msg_tlast``                 about 6,490 (limit 6,600)
with loading and release (turnaround)        about 6,760 (limit 6,900)
=========================================  =========

Three engines then take 3 x 134.4 MHz / 6,760, about 59,600 bursts a second, against the 58,000
required and the 30,000 the beams deliver.

Engine interfaces
-----------------

The units inside an engine meet on these signals. All are in the ``clk`` domain; pulses last one
cycle.

Sequencer tokens
~~~~~~~~~~~~~~~~

The sequencer issues one recursion step a cycle: the macro reads of step ``k`` in cycle ``t``,
and in cycle ``t + 2``, aligned with the read data, a token to the datapath:

=================  =====  ==========================================================
Signal             Width  Meaning
=================  =====  ==========================================================
``tok_valid``      1      a step
``tok_dir``        1      0 forward (``k`` rising), 1 backward
``tok_k``          8      symbol index
``tok_first``      1      first step of the recursion (loads the initial metrics)
``tok_last``       1      last step of the recursion
``tok_apri``       1      demodulator: the a-priori read is valid (iteration 2 on)
``tok_window``     1      frame decoder: ``k`` lies inside the rule window (``fs < k < fe``)
=================  =====  ==========================================================

``aisd_demod`` and ``aisd_frame`` each take their own token (``dm_tok_*``, ``fr_tok_*``), carry
``tok_k`` down their pipelines and issue their macro writes with the address themselves. Each has
a ``busy`` output that is high while a token is in its pipeline; the sequencer starts the next
recursion only when ``busy`` is low.

In ``aisd_demod``, ``tok_apri`` is low in iteration 1, where ``y`` is taken as 0, and the unit keeps ``c`` from the
end of each forward recursion. Its writes: ``dm_ab_we``, ``dm_ab_addr``, ``dm_a_din[47:0]``,
``dm_b_din[47:0]`` in the forward recursion; ``dm_ext_we``, ``dm_ext_addr``, ``x`` in bits 7:0
(mask 7:0) in the backward recursion. Its data inputs are the sample capture register (``I`` and
``Q``), the extrinsic capture register bits 15:8 (forward) and the demod A and B capture registers
(backward, the a-priori value from A 47:44 and B 47:44). The flag search publishes ``dm_flags``
(a pair was found), ``dm_fs[7:0]`` and ``dm_fe[7:0]`` once the backward recursion has drained, and
holds them until the next backward recursion drains; ``busy`` covers the search. The sequencer
forms ``tok_window`` from them, and hands them to the check when it starts a scan.

``aisd_frame`` writes ``fr_fm_we``, ``fr_fm_addr``, ``fr_fm_din[47:0]`` (frame metrics) and
``fr_a_we``, ``fr_a_addr``, ``x_k`` into A 47:40 (mask 47:40) in the forward recursion, and
``fr_ext_we``, ``fr_ext_addr``, ``y_k`` into bits 15:8 (mask 15:8) and ``fr_hd_we``,
``fr_hd_addr = k >> 1``, ``h_k`` into bit ``20 + (k & 1)`` (one mask bit) in the backward
recursion. Its data inputs are the extrinsic capture register bits 7:0 (forward), the frame and
demod A capture registers (backward).

Check
~~~~~

``ck_start`` clears the check and latches ``ck_len`` (``N``, 9 bits), ``ck_flags``, ``ck_fs[7:0]``
and ``ck_fe[7:0]`` (the flags of the iteration whose decisions it scans). ``ck_valid`` with
``ck_bits`` (bits 21:20 of the sample capture register) feeds it, one word
a cycle in order. It writes ``ck_fm_we``, ``ck_fm_addr[2:0]``, ``ck_fm_din[31:0]``. ``ck_done``
pulses once per scan, after its last bit, at ``fe`` or at an abort, with ``ck_pass`` and
``ck_plen[7:0]`` (``P``), held until the next ``ck_start``.

Engine ports
~~~~~~~~~~~~

============================  ===  =====  ============================================================
Port                          Dir  Width  Meaning
============================  ===  =====  ============================================================
``clk``, ``rst_n``            in   1      clock, synchronized reset
``scan_en``                   in   1      test enable of the clock gates
``eng_free``                  out  1      engine idle, may be claimed (register output)
``ld_claim``                  in   1      the loader takes the engine for a new burst
``ld_we``                     in   1      sample write
``ld_addr``, ``ld_data``      in   8, 20  sample address and ``{Q, I}``
``ld_start``                  in   1      burst complete: ``ld_len`` (9), ``ld_tag`` (8), ``ld_burst``
                                          (8) valid; ``cfg_cap`` (3) sampled
``ld_abort``                  in   1      burst dropped, engine returns to idle
``msg_ready``                 out  1      a message is waiting
``msg_header``                out  32     its header word
``msg_words``                 out  3      its payload words, 1 to 7
``pk_rd_en``, ``pk_rd_addr``  in   1, 3   payload word read
``pk_rd_data``                out  32     read data, valid two cycles after ``pk_rd_en``
``pk_done``                   in   1      message taken, engine returns to idle
``eng_fail``                  out  1      burst ended at the cap without a pass (pulse)
``eng_busy``                  out  1      not idle
============================  ===  =====  ============================================================

Loader
------

``smp_ready`` is a register, and the input word is captured in a register whose only logic is
its load enable. The loader acts on each word in the cycle after it moves, or when the words
before it have been taken, and ``smp_ready`` is registered from the loader's state, as the
interface specification, section Sample stream, gives it: low from the second cycle after a word
is accepted that no engine can take until an engine takes it, and between bursts, as the loader
sees them, while no engine is free or ``enable`` is 0. A word accepted while no engine can take
it (the first word of a burst with no free engine, or with ``enable`` = 0) waits, and so can one
more, in a second register, so no word is ever lost. A ``first`` that ends an open burst frees
that burst's engine at once. A word with ``first`` claims the lowest-index free engine and is written at address 0.
Later words go to the next address. A word with ``last`` hands the burst over with its length, its
tag (from the first word) and its burst number, which counts bursts handed over, modulo 256.

A burst is dropped and counted as malformed when a word with ``first`` arrives while it is open
(the new word starts a new burst), or when it grows past 256 words; the rest of a burst that grew
too long is discarded up to its ``last`` (or a word with ``first``, which starts a burst). Words that arrive with no burst open and without
``first`` are discarded up to the next ``last``, and each such run counts once as malformed. The
loader never accepts a word while ``rst_n`` is asserted.

Packer
------

The packer serves engines in the order their messages became ready. Engines that finish in the
same cycle are served in round-robin order, starting after the engine served last (engine 0 first
after reset). A message is its header then its payload words, with ``msg_tlast`` on the last. The
output holds two entries, so ``msg_tready`` reaches the output registers' load enables through one
multiplexer, ``msg_tvalid`` and ``msg_tdata`` come from flip-flops, and both hold while stalled.

Clocks, resets and crossings
----------------------------

``clk`` clocks every unit except the APB side of ``aisd_regs``, which runs on ``pclk``. The two
are asynchronous.

Clock gating
~~~~~~~~~~~~

Each engine has three gates at its tap, one level deep. A gate passes a clock edge when its
enable was high in the cycle before, and every term of an enable is a register or the sequencer's
state, so a clock starts in the first cycle of its unit's work and stops in the first idle cycle.
Each gated clock runs in every cycle in which its unit has work and is stopped in every cycle in
which the unit is idle:

=======  ========================  ==================================  ==================================
Gate     Clocks                    Work                                Idle
=======  ========================  ==================================  ==================================
control  ``aisd_seq``,             from the cycle in which the loader  from the cycle after the engine's
         ``aisd_check``, burst     claims the engine until the engine  message is taken, its failure is
         tag                       is idle again                       counted or its burst is dropped,
                                                                       until the next claim
demod    ``aisd_demod``            the demodulator phases (both        every other cycle, among them
                                   recursions and their turns), then   every step of a frame recursion,
                                   until the pipeline and the flag     the final check, the message and
                                   search have drained                 the idle engine
frame    ``aisd_frame``            the frame phases, then until the    every other cycle, among them
                                   pipeline has drained                every step of a demodulator
                                                                       recursion
=======  ========================  ==================================  ==================================

The drain after a phase is the only lag allowed. It ends before the next recursion's first step,
because the sequencer issues that step only when both pipelines are empty, so the two datapath
clocks run together only in a turn and never at a recursion step. Every unit is idle while the
``clk`` domain is in reset, which lasts up to the second ``clk`` edge after ``rst_n`` rises.
``scan_en`` opens every gate and is 0 in functional operation.

Below the unit gates, synthesis places a gate (``sg13g2_slgcp_1``) in front of every bank of four
or more registers that share a load enable in the RTL, in place of the multiplexer that would
hold their value. The gate's enable is the bank's load enable, so the registers see an edge in
exactly the cycles in which the RTL loads them. The test enable of every bank gate is
``scan_en``, so shift clocks every chain. Banks of fewer than four registers keep their
multiplexer, because a gate draws 0.015 to 0.030 pJ a cycle at its clock pins (typical Liberty,
closed and open), as much as one register's clock pin, and its enable path costs setup time. The bank gates
are fixed by synthesis and the same in both revisions:

===================  =====================  ============================
Unit                 Gates                  Registers gated
===================  =====================  ============================
``aisd_demod``       7 per engine           228 per engine
``aisd_check``       6 per engine           99 per engine
``aisd_seq``         3 per engine           40 per engine
``aisd_engine``      1 per engine           16 per engine (burst tag)
``aisd_loader``      6                      122
``aisd_packer``      1                      33
``aisd_regs``        3                      44
===================  =====================  ============================

In all, 61 bank gates clock 1,348 of the 5,560 registers. The clock tree puts each bank gate where
a buffer of its level would stand (Floorplan), and both modes time its enable against its clock
pin as a gating check at every corner.

Resets
~~~~~~

===========  ======================================================================  ===========
Reset        What it alone does                                                      Minimum
===========  ======================================================================  ===========
``rst_n``    clears every ``clk`` register: engines (bursts in progress are lost),   40 ns
             loader, packer, counters and the configuration (cap 6, enable 1).
             ``smp_ready`` and ``msg_tvalid`` are low while it is asserted. The
             ``pclk`` side sees the ``clk`` domain in reset and ends any access
             that needs it with ``apb_pslverr``.
``presetn``  clears the APB interface only. ``apb_pready`` and ``apb_pslverr`` are    40 ns
             low while it is asserted. No setting changes; a CTRL write that it
             interrupts either takes effect entirely or not at all.
===========  ======================================================================  ===========

Both are asserted asynchronously and released through a two-flop synchronizer of their own
domain. The ``pclk`` synchronizer's output, the ``pclk`` reset status, holds ``apb_pready`` and
``apb_pslverr`` low at once through a gate after their flip-flops. The APB interface's registers,
which decide and feed the load of the request and the access word, take it only through its
sample at a ``pclk`` edge (``interface_run``), as a synchronous reset: an assertion between two
edges then changes no input of the request or the access word, which ``presetn`` does not clear,
and the sample has a whole ``pclk`` cycle to settle before the registers read it. They are cleared
at the second ``pclk`` edge after ``presetn`` falls (the third if the fall meets the first; the
second once ``pclk`` runs, if it was stopped), and take their first step out of reset at the
fourth ``pclk`` edge after it rises. The acknowledge synchronizer on ``pclk`` is not cleared by
``presetn``: it follows the acknowledge through a ``pclk`` reset, so a request may start as soon
as the interface is released. ``rst_n`` also drives the ``clk`` domain's reset status into ``pclk``: the output of the
``clk`` reset synchronizer enters an ``aisd_rst_sync`` on ``pclk``, so the status is asserted
as soon as ``rst_n`` falls and released two ``pclk`` edges after the ``clk`` side is released.
With ``clk`` stopped the status stays asserted after ``rst_n`` rises. The minimum of 40 ns is two
``pclk`` periods and more than five ``clk`` periods: every other flip-flop with a reset is cleared
asynchronously, the APB interface is cleared for at least two ``pclk`` edges however short the
pulse, and the status has been asserted for at least two ``pclk`` edges before the APB side can
act on it. ``test_mode`` bypasses both synchronizers. ``make check-presetn`` traces every timing
path from ``presetn``, through logic and through the clear arcs of flip-flops, in functional mode,
and fails if one ends at the data, enable or clock-gate input of a flip-flop that the same
assertion does not clear, other than ``interface_run``.

Crossings
~~~~~~~~~

===============================  =======================  =========================================
Crossing                         Scheme                   Note
===============================  =======================  =========================================
``req`` (``pclk`` to ``clk``)    two-flop synchronizer    level request of a ``clk`` access
``ack`` (``clk`` to ``pclk``)    two-flop synchronizer    level acknowledge
access word (write, select,      held data                loaded with ``req`` at a ``pclk`` edge
write data)                                               from registers that change only at
                                                          ``pclk`` edges, ``presetn`` included;
                                                          stable from before ``req`` rises until
                                                          after ``ack`` is seen; not cleared by
                                                          ``presetn``
snapshot word                    held data                captured before ``ack`` rises, no reset,
                                                          held until ``req`` falls
``clk`` reset status             reset synchronizer       asserted asynchronously
``pclk`` reset status to the     sampled at a ``pclk``    synchronous reset of the APB interface
APB interface                    edge                     from ``interface_run``; only
                                                          ``apb_pready`` and ``apb_pslverr``
                                                          follow ``presetn`` at once
===============================  =======================  =========================================

A ``clk`` access runs as a four-phase handshake. The ``pclk`` side loads the access word, raises
``req`` and waits. The ``clk`` side sees ``req`` rise, performs the write (clamping the cap to 1
to 6), captures the selected register into the snapshot and raises ``ack``. The ``pclk`` side
sees ``ack``, returns the snapshot, lowers ``req``, and starts no new request until it sees
``ack`` low. An access ends with ``apb_pslverr`` if the ``clk`` reset status was asserted at any
point during it, or after 32 ``pclk`` cycles without ``ack`` (a stopped ``clk``).

Scan
~~~~

Full scan: every flip-flop is a scan flop, in eight chains on ``clk`` and one on ``pclk``
(``scan_in[8:0]``, ``scan_out[8:0]``), stitched by location, with a lockup latch where a chain
changes clock, and no chain ends on a synchronizer's first stage. ``scan_en`` selects shift and
opens every clock gate, the bank gates included; ``test_mode`` bypasses the reset synchronizers. The scan ports stand in
the RTL, with ``scan_out`` driven low until the chains are stitched. In ``func`` both
``scan_en`` and ``test_mode`` are 0 by case analysis, in ``shift`` both are 1, and both clocks run
at 40.0 ns.

Tie cells
---------

Every constant input is driven by a tie cell, ``sg13g2_tiehi`` for a 1 and ``sg13g2_tielo`` for a
0. The tied pins are the reset inputs of flip-flops without a reset, the macro inputs that the
design does not use (the BIST port, unused bit masks and data bits, ``A_DLY``) and a few constant
logic inputs:

==========================================  ======  =====
Tied pins (1.0, run ``route-2``)            Value   Pins
==========================================  ======  =====
``RESET_B`` of flip-flops without a reset   1       4,060
macro BIST port and unused data bits        0       1,377
macro bit masks and ``A_DLY``               1       327
constant logic inputs                       0 or 1  21
==========================================  ======  =====

The floorplan inserts one tie cell for each tied pin, so that global placement leaves room for a
tie beside every pin. Before detailed placement the tie cells are shared. One tie cell drives pins
of one value that belong to one macro, or to one unit (the module instance named by the
instance's hierarchical prefix, such as ``u_engine_0/u_demod``). A tie net never joins values,
macros or units. Each net has at most 8 pins and a rectilinear spanning tree of at most 180 um
over the tie and its pins. The pins of a group are split at the median of the wider side until
every part fits both limits, with parts cut at 162 um (90%) because legalization moves ties and
pins by up to about 15 um. The tie of a unit is placed at the centroid of its pins. The tie of a
macro is placed in the nearest legal row to its pins, which lies beyond the hard keep-out and the
pin-edge band, 22.7 to 38 um from the macro's pin edge. The scan outputs lose their tie cells when the chains are stitched, and
ties that drive a port are left as they are.

Why tie cells
~~~~~~~~~~~~~

The kit's documents give no reason for tie cells. The SG13G2 Layout Rules Rev. 0.4, the SG13G2
Process Specification Rev. 1.2 and the standard-cell library datasheets were searched. The usual
industry reason is stated here instead. A gate connected straight to a supply rail has its thin
oxide exposed to every supply transient and electrostatic discharge event, with nothing in series
to limit the stress. A tie cell puts the channel of its output transistor between the rail and the
gates it drives, and in the kit's netlists of both tie cells no transistor gate is wired to a rail
either. A tie cell also gives every constant net a driver, which placement, routing, equivalence
checking and later ECOs can handle like any other net.

Kit figures
~~~~~~~~~~~

The figures are for the slow corner (1.08 V, 125 C) unless stated.

==============================================  =================================================
Item                                            Value
==============================================  =================================================
fanout limit                                    8 (``default_max_fanout`` of every standard-cell
                                                Liberty file, ``default_fanout_load`` 1)
capacitance limit                               0.3 pF (``default_max_capacitance``), none of the
                                                tie cells' own
tie cell timing                                 none, the Liberty views have no tables
output transistor                               ``sg13g2_tiehi`` PMOS W/L 1.155/0.13 um,
                                                ``sg13g2_tielo`` NMOS W/L 0.88/0.13 um
transition (20% to 80%) per pF of load          ``sg13g2_tiehi`` 6.0 ns/pF (about 4.3 kohm),
                                                ``sg13g2_tielo`` 4.06 ns/pF (about 2.9 kohm)
pin capacitance                                 ``RESET_B`` 0.0048 pF, macro BIST data and mask
                                                0.0023 pF, ``A_DLY`` 0.0039 pF, largest
                                                ``A_BIST_ADDR[6]`` 0.0120 pF
wire capacitance                                0.17 fF/um (the flow's extraction of ``route-2``
                                                with the slow-corner scaling)
wire resistance                                 0.75 ohm/um (Metal2 to Metal5 at the minimum
                                                width of 0.20 um)
==============================================  =================================================

The transitions were simulated with ngspice on the kit's slow MOS models (``mos_ss``) and the
kit's standard-cell netlists, with the tie cell charging a load from the opposite rail. The same
setup reproduces the Liberty rise transition of ``sg13g2_inv_1`` to within 1% (0.155 ns against
0.156 ns at 0.0234 pF, 1.864 ns against 1.871 ns at 0.3 pF). The pin capacitances are those of
the kit's slow-corner Liberty views. The wire resistance is the largest Metal2 sheet resistance
of the Process Specification (section 2.13, 0.110 ohm/sq) at the minimum width of the Layout
Rules (section 5.17, rule Mn.a), raised by 37% for 125 C.

Limits
~~~~~~

The fanout is 8, the library limit that sign-off checks on every net. The transition sets the
load, because ``sg13g2_tiehi`` reaches 0.8 ns (the flight revision's limit) at 0.132 pF, well
below the library's 0.3 pF, and ``sg13g2_tielo`` is stronger. The wire length follows from the
worst case of 8 pins of 0.0120 pF (0.096 pF) at the far end of a distributed wire, with four via
cuts of 20 ohm (section 2.14) at the driver:

===========  ========================  ========================
Wire (um)    ``sg13g2_tiehi`` (ns)     ``sg13g2_tielo`` (ns)
===========  ========================  ========================
0            0.590                     0.401
150          0.752                     0.510
180          0.784                     0.532
200          0.806                     0.547
===========  ========================  ========================

The transition reaches 0.8 ns at about 194 um, so the limit is 180 um of spanning tree. A
spanning tree is never shorter than the Steiner tree that the router builds over the same pins.
Static timing analysis cannot check these nets, because the tie cells have no timing arcs, and it
reports a transition of about 0.01 ns at the tied pins.

The sharing step stops the flow when a tie net has more pins than the fanout, a spanning tree
over the wire length, pins of two macros, units or values, or a library limit violated, when a
tied pin has lost its tie, and when the fanout setting exceeds the Liberty files'
``default_max_fanout``.

In the base of release 1.1 (run ``route-4``) the 5,785 tie cells of the floorplan become 880 (237
for macro pins, 643 for units), with a largest fanout of 8 and a longest spanning tree of 160.6 um
before legalization. The floorplan sizes the outline with the ties counted as shared, one for
every 8 pins of one value and owner.

Timing
------

The add-compare-select loops cannot be pipelined or interleaved, since each step needs the
previous one. The demodulator loop closes in one period at the slow corner: clock to output
0.45 ns, two 11-bit additions side by side, the modulo compare and the select, and scan-flop setup
of 0.35 ns, with 0.22 ns of uncertainty and 5% derate, leaves 5.0 ns for the logic. The metric
register drives the loop only; a staging register drives the write buses to the macros and the
soft-output pipeline.

SRAM read paths come next: 5.6 to 5.9 ns with derate, plus a buffer to the capture register. The
macros' clock pins are served 0.4 to 0.6 ns ahead of the registers at the slow corner for the
read path. SRAM inputs need up to 1.10 ns of hold at the slow corner (data and masks of the
256x48) and 0.42 ns at the fast one, where the early clock shrinks to about 0.2 ns, so delay
cells at the macro inputs (about 650) are budgeted and counted in the hold-buffer share.

The base keeps margins for the flight change. Cells are sized down for power only where setup
keeps 0.3 ns at the slow corner (placement estimate), so that the flight's hold cells and slew
repair have room on the paths that they touch.
The shift mode also times the removal of ``rst_n`` and ``presetn`` at the reset pins of their own
clock's registers, which they reach directly there; the functional mode leaves it out, since there
the ports only assert a reset. Test mode also connects ``rst_n`` to three ``pclk`` registers (the
two flip-flops of the ``pclk`` synchronizer of the ``clk`` reset status and the request
flip-flop): its recovery there is timed, its removal is not, since the hold false path from
``clk`` to ``pclk`` covers it. That removal needs no timing, because the tester holds ``rst_n``
high for the whole shift, so no release of ``rst_n`` meets a ``pclk`` edge. The removal's
budget counts from the register nearest the mean clock arrival, and the flow and sign-off each pick
that register from their own extraction: on ``route-5`` they picked registers 0.04 ns apart at the
fast corner, and sign-off read -0.014 ns where the flow read +0.012 ns. The flow therefore repairs
that removal with the ports' earliest arrival 0.04 ns earlier than the constraints give.
Hold is repaired to 0.05 ns over the base's uncertainty of 0.04 ns at both corners, and the
flight ECO repairs to its own 0.06 ns plus the gap measured between the flow's extraction and
sign-off's at the fast corner (doc/revisions.rst).

Every port with a budget has a register at the boundary: inputs are captured and outputs driven by
a flip-flop with no logic after it. Port budgets count from the mean clock arrival at the
registers.

The flow times with the cells' Liberty files of the flow platform, which sign-off reads. With the
kit's own revision, which gives each pin's capacitance as a range, the flow read the 1.1 base's
setup 0.224 ns and its fast-corner hold 23 ps worse than sign-off (runs/grade-150.rst).

150 MHz grade
~~~~~~~~~~~~~

The 150 MHz grade runs ``clk`` at 6.667 ns with the same RTL, uncertainty, derates and absolute
port budgets, so every class of path loses 0.773 ns against 134.4 MHz. The budgets below are the
time that a class has at 6.667 ns, after 0.22 ns of setup uncertainty, and the slack that the
1.1 base's layout would have at that period (sign-off's extraction, slow corner, run ``t11`` in
runs/grade-150.rst).

=======================  ===============================================  ==============
Class                    Budget at 6.667 ns                               1.1 base
=======================  ===============================================  ==============
recursion                6.447 ns register to register                    +0.860 ns
soft output              6.447 ns register to register                    +0.313 ns
SRAM reads               6.447 ns plus the macro's clock lead, from the   +0.138 ns
                         macro's clock (5.6 to 5.9 ns derated)
SRAM writes              6.447 ns less the macro's clock lead             +0.169 ns
clock gate enables       6.447 ns less the gate's clock lead over its     -0.227 ns
                         registers and the gate's setup
other register paths     6.447 ns register to register                    -0.163 ns
``smp_*`` in             3.147 ns from the pin to the capture register    +0.690 ns
``smp_ready`` out        3.147 ns from the clock to the pin               +1.248 ns
``msg_tready`` in        2.747 ns from the pin to the output and skid     -0.063 ns
                         registers
message outputs          2.747 ns from the clock to the pin               +1.589 ns
APB in and out           11.78 ns at ``pclk``                             +4.974 ns
test and reset ports     3.113 ns (half the period less the uncertainty)  +0.531 ns
=======================  ===============================================  ==============

Four endpoints of the 1.1 base miss at 6.667 ns: a bank clock gate's enable in the sequencer
(-0.227 ns), two packer read-control registers (-0.163 and -0.057 ns) and ``msg_tready`` to
``wanted`` (-0.063 ns). No recursion, soft-output or SRAM path misses, so the grade keeps the RTL.
``msg_tready`` passed nine gates to ``wanted``, because synthesis had merged the output buffer's
select into the next-state logic. Synthesis now keeps the two prepared next states as nets, so
the port reaches every register that it loads through a single mux level and its fanout buffers.
The other misses are closed by the flow's repair at the new period.

The lead of the macros' clock is bounded by the same paths. At 6.667 ns the worst read (demod B
of engine 2, lead 0.512 ns, slack +0.138 ns) needs a lead of at least 0.374 ns, and the worst
write (the sample macro of engine 1, lead 0.471 ns, slack +0.169 ns) allows at most 0.640 ns. The
planned 0.4 to 0.6 ns lies inside both, and ``make clock-report`` fails outside it.

Margins for the flight change follow from what the flight ECO adds. Its slew buffers
(``sg13g2_buf_16`` beside the driver of a net over 0.8 ns) delay their nets by up to 0.264 ns at
the slow corner (run ``rel1``), so a base keeps at least 0.27 ns of setup there. The flow's
transition repair after detailed routing works on its own extraction, which now reads as
sign-off's, with a margin of 40% of the limit (0.72 ns at the base's 1.2 ns). That margin acts
only on the nets that the repair changes, whose load it estimates before they are routed again;
a net that it leaves keeps its extracted transition. So each round counts the slews on the
extracted wires against the limit less 5% (1.14 ns at 1.2 ns), and a net still over it after the
repair is buffered beside its driver (``sg13g2_buf_16``). The 5% covers the rerouting of the
last round's changed nets, which no round extracts again: in ``rel2`` the 150 MHz base kept
``ld_addr[3]`` of engine 2 at 1.172 of 1.2 ns at sign-off, a register output with 0.174 pF of
wire that the rounds had counted as under the limit. The base's nets between 0.8 and 1.2 ns are
left to the flight ECO, which repairs them to its own 10% margin on the base's extraction. The ``scan_en`` and
``test_mode`` trees, which case analysis used to hide from every repair after placement, are
repaired at placement to 0.5 ns, 62% of the flight's limit.

In the release run (``rel2``) sign-off read the flights' pins nearest their limit at 0.726 and
0.732 of 0.8 ns, where release 1.1's flight had 0.787 ns. The 150 MHz base's nearest pin was at
1.172 of 1.2 ns, so its margin did not grow.

The grade keeps the die, the core and the pins of 134.4 MHz (3,045,980 um2), set in
``flow/settings_150.tcl`` rather than derived from the synthesized area, and the clock tree and
bank gates of release 1.1. Cells are not sized down after the tree at 150 MHz, since at 134.4 MHz
that saved under 0.1 mW.

Size and number of engines
--------------------------

The first synthesis of the full design (run ``place-1`` in the run table) gave these counts at
the slow corner, with hierarchy kept:

==================  =========  ============  =================
Part                Cells      Area (um2)    Note
==================  =========  ============  =================
one engine          12,942     174,199       of which ``aisd_demod`` 7,342
loader, packer,     2,773      44,852
registers
whole block         41,623     567,810       2,624 of them buffers from ABC
macros              15         870,496
==================  =========  ============  =================

Scan replacement (4,813 flip-flops) and one tie cell for each tied macro pin (5,128) bring the
placed count to 47,902 cells. The 11-bit demodulator and the flag search of review findings D1
and D4 then took an engine to 14,598 cells (``aisd_demod`` 9,181) and the block to 46,525 at
synthesis, 53,322 placed and 54,869 routed (run ``route-2``). The architecture's estimate was
about 30,000 cells; an engine came
out at 12,900 cells against the 10,000 assumed. ``NUM_ENGINES`` is 3. Two engines would come
nearer the estimate (about 33,000 placed cells), but they give 2 x 134.4 MHz / 6,680 = 40,200
bursts a second against the 58,000 required, and their outline is too narrow for a slice's north
row of three macros (1,670 um against a core of about 1,700 um).

Floorplan
---------

The outline is a rectangle 1.5 wide to 1 high, sized from the synthesized cell and macro area at
52% utilization. The three engines are horizontal slices stacked from south to north, each a band
of logic between two rows of macros whose pin edges face the band (north row R0, south row MX).
Demod A (north row) sits directly above demod B (south row), with the ACS between them. The
sample macro is at the west end of the north row next to the loader, the frame macro east of demod
A and the extrinsic macro east of demod B. The loader is a column on the west edge and the packer
a column on the east edge; ``aisd_regs`` sits at the north edge east of the top slice's north row,
with the APB pins above it.

Derived sizes (run ``route-2``), from the cells after scan replacement (727,471 um2 with ties) and
870,496 um2 of macros at 52%:

=================================  ================================================
Item                               Size
=================================  ================================================
core                               2,151.36 x 1,425.06 um (ratio 1.510)
die                                2,171.52 x 1,447.74 um (ratio 1.500)
macro rows                         118.78 um high; north row 1,670 um long
band of logic in each slice        about 237 um high (core height less six rows,
                                   divided by three)
vertical channel between macros    30.24 um, no rows (half of it is halo)
keep-out along each pin edge       3.78 um hard, then a band 18.9 um deep for the
                                   delay cells at the macro inputs (Pin edge bands)
utilization                        52.12% at the floorplan, 53.24% after placement,
                                   54.53% routed
=================================  ================================================

The clock enters at the southwest corner. A buffered trunk with double width and spacing runs up
the west column on Metal4 and along each slice's band on Metal5; one level of clock gates at each
slice's tap with a strong buffer after each; a leaf tree of three levels with fanout 8 below each
gate and below the free branch. A bank gate (Clock gating) stands in the leaf tree in place of a
buffer, at the level that leaves its registers three levels below the root of their branch. The
gate has one size only, so it drives one buffer of the tree's own sizes and nothing else: a gate
of up to eight registers takes the place of a second-level buffer, with its buffer as the leaf; a
gate with a subtree of its own keeps its level, one buffer deeper than the rest of its branch,
because the level above it has no room left within the fanout limit of 8. On the first 1.1 base
(``route-5``) the gates drove their registers or subtrees directly, and the 48 registers behind
gates with eight each saw up to 0.25 ns of clock transition at the typical corner.

The leaf tree's buffers are sized from the load that they drive: each starts as
``sg13g2_buf_2`` and is upsized one step at a time until every pin of its net sees at most
0.18 ns of transition at the slow corner with the placement estimate (leaf level), or 0.12 ns
(the two levels above, whose nets are long and whose delay would otherwise vary most between
branches). The leaf target comes from sign-off's limit of 150 ps of clock transition at the
register clock pins at the typical corner. On ``route-5``, measured on sign-off's extraction, the
slow corner's transition at a register clock pin was 1.49 to 1.68 times the typical one, and the
routed leaf nets came out up to 10% slower than the placement estimate (0.274 ns routed for a
target of 0.25 ns). So 150 ps at the typical corner allows 0.223 ns routed or 0.203 ns estimated
at the slow corner, and 0.18 ns keeps 10% of that for the difference between the flow's
extraction and sign-off's. A register's clock pin then draws within 3% of the internal power that
it draws at the sharpest edge (typical Liberty, 0.33 ns against 0.02 ns of transition).

Branches are balanced on the mean clock arrival of their registers at the slow corner, first with
the placement estimate and then, in the same stage, with the estimate from a global route of the
legal placement, which gives the trunk its double width and the leaf nets their own layers (on
``route-5``, balanced on the placement estimate alone, the branch means moved by 0 to 0.19 ns
from that estimate to the routed extraction, the far slice the most, and the skew grew from
0.511 to 0.643 ns). Every branch that arrives earlier than the latest gets a chain of
``sg13g2_buf_2`` in front of its root buffer, one stage for every whole 0.12 ns of difference (a
stage's delay on the global routes), so that no branch passes the latest, checked again after
each pass. The macros' clock pins hang on a chain of four ``sg13g2_buf_2`` at each macro from the
first buffer of the free branch, lengthened by the nearest whole number of stages until each macro
leads the registers' mean by 0.5 ns, the middle of the planned 0.4 to 0.6 ns. Budget at the slow corner: 1.2 ns of
trunk, 0.4 ns for the gate and its buffer, 1.4 ns of leaf tree and balance, 3.0 ns at most; skew
at most 0.6 ns between registers.

Balancing the means leaves each branch's registers spread: a gate with a subtree of its own sits a
stage deeper than the rest of its branch. In release 1.2 the trees, built again with sign-off's
Liberty, came out at 0.610 ns (134.4 MHz) and 0.671 ns (150 MHz) of register skew on extraction
(``rel2``). Two causes were read from those databases. The late end was a gated subtree of one
engine's free branch, which also clocks the loader across the width of the core; and the
global-route estimate read that branch 0.24 to 0.37 ns early against the extraction, because its
long Metal5 nets carry about twice the capacitance that the estimate gives Metal5
(``clk_e1_free_1``: 0.237 pF extracted, 0.111 pF estimated, for 1.2 mm of wire). So the tree is
trimmed twice. At the tree stage, after the branches' means are balanced on the global-route
estimate, every subtree whose earliest register lies more than 0.35 ns before the latest register
of the clock gets stages of ``sg13g2_buf_2`` in front of its root, as many as bring it inside that
window while its own latest register stays a stage and a half before the latest; a subtree that
holds both early and late registers is split into its children. After detailed routing, each
repair round but the last measures the register skew and the macros' lead on the extracted wires;
it trims again to 0.45 ns when the skew is wider, and gives a macro a stage when it leads by more
than half a stage (0.06 ns) over the middle of its range. The next round extracts the result. On
``rel2``'s routed bases that trim took the skew from 0.671 to 0.449 ns with 36 stages (150 MHz)
and from 0.610 to 0.450 ns with 8 (134.4 MHz). The 0.15 ns left to the limit covers the last
round's rerouting. Led in the first round only, the macros of the first ``rel3`` base ended at
0.524 to 0.630 ns (150 MHz), since the trim moves the register mean later; hence the lead in every
round. The grades and the derivative run three rounds, and the 150 MHz grade four: in its three
rounds of ``rel10`` the second round's trim came out later once extracted and moved the mean by
0.06 ns, so one macro that had led by 0.559 ns, too little for a stage, ended at 0.620 ns.

Signals use Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 vertical stripes over the
core (the block's supply pins, where the chip's TopMetal2 straps land) and Metal5 horizontal
stripes over each macro crossing its Metal4 supply pins. Static drop stays within 3% on each
rail.

Pin edge bands
~~~~~~~~~~~~~~

Each macro's pin edge has a band 18.9 um deep, beyond its 3.78 um halo and as wide as the macro.
It is a partial placement blockage at 50% density, which the detailed placer treats as a hard one,
so the band holds no cell through placement, the clock tree and setup repair. Hold repair then
removes the blockages and moves the delay cells that it put in front of a macro input beside that
input, inside the band, where the early macro clock cannot pull them back to their driver. Later
repairs may also use the band. The repair stage reports how many cells the bands hold. Before
release 1.3 the blockages stayed in place to the end, so the bands were empty in every routed
database (about 140,000 um2 of the three-engine core) and the delay cells sat just outside them.

Antenna diodes
~~~~~~~~~~~~~~

The SRAM macros' abstracts give each pin only its own layer's wire and gate area. In the macros'
layouts an input's gates are joined through further wiring, up to 41% of the antenna ratio's
limit of 200, and an output's driver reaches the pin only through the macro's own metal, so the
gates that it drives have no driver joined on the lower metals. The flow's antenna check reads the
abstracts, so it passes such nets even where they break the rule in the GDS. The same holds for
the block's own input pins, whose wire in the chip adds to the gates that they drive here.

So an antenna diode (``sg13g2_antennanp``) stands on the net beside each of these pins:

- every macro input, and every cell input that a macro output drives;
- every input pin that drives a cell, and every cell input that an input pin drives (the inputs
  that nothing reads join no gate and have none).

Each diode serves one pin, within 40 um of it. The flow places them after the clock tree's
repair, before global routing, each on the nearest row site to its pin that no cell covers within
12 um, or else on the nearest that no fixed cell covers, where the other cells make room for it;
the macros' diodes so stand in the pin edge bands. At the input pins, where the pins' own diodes,
their buffers and the buffers' diodes crowd the rows next to the edge, diodes stand up to 30 um
from their pins. The flow adds diodes again for any
pin that a later repair or the flight ECO creates, and the route stages stop if a pin has none. ``make check-diodes`` checks a routed database, and
``make check-antenna-gds`` checks each final GDS with a strict copy of the kit's antenna deck, in
which a driver or a diode protects a gate only on the layers from the one that joins it upwards.

Power grid
----------

The grid has three levels. Metal1 rails 0.44 um wide run along every row, the width of the cells'
own rails. TopMetal1 straps 2.2 um wide run from the south to the north edge of the die, one VDD
and one VSS strap in every 75.6 um (20 rows), 37.8 um apart, so that the block has 28 VDD and 28
VSS straps (``route-6``). They are the block's supply pins. Every crossing of a rail with a strap
of its own net carries a via stack with five cuts on each of Via1 to Via4 and two TopVia1. Over
each macro, ten Metal5 straps per net, 2.0 um wide at a 12.0 um pitch, cross the macro's Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) with Via4 arrays of 18 to 24 cuts and meet the
TopMetal1 straps above with two TopVia1 at each crossing.

The sizes below are derived from the workload power of ``base11-2`` (58.1 mW at the typical
corner) on the layout of ``route-6``, in run ``grid-2``. The figures are computed by
``scripts/grid_budget.py``, which reads the routed database, the sign-off power table per
instance and the technology LEF of the PDK, and solves the grid with OpenROAD
(``analyze_power_grid``) for several ways of feeding it::

   python3 scripts/grid_budget.py --signoff build/signoff/base11-2 --out build/grid-2

It runs for about 3 minutes on one core and fails when a source file, a line of the power table or
a solver result cannot be read, when the solver does not reproduce the sign-off drop with the
sign-off's own sources, when a current exceeds its limit, or when the block's drop exceeds its
share of the limit.

Currents
~~~~~~~~

Each rail carries the block's whole current, 58.1 mW / 1.2 V = 48.4 mA, of which 19.6 mA goes to
the 15 macros and 28.8 mA to the cells (``base11-2``). The averages follow from the counts, and
the largest currents come from the solver, over all five ways of feeding the grid shown under
Drop.

===========================================  ============  =================================
Path                                         Average       Largest
===========================================  ============  =================================
TopMetal1 strap (28 VDD, 28 VSS)             1.73 mA       2.54 mA (VSS at x = 1,006.48 um,
                                                           over demod A and B)
rail stack, the load of 75.6 um of rail      8.3 uA        47 uA
(3,486 VDD, 3,435 VSS)
Metal1 rail beside a stack                   4.1 uA        76 uA
Metal5 macro strap (150 per net)             0.13 mA       0.35 mA (demod A of engine 0)
macro strap crossing a TopMetal1 strap       0.019 mA      0.044 mA (demod A of engine 0)
(1,020 per net)
===========================================  ============  =================================

The macros draw the following, each spread over its ten straps per net. Engine 0 is the busiest,
because the loader gives a burst to the lowest-index free engine. Demod A draws about three times
as much as demod B, because it is accessed in all four recursions and demod B in two.

==============  ==========  ===============  ==========================  =====================
Macro           Engine 0    Engines 1 and 2  Per strap, engine 0         Crossings per strap
==============  ==========  ===============  ==========================  =====================
demod A         3.52 mA     2.37 mA          0.352 mA                    8
demod B         1.08 mA     0.73 mA          0.108 mA                    8
sample          1.56 mA     1.04 mA          0.156 mA                    6
extrinsic       1.19 mA     0.80 mA          0.119 mA                    4
frame           1.01 mA     0.67 mA          0.101 mA                    8
==============  ==========  ===============  ==========================  =====================

Drop
~~~~

The resistances are those of the technology LEF, which are the maxima of the SG13G2 Process
Specification Rev. 1.2 (section 2.13, sheet resistances, and section 2.14, contact and via
resistances), at 300 K, the reference temperature of its coefficients:

==========  =================  =============
Layer       LEF (maximum)      Typical
==========  =================  =============
Metal1      0.135 ohm/sq       0.110 ohm/sq
Metal5      0.103 ohm/sq       0.088 ohm/sq
TopMetal1   0.021 ohm/sq       0.018 ohm/sq
TopMetal2   0.0145 ohm/sq      0.011 ohm/sq
Via1 to 4   20 ohm per cut     9 ohm per cut
TopVia1     4.0 ohm per cut    2.2 ohm per cut
TopVia2     2.2 ohm per cut    1.1 ohm per cut
==========  =================  =============

At 125 C the metals rise by 33% to 37% (3,400 to 3,800 ppm/K, section 2.13). The specification
gives no coefficient for the vias, so the factor 1.37 is applied to every layer.

Worked by hand from the average loads, a 75.6 um rail segment has 0.135 x 75.6 / 0.44 = 23.2 ohm
and drops 8.3 uA x 23.2 ohm / 8 = 0.02 mV at its middle. The stack above it has 4 x 20 / 5 +
4.0 / 2 = 18.0 ohm and drops 0.15 mV at the average load and 0.84 mV at the largest (47 uA). The
stacks, not the rails, set the block's drop. A macro strap drops 0.02 mV in Metal5 and 0.09 mV in
its two TopVia1 at the largest crossing current. The heaviest TopMetal1 strap carries 2.54 mA
spread over 1,425.06 um (``w`` = 1.8 uA/um) and has ``r`` = 0.021 / 2.2 = 0.0095 ohm/um. Fed by
the chip at points ``P`` apart, it drops ``w`` x ``r`` x ``P``\ :sup:`2` / 8 between feeds:

====================================  ==========
Feeds ``P`` apart                     Drop
====================================  ==========
151.2 um                              0.05 mV
302.4 um                              0.20 mV
604.8 um                              0.78 mV
1,425.06 um (south and north edges)   4.32 mV
====================================  ==========

The ``ir`` check of sign-off feeds every TopMetal1 pin over its whole length, so its figure
(0.08% in ``base11-2``) leaves out the straps' own resistance. The solver reproduces it with the
same sources and then feeds the straps only where horizontal TopMetal2 straps of the chip would
cross them, spread evenly over the die height. The figures are the worst drop on each rail, and the
percentages are of the nominal 1.2 V, as sign-off counts them:

=====================================  ========  ========  ========  ==========  ========
Chip feed                              VDD       VSS       Worst     At 125 C    At 125 C
=====================================  ========  ========  ========  ==========  ========
whole TopMetal1 pins (as sign-off)     0.86 mV   0.97 mV   0.080%    1.32 mV     0.110%
TopMetal2 straps 151.2 um apart (10)   0.86 mV   1.02 mV   0.085%    1.40 mV     0.117%
302.4 um apart (5)                     1.00 mV   1.17 mV   0.098%    1.61 mV     0.134%
604.8 um apart (3)                     1.61 mV   1.52 mV   0.134%    2.21 mV     0.184%
south and north edges only             3.88 mV   3.91 mV   0.326%    5.37 mV     0.447%
=====================================  ========  ========  ========  ==========  ========

Note that the routed database carries the platform's fitted wire resistances (Metal1 1.37 ohm/sq,
2 ohm per via), which ``analyze_power_grid`` takes ahead of the kit's values and which give a drop
four to five times higher. The script clears them and sets the LEF values, as sign-off does.

Current density
~~~~~~~~~~~~~~~

The limits are those of the Process Specification, section 2.15 (maximum current densities, for
11 years at 105 C), and equal the technology LEF's ``DCCURRENTDENSITY``. The largest current is
taken over all five ways of feeding above.

=============================  ======================  =========  ==========  ======
Path                           Limit                   Allowed    Largest     Margin
=============================  ======================  =========  ==========  ======
Metal1 rail, 0.44 um           1 mA/um (w > 0.36 um)   0.44 mA    0.076 mA    5.8
Via1 to Via4, 5 cuts           0.4 mA per via          2.0 mA     0.047 mA    43
Metal5 macro strap, 2.0 um     2 mA/um                 4.0 mA     0.133 mA    30
TopVia1, 2 cuts                1.4 mA per via          2.8 mA     0.174 mA    16
TopMetal1 strap, 2.2 um        15 mA/um                33 mA      1.17 mA     28
TopVia2, 1 cut                 10 mA per via           10 mA      0.69 mA     14.6
=============================  ======================  =========  ==========  ======

The TopVia2 figure is the largest feed with TopMetal2 straps 302.4 um apart. Even the whole
heaviest TopMetal1 strap (2.54 mA) through a single via would stay within one via's limit. The
specification gives no limits at 125 C, so the smallest margin, 5.8 on Metal1, is not checked at
the slow corner's temperature.

Chip connection
~~~~~~~~~~~~~~~

The TopMetal1 pins run over the full height of the die, so the chip's horizontal TopMetal2 straps
can cross them at any height. Each VDD strap lands on the 28 VDD pins and passes over the VSS
pins, and each VSS strap lands on the 28 VSS pins. The SG13G2 Layout Rules Rev. 0.4 give, in
sections 5.24 and 5.25:

========  ==========================================================  ========
Rule      Description                                                 Value
========  ==========================================================  ========
TV2.a     TopVia2 width (exact)                                       0.90 um
TV2.b     TopVia2 space                                               1.06 um
TV2.c     TopMetal1 enclosure of TopVia2                              0.50 um
TV2.d     TopMetal2 enclosure of TopVia2                              0.50 um
TM2.a     TopMetal2 width                                             2.00 um
TM2.b     TopMetal2 space                                             2.00 um
TM2.bR    TopMetal2 space where a line is wider than 5.0 um over      5.00 um
          more than 50 um
========  ==========================================================  ========

A TopVia2 with its enclosure needs 1.90 um, so the 2.2 um pin takes one via across. Along the pin
a TopMetal2 strap ``W`` wide takes floor((``W`` - 1.00 + 1.06) / 1.96) vias, which is one up to
3.84 um and two from 3.86 um to 5.00 um. The chip's straps are therefore 4.0 um wide, with two
TopVia2 at every crossing with a pin of their own net. Wider straps gain no third via below
5.82 um and would need the 5.00 um spacing of TM2.bR.

==================  ====================  =====================================================
TopMetal2 width     TopVia2 per crossing  Via drop at the largest feed (0.69 mA, 302.4 um apart)
==================  ====================  =====================================================
2.0 um              1                     1.51 mV
4.0 um              2                     0.75 mV
==================  ====================  =====================================================

The straps of each net must be at most 302.4 um apart, with the first and the last within
151.2 um of the south and north edges of the die, and 151.2 um apart is preferred. The largest
current through one crossing is then 0.39 mA (151.2 um) or 0.69 mA (302.4 um).

Sizes kept
~~~~~~~~~~

The 3% limit sets none of the sizes. At the widest chip pitch allowed the block uses 0.13% at
125 C, and every path has a current-density margin of at least 5.8. The sizes are kept for these
reasons:

* The Metal1 rails are as wide as the cells' own rails (0.44 um).
* 2.2 um is the narrowest TopMetal1 strap that takes two TopVia1 side by side (2 x 0.42 + 0.42 +
  2 x 0.42 = 2.10 um, rules TV1.a, TV1.b and TV1.d, section 5.21) and one TopVia2 with its
  enclosure (1.90 um). Current density alone would allow 0.2 um, below the layer's minimum of
  1.64 um (TM1.a).
* At 75.6 um every Metal5 strap over the narrowest macro (``256x16``, 236.8 um wide) meets at
  least three TopMetal1 straps of its net (four on ``route-6``), and no rail stack carries more
  than 47 uA. TopMetal1 carries no signals, so the pitch costs no routing, and ``route-6`` routed
  with zero overflow and zero violations through the stacks.
* The Metal5 straps cross every Metal4 supply pin of a macro (2.81 um wide, 11.24 um apart per
  net) with a Via4 array at each crossing. Their margin of 30 and their 0.1 mV drop would also
  allow a 24 um pitch, which would free Metal5 tracks over the macros. The 12.0 um pitch is kept
  because ``route-6`` closed with it and the grid is frozen for the flight revision.

Drop budget
~~~~~~~~~~~

The block's drop and the chip's add on each rail. With the chip's straps at most 302.4 um apart
the block uses 0.134% (1.61 mV) of the 3% at 125 C, and 0.117% at 151.2 um. The block keeps a
share of 0.25% (3.0 mV) per rail, which leaves room for activity above the workload (the
sign-off power leaves out glitch power). The chip gets the rest, 2.75% (33.0 mV) per rail, from
its supply to the block's TopMetal1 pins, the TopVia2 included.

Two-engine derivative
---------------------

The derivative is the 134.4 MHz block with two engines and ten macros in its own outline, for a
receiver whose beams deliver at most 30,000 bursts a second. Function, modes, clocks, ports and
port budgets are those of the 134.4 MHz grade. Its design file (``design_2e.json``) defines
``AISD_NUM_ENGINES`` as 2, and the top takes ``NUM_ENGINES`` from that define, with a default of
3. Synthesis, the four-state simulation and the floorplan check read the engine count, the
sources and the defines from the design file that the configuration names
(``scripts/design_file.py``), so no build of the derivative can fall back to three engines.
Synthesis stops unless the top holds exactly that many engines.

Throughput and size
~~~~~~~~~~~~~~~~~~~

Two engines at the cap turn a burst around within 6,900 cycles, so the bench must show at least
2 x 134.4 MHz / 6,900 = 38,957 bursts a second, rounded up to 39,000. The bench takes the engine
count from the ``ENGINES`` register and holds the workload to 58,000 bursts a second with three
engines and to 39,000 with two. The derivative gives 40,210 bursts a second, a latency of 6,439
cycles and a turnaround of 6,696 cycles.

The derivative synthesizes to 29,599 cells (418,685 um2, of which 1,808 buffers from ABC) and
ten macros (580,331 um2). Scan replacement and shared tie cells bring the cell area at the
floorplan to 460,522 um2, against 670,767 um2 for three engines.

Floorplan
~~~~~~~~~

The outline follows from 52% starting utilization at 1.5:1, as for the grade:

=================================  ================================================
Item                               Size
=================================  ================================================
core                               1,737.60 x 1,149.12 um
die                                1,757.76 x 1,171.80 um, 2,059,743 um2 (ratio 1.5001,
                                   goal at most 2,110,000 um2)
utilization                        52.13% at the floorplan, 53.27% after placement,
                                   53.99% routed (32,264 cells)
slice                              1,490.24 um long (demod pair 596.48 um, one row's
                                   west macro 596.48 or 416.64 um, the extrinsic macro
                                   236.8 um, 30.24 um channels)
west column (loader)               98.88 um, 40% of the 247.36 um that the slice leaves
east column (packer, registers)    148.48 um
band of logic in each slice        332.64 um high
=================================  ================================================

The three-engine north row (sample, demod A and frame, 1,670.08 um) would leave 67.5 um of a
1,737.60 um core for both columns, so the two macros that share a row with demod A in the grade
are split over the two rows. Demod A stays directly above demod B, with the ACS between them, and
every macro keeps the grades' orientation (R0 above its band, MX below it), because an upright
macro's Metal4 supply pins would run parallel to the Metal5 straps that must cross them. Two
arrangements were placed and globally routed side by side from the same netlist, at 5 threads:

=========================================  ===============================  ===============================
Figure                                     A: north frame, demod A;         B: north sample, demod A;
                                           south sample, demod B, ext.      south frame, demod B, ext.
=========================================  ===============================  ===============================
wire length after global placement (HPWL)  1,239,869 um                     1,235,665 um
global route wire length                   2,272,312 um                     2,248,624 um
global route usage, overflow               21.87%, 0                        21.58%, 0
setup after the tree's repair (slow)       +0.290 ns                        +0.362 ns
setup at global route (slow)               +0.022 ns                        +0.152 ns
hold cells after the tree's repair         155                              96
=========================================  ===============================  ===============================

The derivative uses B (``north_row`` and ``south_row`` in ``flow/settings_2e.tcl``), with the
sample macro next to the loader column in each north row, as in the grade. B's wires are 1.0%
shorter, and its worst path at global route (engine 1's frame recursion, ``branch_arel`` to
``stage_zero``) keeps 0.13 ns more. A's setup at global route was held by the same class of path.
The clock and test pins take the south edge west of the first slice's south row, and the APB pins
the north edge east of the top slice's north row, found from the rows that the settings give.

Clock
~~~~~

The tree is built as for the grades: root at the southwest corner, trunk up the west column and
along each band, bank gates from synthesis and the leaf tree sized by load. The insertion limit
is 3.0 ns, the register skew limit 0.6 ns, and the macros lead the registers by 0.4 to 0.6 ns.
The shorter trunk brings the insertion under 2 ns: ``make clock-report`` on the routed base
(``rel7``) gives 1.851 ns at the slow corner, a register skew of 0.368 ns and a macro lead of
0.473 to 0.550 ns, with 3,790 registers on ``clk``.

Power
~~~~~

The goal on workload power comes from release 1.1's breakdown by engine and unit (``base11-3``,
58.11 mW, runs/power-1.1.rst). In ``base11-3`` engine 0 drew 19.63 mW and engines 1 and 2 14.66
and 14.68 mW, engine 0 being the busiest because the loader gives each burst to the lowest-index
free engine. The workload sends its bursts back to back, so two engines are both kept busy, and
each is taken at the busiest engine's 19.63 mW. The shared units drew 1.92 mW (registers 0.90, packer
0.71, loader 0.24, reset synchronizers and other top cells 0.07), and the clock tree above the
engines 7.22 mW for 5,560 flip-flops. For two engines:

================================  ===============================================  ==========
Part                              Derivation                                       Power
================================  ===============================================  ==========
engines                           2 x 19.63 mW                                     39.26 mW
shared units                      as in ``base11-3``                               1.92 mW
clock tree                        7.22 mW x 3,862 / 5,560 flip-flops               5.02 mW
total                                                                              46.20 mW
================================  ===============================================  ==========

Release 1.2's breakdown by part moved the 134.4 MHz base by +0.05 mW against ``base11-3``, with
no part changing by more than 0.03 mW. The derivative's configurations set the goal at 47.0 mW,
which leaves 0.8 mW for closure.

Flight margin and budget
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the 134.4 MHz grade's margins: its route repair aims at 0.33 ns of setup
(the flight's 0.27 ns and the 0.053 ns by which port paths read better in the flow than at
sign-off). Its flight revision may add or resize at most 4% of the derivative base's cells and
move at most 2%, counted on the base's routed database without macros and fill.
