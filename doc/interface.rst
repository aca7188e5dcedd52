Dalaman-NRU interface
=====================

This page gives what is seen at the ports and registers of ``nru``, enough to
verify the block from. The rules behind the results (fingerprint, allocation,
resolution, clear) are in :doc:`spec`. Widths follow ``LANES``; lane ``l`` of a
bus is the ``l``-th slice from bit 0.

Ports
-----

All ports but the ring's are on ``clk``. A transfer happens in a cycle in which
valid and ready are both high at the rising edge.

==================  ====  =========  =====================================================
port                dir   width      meaning
==================  ====  =========  =====================================================
``clk``             in    1          core clock, 108 MHz
``rst_n``           in    1          core reset, low active, asynchronous assert
``name_valid``      in    LANES      a beat is offered on the lane
``name_ready``      out   LANES      the lane accepts a beat (from a register)
``name_data``       in    256 LANES  beat bytes, byte 0 in bits 7:0 of the lane's slice
``name_length``     in    6 LANES    bytes in the beat, 0 to 32 (larger taken as 32)
``name_kind``       in    2 LANES    0 element name, 1 attribute name, 2 prefix, 3 URI
``name_last``       in    LANES      last beat of a URI (taken as 1 for kinds 0 to 2)
``name_start``      in    LANES      first beat of a start tag
``name_end``        in    LANES      the end-tag beat
``result_valid``    out   LANES      a result is offered
``result_ready``    in    LANES      the host takes the result
``result_data``     out   28 LANES   result, fields below
``export_valid``    out   1          an export word is offered
``export_ready``    in    1          the host takes the word
``export_data``     out   128        header or data word
``export_header``   out   1          the word is a header
``export_last``     out   1          the word is the last of its string
``ring_clk``        in    1          register ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1          ring reset, low active, asynchronous assert
``ring_in_data``    in    8          ring byte from the previous node
``ring_in_frame``   in    1          the byte belongs to a frame
``ring_out_data``   out   8          ring byte to the next node
``ring_out_frame``  out   1          the byte belongs to a frame
``scan_in``         in    32         scan chain inputs
``scan_out``        out   32         scan chain outputs (0 in functional mode before stitching)
``scan_en``         in    1          scan shift enable, also the clock gates' test enable
``test_mode``       in    1          test mode: reset synchronisers bypassed
==================  ====  =========  =====================================================

``name_valid`` may be raised, and the beat changed, whatever ``name_ready``
is; a beat is taken only in a cycle with both high. ``result_valid`` and
``export_valid`` stay high with their data unchanged until taken, and
``export_header`` and ``export_last`` are 0 while ``export_valid`` is low. While
``rst_n`` is low, and during the sweep that follows it, ``name_ready``,
``result_valid`` and ``export_valid`` are low.

Result
------

One result leaves for every string, on the string's lane, in the lane's order.

=======  =================  ===============================================
bits     field              values
=======  =================  ===============================================
9:0      string id          identifier; 0 when not interned or too long
19:10    namespace id       identifier of the URI; 0 unless bound
21:20    kind               the string's ``name_kind``
23:22    string status      0 known, 1 new, 2 not interned, 3 too long
25:24    namespace status   0 bound, 1 none, 2 unbound, 3 unresolved
26       start              OR of ``name_start`` over the string's beats
27       end                OR of ``name_end`` over the string's beats
=======  =================  ===============================================

"New" marks the one result per string that caused its insert, and only such a
string is exported. "Not interned" means a full set or a full table. Prefix
and URI strings always have the namespace status "none". "Unresolved" means
the lane is in overflow, or the binding's URI was too long or not interned.

Export words
------------

Each new string leaves as a header word and ``ceil(n/16)`` data words, in
identifier order. ``export_last`` is set on the last data word, or on the
header of an empty string.

=========  ==============================
bits       header field
=========  ==============================
9:0        identifier
11:10      kind of the string that was new
19:12      length ``n`` in bytes, 0 to 128
21:20      lane
127:22     zero
=========  ==============================

Data word ``k`` holds bytes ``16k`` to ``16k+15`` of the string (the local
name for a prefixed element or attribute), byte ``16k+j`` in bits
``8j+7:8j``, with bytes past the end zero.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. Every byte passes the node
with one cycle of delay. A frame is six bytes sent on consecutive cycles with
``ring_in_frame`` high, and frames are separated by at least one cycle with
it low.

=====  ==========================================================
byte   content
=====  ==========================================================
0      node address; this node answers to ``RING_NODE`` (0x4E)
1      command: bit 7 write, bits 6:0 register index
2-5    write data, least significant byte first
=====  ==========================================================

Frames to other addresses pass unchanged. In a frame to this node the node
forwards byte 0 and replaces byte 1 with a response and bytes 2 to 5 with the
data of the last completed read. The request of the frame is taken at its
sixth byte, and the handshake with the core never stalls the ring. A read
returns its data in the next frame addressed to the node when four or more
idle cycles precede that frame. With two or three idle cycles the frame
carries the data but busy is still set, and with one idle cycle busy is set
and the frame still carries the data of the read before.

=====  ============================================================
bit    response byte
=====  ============================================================
0      bytes 2 to 5 hold the data of the last completed request, a read
1      busy: a request is still in progress
2      core not ready: the core is in reset
3      the last completed request was a write
6:4    zero
7      1
=====  ============================================================

A frame whose request finds the node busy or the core in reset (as seen at
its sixth byte) is dropped. A frame of fewer than six bytes makes no request.
A request takes about five ``ring_clk`` cycles, so frames sent back to back
are normally taken.

Registers are 32 bits wide and live in the core domain. Unused indices,
unused bits and lanes beyond ``LANES`` read 0 and ignore writes. Reads have no
side effect, and registers can be accessed during the sweep. After a write,
bytes 2 to 5 of the next response still hold the data of the last read.
STRINGS counts every string, too-long URIs included.

======  ================  ====  ================================================
index   register          kind  content
======  ================  ====  ================================================
0x00    ``ID``            RO    0x4E525501
0x01    ``CONTROL``       W     bit 0 CLEAR: start a clear; bit 1 RESUME; reads 0
0x02    ``STATUS``        RO    bit 0 sweep, bit 1 drain, bit 2 waiting for
                                RESUME, bit 3 table full, bits 7:4 lane overflow
0x03    ``NEXT_ID``       RO    next identifier, 1 to 1024 (1 from the edge at
                                which a clear's sweep starts)
0x04    ``STALL``         RW    cycles in which the front held for inserts or
                                export room
0x08+l  ``STRINGS[l]``    RW    strings of lane ``l`` that passed allocation
0x0C+l  ``INSERTS[l]``    RW    strings of lane ``l`` that were new
0x10+l  ``ERRORS[l]``     RW    results of lane ``l`` with string status 2 or 3,
                                or namespace status 2 or 3
======  ================  ====  ================================================

Counters wrap at 2\ :sup:`32`, start at 0 after a core reset, keep counting
through a clear, and take the written value on a write. CLEAR written during a
clear is ignored, and so is a CLEAR that the core takes during the sweep that
follows a core reset, before the edge at which ``name_ready`` first rises.
After that sweep the block opens with no RESUME.

Where requests meet
-------------------

=====================================================  =========================================================
case                                                   outcome
=====================================================  =========================================================
one new string on several lanes in one cycle           new on the lowest lane, known with the same id on the others; exported once
one new string on two lanes in nearby cycles           new on the first accepted, known on the later; never two ids
two new strings of one set in one cycle                way 0 to the lower lane, way 1 to the higher, if free
three new strings of one set before any is written     the third is not interned
table read and insert write on one SRAM port           the write wins; the read is repeated before the data is used
a result and its string's export                       the order is free; the result may leave first
export order                                           identifier order, across lanes
full set                                               status "not interned", id 0, no export
full table (next id 1024)                              status "not interned", id 0, no export
full binding stack, depth above 63                     the push is lost; "unresolved" until that scope ends
string over 128 bytes                                  status "too long", id 0, no export; a URI binding "unresolved"
unbound prefix                                         namespace status "unbound"
prefix ``xml`` with no binding                         bound to id 0
``xmlns=""``                                           elements in its scope in no namespace (status "none")
full export buffer                                     the front holds; results of hits already past S6 still leave
full result queue of one lane                          that lane's ``name_ready`` falls; other lanes go on
clear during traffic                                   open strings finish, then drain, sweep and wait for RESUME
clear in the middle of a URI or declaration            that lane stays open until the URI's last beat
ring access while the core is in reset                 dropped, response flag "core not ready"
ring access while a request is in progress             dropped, response flag "busy"
ring reset during an access                            the access completes or not; its answer is lost
core reset during a ring access                        an access that the core has not performed does not happen, and its answer is lost; every register reads its reset value after the reset
core reset during traffic                              every string in flight is lost, with no result
=====================================================  =========================================================
