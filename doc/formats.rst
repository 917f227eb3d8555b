Data formats
============

Every format below is given as a little-endian bit vector. Bit 0 of a
field is its least significant bit, and a 32-byte sector is a 256-bit
vector whose SDRAM beat *i* (0 to 7) carries bits ``32i+31`` to ``32i``.
The RTL package ``ct_pkg`` holds the same layouts as packed types, and the
C++ reference model follows this chapter.

Connection key
--------------

The key of an IPv4 frame is built from its two endpoints. An endpoint is
the 48-bit value ``{address, port}``. The lower endpoint is the one with
the smaller 48-bit value, and when both are equal the source is taken as
the lower endpoint. The direction bit is 0 when the source endpoint is the
lower endpoint and 1 otherwise, so both directions of a connection give
one key and opposite direction bits. The direction bit also names the
*side* of the connection that sent the frame.

.. list-table:: Normalized key (117 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - port of the higher endpoint
   * - 31:16
     - port of the lower endpoint
   * - 63:32
     - IPv4 address of the higher endpoint
   * - 95:64
     - IPv4 address of the lower endpoint
   * - 103:96
     - IP protocol (6 for TCP)
   * - 104
     - link number (0 for ports 0 and 1, 1 for ports 2 and 3)
   * - 116:105
     - VLAN ID of the frame's 802.1Q tag (0 for an untagged frame)

Both images key the VLAN ID, so one five-tuple on two VLANs is two
connections. The key of each kind of tag is given in the Port datapath
chapter, section Parser.

Bijective mix
-------------

The 117-bit key *k* is mixed in six steps, each of which is invertible, so
the mix is a bijection on 117-bit vectors. The first step folds a spread of
the VLAN ID onto key bits 11:0, and five exclusive-or shift steps follow.
All shifts are logical and the result of a left shift is cut to 117 bits.

.. code-block:: none

   m0 = k  ^ spread(k[116:105])
   m1 = m0 ^ (m0 >> 32)
   m2 = m1 ^ (m1 << 19)
   m3 = m2 ^ (m2 >> 25)
   m4 = m3 ^ (m3 <<  8)
   m  = m4 ^ (m4 >> 36)

The spread is the product of the VLAN ID with 2345 (0x929) in GF(2^12)
modulo x^12 + x^6 + x^4 + x + 1, a 12-bit vector that is zero for VLAN ID
0. The fold leaves bits 116:105 as they are, so it is its own inverse and
the mix stays linear over GF(2). A fold of the VLAN ID itself would line
its bits up with the higher port's low bits, and 64 consecutive ports on 64
consecutive VLANs would then meet in 128 hot indices and refuse 1,984 of
their 4,096 allocations.

.. list-table:: Reach of the mix (``scripts/mix_rank.py``)
   :header-rows: 1

   * - Keys
     - Result
   * - each port or address field alone
     - rank 15 onto the 15 set bits and 12 onto the 12 hot-index bits
   * - the VLAN ID alone
     - rank 12 onto the set bits and onto the hot-index bits, so one
       five-tuple on all 4,096 VLAN IDs takes 4,096 sets and 4,096 hot
       indices
   * - six consecutive bits of a port or address field with six
       consecutive bits of the VLAN ID (532 grids)
     - rank at least 10 onto the set bits, so no set takes more than its
       four ways, and at least 10 onto the hot-index bits
   * - 64 ports or addresses on 64 VLANs, seven populations
     - 2,048 to 4,096 hot indices, no set above four keys

Each set bit depends on 24 to 31 key bits. The script fails on any rank
below these and on any population that puts more than four keys in a set
or reaches fewer than 2,048 hot indices.

Each shift step is inverted by repeating its shift until the shifted-out
width is exhausted (``x ^= x >> s; x ^= x >> 2s; ...`` for a right step),
applied in reverse order, and the fold is applied again last. The host uses
the inverse to recover the key from a key sector or a flow record.

Identity split
--------------

The mixed key *m* is split without loss:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of *m*
     - Use
   * - hot index
     - 11:0
     - hot-tier entry, bits 1:0 select the bank and 11:2 the entry
   * - cold set
     - 14:0
     - cold-tier set (32,768 sets)
   * - hot tag
     - 116:12
     - held in the hot entry (105 bits)
   * - cold tag, low part
     - 77:15
     - 63 bits in the tag sector
   * - cold tag, high part
     - 116:78
     - in the hot sector (39 bits)

A fill compares the tag sector's 63 bits (when the way is chosen) and the
hot sector's high part (when the sector arrives) with the request's mixed
key, so the whole key is checked before an entry is installed.

Request word
------------

The parser issues one request for every frame that it writes into the
packet buffer. The request crosses from the receive clock into the context
clock in the port's request FIFO.

.. list-table:: Request (ct_request_t)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - mkey
     - 117
     - mixed key
   * - side
     - 1
     - direction bit of the sender
   * - port
     - 2
     - ingress port
   * - sequence
     - 8
     - frame number on the ingress port, modulo 256
   * - epoch
     - 2
     - ingress port epoch, advanced at every receive-domain reset
   * - class
     - 3
     - frame class (table below)
   * - tcp_flags
     - 8
     - CWR ECE URG ACK PSH RST SYN FIN, bit 0 is FIN
   * - tcp_seq
     - 32
     - sequence number
   * - tcp_ack
     - 32
     - acknowledgement number
   * - tcp_window
     - 16
     - window field, unscaled
   * - segment_length
     - 16
     - TCP payload bytes plus one for SYN and one for FIN
   * - wscale_present
     - 1
     - SYN segment carried a window scale option
   * - wscale
     - 4
     - its shift count, limited to 14
   * - frame_length
     - 11
     - frame bytes from destination address to FCS
   * - arrival
     - 16
     - context-clock cycle count at which the request left its FIFO

The arrival field is stamped in the context clock. The other fields are
written by the parser. The window scale option is taken from a segment with
SYN set only, from the first option of kind 3 and length 3. Kind 1 is one
byte, and every other kind is walked by its length byte. The option walk
ends at kind 0, at a length below 2 or at the end of the TCP header.
The class decision takes the first that applies of: IPv4 header malformed
or cut short, fragment, IP options, not TCP, TCP header malformed.

.. list-table:: Frame class
   :header-rows: 1

   * - Code
     - Class
     - Lookup
   * - 0
     - IPv4 TCP, no IP options, not a fragment, valid TCP header
     - yes
   * - 1
     - not IPv4 (after at most one 802.1Q tag)
     - no
   * - 2
     - IPv4, not TCP
     - no
   * - 3
     - IPv4 fragment (MF set or fragment offset not zero)
     - no
   * - 4
     - IPv4 with options (IHL above 5)
     - no
   * - 5
     - malformed (IPv4 header or TCP header cut short, TCP data offset below 5, IHL below 5)
     - no

A frame of class 1 to 5 takes its verdict from the class policy register
and its request carries zero TCP fields. The key and side of class 2 are
filled as for class 0, with ports of zero for protocols other than TCP and
UDP and for a UDP datagram whose IPv4 total length is below 24 bytes, and
the key of classes 1, 3, 4 and 5 is zero. The meter image looks up classes 0 and 2, and the
firewall image class 0 only.

Verdict word
------------

.. list-table:: Verdict (ct_verdict_t)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - pass
     - 1
     - 1 forwards the frame, 0 drops it
   * - reason
     - 4
     - why (table below)
   * - port, sequence, epoch
     - 2, 8, 2
     - copied from the request

.. list-table:: Verdict reasons
   :header-rows: 1

   * - Code
     - Name
     - Source
   * - 0
     - accepted
     - engine, segment in window and valid for the state
   * - 1
     - out_of_window
     - engine
   * - 2
     - invalid_state
     - engine, transition not allowed
   * - 3
     - invalid_flags
     - engine, flag combination not allowed
   * - 4
     - no_context
     - engine, no context and no allocation allowed
   * - 5
     - picked_up
     - engine, mid-stream pickup allocated a context
   * - 6
     - policy_class
     - class policy for classes 1 to 5
   * - 7
     - policy_miss_full
     - miss table full
   * - 8
     - policy_deadline
     - verdict deadline reached
   * - 9
     - policy_table_full
     - no free way in the set
   * - 10
     - policy_engine_fault
     - SDRAM read timeout or engine fault
   * - 11
     - metered_green
     - meter image
   * - 12
     - metered_yellow
     - meter image
   * - 13
     - metered_red
     - meter image

Only the pass bit reaches the egress. The reason is counted per port in the
context clock.

Sectors
-------

A context is 128 bytes, four 32-byte sectors, and lives at one way of one
set. Sector 0 is the hot sector, sector 1 the key sector, and sectors 2 and
3 belong to the variant. Every set also has one tag sector.

.. list-table:: Tag sector
   :header-rows: 1

   * - Bits
     - Field
   * - 64w+62 : 64w
     - way *w* cold tag low part, ``m[77:15]``
   * - 64w+63
     - way *w* valid

.. list-table:: Key sector
   :header-rows: 1

   * - Bits
     - Field
   * - 116:0
     - mixed key
   * - 127:117
     - zero
   * - 159:128
     - creation time, seconds counter
   * - 255:160
     - zero

The creation time is the 32-bit seconds counter as the engine reads it for
the segment that allocates the context. Its low 16 bits therefore equal the
last-seen time that the same segment writes into the hot sector. A syn or
pickup that meets an expired context in its own way, and a syn that reopens
a context in TIME_WAIT or CLOSE, keep the first creation time, because the
key sector is written only when a free way is taken.

.. list-table:: Firewall hot sector
   :header-rows: 1

   * - Bits
     - Field
   * - 26:0
     - cold tag high part, ``m[104:78]``
   * - 30:27
     - TCP state
   * - 31
     - initiator, the side that sent the opening SYN
   * - 47:32
     - last-seen time, seconds modulo 65,536
   * - 51:48
     - window scale of side 0 (15 means none was sent)
   * - 55:52
     - window scale of side 1
   * - 87:56
     - side 0 end, highest sequence number sent plus one
   * - 119:88
     - side 0 maximum end, highest end the other side's window allows
   * - 149:120
     - side 0 maximum window, largest scaled window sent (30 bits)
   * - 181:150
     - side 1 end
   * - 213:182
     - side 1 maximum end
   * - 243:214
     - side 1 maximum window
   * - 255:244
     - ``m[116:105]``, the cold tag's VLAN part

A side whose maximum window is zero has sent nothing yet and is called
uninitialized.

.. list-table:: Meter hot sector
   :header-rows: 1

   * - Bits
     - Field
   * - 26:0
     - cold tag high part, ``m[104:78]``
   * - 30:27
     - policer profile
   * - 31
     - in use, clear in the sector of an allocation fill
   * - 47:32
     - last-seen time
   * - 79:48
     - packets since the last totals move
   * - 119:80
     - bytes since the last totals move (40 bits)
   * - 143:120
     - committed bucket, bytes (24 bits)
   * - 167:144
     - peak bucket, bytes (24 bits)
   * - 191:168
     - bucket update time, units of 2^10 context-clock cycles (24 bits)
   * - 207:192
     - yellow packets (16 bits)
   * - 223:208
     - red packets (16 bits)
   * - 233:224
     - committed bucket fraction, 1/1024 byte
   * - 243:234
     - peak bucket fraction, 1/1024 byte
   * - 255:244
     - ``m[116:105]``, the cold tag's VLAN part

The meter's variant sector 2 holds the 64-bit totals of the connection,
and sector 3 is zero. Their layout and the totals move are specified with
the meter.

Hot entry
---------

A hot entry is one block RAM word of 326 bits in every image.

.. list-table:: Hot entry
   :header-rows: 1

   * - Bits
     - Field
   * - 255:0
     - hot sector
   * - 321:256
     - hot tag middle part, ``m[77:12]``
   * - 323:322
     - cold way that backs the entry
   * - 324
     - dirty
   * - 325
     - valid

The hot tag's top 12 bits, ``m[116:105]``, are held in the hot sector's bits
255:244, so the entry keeps its 326 bits. Each bank stores
1,024 entries in 19 block RAMs of 1,024 x 18 bits (342 bits, 16 unused), 76
for the four banks.

SDRAM address map
-----------------

The SDRAM has four banks of 4,096 rows of 512 columns of 32 bits (32 MiB).
A sector is eight columns, one burst of eight. The set's low two bits pick
the bank, so consecutive sets interleave across banks, and a set's tag
sector sits in another bank than its contexts, so the tag read and the hot
sector read of one miss overlap.

.. list-table::
   :header-rows: 1

   * - Sector
     - Bank
     - Row
     - Column
   * - context (set *s*, way *w*, sector *k*)
     - ``s[1:0]``
     - ``{1'b0, s[14:4]}``
     - ``{s[3:2], w, k, 3'b000}``
   * - tag (set *s*)
     - ``s[1:0] ^ 2'b10``
     - ``{1'b1, 4'b0000, s[14:8]}``
     - ``{s[7:2], 3'b000}``

Contexts take rows 0 to 2,047 of every bank (16 MiB) and tag sectors rows
2,048 to 2,175 (1 MiB). The controller receives the 20-bit sector number
``{region, ...}`` below and applies the table:

.. list-table:: Sector number (20 bits)
   :header-rows: 1

   * - Region
     - Value
   * - context
     - ``{1'b0, s[14:0], w[1:0], k[1:0]}``
   * - tag
     - ``{1'b1, 4'b0000, s[14:0]}``
