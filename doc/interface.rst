.. ==========================================================================
.. interface.rst  Tortona-CSI ports, packets and registers
.. ==========================================================================

=====================================
Tortona-CSI Interface
=====================================

1 Ports
=======

Every input is captured in a flop next to its pin, and every output comes
straight from a flop next to its pin. The ports are listed below.

=====================  =====  =======  =========  =============================================
Port                   Dir    Width    Clock      Function
=====================  =====  =======  =========  =============================================
``clk``                in     1        -          Core clock, 1.5 GHz
``rst_n``              in     1        async      Core reset, active low
``clk_rpt``            in     1        -          Report clock, 491.52 MHz
``rst_rpt_n``          in     1        async      Report reset, active low
``chn_valid``          in     1        clk        Channel beat valid
``chn_ready``          out    1        clk        Channel beat accepted (registered)
``chn_data``           in     128      clk        Channel beat
``chn_last``           in     1        clk        Last beat of a packet
``rpt_valid``          out    1        clk_rpt    Report word valid
``rpt_ready``          in     1        clk_rpt    Report word accepted
``rpt_data``           out    64       clk_rpt    Report word
``rpt_last``           out    1        clk_rpt    Last word of a report, reply or abort
``sb_slot``            in     1        clk        Slot boundary, drops an incomplete ingest
``sb_report_req``      in     1        clk        Report request
``sb_status``          out    8        clk        Status
``scan_en``            in     1        -          Scan shift enable
``test_mode``          in     1        -          Test mode
``scan_in``            in     8        -          Scan chain inputs (7 core, bit 7 report)
``scan_out``           out    8        -          Scan chain outputs
=====================  =====  =======  =========  =============================================

A beat moves on a rising ``clk`` edge where ``chn_valid`` and ``chn_ready``
are both 1, and a word on a rising ``clk_rpt`` edge where ``rpt_valid`` and
``rpt_ready`` are both 1. While ``rpt_valid`` is 1 and ``rpt_ready`` is 0,
``rpt_data`` and ``rpt_last`` hold. ``chn_ready`` may fall with a beat
outstanding, because the ingest has a two-entry skid buffer behind its pin
register. In function mode ``scan_en``, ``test_mode`` and ``scan_in`` are 0,
and ``scan_out`` is 0.

2 Channel packets
=================

A packet is a header beat followed by its data beats, and ``chn_last`` marks
its final beat. The header layout is given below; bits not listed are 0 and
ignored.

========  ================  ====================================================
Bits      Field             Meaning
========  ================  ====================================================
3:0       type              1 channel data, 2 register write, 3 register read
7:4       point             Point of a channel packet, 0 to 3
15:8      report            Report number, copied into the report header
23:16     length            Data beats that follow (channel: 16 N3)
31:24     address           Register address (write, read)
63:32     data              Register write data
========  ================  ====================================================

A channel packet of point n carries ``16 N3`` data beats. Beat k holds port
``k % 16`` and frequency unit ``k / 16``, and antenna a's sample in bits
``32 a + 31 : 32 a`` (I in the upper 16 bits, Q in the lower 16). It is
written to the four antenna banks of point n at address k.

A register packet is a single beat with ``chn_last`` set.

A packet is malformed when its type is not 1, 2 or 3, when a channel
packet's point is not below the half's NP, its length is not ``16 N3`` of
the half's configuration, or its beat count differs from its length plus 1,
or when a register packet has more than one beat. A malformed packet's beats
are taken up to its ``chn_last``, it sets no mask bit and writes no
register, and ``ERRORS`` counts it. A channel packet for a point that has
already arrived in the same half overwrites it. A channel packet that is
malformed by its beat count leaves its point not arrived, even one that had
arrived, so the half waits for the next well-formed packet of that point. A
packet that is malformed at its header (type, point, length, or a header
alone) leaves the banks and the mask as they were.

``sb_slot`` at 1 in a cycle drops the half being filled: its mask is
cleared, the rest of a channel packet in progress is taken and dropped, and
the next channel header captures the staging configuration again. It acts
after every beat taken at or before the ``clk`` edge that samples it, so a
channel header taken in that same cycle, or one taken earlier that still
waits for a busy half, is dropped with its packet. A packet that ``sb_slot``
cuts counts in ``ERRORS`` only if it was already found malformed when the
slot acts, at its header (type, point, length, a register packet with more
beats) or by a data beat past its length. A channel packet still within its
length is dropped uncounted.

3 Registers
===========

Register writes go to the staging copy. A half captures the staging
configuration and the header's report number with its first channel header,
even a malformed one (bad point, bad length, or a header alone). A register read returns the
staging value at the time the read is accepted. The registers are listed
below.

========  ============  =====  ============  =========================================
Address   Name          Type   Reset         Fields
========  ============  =====  ============  =========================================
0x00      ``CONFIG``    rw     0x000003F7    [1:0] NP - 1, [5:2] N3, [6] L = 4,
                                             [7] rank 2, [9:8] Mv - 1
0x01      ``SCRATCH``   rw     0x00000000    [31:0] free for software
0x04      ``ERRORS``    ro     0             [15:0] malformed packets and rejected
                                             writes, saturating
0x05      ``DROPS``     ro     0             [15:0] reports discarded or cut by a
                                             report reset, saturating
0x06      ``REPORTS``   ro     0             [15:0] reports sent whole, wrapping
0x07      ``ID``        ro     0x7C510001    [31:0] block identifier
========  ============  =====  ============  =========================================

A ``CONFIG`` write with N3 = 0, N3 > 13 or Mv > N3 is rejected: the
register keeps its value and ``ERRORS`` counts it. Unused bits read as 0.
A write to a read-only or unused address is ignored, and a read of an
unused address returns 0.

4 Report stream
===============

A report is a header word, then for each present point one point word and,
for each layer, L coefficient words. Four points at L = 4 and rank 2 give 37
words. ``rpt_last`` marks the final word.

The header word is given below; bits not listed are 0.

========  ==================  ================================================
Bits      Field               Meaning
========  ==================  ================================================
3:0       type                1 report, 2 read reply, 15 abort
11:4      report              Report number of the first channel header
13:12     points              NP - 1
17:14     n3                  N3
18        l4                  L = 4
19        rank2               Rank 2
21:20     mv                  Mv - 1
25:22     subset              Best candidate's subset mask
33:26     rotation            rho of point n in bits 27 + 2n : 26 + 2n
49:34     score               Best candidate's score
========  ==================  ================================================

The point word of point n is given below. Bits 63:61 are 0.

========  ==================  ================================================
Bits      Field               Meaning
========  ==================  ================================================
27:0      beams               Beam l in bits 7 l + 6 : 7 l, 0 above L
43:28     bases               Basis slot k in bits 28 + 4 k + 3 : 28 + 4 k,
                              0 at or above Mv
46:44     amp_offset          Amplitude offset code
50:47     phase_offset        Phase offset code
53:51     strong_row0         Row of layer 0's strongest coefficient
55:54     strong_slot0        Slot of layer 0's strongest coefficient
58:56     strong_row1         Row of layer 1's strongest coefficient (0 at rank 1)
60:59     strong_slot1        Slot of layer 1's strongest coefficient (0 at rank 1)
========  ==================  ================================================

Coefficient word i (0 to L - 1) of a layer holds rows 2i and 2i + 1. Byte j
(bits ``8 j + 7 : 8 j``) holds row ``2 i + j / 4`` and slot ``j % 4``, as
the amplitude code in bits 6:4 and the phase code in bits 3:0. Slots at or
above Mv are 0.

A read reply is one word with ``rpt_last``: type 2 in bits 3:0, the address
in bits 11:4 and the data in bits 63:32, and every other bit 0. An abort is one word with
``rpt_last``: type 15 and every other bit 0.

5 Outcomes where requests meet
==============================

The outcome wherever two requests meet on one resource is given below.

==========================================  ======================================================
Case                                        Outcome
==========================================  ======================================================
Write and read of a register in one packet  Not possible: each packet is one request, in order
stream                                      of arrival. A read after a write returns the new value.
Register write while a half is filling      The half keeps the configuration it captured. The next
                                            half to capture takes the new value.
Read reply and a report ready together      A report whose header is already in the FIFO goes
                                            first. Otherwise the reply goes first. Neither splits
                                            the other.
Second read while a reply waits             The read header waits with ``chn_ready`` low.
Channel header while its half is busy       The header waits with ``chn_ready`` low.
``sb_slot`` and the last beat of a report   The beat completes the half first, so the report
in one cycle                                stands and the drop has nothing to clear.
``sb_report_req`` while no report is        The request stays pending for the next report.
ready, or while a report is being packed
Two requests before one report              One report is sent. The request is a flag.
Next report reaches its frequency-domain    Requested: the next report waits. Not requested: the
phase while the previous one is unsent      previous report is discarded and counted in ``DROPS``.
Core reset while a report is open           The report side sends one abort word with ``rpt_last``.
Report reset while a report is sent         The rest of that report is dropped and counted.
Report reset while a reply waits            The reply is sent once the report side is out of
                                            reset. A report reset never loses or repeats a reply.
Core reset while a reply waits              The reply is dropped, so a read taken shortly
                                            before ``rst_n`` falls can go unanswered.
==========================================  ======================================================

6 Status
========

``sb_status`` is registered in the core domain, with the bits below.

=====  ==============================================================
Bit    Meaning
=====  ==============================================================
0      A half is filling
1      Half 0 holds a report (filling, full or busy)
2      Half 1 holds a report
3      The array is busy
4      A processed report waits for a request
5      A report is being packed
6      The core sees the report side in reset
7      A malformed packet has been seen since reset
=====  ==============================================================
