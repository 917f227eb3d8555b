Firewall engine
===============

The firewall engine tracks the state and the sequence window of each TCP
connection and drops segments that fall outside the window or do not fit
the state. It follows the window tracking of *Real Stateful TCP Packet
Filtering in IP Filter* (van Rooij), which the TCP specification
(RFC 9293, section 3.10.7) bounds, with window scaling from *TCP
Extensions for High Performance* (RFC 7323, section 2). The engine is a
pure function of the request, the hot sector (or no context), the time
and the registers. It returns the verdict, the new hot sector and whether
the entry is written.

All sequence arithmetic is modulo 2^32. ``after(a, b)`` holds when
``a - b``, read as a signed 32-bit number, is above zero, and
``after_eq``, ``before`` and ``before_eq`` are formed the same way.

Segment classes
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - SYN
     - ACK
     - FIN
     - RST
   * - syn
     - 1
     - 0
     - 0
     - 0
   * - synack
     - 1
     - 1
     - 0
     - 0
   * - fin
     - 0
     - 1
     - 1
     - 0
   * - ack
     - 0
     - 1
     - 0
     - 0
   * - rst
     - 0
     - any
     - 0
     - 1

Any other combination (a null segment, SYN with FIN or RST, FIN without
ACK, RST with FIN) is dropped with reason invalid_flags and changes
nothing. PSH, URG, ECE and CWR are ignored.

States
------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Default timeout (s)
   * - 0
     - NONE
     - none
   * - 1
     - SYN_SENT
     - 120
   * - 2
     - SYN_SENT2
     - 120
   * - 3
     - SYN_RECV
     - 60
   * - 4
     - ESTABLISHED
     - 7,200
   * - 5
     - FIN_WAIT_0 (side 0 sent the first FIN)
     - 120
   * - 6
     - FIN_WAIT_1 (side 1 sent the first FIN)
     - 120
   * - 7
     - LAST_ACK
     - 30
   * - 8
     - TIME_WAIT
     - 120
   * - 9
     - CLOSE
     - 10

Codes 10 to 15 are never written and are read as NONE. Timeouts are
registers of 15 bits, because the last-seen time wraps at 65,536 s. A
context is expired when ``(now - last_seen) mod 65536`` is above the
timeout of its state. The engine treats an expired context, and a hot
sector in state NONE, as no context.

The sender's role is *O* when its side equals the initiator bit and *R*
otherwise.

Transitions
-----------

.. list-table:: New state for a segment of each class (X is invalid_state)
   :header-rows: 1

   * - State
     - syn
     - synack
     - ack
     - fin
     - rst
   * - no context
     - SYN_SENT, allocates
     - no_context
     - ESTABLISHED if pickup is on, allocates, else no_context
     - no_context
     - no_context
   * - SYN_SENT
     - O: SYN_SENT, R: SYN_SENT2
     - R: SYN_RECV, O: X
     - X
     - X
     - CLOSE
   * - SYN_SENT2
     - SYN_SENT2
     - SYN_RECV
     - X
     - X
     - CLOSE
   * - SYN_RECV
     - X
     - R: SYN_RECV, O: X
     - ESTABLISHED
     - FIN_WAIT of the sender
     - CLOSE
   * - ESTABLISHED
     - X
     - X
     - ESTABLISHED
     - FIN_WAIT of the sender
     - CLOSE
   * - FIN_WAIT_s
     - X
     - X
     - FIN_WAIT_s
     - side s: FIN_WAIT_s, other side: LAST_ACK
     - CLOSE
   * - LAST_ACK
     - X
     - X
     - TIME_WAIT if ``tcp_ack == receiver end``, else LAST_ACK
     - same rule as ack
     - CLOSE
   * - TIME_WAIT
     - reopen
     - X
     - TIME_WAIT
     - TIME_WAIT
     - CLOSE
   * - CLOSE
     - reopen
     - X
     - X
     - X
     - CLOSE

A segment whose entry is X is dropped with reason invalid_state and changes
nothing. A segment whose entry is no_context is dropped with that reason
and allocates nothing.

Allocation and reopen
---------------------

A syn without a context allocates a way (when the set has a free one) and
starts from an all-zero hot sector. A syn in TIME_WAIT or CLOSE reopens the
context in place. In both cases the hot sector is rebuilt: the initiator
becomes the sender's side, the state becomes SYN_SENT, the other side is
cleared to zero with window scale 15, and the sender's side is initialized
as below. The window check is skipped. The verdict is accepted.

Pickup (register bit ``pickup_enable``) lets an ack without a context
allocate a context in ESTABLISHED, so that connections that were open
before the tracker started, or while a link was bypassed, survive. A
pickup, like a syn, starts from an all-zero hot sector, also over an
expired context in its own way. The initiator becomes the sender's side, both window scales are set to 14
(the largest, so that no window is underestimated), the sender's side is
initialized and the other side stays uninitialized. The verdict is
picked_up. With pickup off the ack is dropped with reason no_context.
The value of ``pickup_enable`` that counts is the one the request took
when it entered the context domain (Interface, section Registers).

Window check
------------

Let *S* be the sender's side and *Q* the other side. The segment end is
``end = tcp_seq + segment_length``. Without the ACK flag, ``ack`` is taken
as ``Q.end``, otherwise it is ``tcp_ack``. The scaled window is
``win = tcp_window`` for a segment with SYN set and
``win = tcp_window << S.wscale`` otherwise, where the shift is 0 unless
both window scales differ from 15.

When *S* is uninitialized (``S.maxwin == 0``) the segment initializes it:

.. code-block:: none

   S.end    = end
   S.maxwin = max(win, 1)
   S.maxend = end + S.maxwin
   S.wscale = wscale_present ? wscale : 15      (syn and synack only)

and only checks III and IV below apply, with ``S.maxwin`` as initialized,
and only when *Q* is initialized and ACK is set.

Otherwise all of the following must hold. Checks II, III and IV are
skipped while *Q* is uninitialized.

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
   * - I
     - ``before_eq(end, S.maxend)``
   * - II
     - ``after_eq(end, S.end - Q.maxwin)``
   * - III
     - ACK set: ``before_eq(ack, Q.end)``
   * - IV
     - ACK set: ``after_eq(ack, Q.end - max(S.maxwin, 66000))``

A segment that fails a check is dropped with reason out_of_window and
changes nothing. A segment that passes, and an initializing segment, then
update the sector:

.. code-block:: none

   if after(end, S.end)          S.end = end
   if win > S.maxwin             S.maxwin = win
   if Q initialized and ACK set and after(ack + max(win, 1), Q.maxend)
                                 Q.maxend = ack + max(win, 1)
   state = new state, last_seen = now

The field order inside the update does not matter because each field is
written once. ``S.maxwin`` is 30 bits wide and a scaled window never
exceeds ``65535 << 14``.

Evaluation order
----------------

The engine evaluates a segment in this order, and the first step that
decides ends it:

#. invalid flags
#. no context (or expired): allocate, pick up or no_context
#. transition table: X gives invalid_state
#. reopen for a syn in TIME_WAIT or CLOSE
#. window check: out_of_window
#. update, accepted

The entry is written (and marked dirty) only in the last step, at
allocation, at pickup and at reopen. A dropped segment never writes.
