Interface
=========

The block ``ief`` takes eight interleaved channels of chirp samples on the
channelizer port, clocked by ``clk_core``, and returns one result record per
channel, lane and symbol window on the result port, clocked by ``clk_pkt``.
Configuration packets travel in the sample stream and are answered by status
records on the result port. This page gives everything that can be seen at
the ports, and is the reference for the testbench.

Ports
-----

=============== ===== ====== ========= =========================================================
port            dir   width  clock     use
=============== ===== ====== ========= =========================================================
clk_core        in    1      \-        core clock, 130 MHz (7.692 ns)
rst_core_n      in    1      async     core reset, active low
chan_valid      in    1      clk_core  a word is offered on chan_data
chan_ready      out   1      clk_core  the block takes the offered word at this edge
chan_data       in    32     clk_core  sample word or configuration word
clk_pkt         in    1      \-        result clock, 50 MHz (20 ns), asynchronous to clk_core
rst_pkt_n       in    1      async     result-side reset, active low
res_valid       out   1      clk_pkt   a record is offered on res_data
res_ready       in    1      clk_pkt   the packet processor takes the record at this edge
res_data        out   64     clk_pkt   result or status record
scan_en         in    1      \-        scan shift enable, 0 in functional mode
test_mode       in    1      \-        1 in scan modes, 0 in functional mode
scan_in         in    16     \-        scan chain inputs (15 on clk_core, scan_in[15] on clk_pkt)
scan_out        out   16     \-        scan chain outputs
=============== ===== ====== ========= =========================================================

Both streams follow the usual valid/ready rule. A word moves on a rising
edge of its clock at which valid and ready are both 1. Once chan_valid is 1,
chan_valid and chan_data hold until the word has moved, and while chan_valid
is 0 the channelizer may change chan_data freely. Once res_valid is 1,
res_valid and res_data hold until the record has moved, and only a clk_pkt
reset takes res_valid back without a transfer. chan_ready does not depend
combinationally on chan_valid or chan_data. The block registers the offered
word and checks it against the hold-offs before it raises chan_ready, so
chan_ready may stay 0 while no word is offered and rises a few cycles after
one is. The channelizer must not wait for chan_ready before it raises
chan_valid. Every port is registered at the boundary: chan_ready, res_valid
and res_data come straight from flip-flops, and chan_valid, chan_data and
res_ready go straight into flip-flops or into the enable of the register
that takes them.

In functional mode scan_en and test_mode are 0 and scan_out is 0. While
test_mode is 1, scan_out shows the last flip-flop of each chain. The scan
ports are used only by the scan shift mode, which the integration notes
describe.

Channelizer words
-----------------

Bit 31 tells a sample word from a configuration word.

Sample word (bit 31 = 0):

======= ========= ==========================================================
bits    field     meaning
======= ========= ==========================================================
31      flag      0
30:28   channel   channel number, 0 to 7
27:24   \-        ignored
23:12   i         in-phase part, 12-bit two's complement
11:0    q         quadrature part, 12-bit two's complement
======= ========= ==========================================================

Configuration word (bit 31 = 1):

======= ============ ================================================================== =========
bits    field        meaning                                                            reset
======= ============ ================================================================== =========
31      flag         1
30:28   channel      channel number, 0 to 7
27:26   sf           spreading factor less 5 (0 = SF5, 3 = SF8)                         0 (SF5)
25:24   mode         bit 24 enables notching, bit 25 enables blanking                   3
23:19   hit_ratio    a bin is hit when its power exceeds hit_ratio/4 times its floor     31 (7.75)
18:14   blank_ratio  a frame is blanked when its power exceeds blank_ratio/4 times the   16 (4.0)
                     running frame power
13:11   notch_count  hit frames needed to notch a bin; 0 never notches                   2
10:8    lookback     frames before the window that also count, 0 to 4; 5 to 7 mean 4     2
7:0     tag          returned in the status record                                      0
======= ============ ================================================================== =========

A configuration word applies to its channel from the next sample of that
channel on. It restarts the channel: the next sample is sample 0 of the
channel, the first frame and the first window of every lane are counted
from there, and the running frame power waits to be seeded again. The
noise floor of the channel is kept.

Windows of the channel whose last frame was complete before the
configuration word (every sample up to the end of that frame accepted) are
finished with the settings they started with, and their result records are
sent. The other windows of the channel that had started are dropped without
a record. The status record of the configuration word follows every result
record of that channel that the word let finish, and precedes every record
of a window started after it. Status records of one channel leave in the
order of their configuration words, because a configuration word is held at
the port until the status record of the channel's previous one has gone to
the result FIFO.

Result port records
-------------------

Bit 63 tells a result from a status record.

Result record (bit 63 = 0), one for each window of each lane:

======= ============ ======================================================================
bits    field        meaning
======= ============ ======================================================================
63      type         0
62:60   channel      channel number
59:58   lane         lane number, 0 to LANES-1
57:56   seq          window number m of this channel and lane since the last restart, mod 4
55:48   peak_bin     bin of the largest symbol-transform power, 0 to N-1
47:40   second_bin   bin of the second largest power
39:24   metric       renormalized peak metric, unsigned, 1.0 = 32768, saturates at 65535
23:8    second       renormalized metric of the second peak, same scale
7:0     excised      excised fraction of the window's input energy, 1.0 = 256, saturates at 255
======= ============ ======================================================================

Status record (bit 63 = 1), one for each configuration word:

======= ============ ======================================================================
bits    field        meaning
======= ============ ======================================================================
63      type         1
62:60   channel      channel of the configuration word
59:32   settings     bits 27:0 of the configuration word as applied (lookback above 4 reads 4)
31:0    \-           0
======= ============ ======================================================================

The exact values of the fields follow from the arithmetic in the plan
(section Signal processing), which the reference model implements bit for
bit.

Order of records
----------------

Within one channel and lane, result records leave in window order. A status
record keeps its place in its channel's records as given above. Between
channels, and between lanes of one channel, the order of records is free and
depends on scheduling. The testbench therefore compares each channel and
lane as its own stream.

Where requests meet
-------------------

============================================ ===================================================================
resource and requests                        outcome
============================================ ===================================================================
engine: forward frame and inverse frame      the forward frame goes first; among forward frames the oldest
ready together                               first, among inverse frames the oldest ready window first
ring of one channel: forward write and       never at once; the scheduler starts an inverse frame on a ring only
inverse read                                 when no forward write to it is in flight, and the reverse
workspace: fill of one half and transform    each has its own half; the halves swap when the fill is complete
of the other                                 and the transform is done
configuration word while windows of its      as in Channelizer words: complete-frame windows finish with the
channel are in progress                      old settings, the others are dropped
ingress hold-off on ring and mask slots      chan_ready stays 0 while the next sample's frame would overwrite a
                                             ring or mask slot that a waiting window still needs, look-back
                                             included; no sample or window is lost
window queue full                            chan_ready stays 0 while a new window of the next sample's channel
                                             could not be queued; no window is lost
result FIFO full                             lanes hold their records; the ring and queue hold-offs above then
                                             stall the channelizer port
============================================ ===================================================================

Timing of chan_ready is otherwise free. The design sustains one sample every
20 clk_core cycles at any mix of spreading factors when the result port is
always ready, but a word may wait before it is taken. With every channel at
SF8 and look-backs up to 4, chan_ready stays 0 for at most four cycles after
each offer at two and at four lanes, because a window gives its ring and mask
slots back within about 18,000 cycles of its last sample and the first frame
that needs one of them completes 176 samples (28,160 cycles) after it.
A channel at SF5 can be held much longer. Its window queue on a lane holds
three windows, 15,360 cycles of its samples, while the lane may still have one
SF8 window of each of the other seven channels ahead of them, at 2,413 cycles
each. The window queue then holds chan_ready at 0 for the sample that would
complete the channel's next window, and because the channels come in turn the
whole stream waits. Over any mix of spreading factors and look-backs, at one
word every 20 cycles, chan_ready stays 0 with a word offered for at most 2,976
cycles at two lanes and 4,038 cycles at four, so up to 149 or 202 words fall
due and are not yet taken. Afterwards the block takes a word every 11 cycles
until it has caught up, well before the next such wait can begin. The
channelizer therefore needs a buffer of at least 149 words at two lanes and 202
at four. Only a channel at SF5 is held this way, so a mix without one needs no
buffer beyond the one word it offers.

Latency
-------

Latency is counted in clk_core cycles from the edge that accepts a window's
last sample to the clk_core edge, converted from the clk_pkt edge, that
accepts its result record, with no other window queued and the channel's
later samples at the chip rate (one every 160 cycles). It is at most 8,192
cycles for every spreading factor and lane. The plan gives the expected
value for each.

Resets
------

================ ======================================================================================
reset            effect
================ ======================================================================================
rst_core_n       clears every clk_core register: channel settings return to their reset values, every
                 window and queued frame is dropped, and every floor is set to 0xFFFF, above the code of
                 any bin power, which takes 256 cycles after release. chan_ready stays 0 until the sweep is done. The write
                 side of the result FIFO is cleared, and the records in the FIFO are dropped. The
                 clk_pkt side sees the clear two or three clk_pkt edges after rst_core_n falls, and
                 until then the read side keeps loading. A record already on res_data stays there
                 until it is taken, and up to three more records of the dropped contents may still be
                 sent (two when the clear's synchronizer resolves at the first edge). They are intact
                 records from before the reset. After that nothing from the dropped contents is sent.
rst_pkt_n        clears every clk_pkt register: res_valid falls at once. The read side of the result
                 FIFO is cleared, and the clk_core side clears its write side on its own clock edges,
                 dropping the records in the FIFO, including those it took in the two or three clk_core
                 cycles before the clear arrived. Lanes hold their next records until the FIFO takes
                 them again. Windows and channel state are kept.
================ ======================================================================================

Each reset is asserted asynchronously and released synchronously to its own
clock through a two-flip-flop synchronizer. A reset of one domain reaches the
other domain through a synchronizer that both asserts and releases on the
local clock, so it acts there as a synchronous clear. Each reset must be held
low for at least 200 ns (ten clk_pkt cycles, 26 clk_core cycles). That covers
three cycles of the slower clock, the peer synchronizer and the pointer
synchronizers of the FIFO. The first transfer after a reset is accepted on the
first edge at which the port shows ready again.

After rst_pkt_n rises, a record that a lane holds is offered within ten
clk_pkt cycles. In test_mode the reset synchronizers and the peer
synchronizers of the result FIFO are bypassed, and the reset ports act
directly, so chan_ready returns two clk_core cycles sooner than in
functional mode, and a record held in a lane is offered one to three clk_pkt
cycles sooner after rst_pkt_n rises (two or three when it rises more than
one clk_core cycle before a clk_pkt edge).
