Interface
=========

This note gives what is seen at the ports of ``acamar_nat`` and ``bind_pipe``, the configuration
registers, and the outcome wherever two requests meet on one address or resource. It is written to
verify from. Bit 0 is the least significant bit of every bus, and multi-byte packet fields are packed
most significant byte first, as on the wire.

Conventions
-----------

* Every stream is valid/ready. A word moves at a rising edge of ``clk`` at which ``_valid`` and
  ``_ready`` are both high. ``_valid`` never depends on ``_ready`` of the same stream, and once high it
  stays high with ``_data`` stable until the word moves. ``_ready`` may change at any edge.
* Streams without a ready (``thru_``, the pipe's ``rsp_``) move a word at every edge at which
  ``_valid`` is high.
* Cycle *n* is the interval between rising edges *n* and *n+1* of ``clk``.
* No port accepts a word while the logic behind it is in reset or clearing its memories: the
  ``_ready`` outputs are low from the assertion of the reset until the clear has finished.

Binding pipe
------------

Ports
~~~~~

All signal pins are on the spine-facing edge of the pipe.

============== ===== ======= =============================================================
Port           Dir   Width   Function
============== ===== ======= =============================================================
``clk``        in    1       Clock
``rst_n``      in    1       Reset, active low, synchronous to ``clk``
``req_valid``  in    1       Request valid
``req_ready``  out   1       Request accepted at this edge if valid
``req_data``   in    225     Request word (below)
``rsp_valid``  out   1       Response valid, no ready
``rsp_data``   out   225     Response word (below)
``epoch``      in    8       Current age epoch, quasi-static
``age_limit``  in    8       Age limit in epochs, quasi-static
``scan_en``    in    1       Scan shift enable
``test_mode``  in    1       Test mode, enables clock gates and selects scan clocking
``scan_in``    in    8       Scan chain inputs
``scan_out``   out   8       Scan chain outputs
============== ===== ======= =============================================================

The plan gave the request and response buses 256 bits. They carry 225 bits of content each, and the
ports are exactly that wide so that no pin is unread or tied.

Request word
~~~~~~~~~~~~

============= ============= =============================================================
Bits          Field         Use
============= ============= =============================================================
224:222       ``op``        0 ``LOOKUP``, 1 ``READ``, 2 ``MOVE_IN``, 3 ``MOVE_OUT``, 4 ``FLUSH``
221           ``insert``    ``LOOKUP``: a miss inserts the binding
220           ``refresh``   ``LOOKUP``, ``MOVE_IN``: a hit refreshes the age stamp
219           ``displaced`` Value of the displaced flag of an inserted entry
218:213       ``tag``       Returned unchanged on the response
212:211       ``way``       ``READ``, ``MOVE_OUT``, must be below ``WAYS``
210:203       ``index``     Row of every way; every op
202:200       ``pub_addr``  Public address index of an inserted entry
199:184       ``pub_port``  Public port of an inserted entry
183:56        ``tunnel``    Tunnel IPv6 source (key)
55:24         ``inner``     Inner IPv4 source address (key)
23:8          ``port``      Inner source port (key)
7:0           ``proto``     Inner protocol (key)
============= ============= =============================================================

The key is bits 183:0. Fields that an op does not use are ignored. Op codes 5 to 7 are answered
with an ``ACK`` response with ``hit`` low and change nothing.

Response word
~~~~~~~~~~~~~

============= ============= =============================================================
Bits          Field         Content
============= ============= =============================================================
224:223       ``kind``      0 ``RESULT`` (``LOOKUP``, ``MOVE_IN``), 1 ``READ``, 2 ``AGE_OUT``, 3 ``ACK``
                            (``MOVE_OUT``, ``FLUSH``, op codes 5 to 7)
222:217       ``tag``       Request tag (zero for ``AGE_OUT``)
216           ``hit``       The key was found (``RESULT``), the entry matched (``MOVE_OUT``)
215           ``inserted``  A new entry was written (``RESULT``)
214:213       ``way``       Way of the entry concerned
212:205       ``index``     Row of the entry concerned
204           ``valid``     Entry valid bit
203           ``displaced`` Entry displaced flag
202:200       ``pub_addr``  Entry public address index
199:184       ``pub_port``  Entry public port
183:0         key           Entry key, laid out as in the request
============= ============= =============================================================

Entry fields in a response are those of the entry after the op: for a hit, the stored binding
(with the refreshed stamp); for an insert, the new binding; for ``READ``, the entry as stored, valid
or not; for ``MOVE_OUT``, the binding removed, with ``valid`` low; for ``AGE_OUT``, the binding
that expired, with ``valid`` low. ``inserted`` is high only in a ``RESULT`` that inserts, and
``hit`` only in a ``RESULT`` hit and in the ``ACK`` of a matching ``MOVE_OUT``. A response that
concerns no entry carries the request's index and key, and its ``way`` and other entry
fields are zero. These are a ``RESULT`` with ``hit`` and ``inserted`` both low (a miss without
insert, or a full row), a ``MOVE_OUT`` that matched nothing, the ``ACK`` of ``FLUSH`` and the
``ACK`` of a reserved op code.

Timing
~~~~~~

* ``req_ready`` does not depend on ``req_valid`` in the same cycle.
* A request accepted at edge *n* has its response on ``rsp_`` in cycle *n+3*, sampled by the top at
  edge *n+4*. Every accepted request gets exactly one response, always four cycles later. The
  worst-case latency from request port to response port is 4 cycles against the limit of 8.
* ``AGE_OUT`` reports use response cycles that no request claims. A sweep visit takes a pipeline
  slot of its own, three cycles after a cycle in which no request was accepted, so its report goes
  out in that slot and never waits.
* ``req_ready`` is low while the pending table has no free entry beyond those reserved by the
  requests in flight (finding R2), while the pipe clears itself after reset, and during ``FLUSH``.

Function
~~~~~~~~

The pipe holds ``WAYS`` ways (4) of 256 entries. An entry holds the key, the public address index
and port, an 8-bit age stamp, a valid bit and a displaced flag.

The pipe behaves as if every accepted request were carried out whole, one at a time, in the order of
acceptance, with each sweep invalidation carried out whole between two of them. In particular:

* ``LOOKUP`` looks for a valid entry with the request's key in row ``index``. On a hit it returns
  the binding, and if ``refresh`` is high and the stamp differs from ``epoch`` the stamp becomes
  ``epoch``. On a miss with ``insert`` high it writes the binding (key, ``pub_addr``, ``pub_port``,
  ``displaced``, stamp ``epoch``) into the lowest-numbered way whose entry is not valid, and returns
  ``inserted``. If every way is valid the row is full: ``hit`` and ``inserted`` are low and
  nothing changes.
* ``MOVE_IN`` is a ``LOOKUP`` with ``insert`` high. A key that is already present returns its
  existing entry (``hit``) and no second entry is written.
* ``READ`` returns entry ``way``, ``index`` as stored. The fields of an entry that is not valid are
  undefined.
* ``MOVE_OUT`` invalidates entry ``way``, ``index`` only if it is valid and holds the request's key,
  and returns the removed binding with ``hit``. Otherwise it changes nothing. No ``AGE_OUT`` is sent.
* ``FLUSH`` invalidates every entry without ``AGE_OUT`` reports. Its ``ACK`` comes after four
  cycles, and ``req_ready`` stays low until the last row is cleared (256 cycles).
* The sweep visits the rows in turn in cycles with no request and no pending write to commit. An
  entry is expired when it is valid and (``epoch`` - stamp) mod 256 > ``age_limit``. The sweep
  invalidates it and sends an ``AGE_OUT`` report with the expired binding. A visit looks at one
  entry (way and row). With no requests and nothing pending, a full pass over every entry takes at
  most 4 x 256 x ``WAYS`` cycles (4,096 at four ways). The pipe cannot be held back on reports, so
  the top may send op code 5 as a no-op to hold the sweep while an age-out report waits in the top
  or may still be on its way.

Outcomes where ops meet on one entry (the order of acceptance decides):

================================== =============================================================
Case                               Outcome
================================== =============================================================
Same key, back to back             The first inserts, the second hits the new entry. One binding.
Two keys, one row, back to back    Different ways. The second never takes the first's way.
Lookup behind the sweep's expiry   If the sweep invalidated first, the lookup misses (and may
                                   insert again). If the lookup came first, its refresh makes
                                   the entry young and the sweep leaves it. A binding is never
                                   both reported as aged out and hit afterwards (finding R3).
Refresh behind ``MOVE_OUT``        Misses. A refresh never makes an invalid entry valid again.
``READ`` behind an insert          Returns the new entry.
``MOVE_IN`` twice for one key      One entry. The second returns it with ``hit``.
``MOVE_OUT`` twice                 The second finds no matching key and changes nothing.
================================== =============================================================

Reset
~~~~~

``rst_n`` is sampled at each edge. While it is low, ``req_ready`` and ``rsp_valid`` are low, the
pending table and age-out queue are emptied, and requests in flight are dropped without responses.
After ``rst_n`` rises the pipe writes every entry of every way invalid, one row a cycle, with
``req_ready`` low and the sweep off. ``req_ready`` first rises at most 264 cycles after ``rst_n``
rises. The minimum length of ``rst_n`` is one cycle.

Top level
---------

Ports
~~~~~

=================== ===== ====== ===== ==========================================================
Port                Dir   Width  Edge  Function
=================== ===== ====== ===== ==========================================================
``clk``             in    1      N     Main clock, 1.06 GHz
``ref_clk``         in    1      N     25 MHz reference for the age tick, asynchronous to ``clk``
``rst_n``           in    1      S     Reset of the ``clk`` domain, active low, asynchronous assert
``ref_rst_n``       in    1      S     Reset of the ``ref_clk`` domain, active low, asynchronous assert
``pipe_pwr_good``   in    1      N     VDD_PIPE power good from the board, asynchronous
``us_in_valid``     in    1      W     Upstream header word
``us_in_ready``     out   1      W
``us_in_data``      in    512    W
``ds_in_valid``     in    1      W     Downstream header word
``ds_in_ready``     out   1      W
``ds_in_data``      in    512    W
``thru_in_valid``   in    1      W     Packet buffer write bus, no ready
``thru_in_data``    in    512    W
``us_out_valid``    out   1      E     Rebuilt upstream header
``us_out_ready``    in    1      E
``us_out_data``     out   224    E
``ds_out_valid``    out   1      E     Rebuilt downstream header
``ds_out_ready``    in    1      E
``ds_out_data``     out   538    E
``frag_valid``      out   1      E     Fragment descriptor
``frag_ready``      in    1      E
``frag_data``       out   64     E
``thru_out_valid``  out   1      E     Write bus, two cycles after the input
``thru_out_data``   out   512    E
``punt_valid``      out   1      N     Punt stream beat
``punt_ready``      in    1      N
``punt_data``       out   128    N
``punt_last``       out   1      N     Last beat of a punt message
``scan_en``         in    1      S     Scan shift enable
``test_mode``       in    1      S     Test mode
``scan_in``         in    41     S     Chain inputs
``scan_out``        out   41     S     Chain outputs
=================== ===== ====== ===== ==========================================================

Scan bit 8 *p* + *c* is chain *c* of pipe *p* (chains 0 to 31), bits 32 to 39 are the top's chains
on ``clk``, and bit 40 is the chain on ``ref_clk``. Chains of pipes 2 and 3 are on VDD_PIPE and are
joined to no other chain.

Upstream header word (``us_in_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The word holds the first 64 bytes of the tunnelled packet, with the first 32 bits of the IPv6
header (version, traffic class, flow label) replaced by sidebands from the ingress parser.

========== ================= ===================================================================
Bits       Field             Use
========== ================= ===================================================================
511:496    ``id``            Packet id, returned on every output that concerns the packet
495        ``cfg``           Configuration word (below) when high
494:480    (sideband)        Ignored
479:464    IPv6 payload len  Checked against the inner total length
463:456    next header       Must be 4 (IPv4)
455:448    hop limit         Ignored
447:320    IPv6 source       Tunnel source, part of the key
319:192    IPv6 destination  Must equal the AFTR address
191:32     IPv4 header       20 bytes, no options
31:16      L4 source port    Part of the key (TCP and UDP)
15:0       L4 dest port
========== ================= ===================================================================

Bits 494:480 and 455:448 are the only ignored input bits of the block.

A configuration word (``cfg`` high) carries ``op`` in bits 479:472 (1 write, any other value read), the register
address in bits 471:456 and the write data in bits 455:392. Its other bits are ignored.

Upstream outcome
~~~~~~~~~~~~~~~~

An upstream header is punted (sent whole to the punt stream and not to ``us_out_``) when any of
these hold, with the first matching reason code:

====== =============================================================================
Reason Condition
====== =============================================================================
1      Next header is not 4, or the IPv6 destination is not the AFTR address
2      IPv4 version is not 4 or IHL is not 5
3      Protocol is neither TCP (6) nor UDP (17)
4      IPv4 fragment (MF set or fragment offset not zero)
5      IPv6 payload length differs from the IPv4 total length
6      TTL is 0 or 1
7      No binding and none can be made: the row is full in the pipe, the public address
       has no free port, or the pipe has lost its power
====== =============================================================================

Otherwise the key is looked up, and inserted if new, and the header leaves on ``us_out_`` with the
inner source address replaced by public address ``pub_addr`` of the binding, the source port by
the binding's public port, the TTL decremented and the IPv4 header checksum updated (RFC 1624).

``us_out_data``:

========== ====================== ================================================================
Bits       Field                  Content
========== ====================== ================================================================
223:64     IPv4 header            Rewritten as above
63:48      L4 source port         Public port
47:32      L4 destination port    Unchanged
31:16      L4 checksum delta      One's-complement sum to add to the L4 checksum for the
                                  changed address and port (RFC 1624, eqn. 3 form)
15:0       ``id``                 Packet id
========== ====================== ================================================================

Downstream header word (``ds_in_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========== ================= ===================================================================
Bits       Field             Use
========== ================= ===================================================================
511:496    ``id``            Packet id
495:352    (sideband)        Ignored
351:192    IPv4 header       20 bytes, no options
191:176    L4 source port
175:160    L4 dest port      Public port
159:0      (payload)         Ignored
========== ================= ===================================================================

A downstream header is punted for reasons 2, 3, 4 and 6 as upstream, for reasons 11 and 12
(Fragments), and for the reasons below. Downstream too, the lowest matching reason is given.

====== =============================================================================
Reason Condition
====== =============================================================================
9      Destination address is none of the 8 public addresses, or the destination port
       is outside that address's 1,024 ports (port base to port base + 1023). Where
       several match, the lowest index whose address and port range both match is
       taken. Indexes with one address must have disjoint port ranges
10     No binding: the reverse-map entry is not valid, points into a pipe out of service
       or without power, or the pipe's entry does not match in valid bit, public address,
       port and protocol (finding R13)
====== =============================================================================

Otherwise the binding's inner source address and port replace the destination address and port,
the TTL is decremented, the IPv4 checksum updated, and the IPv6 header fields are given:

``ds_out_data``:

========== ====================== ================================================================
Bits       Field                  Content
========== ====================== ================================================================
537:530    traffic class          Inner TOS
529:510    flow label             Key folded into 20 bits (below)
509:494    payload length         Inner total length
493:486    hop limit              Configured hop limit
485:358    IPv6 source            AFTR address
357:230    IPv6 destination       Binding's tunnel source
229:70     IPv4 header            Rewritten as above
69:54      L4 source port         Unchanged
53:38      L4 destination port    Binding's inner source port
37:22      L4 checksum delta      As upstream
21:16      fragments              Number of fragment descriptors that follow on ``frag_``, 0 if none
15:0       ``id``                 Packet id
========== ====================== ================================================================

Fragments
~~~~~~~~~

When the inner total length plus 40 exceeds the tunnel MTU, a header with DF set is punted with
reason 11. Otherwise the header leaves on ``ds_out_`` and the fragment planner sends one descriptor
per IPv6 fragment on ``frag_``, in order, before the descriptors of any later header. Every fragment
but the last carries the largest multiple of 8 bytes of the tunnelled IPv4 packet that fits the
MTU with the 40-byte IPv6 header and the 8-byte fragment header. The length field holds fragments
of an MTU up to 16,431 bytes, so the host must not set a larger MTU. A header that needs more than 63
fragments is punted with reason 12.

``frag_data``:

========== ====================== ================================================================
Bits       Field                  Content
========== ====================== ================================================================
63:48      ``id``                 Packet id
47:34      length                 Bytes of the tunnelled IPv4 packet in this fragment
33:21      offset                 Fragment offset in 8-byte units
20         more                   More fragments follow
19:0       identification         Fragment identification, one value per fragmented packet,
                                  counting up from 0 after reset
========== ====================== ================================================================

Through bus
~~~~~~~~~~~

``thru_out_valid`` and ``thru_out_data`` equal ``thru_in_valid`` and ``thru_in_data`` two edges
earlier, at all times, in reset too (finding R11).

Punt stream
~~~~~~~~~~~

A message is a descriptor beat, followed for a punted header by the four 128-bit beats of its input
word (most significant first). A downstream word is sent with its ignored bits (495:352 and 159:0)
as zero, since they are not kept. An upstream header punted with reason 7, after its lookup, is sent
as the descriptor beat alone, because the block keeps only the bytes that the output rebuilds. The
packet buffer still holds the packet under its ``id``. ``punt_last`` marks the final beat. The beats
of one message are contiguous, with no idle cycle between them. Messages from upstream punts,
downstream punts and configuration replies interleave in a free order, and each source keeps its own
order.

Descriptor beat: bits 127:126 source (0 configuration reply, 1 upstream, 2 downstream), 125:120
reason (0 for a reply), 119:104 ``id``, 103:88 register address, 87:24 register data (both zero
except in a reply), 23:0 message sequence number (counts every message from 0 after reset).

Configuration
~~~~~~~~~~~~~

Registers are 64 bits wide. Each configuration word gets one reply, carrying the word's ``id``, with the register's value after
the word took effect. A word to an unknown address, or a refused write, gets a reply with reason 1
(reason 0 otherwise) and changes nothing.

A configuration word takes effect once every upstream header accepted before it has left the block,
and before any upstream header accepted after it is checked or looked up. Downstream headers in
flight may see the old or the new value of each of the MTU, the hop limit, the AFTR address and the
public addresses.

=========== ============ ====== ===================================================================
Address     Name         Access Fields (reset value)
=========== ============ ====== ===================================================================
0x00        ``CTRL``     RW     1:0 capacity mode: 0 ``FULL``, 1 ``DRAIN``, 2 ``HALF``, 3 ``FILL``
                                (``HALF``). 2 clamp request (1). 3 flush: writing 1 sends
                                ``FLUSH`` to every pipe in service, reads 0
0x01        ``AFTR_HI``  RW     AFTR IPv6 address bits 127:64 (0)
0x02        ``AFTR_LO``  RW     AFTR IPv6 address bits 63:0 (0)
0x08 + *a*  ``PUB`` *a*  RW     Public address *a* (*a* = 0 to 7): 47:16 IPv4 address, 15:0 port
                                base, at most 64,512 (0)
0x10        ``TUNNEL``   RW     15:0 tunnel MTU in bytes (1500), 23:16 hop limit (64)
0x11        ``AGE``      RW     23:0 age tick divider in ``ref_clk`` cycles (12,500,000, a tick
                                every 0.5 s), 0 acts as 1, 31:24 age limit in ticks (120)
0x12        ``STATUS``   RO     0 synchronized power good, 1 clamps on, 2 pipes 2 and 3 out of
                                reset, 3 ``FLUSH`` in progress, 11:4 ``epoch``
0x20 + *p*  ``PIPE`` *p* RO     Pipe *p* (0 to 3): 10:0 valid entries, 26:16 displaced entries
0x30        ``CNT_US``   RO     Upstream headers sent, 31:0, wraps
0x31        ``CNT_DS``   RO     Downstream headers sent
0x32        ``CNT_PUNT`` RO     Punted headers
0x33        ``CNT_INS``  RO     Bindings inserted, by lookups and by ``MOVE_IN``
0x34        ``CNT_AGE``  RO     Age-out reports taken
=========== ============ ====== ===================================================================

Writes to read-only registers are refused. Bits beyond a register's fields read as zero and are
ignored on write. The ``PIPE`` counts are kept by the top from the pipes' responses: an insert or
``MOVE_IN`` insert adds one, an ``AGE_OUT`` report or a ``MOVE_OUT`` hit takes one away, and a
``FLUSH`` or a pipe reset sets both counts of that pipe to zero. The flush is in progress (``STATUS``
bit 3) from its reply until every pipe in service has answered its ``FLUSH`` and finished clearing.
A pipe's ``PIPE`` counts are cleared only at that answer, so until then a step that needs them to
be zero is refused.

Refused ``CTRL`` writes (reply reason 1, register unchanged):

* A mode step other than ``FULL`` to ``DRAIN``, ``DRAIN`` to ``HALF``, ``HALF`` to ``FILL`` or
  ``FILL`` to ``FULL``.
* ``DRAIN`` to ``HALF`` while pipe 2 or 3 has a valid entry. ``FILL`` to ``FULL`` while pipe 0 or 1
  has a displaced entry.
* ``HALF`` to ``FILL`` while the clamps are on.
* Clamp set outside ``HALF``, or while a request to pipe 2 or 3 is outstanding.
* Clamp release before synchronized power good has been high for 16 cycles.
* A write that changes the mode and the clamp together, or a write that changes neither and
  does not flush.
* A mode step while a move is in progress.

The step's conditions are checked before a flush in the same write, and a refused write does not
flush.

Capacity modes
~~~~~~~~~~~~~~

The key hash *h* is the 184-bit key folded into 16 bits by XOR of its 16-bit slices (key bits 15:0,
31:16 and so on, the last slice padded with zeros). Its full-mode home pipe is *h* [1:0] and its
row is *h* [9:2]. The public address of a key is the 128-bit tunnel source folded into 16 bits the
same way, bits 2:0, so that every flow of a subscriber uses one public address. The flow label of
a downstream header is the key folded into 20 bits by XOR of its 20-bit slices, the last padded
with zeros, so that the packets of one flow share a label.

=========== ==================== ==================================================================
Mode        Pipes in service     Lookup of a key with full-mode home *p*
=========== ==================== ==================================================================
``FULL``    0, 1, 2, 3           Pipe *p*, insert allowed
``HALF``    0, 1                 Pipe *p* AND 1, insert allowed, displaced flag set if *p* > 1
``DRAIN``   0, 1, 2, 3           *p* < 2: pipe *p*. *p* > 1: first pipe *p* with no insert and no
                                 refresh (old home); on a miss, pipe *p* - 2 with insert allowed
                                 and the displaced flag set (new home)
``FILL``    0, 1, 2, 3           *p* < 2: pipe *p*. *p* > 1: first pipe *p* - 2 with no insert and
                                 no refresh (old home); on a miss, pipe *p* with insert allowed
=========== ==================== ==================================================================

The lookups and moves of different headers may reach a pipe out of header order, so when they meet
on the last free way of a row, either may take it. The other header is punted with reason 7, or the
move is given up.

A hit in the old home moves the binding to the new home with its public port:

1. ``MOVE_IN`` to the new home, with the old entry's public address and port and the displaced
   flag of the new home.
2. If ``MOVE_IN`` reports the row full, the move is given up. The old entry keeps translating, but
   lookups in the old home never refresh it, so it ages out with a report and its port is freed.
   A later packet of the flow tries the move again.
3. If ``MOVE_IN`` reports ``inserted`` or ``hit``, the reverse map is pointed at the new entry.
4. ``MOVE_OUT`` of the old entry is sent only after every downstream ``READ`` that used the old
   pointer has been answered.

A move that has not started gives up its key entry to an upstream probe that finds none free, so
that the moves a mode write starts never close the upstream input. Its header is still translated,
and a later packet of the flow starts the move again.

The header that caused the move is translated with the binding's public port. A second packet of
the same key that hits the old home before the move ends starts a second move, which finds the key
in the new home (``MOVE_IN`` returns ``hit``) and whose ``MOVE_OUT`` finds no match. A downstream
header sees the old entry until the reverse map is updated and the new one after it, so it is
translated throughout the move.

In ``HALF``, pipes 2 and 3 are out of service. A reverse-map pointer into a pipe out of service
counts as no binding, and age-out reports from it are not taken.

Outside ``HALF``, a fall of ``pipe_pwr_good`` resets pipes 2 and 3, which lose their bindings, and
their ``PIPE`` counts read zero. Until the pipes leave reset, the top answers each request for them,
in flight or new, as a pipe without the entry would: the header is punted with reason 7 or 10 (a
probe in ``DRAIN`` misses, so its header is bound in pipe *p* - 2), and a move to or from them ends.
Once the rail is back, requests for them wait until they have cleared. The ports of the lost
bindings stay marked in use until a flush, which the host sends when it can spare the other
bindings, for example after the step from ``DRAIN`` to ``HALF`` that the zero counts allow.

Public ports
~~~~~~~~~~~~

Every public address has 1,024 ports, port base to port base + 1023. The top stores a binding's port
in the pipe as its offset from the port base (0 to 1023, in bits 9:0 of ``pub_port``), so that the
bases can be read at the output. The port allocator keeps a
bitmap of ports in use and a pool of up to eight free ports for each address, refilled from the
bitmap. A port is marked in use while it is in the pool, held by a lookup or bound.

* Every upstream lookup that may insert takes a port from the pool of its address when it is
  issued, and holds it until its last response. An insert keeps it, and the reverse map is written
  to point at the new entry. A hit or a full row gives the port back. Give-backs are taken one a
  cycle, oldest first, so the port is back in the pool 3 to 34 cycles after the pipe's response,
  unless a give-back waits as below. Until then a new flow of that address may find no port, and
  is then punted with reason 7.
* A give-back to an address whose pool is full goes to the bitmap instead, through a queue of two
  that is written after the refills for waiting lookups and the ports freed by ``AGE_OUT`` reports.
  While that queue is full, the give-back waits and holds back the younger ones, and their delay
  has no fixed bound.
* When the pool of an address is empty and the bitmap has a free port for that address, the
  lookup waits for the refill. When the bitmap has none, the lookup is issued with insert not
  allowed, and a miss is punted with reason 7. Established flows on a full address keep working,
  and traffic on other addresses is not held.
* On an ``AGE_OUT`` report the reverse-map entry of its public address and port is read. If it
  points at the reporting pipe, way and row, it is made invalid and the port is marked free in the
  bitmap. Otherwise the report is dropped.
* No two flows hold one public address and port at any time. During a move the old and the new
  entry of one flow share its port, from ``MOVE_IN`` until ``MOVE_OUT``.
* An ``AGE_OUT`` report of a port whose move has started waits until that move's ``MOVE_OUT`` has
  been answered. No move starts while an ``AGE_OUT`` report of its port waits in the top, and once
  one report has freed a port, the other reports of that port still waiting are dropped.
* A ``MOVE_IN`` result that inserts drops every ``AGE_OUT`` report of its port that waits from the
  pipe that answered. Such a report belongs to an entry that an earlier move of the same flow put
  into that pipe, and that has aged out before this move put the binding back.

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== =================================================================================
Reset           Behaviour
=============== =================================================================================
``rst_n``       Asserted asynchronously, released through a two-stage synchronizer on ``clk``.
                Minimum length 8 ``clk`` cycles, with ``clk`` running. Resets every ``clk``
                register except the through bus, which keeps passing words. The configuration
                registers take their reset values, the ``epoch`` becomes 0, and every pipe is reset.
                After release the top clears the reverse map and the bitmap, and the pipes clear
                themselves. ``us_in_ready`` and ``ds_in_ready`` stay low until both have finished,
                at most 300 cycles after release. Outputs carry no word during this time. The
                output valids fall at the first ``clk`` edge after the assertion, and a word
                offered at that edge moves if its ready is high.
``ref_rst_n``   Asserted asynchronously, released through a two-stage synchronizer on ``ref_clk``.
                Minimum length 4 ``ref_clk`` cycles. Restarts the age tick divider. The ``epoch``
                keeps its value: toggles of the tick synchronizer are ignored while either reset is
                asserted and for 3 ``clk`` cycles after each is released (finding R12).
Both            Each has its own minimum length. Released in either order.
=============== =================================================================================

The age tick divider counts ``ref_clk`` cycles and flips a toggle every ``AGE`` divider cycles. The
toggle crosses into ``clk`` through a two-stage synchronizer, and each change advances ``epoch`` by
one (mod 256). The divider setting crosses from ``clk`` to ``ref_clk`` with a four-phase request and
acknowledge, each through a two-stage synchronizer, and the ``ref_clk`` side takes it and restarts
the count only on a request. A write made while a request is open is sent after the acknowledgement,
and only the newest setting is sent.

The count restarts with a new ``AGE`` setting between 2 and 4 ``ref_clk`` cycles after the ``clk``
cycle that follows the write when no request is open, and at most 12 ``ref_clk`` plus 8 ``clk``
cycles after the write (about 490 ns) when writes come back to back. The first tick at the new
setting follows one divider period later. After ``rst_n`` the ``epoch`` stays 0 and ignores the tick
until the reset setting has been acknowledged, at most 12 ``ref_clk`` plus 5 ``clk`` cycles after
the release, so no tick of the old divider is counted.

With no traffic, a full sweep pass of a pipe in service takes at most 4,096 cycles plus 7 cycles for
each expired binding that the pipe reports, while no other pipe reports. The top holds the sweep
with no-ops from the report's arrival until the reverse map takes it, and reports of other pipes
taken meanwhile lengthen the pass further.

Pipes 2 and 3 have a reset of their own, held while ``rst_n`` is held, while synchronized
``pipe_pwr_good`` is low or has been high for less than 16 cycles, and while the clamps are on. The
clamp enable is (clamp request OR NOT synchronized power good) AND NOT ``test_mode`` (finding R10).
