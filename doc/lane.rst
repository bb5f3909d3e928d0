Check lane
==========

The check lane (``check_lane``) checks the responses of the 512 connections
whose ID bits 1:0 equal its lane number. It takes one 256-bit beat at a time
into its ingress buffer, turns each beat into four 64-bit words, compares
every received byte with the template of its connection's current step and
reports verdicts, captured fields and unexpected data. The lane runs on
``clk`` alone, and every port is registered inside it.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Work
   * - ``lane_ingress``
     - port register, ingress buffer of 10 beats, gearbox, ``in_ready``
   * - ``lane_context``
     - 8 connection slots, the two context SRAM banks, the context clear,
       next steps
   * - ``lane_fetch``
     - template streams, window requests, the pool of 12 windows
   * - ``lane_window``
     - per-byte template attributes from the flags of two lines
   * - ``lane_compare``
     - template registers and the byte chain with its header-name fold, one
       word per cycle
   * - ``lane_fields``
     - field tracking, first error and verdict (D), then capture slot
       writes, events and context write-back (E)
   * - ``lane_capture``
     - ``CAPTURE_SLOTS`` capture slots and the ordered event emitter
   * - ``lane_events``
     - event and verdict queues and their output handshakes
   * - ``lane_registers``
     - lane counters, ``COMPARE_CONTROL`` and the configuration port

``rst`` passes one register in ``check_lane`` and a second register in each
unit before use, so it acts two cycles after it reaches the lane. The lane's
number comes from ``lane_id``, which the top ties, through a register. A
window on the broadcast is taken only when ``tpl_lane`` equals that number,
so windows for other lanes are ignored from the first cycle after reset,
before the lane has seen a beat.

Every input port enters a register before any logic, and every output port
is driven by a register. The one exception is bit 0 of ``cfg_req_wdata``,
which enters ``EXACT_CASE`` through its load select in the cycle after a
write request to offset 0x01C.

Pipeline
--------

A segment's connection is looked up, and its template fetch starts, when its
first beat enters the ingress buffer. The table follows the first beat of a
segment whose connection has no live slot. Cycle 0 is the cycle in which the
beat is in the lane's port register, and *L* is the window latency from
``tpl_req_valid`` to ``tpl_valid`` at the lane's ports.

.. list-table:: First beat of a segment, connection not in a slot
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - beat in the port register
   * - 1
     - beat in the buffer; look-up misses, a slot is allocated and the SRAM
       read is registered
   * - 2
     - context SRAM read
   * - 3
     - read data, merged with any held next step, written into the slot
   * - 4
     - the stream needs a window; the request is registered
   * - 5
     - request on ``tpl_req_valid`` and ``tpl_req_pos``
   * - 5 + *L*
     - window on ``tpl_valid``
   * - 6 + *L*
     - window in the port register, written into the pool
   * - 7 + *L*
     - window read from the pool into template register A, while the
       segment's first word is in the gearbox register
   * - 8 + *L*
     - first word in the byte chain

When the connection already has a slot, no SRAM read is made and the request
is registered in cycle 3, because the beat's byte count reaches the stream one
cycle after the look-up. A segment whose connection still holds
windows from its previous segment needs no request for them.

Each word then passes four stages. The gearbox register (G) holds the word,
its byte count, its slot and whether it is the first or last word of its
segment. The byte chain (C) compares the word with the template and advances
the template position. When C loads a new segment, it also registers the
slot's context fields that the field stage needs for the segment's first
word, and the field stage loads them into its response state as that word
enters it. A segment that follows one of its own connection in the pipeline
goes on from the field stage's state instead. The field stage (D) tracks
fields, forms the first error and the verdict, and counts the capture slots
and event tokens that the word takes. Every field is
named there by its order among the fields that open in the word, not by its
capture slot. The write stage (E) turns that order into capture slots, writes
them, queues the event tokens, direct words and verdict and, for the last word
of a segment, writes the context back into the slot. The context is visible
to the next segment in the cycle after E.

A global hold keeps G, C, D and E in place. C holds while it waits for a
template window; E holds when its word needs more capture slots than are
free, or when the token, direct-word or verdict queue has no room for the
worst case of one word. E's hold is formed from E's registers and from the
registered count of free capture slots and rooms of the three queues, so no
hold depends on the byte chain or the field tracking of the same cycle.

Ingress buffer and gearbox
--------------------------

Every beat on ``in_valid`` is taken into the port register and written into
the buffer in the next cycle. The look-up and gearbox pointers are one-hot
over the 10 entries, so each of their reads selects exactly one entry. The lane never refuses a beat. ``in_ready`` is
registered, and ``in_valid`` reaches only the port register, so the beat
that arrives in the cycle in which ``in_ready`` is computed is not counted.
``in_ready`` is high in cycle *t* when ``clear_done`` is high and the beats in
the buffer, after the writes and departures of cycle *t* - 1, are at most the
depth less four. It therefore promises room for four beats that arrive on
``in_valid`` from cycle *t* - 1 on, that is the beat in the port register and
three more. The top registers ``in_ready`` once more before it forwards a
beat, so a beat forwarded on ``in_ready`` of cycle *t* arrives in cycle
*t* + 2, the last of the four.

The gearbox spends four cycles on every beat, whatever its byte count. Word
*k* of a beat carries bytes 8\ *k* to 8\ *k* + 7 and has a byte count of
zero to eight. A first word enters G only when its slot holds a valid context
and no held next step.

A beat is the first of a segment unless it has no start flag and follows,
among the lane's beats, a first beat of the same connection that had no end
flag. This is decided as the beat enters the buffer, by comparing it with the
beat before it. Any other beat starts a segment of its own connection, so a
segment never has more than two beats, and a beat that breaks the segment
rules never takes the slot of another connection. A byte count above 32 is
taken as 32 at the same point, because the gearbox passes at most 32 bytes
and the template stream must count the same bytes. When a first beat follows
a segment that was left without its end, the gearbox first puts out an empty
last word in that segment's slot, which costs one cycle. That segment then
writes its context back like any other, and a next segment of another
connection takes none of its state.

The depth is set by the lookahead that a new segment needs. With a miss, the
first word reaches C at cycle 8 + *L*. *L* is 12 cycles with no contention and
up to 15 with the round-robin wait, so a beat that is in the port register in
cycle 0 must find 23 cycles of gearbox work ahead of it, that is six beats at
four cycles each. At full rate a lane receives one beat every four cycles and
drains one every four cycles, so the buffer settles at about six beats when a
new beat arrives, and ``in_ready`` must still be high then. The depth is
therefore 6 + 4 = 10 beats.

Connection slots
----------------

The lane keeps 8 connection slots. A slot holds a connection, the newest copy
of its 128-bit context, a held next step, its template stream and these
counts: segments queued in the buffer, segments between G and the end of E,
and whether a write of the slot's context to SRAM is pending (dirty) or a
read is in flight.

The look-up takes the buffer's beats in order, one per cycle. A looked-up
beat's byte count is added to its slot's stream one cycle later, so that the
look-up's slot compare does not reach the stream's byte counts. A beat that is
not the first of its segment takes its segment's slot. For a first beat the
connection is compared with all slots:

* A live slot is reused. No SRAM read is made, and the slot's kept windows
  continue its stream.
* Otherwise a slot is chosen that is empty, or else the least recently used
  slot that has no queued segment, no segment in the pipeline, no pending
  write, no read in flight and no held step. Its stream is reset and the
  context is read from SRAM. The look-up waits when no slot qualifies, when a
  direct step write for the connection is still queued, or while the context
  clear runs.

The SRAM has no bit mask, so every change of a context goes through the slot
copy and is written back whole. A slot whose copy changes becomes dirty, and
each cycle one dirty slot is written to a bank that is not busy. Each bank
does one access per cycle, chosen in this order: the context clear, a read
for the look-up, a direct step write, a dirty slot. When the direct queue
holds three or more entries, its head goes before a read to the same bank.

After a reset the lane writes an IDLE context (all zero) to every address of
both banks, one address of each bank per cycle, which takes 256 cycles. It
then raises ``clear_done``. ``in_ready`` is low until then.

Context word
------------

.. list-table:: Context word, 128 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - state: 0 IDLE, 1 ACTIVE, 2 PENDING, 3 DONE
   * - 10:2
     - step
   * - 23:11
     - template position: line in bits 23:16, byte in bits 15:11
   * - 74:24
     - flags bits 50:0 of the line that holds the template position
   * - 75
     - flags valid
   * - 91:76
     - response length so far, in bytes
   * - 93:92
     - first error so far: 0 none, 1 mismatch, 2 field too long, 3 capture
       overflow
   * - 98:94
     - length of the open field: 0 for none, 1 to 16, 17 for more than 16
   * - 101:99
     - field number of the open field, or of the next field
   * - 102
     - the open field is not captured (capture overflow)
   * - 126:103
     - held field bytes: field bytes 4\ *p* to 4\ *p* + *h* - 1 of the open
       field, where *p* is the field length divided by 4 and *h* the
       remainder, the lowest-numbered in bits 110:103
   * - 127
     - zero

A next step writes a whole word: ACTIVE, or DONE when ``step_done`` is set,
the step, the line with byte 0, and zero in every other field. The flags are
needed only when the position is not at byte 0 of a line, and in that case
they are always valid.

Template streams
----------------

A slot's stream is the sequence of 32-byte windows that starts at the
stream's start position *S*, the slot's template position when the stream was
last reset. Window *k* covers template bytes *S* + 32\ *k* to
*S* + 32\ *k* + 31. The slot keeps the offset of its template position from
*S* (9 bits) and the number of windows requested. A stream is reset, and its
windows are dropped, when its slot is allocated, when a next step is applied
to the slot, and when its windows are given back to the pool.

The stream of an ACTIVE slot requests its next window while the requested
end is less than the slot's template position plus the bytes of its segments
that are queued or being compared. Template bytes consumed never exceed bytes
received, so this covers every byte that the segments can need. The stream
stops requesting once a window shows that the template's end mark lies in a
window already requested. Requests are made in this order of streams: the
segment in C, the word in G, the queued segments in buffer order, then any
other stream. The buffer order is registered and seen one cycle late. It
only orders requests, so a stale entry costs nothing. Each stream's next
request position is formed in parallel, and the choice, a one-hot vector,
selects it.

The pool holds 12 windows. An arriving window's entry is decoded into a
one-hot over exactly the 12 entries. Each entry holds 32 bytes, the flags word that
arrived with it (bits 50:0, for the line of its last byte), its slot and its
window number modulo 16. An entry is reserved when its request is made, so
at most four requests are outstanding and every arriving window has a place.
Windows of a lane arrive in the order of its requests, which the script
engine guarantees. A window whose stream was reset after its request is
dropped on arrival. A stream other than the one of the segment at the head of
the pipeline may take an entry only while four or more are free, which leaves
three for the head segment: a segment of 64 bytes never needs more than three
windows. When a stream needs an entry that it may not take, the windows of a
slot with no queued segment and none in the pipeline are given back, one
slot per cycle.

The byte chain reads the template from two registers, A (the window that
holds the template position) and B (the next window). Both are loaded through
two read ports of the pool, selected by slot and window number. When a
segment of another slot is about to enter C, the ports read that slot's
windows and load A and B at the same edge, so a new segment costs no cycle.
A segment that follows a segment of the same slot keeps A and B. When the
position passes the end of A, B moves into A, the old window's pool entry is
freed, and B is loaded again within the next cycle. B is needed at the
earliest three words later.

Per-byte attributes are formed when a window is loaded into A or B. A window
that starts at byte *b* of line *n* covers bytes *b* to 31 of line *n* and,
when *b* is not zero, bytes 0 to *b* - 1 of line *n* + 1. When *b* is zero the window lies in line *n* alone, and every byte takes
the flags that came with it. The flags of line
*n* + 1 came with the window itself. The flags of line *n* are those of the
window before it, or, when A is loaded for a new segment, the flags in the
context, which belong to the line that holds the template position. Those are
the flags of line *n* only while the position lies in line *n*. Once it lies
in line *n* + 1, every byte of line *n* in A has been compared, and those
bytes get no attributes. Each byte gets three attributes: compare mask,
capture mark (either mark at its offset) and end mark. The header-name flag
is not expanded per byte, since the byte chain selects it from the line flags
(section *Byte compare*). At a segment's end the flags of the line that holds
the new position are written into the context.

Byte compare
------------

The byte chain handles the 8 bytes of a word in one cycle. Template bytes
*o* to *o* + 7 are taken from A and B with one-hot offset selects, where *o* is
the position's offset in A. Each received byte *i* is compared with every
template byte *j* no later than it (*j* ≤ *i*), in parallel. The state carried
from byte to byte is a one-hot count of template bytes consumed so far in the
word, and each step of the chain is one AND-OR per bit. A byte stays on the
template byte (it is captured) when that byte carries a capture mark and the
received byte is unequal to it. Otherwise it consumes the template byte.

.. list-table:: Outcome of a received byte while the connection is ACTIVE
   :header-rows: 1

   * - Template byte
     - Received byte
     - Outcome
   * - no capture mark
     - any
     - consumed; a mismatch when its mask bit is 1 and the bytes are unequal
   * - capture mark
     - equals the template byte
     - consumed as the delimiter; the field closes
   * - capture mark
     - unequal to the template byte
     - captured into the field; the position stays
   * - end mark
     - any, when consumed
     - the response ends after this byte

Bytes while the connection is IDLE, PENDING or DONE, and bytes after the end
of a response in the same segment, are unexpected. The new position, the
state and the per-byte outcomes are registered for D.

Two bytes are equal when all eight bits are equal, except in a header-name
line, where a received letter may differ from its template byte in bit 5
(*Interface of the response checker*, section *Case-insensitive header
names*). Each received byte of the word register has its own letter test.
The flag of template byte *k* is one of three line flags, those of A's head
line, A's tail line and B's tail line, chosen with the same line split that
chooses the byte's mask bit (``head_after[k]``, ``crossing_after[k]``).
``EXACT_CASE`` clears the three line flags in front of that choice, so a lane
with the bit set compares every byte exactly.

Fields and capture slots
------------------------

A field opens at its first captured byte. A capture mark whose delimiter
follows at once makes an empty field: it takes no capture slot, makes no
word and closes no slot. A delimiter closes a slot only when a field is open
before it, so an empty field that follows the close of another field in the
same word leaves that field's end as it was. The field number counts the
capture marks consumed in the response, empty fields included, modulo 8. A field longer than 16 bytes sets the
result "field too long" at its 17th byte. Its first 16 bytes are captured,
and the search for its delimiter goes on.

The ``CAPTURE_SLOTS`` slots are taken and freed in order. A field takes a
slot when it opens. A field that was left open by the previous segment of its
connection takes a slot at the start of the next segment, even when that
segment brings no byte of it, unless the field is not captured (capture
overflow). A segment may take at most ``CAPTURE_SLOTS`` slots. A field that
opens after that sets "capture overflow" and is delimited without being
captured, in this segment and in later ones. When a word needs
more slots than are free, because earlier fields still wait for the event
queue, the lane holds; this never changes a result.

A closed field leaves as capture words (type 2) for field bytes 0 to 15,
four per word. A field that is open at its segment's end leaves its whole
groups of four bytes as partial-capture words (type 3). The remaining one to
three bytes stay in the context, and the next segment's piece starts with
them, so each word holds field bytes 4\ *p* to 4\ *p* + 3 of its part *p*
and the part numbers continue. A piece with no bytes makes no word. Bit 35
marks the last word of each piece. A slot is freed when its piece's last word
enters the event queue.

Events and verdicts
-------------------

The words of one lane leave in the order of the events that made them.
Within a word of received data the order is: fields that closed, in byte
order; the verdict; at a segment's end, the open field's partial piece, then
the unexpected-data word with the segment's count of unexpected bytes. A
verdict word carries the first error in byte order, or pass, and the
response length. The same verdict enters the verdict queue for ``vrd_``.

``ev_`` is a credit interface. ``ev_ready`` high in cycle *t* allows one
word, which the lane sends with ``ev_valid`` high in cycle *t* + 2, after
``ev_ready`` has passed its port register. Every cycle with ``ev_valid``
high is a transfer, so the lane sends one word in every cycle in which the
registered ``ev_ready`` is high and its event queue holds a word. The top
keeps ``ev_ready`` high only while its queue for the lane has room for four
more words, which covers the two cycles of the loop. The event queue holds 4
words.

``vrd_`` is a valid and ready handshake with a registered ``vrd_ready``, so
the lane learns of a transfer one cycle after it happens. ``vrd_valid`` is
high in at most every second cycle, and a verdict stays at the head of its
queue until its transfer is seen. The verdict queue holds 4 verdicts. The
lane makes at most one verdict per segment, and segments are at least four
cycles apart, so this rate is enough.

Next steps
----------

A step message is registered and compared with every slot, a slot allocated
in the same cycle included, and a slot whose read is still in flight
included. A slot that is reused for another connection in that cycle does not
match.

* A matching slot whose read is in flight, or that has a segment between G
  and the end of E, holds the step. A later step replaces a held one.
* A held step is applied when the read data arrives, or when the last segment
  of the slot in the pipeline writes back. Applying it writes the step word
  into the slot, resets the stream and makes the slot dirty.
* A matching slot with neither is given the step at once.
* With no matching slot, the step word is queued for a direct SRAM write. A
  look-up of that connection waits until the write is done.

A first word does not enter G while its slot holds a step, so a segment that
arrives after the step is checked against it. The engine sends the step one
cycle after its transmit request transfers, and a beat that transfers on
``seg_`` in that cycle reaches G at least five cycles after the step reaches
the lane.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Connections A, B, C, A in one lane, 64-byte segments every 8 cycles
       with variable-length fields
     - A keeps its slot, its context and its unused windows while B and C
       are compared, so its second segment reads no SRAM and fetches onward
       from its kept windows. Its context and template position were written
       into the slot four cycles after its first segment's last word left
       the gearbox.
   * - A next step arrives just after a segment's context read
     - The slot exists from the look-up on, so the step matches it and is
       held until the read data arrives, then merged.
   * - A next step arrives while a segment of its connection is compared
     - The step is held and applied at the write-back of the last segment of
       the connection in the pipeline. That write-back cannot overwrite it.
   * - A step for a connection that has no slot, then a segment of it
     - The step is a direct write, and the look-up waits until it is done.
   * - Short segments of rotating connections
     - A connection has at most one slot, and the SRAM is read only when no
       slot holds the connection and no write of it is queued, so every read
       sees the newest context.
   * - Two segments of one connection back to back
     - C and D keep their state from the first segment's last word, and A
       and B their windows, so the second segment starts in the next cycle.
   * - A template starting inside a line
     - Every template starts at byte 0 of a line, and every later line's
       flags come with a window, so no window needs a second flags read.
   * - Core reset
     - All contexts are cleared to IDLE before ``clear_done`` and
       ``in_ready`` rise. Every valid, pointer and count of the pipeline,
       the pool, the request records, the capture slots and the queues is
       reset, and the lane number does not depend on traffic, so windows
       for other lanes are ignored after the reset.
   * - A full event queue
     - The lane holds; slots, results and the context loop are unaffected.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Context loop, from the cycle in which a segment's last word is in G to
       the first cycle in which its context is visible in the slot, counting
       only cycles without a hold
     - 4 cycles
   * - First word in C after the first beat's port cycle, miss
     - 8 + *L* cycles or later
   * - Window request after the first beat's port cycle
     - 5 cycles on a miss, 4 on a hit
   * - Verdict on ``vrd_valid`` after the cycle in which the end byte's
       word is in E
     - 2 cycles or later

``MAX_CONTEXT_LOOP`` reports the context loop as defined in the table.
``MAX_WINDOW_LATENCY`` reports *L*, from the cycle in which a request is on
``tpl_req_valid`` to the cycle in which its window is on ``tpl_valid``.
``WINDOW_WAIT`` counts the cycles in which C waits for a window, including
the wait of a connection's first segment.

The RTL asserts these properties. Each assertion is disabled while its
unit's reset is high or unknown, so the four-state simulator does not judge
the state before the reset has reached it.

* The context loop is at most 6 cycles.
* A window requested when no other request of the lane is outstanding
  arrives within 16 cycles (12, three cycles of round-robin wait and one
  template write).
* A context read is made only for a connection that no slot holds and that
  has no queued direct write, and a slot that is reused has no held step and
  no pending write.
* A step matches at most one slot, and the direct queue never overflows.
* A write-back comes only from a slot with a segment in the pipeline, and no
  verdict is made without room in the verdict queue.
* A beat that continues a segment is looked up in the slot of its own
  connection.

Limits
------

With four requests outstanding, each request occupies its place from the
cycle before ``tpl_req_valid`` to the cycle after ``tpl_valid``, that is *L* +
2 cycles. A 64-byte segment needs two windows in eight cycles, so full rate
needs *L* of at most 14 cycles, and at 14 no margin is left. The engine's is
8 to 11.

A hold caused by missing capture slots or a full event queue stops the whole
lane, so a lane whose events are not taken stops taking beats. With one
capture word and one verdict per 64-byte segment, a lane makes two words in
eight cycles, and ``ev_`` takes one word a cycle while the top gives credit.

Timing structure
----------------

The lane is built for one cycle of 1,176 ps with every port registered. The
structures below keep long paths apart:

* ``in_ready`` is computed from the buffer's registers alone.
* The buffer order that orders window requests is registered, and is
  formed from the one-hot read pointer, so no modulo of the pointer sits
  in front of it. The look-up reads its entry through a one-hot pointer
  too. A beat's byte count reaches its stream one cycle after the look-up.
* The stream choice is a one-hot vector, and each stream's next request
  position is formed in parallel with it.
* Each 32-bit event counter counts its upper half on a registered carry from
  the lower half.
* C's wait is formed from registers alone. Whether the word runs past the
  end of A is registered with the word, from one candidate for each count of
  bytes consumed, and whether A holds an end mark is registered with A.
* The letter test reads only the word register, and each byte's header-name
  flag is chosen from three line-flag registers beside the template select,
  so the fold adds one gate level to the byte compare.
* The byte chain carries only the one-hot count of template bytes consumed.
  A template byte that follows an end mark holds the chain, so no end flag
  is carried from byte to byte. The position, offset and crossing after the
  word are selected from nine candidates by that count.
* A stream's start byte, the slot's position less its offset, does not
  change while a segment is under way, so it is registered as the
  segment's first word enters G. Window B has its own copies of the start
  registers.
* The window attributes rotate the mask bits of both lines by the start
  byte and decode each mark at its offset less the start byte.
* The field stage is split into D and E. D's response state is loaded from
  C's copy of the context as a fresh segment's first word enters D, so D
  reads it from registers without a select. D forms the open state, the
  captured runs and the field counts of all 8 bytes in parallel, and
  registers the event tokens of the word for E. The open state, the field
  counts and the tokens are formed twice, for a field open at the start of
  the word and for none, and the field length only selects between them.
* E's hold is formed from registers. The free capture slots and the rooms of
  the token, direct and verdict queues are registered, and the hold is
  formed three times from copies of E's valid and slot-count registers:
  once for the comparator's registers, once for the look-up, gearbox and
  slot contexts, and once for D and E.
* D takes a segment's context fields from C's registers, not through the
  slot multiplexer.
* The least recently used order of the slots compares every pair of ranks
  ahead of the look-up, and the looked-up slot reaches the order, the
  queued counts and the contexts as a one-hot vector.
* The context write data for each bank is the bank's first dirty slot or the
  head of the direct queue, chosen without the look-up. A read ignores it.

Synthesis of this RTL with the lane's synthesis recipe, timed with ideal
clocks and wires by fan-out before repair, gives a worst slack of -31 ps and
a total negative slack of -257 ps at 39,686 cells (12,792 registers,
9,641 um2), in the run folder ``build/lane_clean/synth``. The version before
it gave -69 ps, -377 ps and 39,415 cells. The worst groups of paths are
these:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
   * - D's field length through the field index and the first error
     - D's and the write-back's error registers
     - -31 to -24
   * - slot order
     - direct queue count, pool entry states
     - -21 to -11
   * - C's delimiter flags through the field tracking and the token count
     - E's token registers
     - -19 to +16
   * - free capture slots
     - token queue
     - -10
   * - gearbox word slot, through the segment start choice and the window
       attributes
     - template registers A and B
     - +14 to +34
   * - comparator offset through the byte chain
     - position, offset and window registers
     - +69 to +98

The lane does not yet meet the clock with the margin of 60 ps that layout
needs. D still adds the open field's length to each byte's captured run
before it compares the index with 16 for the first error. The start of a
new segment in C still chooses between two start bytes and two head flags
with one select that fans out to every byte of both windows. The
byte-compare paths keep 69 ps to 98 ps in this run.

The worst slack moves by 50 ps to 150 ps between RTL versions that differ
only in unrelated logic, because synthesis draws the order of its gates anew
from the text. Two versions that differed only in where the token places are
decoded gave -93 ps and -111 ps with a total negative slack of about
-15 ns, with untouched paths such as the stream offset among the worst, so a
single run does not rank two fixes. Nine versions of the present change, which
differ only in how the pool entry, the counter read and the buffer entries
are selected, or in which of these selects they hold, gave -31 ps to -67 ps
and -0.18 ns to -1.48 ns. The figures above are from the RTL as it stands,
which was kept because it gave the best of them.
