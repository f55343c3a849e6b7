.. ---------------------------------------------------------------------------
.. interface.rst  Benxi-EPD ports, messages, registers and ordering
.. ---------------------------------------------------------------------------

==================================
Benxi-EPD interface specification
==================================

1 Ports
=======

Every port is driven by or captured in a register next to its pin, and no
combinational path runs from an input port to an output port. The two
handshake outputs ``gram_tready`` and ``llr_tvalid`` pass one AND gate after
their register, which forces them low with the synchronized reset. Each stream has
a two-entry skid buffer, so that its ready output comes from a register. The
following table lists the ports.

====================  ===  =====  =========  ====================================================
Port                  Dir  Width  Clock      Function
====================  ===  =====  =========  ====================================================
clk                   in   1                 main clock, 1.06 GHz
rst_n                 in   1      async      reset of the clk domain, active low
ring_clk              in   1                 ring clock, 125 MHz
ring_rst_n            in   1      async      reset of the ring_clk domain, active low
gram_tvalid           in   1      clk        Gram stream beat valid
gram_tready           out  1      clk        Gram stream ready
gram_tdata            in   128    clk        Gram stream data
gram_tlast            in   1      clk        last beat of a message (beat 13)
gram_tuser            in   1      clk        first beat of a message (beat 0)
llr_tvalid            out  1      clk        LLR stream beat valid
llr_tready            in   1      clk        LLR stream ready
llr_tdata             out  64     clk        LLR beat, one layer
llr_tlast             out  1      clk        last beat of a subcarrier (layer 7)
llr_tuser             out  16     clk        subcarrier tag
ring_in_valid         in   1      ring_clk   ring word valid
ring_in_first         in   1      ring_clk   first word of a ring frame
ring_in_data          in   16     ring_clk   ring word
ring_out_valid        out  1      ring_clk   forwarded ring word valid
ring_out_first        out  1      ring_clk   forwarded first-word marker
ring_out_data         out  16     ring_clk   forwarded ring word
scan_en               in   1                 scan shift enable, 0 in function
scan_in               in   9                 scan chain inputs, chains 0 to 7 on clk, 8 on ring_clk
scan_out              out  9                 scan chain outputs
====================  ===  =====  =========  ====================================================

Both streams follow AXI4-Stream: a beat transfers on a rising clk edge with
tvalid and tready high. A master never waits for tready before asserting
tvalid and holds its beat until it transfers.

2 Gram stream
=============

2.1 Message
-----------

A subcarrier is one message of 14 beats. The following table gives the beats.

=======  =========  ===================================================================
Beat     Markers    Contents of gram_tdata
=======  =========  ===================================================================
0        tuser = 1  bits 15:0 tag, bit 16 last-of-burst, bit 17 first-of-burst,
                    bits 63:32 N0 (UQ8.24), other bits ignored
1 to 9   none       four upper-triangle entries of G in row order, entry e of the beat
                    in bits 32 e + 31 : 32 e, real part (Q3.12) in the low 16 bits
10 to    tlast on   two entries of y, entry e of the beat in bits 64 e + 63 : 64 e,
13       beat 13    real part (Q11.20) in the low 32 bits
=======  =========  ===================================================================

The upper triangle in row order is (0,0), (0,1) ... (0,7), (1,1) ... (7,7),
36 entries. The imaginary part of a diagonal entry is ignored. Beats 10 to 13
carry y_0 to y_7.

2.2 Framing and errors
----------------------

The ingress drops beats until a beat with ``gram_tuser`` high. It drops the
whole message when ``gram_tlast`` is high on a beat other than beat 13, when it
is low on beat 13, or when ``gram_tuser`` is high on a beat other than beat 0.
In the last case the marked beat starts a new message. A beat 0 that also
carries ``gram_tlast`` is dropped. A dropped message also closes the open
frame when that frame already holds a subcarrier (specification, section
4.2). Framing therefore recovers
after an upstream block was reset without the slice.

``gram_tready`` is low while the clk domain is in reset, after a reset until
the first configuration has arrived from the ring side, and while the slot
that the next message takes still holds a subcarrier whose LLRs are not yet
written (specification, section 4.2). It also falls while the ingress writes each
message into the stores. Beats 10 to 13 each carry two entries of y, which are
two matched-filter words and take two cycles. After beat 13 the skid buffer
takes beats 0 and 1 of the next message, and beat 2 follows only once the 36
entries of G have been written as the 32 words of the Gram bank. With
``gram_tvalid`` held high, every message after the first therefore occupies
the port for 53 cycles while no array read of the matched-filter store delays
a write. The array's reads go first (section 5), and each lane reads eight
matched-filter words for a job and takes its next job no sooner than 184
cycles after starting the previous one, so the writes of one message wait at
most 8 cycles per lane and a message occupies the port for at most 77 cycles
at three lanes (53 + 8 ``LANES``). Both are well within the subcarrier
interval.

A subcarrier is accepted when the ingress has checked its beat 13, and a
frame's configuration is sampled when its first subcarrier is accepted. At
three lanes this is 2 to 27 clk cycles after beat 13 transfers, counted in
rising clk edges from the one on which it transfers. It is 2 cycles, or 3
when beat 12 is still in the skid buffer (as with ``gram_tvalid`` held high),
while no array read delays the message's matched-filter writes. Each wait adds
a cycle, at most 8 per lane (3 + 8 ``LANES`` in all).

3 LLR stream
============

3.1 Packet
----------

One subcarrier leaves as a packet of eight beats, layers 0 to 7 in order, with
``llr_tlast`` on layer 7. Subcarriers leave in the order in which they were
accepted. ``llr_tuser`` carries the subcarrier tag on every beat.

3.2 Beat
--------

The following table gives the fields of ``llr_tdata``.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
7:0      llr0         LLR of bit b_0 (Q5.2, within -127 to +127)
15:8     llr1         LLR of bit b_1
23:16    llr2         LLR of bit b_2, 0 for QPSK
31:24    llr3         LLR of bit b_3, 0 for QPSK
39:32    llr4         LLR of bit b_4, 0 unless 64-QAM
47:40    llr5         LLR of bit b_5, 0 unless 64-QAM
50:48    layer        layer index 0 to 7
52:51    modulation   the layer's modulation code as configured for the frame
53       flag         a numeric limit acted on this layer (specification 2.2)
54       clip         the LLR saturation acted on at least one of llr0 to
                      llr5 of this beat (specification 2.4). 0 in releases up
                      to 2.0, the clip marker from release 2.1 (an ECO) and
                      in the RTL from release 3.0
63:55    reserved     0
=======  ===========  ==========================================================

Each LLR field is a Q5.2 code, so a code k stands for k/4 and the saturated
codes +-127 stand for +-31.75. Release 1.1 used Q6.1 (k/2, up to +-63.5) in
the same fields. The field positions, the sign convention and every other
field are the same in both releases.

The clip marker tells a field held at +-127 by the saturation from one that
the rounding gave as exactly +-127. It is 1 when ``|rnd(diff g, 19)|``
exceeds 127 before the limit for at least one field, so +127.5 codes set it
and -127.5 codes, which round to -127, do not. A field that the layer's
modulation lacks is 0 and never sets it. Clipping does not set the flag of
bit 53. The following table gives bit 54 by release.

===========  =====================================================
Release      Bit 54
===========  =====================================================
1.0 to 2.0   0, reserved
2.1          clip marker, built as a metal-only ECO of release 2.0
===========  =====================================================

A packet cut by a reset of the clk domain is recognized by the layer index
starting again at 0.

4 Register ring
===============

4.1 Ring stage
--------------

Every ring word passes from ``ring_in_*`` to ``ring_out_*`` through one
register stage. The slice changes only the hop count of a frame's first word
(section 4.2). ``ring_out_valid`` is low from the first ring_clk edge after the synchronized
ring reset asserts until the reset ends. The ring has no flow control. Words of one frame may come with
gaps of any length between them.

4.2 Ring frame
--------------

A ring frame is three words. The following table gives them.

====  =============  ==================================================================
Word  ring_in_first  Contents of ring_in_data
====  =============  ==================================================================
0     1              bits 7:0 hop count, bits 15:8 reserved (forwarded as received)
1     0              modulation of layer l in bits 2l+1 : 2l
2     0              bits 7:0 beta, bits 15:8 reserved
====  =============  ==================================================================

A slice takes the frame whose word 0 arrives with a hop count of 0. It forwards
word 0 with the hop count decremented modulo 256 and words 1 and 2 unchanged,
whether or not it takes the frame. Its registers change only when word 2 of a
taken frame arrives, and then both change together. A word with
``ring_in_first`` high always starts a new frame, and words that arrive
without a frame in progress are forwarded and otherwise ignored. A frame cut
by a ring reset is therefore lost alone, and the frames after it are read
correctly.

4.3 Registers
-------------

The following table lists the registers of the ring_clk domain.

==========  =====  ========  =====================================================
Register    Width  Reset     Function
==========  =====  ========  =====================================================
modulation  16     0         per layer: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 as 64-QAM
beta        8      64        damping factor, beta/128, codes above 128 act as 128
==========  =====  ========  =====================================================

The registers are written only by the ring. There is no read-back.

4.4 Configuration transfer
--------------------------

The ring side sends both registers to the clk domain after a taken frame,
after its own reset, and when the clk side requests them. With no transfer in
progress, a new configuration is active in the clk domain at most 6 ring_clk
cycles plus 4 clk cycles after word 2 of its frame arrives. A transfer in
progress finishes first, which at most doubles that time. After a ring reset
the defaults are active in the clk domain at most 6 ring_clk cycles plus 4 clk
cycles after ``ring_rst_n`` rises. The transfer is a four-phase request and
acknowledge handshake, and the data register stays stable from request to
acknowledge. The clk side requests the configuration
after its reset and holds the request until a configuration arrives. The
ingress samples the active configuration when a frame's first subcarrier is
accepted, at the clk edge that section 2.2 gives.

5 Shared resources and ordering
===============================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==================================  ==============================================================
Resource and requests               Outcome
==================================  ==============================================================
Reciprocal unit, several clients    The array is granted first, then the older of the cavity and
in one cycle                        moment requests, the cavity on equal age. One grant a cycle.
Reciprocal unit, several lanes      The array grants its lanes in round-robin order.
Gram bank, ingress write and        The ingress write goes first. The lanes' reads of that bank
array read                          wait, at most the 32 cycles in which the ingress writes one
                                    subcarrier. They never meet on one word, because a slot is read
                                    only after its words are written and written only when free.
Gram bank, several lanes            One read a cycle per bank, lanes in round-robin order.
Matched-filter store, ingress       The array read goes first. The ingress write waits a cycle.
write and array read
Prior stores, damping write and     Cannot meet on one word. A job reads a prior half only after its
lane read                           eight words are written. Reads of other words are free.
Post and cavity stores, write and   Cannot meet on one word. A slot's words are rewritten only after
read of one word                    the LLRs of the slot's previous subcarrier are written.
Two-port store, read and write of   The read returns the old word.
one word in one cycle
LLR store, write and stream read    The write goes first. The stream read waits a cycle.
Ring write during a frame           The frame keeps the configuration sampled at its first
                                    subcarrier. A later frame takes the new one.
Ring frame during a ring reset      The cut frame is lost, and the registers return to their
                                    defaults.
==================================  ==============================================================
