.. ===========================================================================
.. interface.rst
.. Bulldog-VAR ports, packets, result words and collisions
.. ===========================================================================

=====================================
Bulldog-VAR interface
=====================================

1 Top ports
===========

Bulldog-VAR (``bulldog_var``) has the ports in the following table. Both
streams follow AXI4-Stream: a transfer happens on a rising clock edge at
which TVALID and TREADY are both 1.

=====================  =====  =========  =========  ==============================
Port                   Dir    Width      Clock      Use
=====================  =====  =========  =========  ==============================
clk_core               in     1                     133 MHz core clock
clk_fab                in     1                     100 MHz result clock
rst_core_n             in     1          clk_core   core reset, active low
rst_fab_n              in     1          clk_fab    result reset, active low
s_axis_tdata           in     64         clk_core   packet beat
s_axis_tvalid          in     1          clk_core   beat valid
s_axis_tlast           in     1          clk_core   last beat of a packet
s_axis_tuser           in     1          clk_core   bit 0 marks a packet's header
s_axis_tready          out    1          clk_core   beat accepted (registered)
m_axis_tdata           out    64         clk_fab    result or report word
m_axis_tvalid          out    1          clk_fab    word valid
m_axis_tlast           out    1          clk_fab    last word of a frame
m_axis_tready          in     1          clk_fab    word accepted
scan_en                in     1          shift      scan shift enable
test_mode              in     1          shift      reset bypass
scan_in                in     K          shift      chain inputs
scan_out               out    K          shift      chain outputs
=====================  =====  =========  =========  ==============================

K is the number of scan chains, ``SCAN_CHAINS`` in the package
``bulldog_pkg``: four times the tile's ``TILE_SCAN_CHAINS`` plus the top's
own chains on clk_core and clk_fab. In mode func scan_en and test_mode
must be 0.

2 Input packets
===============

Every packet starts with a header beat, marked by s_axis_tuser[0] = 1,
whose type field (tdata[63:60]) selects its kind. TLAST is on a packet's
last beat. The following table gives the kinds.

======  =============  ======  ==========================================
Type    Kind           Beats   Contents
======  =============  ======  ==========================================
4'h1    detection      5       descriptor, then 8 snapshots
4'h2    configuration  2       frame count, then 4 phase constants
other   unknown        any     discarded and reported
======  =============  ======  ==========================================

2.1 Detection packet
--------------------

The following table gives the detection packet's beats.

======  ===========  =============================================
Beat    Bits         Field
======  ===========  =============================================
1       [63:60]      type, 4'h1
1       [9:0]        range bin
1       [19:10]      Doppler bin D (unsigned)
1       [27:20]      tag
1       others       ignored
2 to 5  [31:0]       snapshot of sub-frame 2k - 2, for beat k + 1
2 to 5  [63:32]      snapshot of sub-frame 2k - 1, for beat k + 1
======  ===========  =============================================

Beat 2 therefore carries sub-frames 0 and 1, and beat 5 sub-frames 6 and 7.
A snapshot word has the layout in the following table.

========  ===========  =============================================
Bits      Field        Meaning
========  ===========  =============================================
[14:0]    I            15-bit two's complement
[29:15]   Q            15-bit two's complement
[30]      valid        the sub-frame saw the target
[31]      saturated    carried to the result word
========  ===========  =============================================

2.2 Configuration packet
------------------------

The following table gives the configuration packet's beats.

======  ===========  =============================================
Beat    Bits         Field
======  ===========  =============================================
1       [63:60]      type, 4'h2
1       [7:0]        N - 1 (N = 1 to 256)
1       others       ignored
2       [15:0]       Kd
2       [31:16]      Kf
2       [47:32]      Ka
2       [63:48]      Ka0
======  ===========  =============================================

The header waits in the input queue until every earlier detection has
left the reduction and its result is in the FIFO. The configuration is applied
when beat 2 arrives with TLAST, and it applies exactly to the detections
after it. It restarts the frame count.

2.3 Malformed packets
---------------------

A packet is malformed in the cases of the following table. It is then
discarded, stored as a marked entry of the buffer, and issued by the
feeder like a detection, so that its report word keeps its place in the
result stream.

=====  ===========  ======================================================
Code   Name         Case
=====  ===========  ======================================================
1      short        TLAST before the packet's last beat
2      long         no TLAST on the packet's last beat; the packet ends
                    at the next TLAST, and beats after the last are not
                    stored
3      unknown      the type is neither 4'h1 nor 4'h2; the packet ends
                    at its TLAST
4      cut          a marked beat arrives before the packet's TLAST; a
                    marked beat ends any packet, long and unknown ones
                    included, with this code and starts a new packet
=====  ===========  ======================================================

A malformed configuration packet changes no configuration register and
does not restart the frame count.

2.4 Unmarked beats
------------------

After a core reset, and after any TLAST, the parser expects a header. A
beat with s_axis_tuser[0] = 0 in that place is accepted and discarded,
with no report, until the next marked beat. The tail of a packet cut by a
core reset is therefore never parsed as a header.

3 Result stream
===============

The block sends one 64-bit word for each detection and each malformed
packet, in the order of the packets. m_axis_tlast is set on the last word
of each frame (section 2.6 of the specification).

3.1 Result word
---------------

The following table gives the result word of a well-formed detection.

==========  =================================================
Bits        Field
==========  =================================================
[9:0]       best hypothesis h (fold h[9:6], step h[5:0])
[20:10]     its magnitude M(h)
[23:21]     0
[31:24]     tag
[41:32]     range bin
[51:42]     Doppler bin
[59:52]     saturated flags, bit 52 + s for sub-frame s
[60]        tie flag
[61]        frame parity
[62]        first word of a frame
[63]        0 (result)
==========  =================================================

The tie flag is set when M(h) is also reached by at least one other
hypothesis of the same detection (section 2.5 of the specification), so
the reported hypothesis is not unique. The reported h and M(h) are
unchanged, because the lower h wins a tie. A receiver can hold the fold of
such a detection as unresolved, although the flag does not show whether
the tied hypotheses differ in fold (h = 5 and h = 6 both lie in fold 0).
When every magnitude is 0, as when no snapshot is valid, h is 0 and the
flag is 1. Releases 1.0 and 1.1 always send bit 60 as 0, and a receiver
written for release 1.1 reads it as reserved.

The frame parity is 1 for the first frame whose first word leaves after
rst_fab_n, 0 for the next, and so on, and it is 0 in the words that leave
before that first word. It is held in one register beside the m_axis
register, which inverts it whenever it loads a word with bit 62 set, so
the first word of a frame already carries the new value and the rest of
the frame keeps it. rst_fab_n clears the parity together with the m_axis
register. rst_core_n does not clear it, and the first frame after a core
reset inverts it like any other. Releases 1.0 to 1.3 always send bit 61
as 0, so a receiver written for release 1.3 reads it as 0.

3.2 Report word
---------------

The following table gives the report word of a malformed packet.

==========  =================================================
Bits        Field
==========  =================================================
[2:0]       code of section 2.3
[3]         0
[7:4]       the header's type field
[23:8]      0
[31:24]     header bits [27:20] (the tag of a detection)
[41:32]     header bits [9:0]
[51:42]     header bits [19:10]
[60:52]     0
[61]        frame parity
[62]        first word of a frame
[63]        1 (report)
==========  =================================================

Bit 62 lets a receiver find the start of a frame after a reset cut the
previous frame short. A receiver should drop an unfinished frame when a
word with bit 62 set arrives, and after its own reset should discard words
until it sees one. A report for a packet whose header did not have the
detection type has bits 62 and TLAST clear and is not counted in the frame.
A report word carries the frame parity of section 3.1 as a result word
does, whether it is counted or not.

4 Configuration registers
=========================

The registers in the following table are written only by a configuration
packet and have no read path.

===========  =====  ========  ==========================================
Register     Bits   Reset     Use
===========  =====  ========  ==========================================
Kd           16     0         Doppler phase step per sub-frame
Kf           16     0         fold phase step per sub-frame
Ka           16     0         acceleration phase step per sub-frame^2
Ka0          16     0         base acceleration phase per sub-frame^2
N            9      256       results per frame
===========  =====  ========  ==========================================

5 Collisions
============

The following table gives the outcome wherever two requests can meet on
one address or resource.

==========================================  =================================
Requests                                    Outcome
==========================================  =================================
feeder read and ingest write, same SRAM     the read goes first; the write
                                            waits one cycle and s_axis_tready
                                            falls if the queue fills
ingest write and feeder read, same entry    cannot occur: the write pointer
                                            advances only after the packet's
                                            last write
header with 256 entries stored              the header waits until the
                                            feeder frees an entry; with
                                            m_axis_tready low from reset the
                                            block takes exactly 261
                                            detection packets (256 stored, 4
                                            in the FIFO, 1 in the m_axis
                                            register) and holds the next
configuration header with detections in     the header waits until the last
the buffer or the pipeline                  earlier result is in the FIFO
result ready with the FIFO full             cannot occur: the feeder starts
                                            a detection only with a credit
m_axis register empty with the FIFO empty   m_axis_tvalid stays 0
m_axis_tready low with a word offered       the word stays offered and the
                                            pipeline goes on; the feeder
                                            stops for credits after 4 words
rst_core_n alone                            section 6.1
rst_fab_n alone                             section 6.2
both resets                                 each domain in reset as in 6.1
                                            and 6.2; the FIFO is cleared
                                            once both holds are set
a beat offered in the first cycle after a   not accepted until s_axis_tready
core reset ends                             rises, then taken as usual
==========================================  =================================

6 Resets seen at the ports
==========================

6.1 Core reset
--------------

While rst_core_n is low s_axis_tready is 0 and no beat is taken. The
buffer, the feeder, the tiles, the reduction and the configuration are
cleared. A word already in the m_axis register stays offered until it is
taken. Up to three further words may still move from the FIFO into the
m_axis register before the fab hold is set, and the rest of the FIFO is
lost. No TLAST is sent for a frame that the reset cut. After the release
the parser discards unmarked beats until the next marked one, and the
next counted word has bit 62 set.

6.2 Fab reset
-------------

While rst_fab_n is low m_axis_tvalid is 0 and the m_axis register and the
FIFO are cleared. The core goes on: the ingest takes packets, and the
feeder stops while the core hold is set. Results that complete while the
core hold is set are discarded. When the hold ends, the feeder resumes at
the next buffered detection.

6.3 Minimum lengths
-------------------

Each reset must be held low for at least 40 ns at the rated clocks, and
for at least four periods of the slower clock where a clock runs slower
(section 3.1 of the specification). Shorter pulses are not
supported.

7 Tile ports
============

The tile ``resolver_tile`` has the ports in the following table. All are on
clk_core. Its lane sums come from output registers and its inputs go
straight into port registers.

=================  =====  ==========  ===========================================
Port               Dir    Width       Use
=================  =====  ==========  ===========================================
clk_core           in     1           core clock
rst_core_n         in     1           synchronized core reset, active low
ctl_cmd            in     3           command of section 7.1
ctl_phase          in     32          sub-frame 2t in [15:0], 2t + 1 in [31:16]
ctl_valid          in     2           valid flags of the two sub-frames
lane_sum           out    18 L        lane l: I in [18l+8:18l], Q in
                                      [18l+17:18l+9], 9-bit two's complement
scan_en            in     1           scan shift enable, clock gate test enable
scan_in            in     TSC         tile chain inputs
scan_out           out    TSC         tile chain outputs
=================  =====  ==========  ===========================================

TSC is ``TILE_SCAN_CHAINS`` in ``bulldog_pkg``.

7.1 Tile commands
-----------------

The command is taken in the cycle after it is driven on ctl_cmd (the port
register's cycle), and the following table lists them.

=====  ============  ========================================================
Code   Name          Action
=====  ============  ========================================================
0      idle          nothing
1      base          shadow phases and valid flags take ctl_phase, ctl_valid
2      offset        lane offsets shift: lane L - 1 takes ctl_phase, lane l
                     takes lane l + 1's
3      step_normal   normal steps take ctl_phase
4      step_wrap     wrap steps take ctl_phase
5      start         the accumulators load from the shadow phases, the valid
                     flags become active, and scoring starts at k = 0
=====  ============  ========================================================

After ``start`` the tile scores ceil(1024/L) cycles and then idles with its
lanes gated until the next start. Lane l's sum for cycle k leaves on
lane_sum a fixed ``TILE_LATENCY`` cycles after the start command was on
ctl_cmd, plus k.
