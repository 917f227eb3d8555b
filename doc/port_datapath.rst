Port data path
==============

Each line port has an ingress unit (``ingress_port``) and an egress unit
(``egress_port``). The ingress unit receives RGMII in the port's own receive
clock, checks and stores every frame in a 16 KiB packet buffer, and sends one
request per stored frame into the context clock. It takes the verdicts back
in frame order and, in the 125 MHz transmit clock, hands each passed frame to
the egress unit of the partner port and skips each dropped one. The egress
unit adds the preamble and the inter-frame gap and drives the RGMII transmit
pins.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``rgmii_rx``
     - receive
     - one IDDRX1F per data and control pin, byte and RX_DV/RX_ER register
   * - ``mac_rx``
     - receive
     - preamble and SFD removal, CRC-32 check, length check
   * - ``parser``
     - receive
     - header fields, class, normalized and mixed key
   * - ``packet_buffer``
     - receive and transmit
     - descriptor FIFO, release FIFO, frame admission
   * - ``frame_ram``
     - receive and transmit
     - frame RAM, eight DP16KD with the read output register
   * - ``ingress_port``
     - all three
     - request FIFO, verdict FIFO, epoch, frame reader, port restart,
       receive event crossing
   * - ``egress_port``, ``rgmii_tx``
     - transmit
     - framing, gap, one ODDRX1F per data and control pin and for TXC

The crossings use the library in ``rtl/lib``: ``async_fifo``,
``reset_sync``, ``sync_bit``, ``pulse_sync`` and ``dual_clock_ram``.

Receive
-------

The control pin's rising-edge sample is RX_DV and the exclusive-or of its
two samples is RX_ER. The low nibble of a byte is taken on the rising edge
and the high nibble on the falling edge.

The receive MAC waits for RX_DV, skips any number of 0x55 bytes and starts
the frame after 0xD5. A byte other than these two before the SFD discards
the burst without counting it. The frame ends when RX_DV falls. Its length
is counted from the destination address to the FCS and decides the outcome
in this order:

.. list-table:: Receive outcome
   :header-rows: 1

   * - Outcome
     - Condition
     - Counter
   * - runt
     - fewer than 64 bytes
     - 2
   * - giant
     - more than 1,518 bytes, or 1,522 when bytes 12 and 13 are 0x8100
     - 3
   * - FCS error
     - CRC residue not 0xDEBB20E3 (reflected form), or RX_ER during the frame
     - 1
   * - good
     - otherwise
     - 0

Only the first 1,522 bytes of a frame are passed on, which is enough
because a longer frame is a giant. A good frame is counted in counter 0 even
when the packet buffer then refuses it.

The MAC outputs pass through two registers before they reach the parser and
the packet buffer, and the MAC and the parser take the receive reset through
registers of their own (a chain of two, so that synthesis keeps both). The
MAC is placed beside the port's pins, and the parser and buffer may be
placed far from it.

The parser reads the same bytes. After at most one 802.1Q tag, an
ethertype of 0x0800 starts the IPv4 header, and the TCP header is taken at
byte 20 of it, since a frame with IPv4 options is not class 0. The class is
decided at the frame end by the first rule that holds:

.. list-table:: Class decision order
   :header-rows: 1

   * - Rule
     - Class
   * - ethertype after the tag is not 0x0800
     - 1
   * - version not 4, IHL below 5, total length below IHL times 4, or the
       datagram (total length) runs past the end of the frame before the FCS
     - 5
   * - MF set or fragment offset not zero
     - 3
   * - IHL above 5
     - 4
   * - protocol not 6
     - 2
   * - data offset below 5, or total length below 20 plus data offset times 4
     - 5
   * - otherwise
     - 0

The VLAN ID of a single 802.1Q tag (ethertype 0x8100 at bytes 12 and 13,
VLAN ID in the low 12 bits of bytes 14 and 15) enters the key as bits
116:105, and an untagged frame keys VLAN ID 0. The parser takes no other
tag, so a frame whose ethertype after the first tag is not 0x0800 is class
1, which is not keyed and takes the verdict of POLICY bit 1 in both images.

.. list-table:: Key and verdict of tagged frames
   :header-rows: 1

   * - Frame
     - VLAN ID in the key
     - Class and verdict
   * - untagged IPv4
     - 0
     - by its class
   * - 0x8100 tag, VLAN ID 1 to 4094
     - the tag's VLAN ID
     - by its class
   * - 0x8100 tag, VLAN ID 0 (priority tag)
     - 0, the connection of the same frame untagged
     - by its class
   * - 0x8100 tag, VLAN ID 4095
     - 4095, the reserved value is not refused
     - by its class
   * - 0x88A8 tag, or 0x8100 followed by 0x8100
     - not keyed
     - class 1
   * - 0x8100 tag before an ethertype other than 0x0800
     - not keyed
     - class 1

The two directions of a connection must carry one VLAN ID to meet one
context. A connection whose directions arrive on different VLAN IDs is two
connections, and in the firewall image the second direction's segments find
no context of their own unless they open one.

Because a frame is at least 64 bytes, the base IPv4 and TCP headers always
lie inside it, so "cut short" is judged against the IPv4 total length. The
segment length is the total length less 20, less the data offset times 4,
plus one for SYN and one for FIN. The window scale option is searched in
the option bytes (byte 40 of the IPv4 header up to the data offset). Kind 1
is one byte, and every other kind is walked by its length byte. Kind 0 or a
length below 2 ends the walk, and
when several window scale options are present the first one counts. It is
reported only when SYN is set, limited to 14. A request of class 2
carries its key and side, with the UDP ports or, for another protocol or a
UDP datagram whose IPv4 total length is below 24 bytes, ports of zero. A
request of another class than 0 carries zero TCP fields, classes 1, 3, 4
and 5 also a zero key and side, and every request carries its port and
frame length.

The endpoint compare that orders the key is registered once the
destination port has arrived (byte 24 of the IPv4 header). The normalized
key is registered in the next stage and ``ct_pkg::mix_key`` is applied in
the stage after that, so both are settled long before the frame end. The
"cut short" compare is registered with every byte against the frame length
after that byte, which is counted one byte ahead, so it holds the result
for the whole frame in the cycle of the frame end.

Packet buffer
-------------

The buffer holds 16,384 bytes in eight DP16KD blocks of 16,384 x 1, one
for each bit, written in the receive clock and read in the transmit clock.
The read uses the block's output register, so a byte arrives two cycles
after its address and no select follows the register. Simulation uses a
behavioural model with the same latency. Frames are stored back to back
in a ring. Pointers carry one wrap bit. The room for the next byte is
registered one cycle ahead, so one byte of the ring always stays free and at
most 255 minimum frames fit. A frame that meets a full buffer writes nothing
more.

At the frame end the frame is admitted only if it is good, it fitted, fewer
than 256 frames are held, and the request FIFO and the descriptor FIFO have
room. These limits are sampled one cycle before the frame end, which is
safe because only admissions consume them. An admitted frame keeps its bytes and pushes the descriptor (start
pointer and length) into the descriptor FIFO. Any other frame is discarded
by rewinding the write pointer to the end of the last admitted frame, and a
good frame discarded this way is counted in counter 4. The limit of 256
frames held keeps the sequence numbers of the frames in the port unique.

A frame stays held until the transmit side has sent or skipped it, when its
length returns through the release FIFO and the receive side frees its
bytes and its frame slot. The request is written into the request FIFO one
cycle after the admission, together with the parser's result and the next
sequence number.

Transmit
--------

The frame reader in the transmit clock waits until the descriptor FIFO and
the verdict FIFO both have an entry. It takes both, streams the frame from
the buffer (``frame_valid``, ``frame_data``, ``frame_last``) when the
verdict passes it, and then releases it. A dropped frame is released at
once. The reader keeps at most four bytes staged or in flight, which
covers the two-cycle read and keeps the stream at one byte per cycle. ``frame_waiting`` is high while the next frame
has both its descriptor and its verdict.

The egress unit sends seven 0x55 bytes, 0xD5 and the frame bytes, then
keeps TX_EN low for 12 byte times, or 8 when ``frame_waiting`` is high in
the cycle in which the last byte is taken. ``tx_frame_pulse`` is high for
one cycle per frame sent. A stream that runs dry inside a frame is sent as
an error symbol (TX_EN and TX_ER), which cannot happen while the reader is
served from a stored frame. TXC is an ODDRX1F clocked by the 90-degree clock
with D0 = 1 and D1 = 0.

Requests, verdicts and epoch
----------------------------

The ingress unit stamps ``epoch`` on every request as it leaves the
request FIFO and sets ``arrival`` to zero. ``request_count`` is the number
of requests that the FIFO shows to the context clock, registered and zero
while the port restarts, and ``port_held`` is the port's context-side
reset. The context core starts each request's deadline from the count and
holds the port's intake and reorder in reset while ``port_held`` is high.
A verdict is taken and discarded while the port restarts, in the first
context cycle after it, and whenever its epoch is not the current one.
Only the pass bit crosses the verdict FIFO.

Clock crossings
---------------

Every crossing below uses either ``async_fifo`` (gray-coded pointers, two
synchronizer flops) or a listed synchronizer. Gray pointers and the FIFO
data paths need a routed delay of at most one period of the faster clock
(8 ns) from the source register to the first synchronizer flop. Since
nextpnr cannot apply such a bound, the routed cross-domain maxima are read
from its timing report and must stay below 8 ns.

.. list-table:: Crossings of one port
   :header-rows: 1

   * - Crossing
     - From, to
     - Synchronizer
     - Depth
   * - request FIFO
     - receive, context
     - ``async_fifo``, distributed RAM
     - 16 requests (251 bits)
   * - descriptor FIFO
     - receive, transmit
     - ``async_fifo``, one DP16KD
     - 256 descriptors (26 bits)
   * - frame RAM
     - receive, transmit
     - ``dual_clock_ram``, read only behind a descriptor
     - 16,384 bytes
   * - release FIFO
     - transmit, receive
     - ``async_fifo``, distributed RAM
     - 16 lengths (11 bits)
   * - verdict FIFO
     - context, transmit
     - ``async_fifo``, distributed RAM
     - 16 verdicts (1 bit)
   * - receive events
     - receive, context
     - one toggle per counter, two flip-flops
     - 5 events
   * - receive counter clear
     - receive, context
     - ``reset_sync``
     - 2 flops
   * - port restart
     - each domain to the other two
     - ``reset_sync``
     - 2 flops

The frame RAM is read only at addresses of a frame whose descriptor has
crossed, so it needs no synchronizer on its data.

Receive counts
--------------

The ingress unit counts nothing itself. Each of the five receive outcomes
of the receive outcome table (counters 0 to 4) flips a toggle in the
receive clock, and the toggle passes two flip-flops in the context clock.
A change of the synchronized level is a one-cycle ``counter_increment``
pulse, which the statistics block of the shell counts. The toggles and
their synchronizers have no reset, because a reset toggle would count an
event that never happened.

Each toggle level must last longer than one context period, plus the
settling window of the first flip-flop, so that at least one context edge
samples it cleanly. Good, FCS-error and giant frames are at least 64 bytes
long, and a refused frame is a good one, so these events of one counter are
at least 66 receive cycles apart. A runt can be as short as an SFD
followed by one idle byte, so runts can come every two receive cycles.
That is the highest event rate of the receive side, well above the one
frame per 84 byte times of legal traffic, and it still gives a toggle level
of at least 15.7 ns (two cycles of the fastest receive clock that the
supervisor accepts, 127.5 MHz) against a context period of 10.5 ns at most
(95.6 MHz).

``counter_clear`` is ``rx_reset`` synchronized into the context clock. The
statistics block holds the port's five counts at zero while it is high. A
receive reset lasts at least 56 ns (one oscillator cycle and two receive
cycles), so the events from before the reset have crossed before the clear
ends, and the first event after the reset reaches the context clock at
least three context cycles after the clear has ended.

Resets
------

Each domain's reset is synchronous in its own clock. The port restarts as a
whole when any of the three resets is asserted, because each domain holds
state that the others depend on (buffered frames, their requests, their
verdicts). The port's reset in each domain is that domain's reset or the
synchronized reset of the others, combined in a register of the domain
that starts asserted, so it takes effect one cycle after its source. The
synchronizers of the context and transmit sides and the request FIFO also
take ``rx_reset`` itself, which is asserted without a receive edge, so a
stopped receive clock puts them into reset at once (the clock and reset
plan, section Frame-path reset of a port). Inside ``async_fifo`` both
sides are held while either reset is asserted, and the pointers on both
sides are cleared by the asynchronous assertion of the hold, so a FIFO
restarts empty even when the other clock has stopped. A held side reports itself empty or full.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Receive side
     - Context side
     - Transmit side
   * - ``rx_reset``
     - MAC and parser reset, receive counts cleared through
       ``counter_clear``, buffer emptied, sequence number 0
     - ``request_valid`` low, verdicts taken and discarded, the context
       core's intake and reorder of the port held, also with the receive
       clock stopped, epoch advanced once the receive side is out of reset
     - descriptor, verdict and release FIFOs emptied, a frame being sent is
       finished
   * - ``ctx_reset``
     - buffer emptied and sequence number 0, MAC, parser and counters keep
       running
     - epoch 0, then advanced once when the receive side is back, request
       and verdict FIFOs emptied
     - as for ``rx_reset``
   * - ``tx_reset``
     - as for ``ctx_reset``
     - as for ``rx_reset``
     - reader and egress reset, TX_CTL low at once, a frame being sent is
       cut short with no byte after the reset, and 12 byte times of gap
       before the next preamble

While the receive side is held by a context or transmit reset, frames still
arrive and are counted, and good ones are counted as refused (counter 4).
Frames that were buffered, requested or given a verdict before a restart
are lost without a count. The epoch change tells the context engine to
discard their verdicts.

A frame already being sent when the port restarts is finished from the
RAM, and its release is dropped because the accounting has restarted. The
restart keeps the write position, so new frames are written after the old
contents and reach the frame being sent only after the whole ring, while
the reader needs at most 1,522 cycles to finish it. The buffer write
position has no reset and powers up at zero.

``pulse_sync`` can
lose or repeat one pulse when one of its sides is reset while its toggle is
high, so it is used only where that is harmless.
