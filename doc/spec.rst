Dalaman-NRU specification
=========================

Dalaman-NRU interns XML names for the parse engines and resolves their
namespace prefixes. Each engine sends one name beat per cycle on its own lane.
The block folds every string into a 56-bit fingerprint, maps the fingerprint to
a dense 10-bit identifier through a shared symbol table, resolves the prefix
against the lane's binding stack, and returns one 28-bit result per string. New
strings are queued with their bytes for the host on a 128-bit export port, so
the host keeps the strings and the block keeps only fingerprints.

The block is one flat level in sky130 (sky130hd cells) at 108 MHz, with twelve
512x32 SRAMs. The number of lanes is the parameter ``LANES`` (2 to 4). It is
built with three lanes, the count that comes nearest the planned 80,000 cells
(``runs/r01_first_synthesis.rst``).
Ports, registers and every field are in :doc:`interface`. The floorplan, clocks
and power grid are in :doc:`floorplan`, and what the chip must provide is in
:doc:`integration`.

Strings and beats
-----------------

A lane carries one document stream. A string is an element name, an attribute
name, a namespace prefix or a namespace URI (``name_kind`` 0 to 3). A beat
holds up to 32 bytes, byte 0 in bits 7:0 of the lane's slice of ``name_data``,
and ``name_length`` gives the bytes in the beat. Bytes at or beyond the length
are ignored, and lengths above 32 are taken as 32.

Names and prefixes are one beat long, so ``name_last`` is taken as 1 for kinds
0 to 2. A URI can span several beats, sent on one lane with ``name_last`` on
its final beat. Every beat but the last carries 32 bytes (the block takes its
length as 32), and the last carries 0 to 32. A URI of more than four beats
(over 128 bytes) is too long. It is consumed up to its last beat and gets one
result with the status "too long", and it is neither interned nor exported.
All beats of a string carry the same kind, and the block uses the kind of the
last beat. An engine sends every string in the fewest beats. A URI whose last
beat is empty after full beats is hashed over its beats as sent, so its
fingerprint differs from that of the same bytes sent in fewer beats, and a
fifth beat makes it too long even when it is empty.

A declaration is a prefix string followed directly by its URI string on the
same lane. An empty prefix declares the default namespace. A URI that does not
directly follow a prefix string binds the default namespace. A start tag is
sent as its declarations, then its element name, then its attribute names, and
``name_start`` marks the first beat of the tag. An end tag is one
element-name beat with ``name_end``. An element without content may be sent as
one beat with both marks. A string's marks are the OR of the marks on its
beats.

Every string gets exactly one result, in order, on its own lane.

Splitting names
---------------

For element and attribute names the block searches the beat for the first
colon (0x3A) within the length. With a colon at byte ``p`` the prefix is bytes
0 to ``p``-1 and the local name is bytes ``p``\+1 to the end. Without a colon the
name has no prefix. A colon at byte 0 gives an empty prefix, which resolves
as the default namespace for elements and attributes alike. Prefix and URI
strings are never split. The string that is
interned, reported and exported for an element or attribute is its local name.
The prefix is only hashed, to look it up in the binding stack.

Fingerprint
-----------

The fingerprint ``fp`` of a string of ``n`` bytes (0 to 128) is 56 bits. It is
defined on 64-bit words, with bit ``i`` of a word at weight 2^i and rotations
to the left.

``S(x)`` replaces each of the 16 nibbles of ``x`` by the S-box

=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
input      0    1    2    3    4    5    6    7    8    9    A    B    C    D    E    F
output     C    5    6    B    9    0    A    D    3    E    F    8    4    7    1    2
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

``M(x) = x ^ rotl(x, 11) ^ rotl(x, 50)`` and one round is ``R(x) = M(S(x))``.
The constants are consecutive 64-bit words of the fraction of pi:

======  ======================
K0      0x243F6A8885A308D3
K1      0x13198A2E03707344
K2      0xA4093822299F31D0
K3      0x082EFA98EC4E6C89
IV      0x452821E638D01377
KF      0xBE5466CF34E90C6C
======  ======================

The string is cut into ``B = max(1, ceil(n/32))`` beats of 32 bytes, the last
holding ``l = n - 32(B-1)`` bytes (0 only for the empty string), and bytes past
the end of the string are zero. For each beat, word ``w_q`` (``q`` = 0 to 3)
holds bytes ``8q`` to ``8q+7`` with the lowest byte in bits 7:0, which is bits
``64q+63:64q`` of the beat. The beat's digest is::

    u_q = M(S(w_q ^ K_q))
    c   = u_0 ^ rotl(u_1, 16) ^ rotl(u_2, 32) ^ rotl(u_3, 48) ^ l
    D   = R(c)

where ``l`` is the beat's byte count (32 for every beat but the last). The
beats are chained and the result is mixed once more::

    s = IV
    for each beat k: s = R(s ^ D_k)
    fp = R(s ^ KF) bits 55:0

The set index is ``fp[8:0]`` and the tag is ``fp[55:9]``. The S-box makes the
hash nonlinear, so strings that collide cannot be built by solving linear
equations. Every fingerprint bit depends on every input byte and on the
length, which we checked by tracing the dependencies of each bit through the
rounds. Over random strings a one-bit change of the input flips 28 of the 56
bits on average. These vectors are normative:

=======================================================  ==================
string                                                   fp
=======================================================  ==================
(empty)                                                  0x4C2C78B6172985
``a``                                                    0x019F6AD860F6E9
``xml``                                                  0x23B03F7E4009F7
``soap``                                                 0x93F81D20AD0E0D
``Envelope``                                             0x65E05347BDDA60
``http://www.w3.org/XML/1998/namespace``                 0xBDD86AFE0A573A
bytes 0x00 to 0x1F (32 bytes)                            0xCBA0ADE1B6F81E
bytes 0x00 to 0x20 (33 bytes)                            0x3ED58A22A3053F
bytes 0x01 to 0x80 (128 bytes)                           0x87AE2384B56B20
=======================================================  ==================

For the string ``a`` the digest is 0x2AA828D7E327B3FB and the state after the
beat is 0xB49BED872D19B992.

Two different strings with the same fingerprint share an identifier. For
``n`` distinct strings the probability of any collision is about
n\ :sup:`2`/2\ :sup:`57`, about 7x10\ :sup:`-12` for a full table. The block does
not detect it.

Symbol table and identifiers
----------------------------

The table holds 1,024 strings in 512 sets of two ways. A way is 64 bits:

=======  ==========================
bits     field
=======  ==========================
63       valid
62:53    identifier
52:6     tag, ``fp[55:9]``
5:0      zero
=======  ==========================

Identifier 0 is reserved for the XML namespace URI
(``http://www.w3.org/XML/1998/namespace``). After every reset and clear the
table holds only that entry, in way 0 of set 314 (its set index), and the next
identifier is 1. Identifier 0 is never exported, and a declaration of that URI
hits identifier 0.

Strings are processed in the order in which their last beats are accepted at
the name ports, and among strings whose last beats are accepted in the same
cycle, in lane order. For each string in that order (a URI that is too long
is skipped):

1. If the table holds its fingerprint, the string is known and takes that
   identifier.
2. Otherwise, if the next identifier is 1024 (identifiers 1 to 1023 are
   used), the table is full and the string is not interned.
3. Otherwise, if both ways of its set are valid, the set is full and the string
   is not interned.
4. Otherwise the string is new. It takes the next identifier and the lowest
   free way of its set, the identifier counter advances by one, and the string
   is queued for export.

So the same string on several lanes in one cycle is new on the lowest lane and
known, with the same identifier, on the others, and only one copy is exported.
Two new strings of one set in one cycle take way 0 and way 1 in lane order.
Entries are never evicted and identifiers are never reused until a clear or a
core reset. A string that was not interned is looked up again each time it
appears, and stays not interned while its set is full.

With two ways per set and no eviction, the first full set is expected after
about 120 to 150 random strings, so the host must treat "not interned" as a
normal fall-back case.

Namespace resolution
--------------------

Each lane has a binding stack of 32 entries and an element depth counter. An
entry holds the prefix fingerprint, the binding and the depth at which it was
pushed. A binding is one of: a URI identifier, "none" (an empty URI, as in
``xmlns=""``), or "unresolved" (a URI that was too long or not interned).

Each string is processed in order on its lane:

1. If the string carries a start mark, the depth rises by one first.
2. A prefix string is remembered as the lane's open prefix.
3. A URI string pushes an entry at the current depth, for the open prefix if
   the string directly before it on the lane was a prefix string, and for the
   empty prefix otherwise. A zero-length URI pushes "none", a URI that was not
   interned or was too long pushes "unresolved", and any other URI pushes its
   identifier.
4. An element or attribute name is resolved as below.
5. If the string carries an end mark, every entry at the current depth is
   removed and the depth falls by one. At depth 0 an end mark changes nothing.

A name resolves with the youngest entry whose prefix fingerprint equals its
prefix's fingerprint. An unprefixed element looks up the empty prefix, and an
unprefixed attribute is in no namespace without a lookup, as XML Namespaces
requires.

=============================  =============================================
youngest matching entry        namespace status and identifier
=============================  =============================================
identifier ``i``               bound, ``i``
"none", empty prefix           none, 0
"none", other prefix           unbound, 0
"unresolved"                   unresolved, 0
no entry, prefix ``xml``       bound, 0
no entry, empty prefix         none, 0
no entry, other prefix         unbound, 0
=============================  =============================================

So ``xmlns=""`` puts the elements in its scope in no namespace, exactly as if
no default namespace had been declared, and ``xml:lang`` resolves to
identifier 0 without a declaration. Prefix and URI strings are always in no
namespace.

A push into a full stack, or a depth above 63 at a push or a start mark, puts
the lane into overflow at that depth (the lower depth if it is already in
overflow) and the push is lost. While the lane is in overflow every element and
attribute result has the status "unresolved", so a wrong namespace is never
returned silently. The overflow ends after the end mark that closes the scope
at the overflow depth. The depth counter saturates at 255, and a lane that
reaches it stays in overflow until a clear or core reset.

Export
------

Each new string is exported as a header word followed by its bytes, 16 bytes a
word, lowest byte in bits 7:0, bytes past the end zero. Strings leave in
identifier order. The export buffer holds 512 words. A new string costs
``1 + ceil(n/16)`` buffer words, and it is exported even when the host reads
slowly: the pipeline holds until the buffer has room (see below).

The result of a string can reach the host before its export, because results
leave on their own lanes while exports wait in the buffer. The host must
therefore wait for an identifier's export before it looks the identifier up.

Clear and resume
----------------

Writing CLEAR starts a clear, which empties the table, the binding stacks and
the depth and overflow state of every lane, and restarts identifiers at 1. A
clear is a document boundary on every lane.

1. Drain. ``name_ready`` falls on every lane that has no open string. A lane
   whose last accepted beat was a prefix string or a URI beat without
   ``name_last`` stays open until that declaration or URI has been accepted
   through its last beat, and then closes. The drain ends when every lane is
   closed, every stage up to the result queues is empty, and the export
   writes are done. Results still waiting in the result queues and words in
   the export buffer are kept.
2. Sweep. Both table copies are rewritten, one set a cycle (512 cycles), and
   the stacks, depths and overflow states are emptied.
3. Wait. The block stays closed until the export buffer has been read empty
   and RESUME has been written in this state. A RESUME written earlier is
   ignored.

Strings accepted before the clear keep their identifiers, their exports leave
ahead of any later string's, and their results leave ahead of later results
on the same lane. Because the host resumes the block itself after reading the
last old export, it knows that every later identifier belongs to the new
table.

The clear keeps to a fixed count of rising ``clk`` edges, so the host can tell
from the ports when RESUME will be taken. The core takes a write of CONTROL at
the third rising edge of ``clk`` after the rising edge of ``ring_clk`` that
samples the sixth byte of the frame (two edges in the synchroniser and one in
the register file). A read is taken at the same edge and returns the value that
the register holds just before it. When the two edges nearly coincide, the
synchroniser may add one edge. We count from these edges:

=====  ====================================================================
edge   meaning
=====  ====================================================================
c      the core takes CLEAR
r      the last beat in the pipeline reaches its result queue; for a result
       that finds its queue empty, ``result_valid`` rises at r
s      the later of c+2 and r+1
=====  ====================================================================

``name_ready`` falls at edge c+1 on every lane without an open string, so a
beat offered for edge c+1 is still accepted. It counts as well, so a prefix
string or a URI beat without ``name_last`` taken then keeps its lane open. The
sweep starts at edge s and the wait at edge s+512. A RESUME that the core takes
at edge s+512 or later opens the block, and ``name_ready`` rises at the next
edge. If the export buffer still holds words then, the RESUME is kept, and
``name_ready`` rises at the edge after the one at which the host takes the last
word. A RESUME taken before edge s+512 is ignored. For example, a clear of an
idle block sweeps from edge c+2, and RESUME is taken from edge c+514 on.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asserted asynchronously and released through two-flop reset synchronisers.
Each must be held for at least 4 cycles of ``ring_clk`` (160 ns), with both
clocks running. That covers the synchronisers on both sides of the
ring-to-core handshake (two cycles of each clock) and lets the ring node see
the core in reset before the core leaves it.

A core reset empties the pipeline, the result queues, the binding stacks, the
pending inserts and the export buffer, clears the registers, and starts the
sweep. During the reset and the sweep ``name_ready``, ``result_valid`` and
``export_valid`` are low. After the sweep the block is open, with no RESUME
needed: ``name_ready`` first rises at the 514th rising edge of ``clk`` after
``rst_n`` rises, two edges for the reset synchroniser and 512 for the sweep.
While the core is in reset the ring node answers core register accesses with
the "core not ready" flag. A register access that the core has not performed
when the core reset comes does not happen, and its answer is lost. The first
beat on a lane after a core reset starts a new string.

A ring reset alone leaves the core running. The ring node drops the frame in
progress, drives ``ring_out_frame`` low and ignores ``ring_in_frame`` while in
reset. A register access in progress either completes in the core or does not
happen, and its answer is lost. Until the next request completes, the responses
have bits 0 and 3 clear and zero data bytes. No register has a side effect on
read, so a request repeated after a reset is harmless, and a repeated write
writes the same value again.

Pipeline
--------

The lanes share one pipeline control. Every beat moves through the stages
below. The front (S0 to S6) advances for all lanes together, so strings
accepted in one cycle stay together up to allocation. A hold stops the whole
front in the same cycles, and the back (S7 to S10) never holds.

=======  ====================================================================
stage    work
=======  ====================================================================
S0       input buffer of two groups; a group is the beats accepted in one cycle
S1       colon search, split, local name shifted to byte 0, tails zeroed
S2       beat digests of the main string and of the prefix
S3       chaining and final round, ``fp`` of the main string and prefix
S4       three cycles: set index into the pin registers, SRAM read, capture
S5       tag compare per way, compare with the pending inserts, lane compares
S6       allocation: identifiers, ways, pending entries; holds while inserting
S7       binding stack: resolve, push, unwind
S8       result format
S9       transport across the macro block
S10      result queue at the east edge, result register
=======  ====================================================================

Every stage is one cycle except S4, which takes three (we call them S4,
fetch and capture). So ``result_valid`` rises at the 12th rising edge after
the edge that takes the string's last beat, when no insert holds it and its
result queue is empty. That is the limit of 12.

``name_ready`` comes from a register. A lane is ready when the input buffer
will have a free group, the lane holds a credit for its result queue, and the
block is open (or the lane has an open string during a drain). The result
queue holds 16 results a lane. Each accepted beat takes a credit, which is
returned when its result leaves the queue or, for a beat without a result,
when it passes S10. A full result queue therefore stops only its own lane, at
the input, and never the shared stages.

Reads and inserts on the table
------------------------------

The table is kept in two copies of four macros. One set is a 128-bit row over
the four macros of a copy: macro 0 holds way 0 bits 31:0, macro 1 way 0 bits
63:32, macro 2 way 1 bits 31:0 and macro 3 way 1 bits 63:32. Copy A serves
lanes 0 and 1 on ports 0 and 1 of its macros, and copy B lanes 2 and 3 (with
three lanes, port 1 of copy B is idle). An
insert writes one way of one set in both copies in one cycle on port 0.

Every macro input (address, chip select, write enable and write data) is
driven straight from a register of its own, placed beside its macro, so that
the long wires to the macros and the logic that chooses their inputs never
share a cycle. The write masks are tied to all four bytes. At every clock edge
the registers load what their macro must take at the next edge: the table
write asked for in this cycle if there is one, and otherwise the read of the
group that is in S4 after this edge. So the macros read a group's row at the
edge after it entered S4, and they read it again at every edge while the group
is held there. A write asked for in one cycle reaches the macros at the end of
the next cycle. Port 0 reads nothing at an edge at which it writes, and port 1
skips those edges as well, because a read of the row being written gives no
defined data.

The row is on the macro outputs in the group's first cycle in fetch. If the
front advances at the end of that cycle, the capture register takes the row
from the macros. If the front holds, a register beside the macros takes it at
the end of that cycle, because the macros go on to read the group behind, and
the capture register takes the row from there when the group moves on. Either
way a group captures the row read at the edge where it left S4.

A group with new strings holds in S6 while its inserts are written, taking the
bytes from its own S6 registers and from the lane's staging. For ``k`` new
strings of total cost ``C`` (the sum of ``1 + ceil(n/16)``), the insert engine
asks for the table writes in the first ``k`` cycles of the hold. It sends the
export words one a cycle once the export buffer has granted room for all the
group's new strings, which takes ``w`` cycles (0 when the buffer has room), and
releases the group after ``max(w + C, k+1)`` cycles. With room at once that is
``max(C, k+1)``, and the extra cycle matters only for a lone new empty string.
The front holds for these cycles in addition to the group's own cycle in S6,
and STALL counts each of them. The last table write reaches the macros at the
end of hold cycle ``k+1`` at the latest, and no write is asked for in the last
hold cycle, so the read that the group in S4 captures, at the edge where the
front advances, comes after the last write and has its port to itself. For
example, one new 20-byte name (``k`` = 1, ``C`` = 3) asks for its table write
in hold cycle 1, which lands at the end of hold cycle 2. The group is released
after 3 cycles, and the group in S4 is read at the end of the cycle that
follows. A group of hits never holds. The cycles that inserts take are these
hold cycles; throughput is one string per lane per cycle, less them.

The three groups behind an allocating group, in S5, capture and fetch, have
read their rows before its writes landed. A pending-insert queue of four
slots, each with one entry a lane (fingerprint, set, way, identifier), so 12
entries at three lanes and 16 at four, keeps each insert for the next three
advances after its allocation, so that all three groups see it at their own
allocation. The window is counted in advances, not cycles, because a hold
stops those groups with rows read before the write. Because a held group in S4
reads its row again, only the inserts of the last three allocating groups are
ever live (nine entries at three lanes, twelve at four), so the queue never
fills. Assertions in the RTL check this in every bench run.

At allocation a string is a hit when its row has its tag in a valid way, when a
pending entry has its fingerprint, or when a lower lane in the same group has
its fingerprint, in that order. A way is free when it is not valid in the row,
not held by a pending entry of the same set, and not taken by a lower lane of
the group.

The earlier beats of a URI are copied into the lane's staging (three beats) as
they pass S6, because hit or miss is known only at the last beat. Strings pass
S6 in order and a new string is exported while its own group holds, so the
staging holds at most one string a lane. Back-to-back declarations with long
URIs lose no cycle when their URIs are known.
