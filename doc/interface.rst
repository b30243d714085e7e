AISD interface specification
============================

The block has a sample input stream, a message output stream, an APB3 register port, a clock and
reset for each domain, and scan ports. Every signal is active high unless its name ends in
``_n`` or is ``presetn``. Timing figures are at the port, measured from the mean clock arrival at
the registers.

Ports
-----

===============  ===  =====  ======  ======  ===================================================
Port             Dir  Width  Clock   Edge    Function
===============  ===  =====  ======  ======  ===================================================
``clk``          in   1              south   decoder clock, 134.4 MHz (7.440 ns)
``rst_n``        in   1      async   south   decoder reset, asserted low asynchronously
``smp_valid``    in   1      clk     west    sample word valid
``smp_ready``    out  1      clk     west    sample word accepted when both are high
``smp_data``     in   32     clk     west    sample word
``msg_tvalid``   out  1      clk     east    AXI4-Stream valid
``msg_tready``   in   1      clk     east    AXI4-Stream ready
``msg_tdata``    out  32     clk     east    message word
``msg_tlast``    out  1      clk     east    last word of a message
``pclk``         in   1              north   APB clock, 50 MHz (20.0 ns), asynchronous to clk
``presetn``      in   1      async   north   APB reset, asserted low asynchronously
``apb_psel``     in   1      pclk    north   APB3 select
``apb_penable``  in   1      pclk    north   APB3 enable
``apb_pwrite``   in   1      pclk    north   APB3 write
``apb_paddr``    in   8      pclk    north   byte address; bits 1:0 are ignored
``apb_pwdata``   in   32     pclk    north   write data
``apb_prdata``   out  32     pclk    north   read data
``apb_pready``   out  1      pclk    north   transfer complete
``apb_pslverr``  out  1      pclk    north   transfer error, valid with ``apb_pready``
``scan_en``      in   1      static  south   scan shift enable, opens every clock gate
``test_mode``    in   1      static  south   bypasses the reset synchronizers
``scan_in``      in   9      clk,    south   chain inputs: 7:0 on clk, 8 on pclk
                             pclk
``scan_out``     out  9      clk,    south   chain outputs: 7:0 on clk, 8 on pclk
                             pclk
===============  ===  =====  ======  ======  ===================================================

``scan_en`` and ``test_mode`` are 0 in functional operation. Input delays: ``smp_*`` 3.3 ns,
``msg_tready`` 3.7 ns, ``apb_*`` 8.0 ns; output delays: ``smp_ready`` 3.3 ns, ``msg_*`` 3.7 ns,
``apb_*`` 8.0 ns. Every such port is registered at the boundary; ``apb_pready`` and ``apb_pslverr``
pass one gate after their flip-flops, which holds them low while the ``pclk`` reset status is
asserted.

Sample stream
-------------

A word moves when ``smp_valid`` and ``smp_ready`` are both high at a rising edge of ``clk``.
``smp_ready`` is a register output and may be high while ``smp_valid`` is low. ``smp_valid``
may fall, and ``smp_data`` change, before the word moves.

=======  =========  ===============================================================
Bits     Field      Meaning
=======  =========  ===============================================================
9:0      ``i``      in-phase sample, two's complement
19:10    ``q``      quadrature sample, two's complement
21:20    channel    AIS channel tag
27:22    beam       beam tag
28       first      first symbol of a burst
29       last       last symbol of a burst
31:30    reserved   ignored
=======  =========  ===============================================================

A burst is the words from one with ``first`` to the next with ``last`` (a single word may carry
both), 1 to 256 words, one symbol each. The tag of a burst (channel and beam) is taken from its
first word. Bursts are handed to the engines in arrival order and numbered from 0, modulo 256,
counting only bursts handed to an engine. A burst is handed to its engine one ``clk`` cycle after
the loader takes its last word.

Malformed input is dropped and counted in MALFORMED:

=======================================================  =======================================
Case                                                     Outcome
=======================================================  =======================================
``first`` while a burst is open                          open burst dropped and counted; the new
                                                         word starts a burst at symbol 0
257th word of a burst without ``last``                   burst dropped and counted; words up to
                                                         its ``last`` (or a word with ``first``,
                                                         which starts a burst) discarded
words with no burst open and without ``first``           discarded up to the next ``last`` (or a
                                                         word with ``first``); counted once
=======================================================  =======================================

``smp_ready`` is low while ``rst_n`` is asserted. Otherwise it is registered from the loader's
state, which follows the port by a cycle, and by more while words wait. It is low from the second
cycle after a word is accepted that no engine can take until an engine takes it, and between
bursts, as the loader sees them, while no engine is free or ``enable`` is 0. Otherwise it is high:
inside a burst, while stray words or the rest of an over-long burst are discarded, and between
bursts with an engine free and ``enable`` 1. Up to two words can therefore be accepted that no
engine can take yet; they wait, and words accepted are never lost.

Message stream
--------------

A word moves when ``msg_tvalid`` and ``msg_tready`` are both high at a rising edge of ``clk``.
Once ``msg_tvalid`` is high, it and ``msg_tdata`` and ``msg_tlast`` hold until the word moves.
``msg_tvalid`` is low while ``rst_n`` is asserted. ``msg_tvalid`` may be low between the words
of a message.

A message is one header word then ``ceil(P/32)`` payload words (1 to 7), with ``msg_tlast`` on
the last payload word. Only bursts whose CRC passed give a message.

Header word:

=======  ===============  ========================================================
Bits     Field            Meaning
=======  ===============  ========================================================
7:0      length           payload length ``P`` in bits, 8 to 224, a multiple of 8
10:8     iterations       iterations used, 1 to 6
12:11    channel          channel tag of the burst
18:13    beam             beam tag of the burst
23:19    reserved         0
31:24    burst            burst number
=======  ===============  ========================================================

Payload words carry the destuffed bits between the flags, without the frame check sequence, in
the order received: payload bit ``m`` is bit ``m mod 32`` of payload word ``m div 32``. So each
32-bit word holds four AIS bytes, first byte in bits 7:0, each byte with its first bit in the
least significant place. Bits of the last word above ``P`` are 0.

Messages of different engines leave in the order the engines finish. Engines that finish in the
same cycle are served in round-robin order, starting after the engine served last (engine 0
first after reset). A message's words are never interleaved with another's.

Register map
------------

Registers are 32 bits wide; bits not listed read 0 and ignore writes.

========  ===========  ======  ============  ================================================
Address   Name         Access  Reset         Fields
========  ===========  ======  ============  ================================================
0x00      ID           RO      0x41495344    constant
0x04      CTRL         RW      0x00000106    2:0 ``cap``, iteration cap; 8 ``enable``
0x08      STATUS       RO      see text      0 ``clk_reset``: the clk domain is in reset
0x0C      ENGINES      RO      0x00000030    2:0 busy, one bit an engine; 7:4 number of engines
0x10      BURSTS       RO      0             bursts handed to an engine
0x14      MESSAGES     RO      0             messages sent (counted at ``msg_tlast``)
0x18      FAILED       RO      0             bursts that reached the cap without a pass
0x1C      MALFORMED    RO      0             bursts dropped by the loader
========  ===========  ======  ============  ================================================

``cap`` is clamped when written: 0 is stored as 1 and 7 as 6, and the stored value reads back.
``enable`` = 0 stops the loader from starting a new burst; bursts already loaded or loading
finish. ENGINES bits 7:4 read ``NUM_ENGINES`` (3, or 2 in a two-engine build, reset value
0x00000020). An engine is busy while it holds a burst: from the burst's first word until the
packer has taken its last word into the output buffer (no later than one ``clk`` cycle after the
transfer with ``msg_tlast``), its failure is counted or the burst is dropped. The counters are 32
bits, wrap at 2\ :sup:`32` and are cleared by ``rst_n``. Each counter counts its event within
four ``clk`` cycles (MESSAGES from the transfer with ``msg_tlast``).

Every APB input is registered before use and every APB output comes from a flip-flop (through
the gate above for ``apb_pready`` and ``apb_pslverr``), so every access has at least one wait
state. ID and STATUS are served on the ``pclk`` side with exactly one
wait state, whatever the ``clk`` domain is doing (after ``presetn``, see Resets). CTRL, ENGINES and the
counters live in the ``clk`` domain: an access to them waits for a four-phase handshake, about
two ``clk`` and four ``pclk`` cycles. A read returns a snapshot of the register taken in one
``clk`` cycle, so a counter read while it counts returns either the old or the new value, and
its bits always belong to one value. A write to CTRL takes effect in the ``clk`` domain before
``apb_pready`` rises.

An access ends with ``apb_pready`` and ``apb_pslverr`` both high, and ``apb_prdata`` 0, when:

* it addresses no register, or writes a read-only one (one wait state, no effect);
* it needs the ``clk`` domain and the ``clk`` reset status (STATUS bit 0) is asserted at any
  point from the first cycle of its access phase until two ``pclk`` cycles before ``apb_pready``
  rises, including an access that starts while ``rst_n`` is low, or after ``rst_n`` rose but
  before ``clk`` has run two edges;
* it needs the ``clk`` domain and no acknowledge arrives within 32 ``pclk`` cycles of its setup
  phase (``clk`` stopped); it then ends with 32 wait states.

The response is decided from the status sampled two ``pclk`` edges before ``apb_pready`` rises,
so a reset that falls in the last two ``pclk`` cycles of an access may end it without
``apb_pslverr``. The data it returns is then a whole value from before the reset, never a mix.
An access refused for the ``clk`` reset status ends with one wait state when the status is set in
its first access-phase cycle, and otherwise at the second ``pclk`` edge after the status is set.

A CTRL write that ends in error may or may not have taken effect; read CTRL back to find out.
A CTRL write is never applied in part.

While ``presetn`` is asserted ``apb_pready`` and ``apb_pslverr`` are low.

Where requests meet
-------------------

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
CTRL write as a burst is handed over         the burst takes either the old or the new cap;
                                             the order is free
counter read as the counter counts           old or new value, never a mix; order free
engines finish in the same cycle             round robin, engine 0 first after reset
``first`` during an open burst               open burst dropped (MALFORMED + 1), new burst
                                             starts at symbol 0
several counter events in one cycle          each counter adds all of them (for example two
                                             engines failing together add 2 to FAILED)
``rst_n`` during an APB access               the access ends with ``apb_pslverr``, unless it
                                             falls in the access's last two ``pclk`` cycles
                                             (see Register map); CTRL reads its reset value
                                             afterwards
``presetn`` during a CTRL write              the write takes effect entirely or not at all,
                                             before any later access is served
CTRL write of ``enable`` as a burst's first  the burst starts, or waits until ``enable`` is 1;
word arrives                                 the order is free
``rst_n`` during a message                   the message is lost; ``msg_tvalid`` falls
``rst_n`` during a burst on ``smp_*``        ``smp_ready`` falls; the burst is lost
===========================================  =================================================

Resets
------

``rst_n`` and ``presetn`` must each be held low for at least 40 ns. Either may be asserted
alone, at any time, with or without its clock running. What each does is given in the decoder
specification, section Resets. After ``rst_n`` rises, ``smp_ready`` rises after the ``clk`` reset synchronizer
releases (within four ``clk`` edges). After ``presetn`` rises, an access whose setup phase is
sampled at the fourth ``pclk`` edge after ``presetn`` rises, or later, has its usual wait states,
and one under way before then ends as if its setup phase had been sampled at the fourth.

``presetn`` is asserted asynchronously, and ``apb_pready`` and ``apb_pslverr`` are low from then
on, with or without ``pclk``. The rest of the APB interface takes it at a ``pclk`` edge: its
registers are cleared at the second ``pclk`` edge after ``presetn`` falls (the third if the fall
meets the first), so an access that the assertion interrupts has either started its ``clk``
access whole, which then takes effect, or not at all. With ``pclk`` stopped they are cleared at
the second edge once it runs.
